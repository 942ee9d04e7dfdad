# ============================================================================
# stitch.tcl : placement-ordered scan chains, lockups and enable tree
# ============================================================================
# Sourced after the first global placement, while cells can still move.
set chain_count    8
set lockup_master  DLLx1_ASAP7_75t_R
set output_buffer  BUFx2_ASAP7_75t_R
set leaf_buffer    BUFx2_ASAP7_75t_R
set branch_buffer  BUFx4_ASAP7_75t_R

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm base_name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $base_name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops, clocks and synchronizers
# ----------------------------------------------------------------------------
# The second stage of a synchronizer follows its first stage on the chain, so
# the first stage feeds nothing but the next flop and never ends a chain or
# meets a lockup latch.
set flops {}
array unset flop_clock
array unset flop_place
array unset by_name
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [get_full_name [get_property [get_pins $name/CLK] clocks]]
  set flop_clock($name) $clock
  set flop_place($name) [center $inst]
  set by_name([plain_name $name]) $name
  lappend flops $name
}

# A flop behind a clock gate belongs to that gate's domain; the others to
# none. The flops of one domain run together on a chain, so that a shift
# path crosses between gated and ungated branches of the tree only where a
# run starts or ends, and hold repair needs no buffer elsewhere.
array unset flop_domain
foreach name $flops {
  set flop_domain($name) ""
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set flop_domain($name) [$clock_net getName]
    }
  }
}

array unset follower
set attached {}
foreach name $flops {
  set plain [plain_name $name]
  if {[regsub {sync\.stage_q\[0\]} $plain {sync.stage_q[1]} second] && [info exists by_name($second)]} {
    set follower($name) $by_name($second)
    lappend attached $by_name($second)
  }
}

# A unit is a flop with the flops that must follow it
array unset unit_weight
set units_by_clock [dict create]
foreach name $flops {
  if {$name in $attached} {
    continue
  }
  set weight 1
  if {[info exists follower($name)]} {
    set weight 2
  }
  set unit_weight($name) $weight
  dict lappend units_by_clock $flop_clock($name) $name
}

proc unit_flops {name} {
  if {[info exists ::follower($name)]} {
    return [list $name $::follower($name)]
  }
  return [list $name]
}

# ----------------------------------------------------------------------------
# Ports and walk direction
# ----------------------------------------------------------------------------
# Every chain runs away from its pins and comes back beside itself. The walk
# axis is the one along which the flops lie farthest from the pins.
set pin_x 0.0
set pin_y 0.0
array unset port_place
for {set index 0} {$index < $chain_count} {incr index} {
  set in_pin  [pin_center [$block findBTerm "scan_in\[$index\]"]]
  set out_pin [pin_center [$block findBTerm "scan_out\[$index\]"]]
  set port_place($index) [midpoint $in_pin $out_pin]
  set pin_x [expr {$pin_x + [lindex $port_place($index) 0] / double($chain_count)}]
  set pin_y [expr {$pin_y + [lindex $port_place($index) 1] / double($chain_count)}]
}
set flop_x 0.0
set flop_y 0.0
foreach name $flops {
  set flop_x [expr {$flop_x + [lindex $flop_place($name) 0] / double([llength $flops])}]
  set flop_y [expr {$flop_y + [lindex $flop_place($name) 1] / double([llength $flops])}]
}
if {abs($flop_x - $pin_x) > abs($flop_y - $pin_y)} {
  set walk_axis  0
  set cross_axis 1
  set walk_sign  [expr {$flop_x > $pin_x ? 1 : -1}]
} else {
  set walk_axis  1
  set cross_axis 0
  set walk_sign  [expr {$flop_y > $pin_y ? 1 : -1}]
}

# Flops are taken in bins of 2 um along the walk, each bin across and back
# in turn.
set walk_bin [expr {2 * $dbu}]

proc sweep {units} {
  global flop_place walk_axis cross_axis walk_sign walk_bin
  set keyed {}
  foreach unit $units {
    set walk  [expr {$walk_sign * [lindex $flop_place($unit) $walk_axis]}]
    set bin   [expr {int(floor($walk / double($walk_bin)))}]
    set cross [lindex $flop_place($unit) $cross_axis]
    if {$bin % 2} {
      set cross [expr {-$cross}]
    }
    lappend keyed [list $bin $cross $unit]
  }
  # Both sorts are stable, so sorting by bin last keeps the cross order
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
set total [llength $flops]
array unset quota
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# The largest clock domain is cut into strips. Every other domain joins the
# chain whose strip lies nearest to it, behind that chain's first flop, and a
# lockup latch follows it.
set main_clock {}
dict for {clock units} $units_by_clock {
  if {$main_clock eq "" || [llength $units] > [llength [dict get $units_by_clock $main_clock]]} {
    set main_clock $clock
  }
}
set main_units {}
foreach unit [dict get $units_by_clock $main_clock] {
  lappend main_units [list [lindex $flop_place($unit) $cross_axis] $unit]
}
set main_units [lsort -index 0 -real $main_units]

array unset chain_head
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_head($chain) {}
}
dict for {clock units} $units_by_clock {
  if {$clock eq $main_clock} {
    continue
  }
  set cross 0.0
  set weight 0
  foreach unit $units {
    set cross [expr {$cross + [lindex $flop_place($unit) $cross_axis]}]
    incr weight $unit_weight($unit)
  }
  set cross [expr {$cross / [llength $units]}]
  set rank 0
  foreach entry $main_units {
    if {[lindex $entry 0] < $cross} {
      incr rank
    }
  }
  set chain [expr {min($chain_count - 1, $rank * $chain_count / [llength $main_units])}]
  lappend chain_head($chain) {*}[sweep $units]
  set quota($chain) [expr {$quota($chain) - $weight}]
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------
# Each chain takes a strip across the walk, cut by count. Every walk bin of
# the strip gives its lower half across the walk to the outward pass and its
# upper half to the return, so both passes reach equally far and the chain
# turns within one bin.
# The flops of one gated domain within a strip stand in the walk as one item
# at their centre, and are swept among themselves where that item falls.
proc order_chain {units} {
  global flop_place walk_axis cross_axis walk_sign walk_bin flop_domain
  set groups [dict create]
  set items  {}
  foreach unit $units {
    if {$flop_domain($unit) eq ""} {
      lappend items [list [lindex $flop_place($unit) $walk_axis] [lindex $flop_place($unit) $cross_axis] [list $unit]]
    } else {
      dict lappend groups $flop_domain($unit) $unit
    }
  }
  dict for {domain members} $groups {
    set walk  0.0
    set cross 0.0
    foreach unit $members {
      set walk  [expr {$walk + [lindex $flop_place($unit) $walk_axis] / double([llength $members])}]
      set cross [expr {$cross + [lindex $flop_place($unit) $cross_axis] / double([llength $members])}]
    }
    lappend items [list $walk $cross [sweep $members]]
  }
  set bins [dict create]
  foreach item $items {
    lassign $item walk cross members
    set walk [expr {$walk_sign * $walk}]
    dict lappend bins [expr {int(floor($walk / double($walk_bin)))}] [list $cross $members]
  }
  set outward {}
  set inward  {}
  foreach bin [lsort -integer [dict keys $bins]] {
    set members [lsort -index 0 -real [dict get $bins $bin]]
    set half    [expr {([llength $members] + 1) / 2}]
    set lower   [lrange $members 0 [expr {$half - 1}]]
    set upper   [lrange $members $half end]
    if {$bin % 2} {
      set lower [lreverse $lower]
    } else {
      set upper [lreverse $upper]
    }
    foreach entry $lower {
      lappend outward {*}[lindex $entry 1]
    }
    set pass {}
    foreach entry $upper {
      lappend pass {*}[lindex $entry 1]
    }
    set inward [concat $pass $inward]
  }
  return [concat $outward $inward]
}

array unset chain_units
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip {}
  set weight 0
  while {($weight < $quota($chain) || $chain == $chain_count - 1) && $position < [llength $main_units]} {
    set unit [lindex $main_units $position 1]
    lappend strip $unit
    incr weight $unit_weight($unit)
    incr position
  }
  # A chain opens on a flop of the largest domain, so that its scan input
  # meets the flops of the domain that the port is timed against; the other
  # domains' flops follow it, each behind a lockup latch.
  set ordered [order_chain $strip]
  set chain_units($chain) [concat [lrange $ordered 0 0] $chain_head($chain) [lrange $ordered 1 end]]
}

# Chains and ports pair up in the same order across the walk
set port_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend port_order [list [lindex $port_place($index) $cross_axis] $index]
}
set port_order [lsort -index 0 -real $port_order]

# The clock net ahead of the clock gates that drive a net, if any
proc ungated_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [ungated_clock_net [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each lockup latch is clocked by the flop ahead of it, so it holds that
# flop's bit for the low half of the cycle. The slice's chains end in one
# too, toward the top's ports, whose flops sit on another branch of the tree.
set end_lockup [expr {$design eq "ischia_slice"}]
set lockups    {}
set chain_flops {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [lindex $port_order $chain 1]
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]

  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $net
  }

  set order {}
  foreach unit $chain_units($chain) {
    lappend order {*}[unit_flops $unit]
  }
  lappend chain_flops $order

  set previous {}
  set count 0
  foreach name $order {
    set inst [$block findInst $name]
    if {$previous ne "" && $flop_clock($previous) ne $flop_clock($name)} {
      set latch [new_cell $lockup_master "scan_lockup_${index}_$count" [midpoint $flop_place($previous) $flop_place($name)]]
      [$latch findITerm CLK] connect [[[$block findInst $previous] findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${index}_${count}_q"]
      [$latch findITerm Q] connect $net
      lappend lockups [$latch getName]
    }
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "scan_chain_${index}_$count"]
    set previous $name
    incr count
  }

  # The port's tie cell gives way to the chain
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
  } else {
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_term connect $out_net
  }

  # The end lockup sits at the pin, because its bit leaves on the falling
  # edge and has only the rest of the cycle to reach the port.
  # It takes the clock ahead of any clock gate: its bit leaves toward the
  # port, whose budget counts from the ungated tree, and in shift mode every
  # gate is open anyway.
  set last_inst [$block findInst $previous]
  if {$end_lockup} {
    set latch [new_cell $lockup_master "scan_lockup_${index}_end" [pin_center $out_term]]
    [$latch findITerm CLK] connect [ungated_clock_net [[$last_inst findITerm CLK] getNet]]
    [$latch findITerm D] connect $net
    [$latch findITerm Q] connect $out_net
    lappend lockups [$latch getName]
  } else {
    set buffer [new_cell $output_buffer "scan_out_buffer_$index" $flop_place($previous)]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# A leaf buffer drives 32 neighbouring flops along a chain, and a branch
# buffer 16 leaves. Repair then buffers the trunk from the pin.
set enable_term [$block findBTerm scan_en]
set enable_net  [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

proc group_center {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {int($x / [llength $places])}] [expr {int($y / [llength $places])}]]
}

set leaves {}
set leaf_places {}
set group {}
set all_flops [concat {*}$chain_flops]
for {set position 0} {$position <= [llength $all_flops]} {incr position} {
  if {[llength $group] == 32 || ($position == [llength $all_flops] && [llength $group] > 0)} {
    set places {}
    foreach name $group {
      lappend places $flop_place($name)
    }
    set place [group_center $places]
    set leaf [new_cell $leaf_buffer "scan_enable_leaf_[llength $leaves]" $place]
    set leaf_net [odb::dbNet_create $block "scan_enable_leaf_[llength $leaves]_out"]
    [$leaf findITerm Y] connect $leaf_net
    foreach name $group {
      [[$block findInst $name] findITerm SE] connect $leaf_net
    }
    lappend leaves $leaf
    lappend leaf_places $place
    set group {}
  }
  if {$position < [llength $all_flops]} {
    lappend group [lindex $all_flops $position]
  }
}

set branches {}
for {set first 0} {$first < [llength $leaves]} {incr first 16} {
  set members [lrange $leaves $first [expr {$first + 15}]]
  set place [group_center [lrange $leaf_places $first [expr {$first + 15}]]]
  set branch [new_cell $branch_buffer "scan_enable_branch_[llength $branches]" $place]
  set branch_net [odb::dbNet_create $block "scan_enable_branch_[llength $branches]_out"]
  [$branch findITerm A] connect $enable_net
  [$branch findITerm Y] connect $branch_net
  foreach leaf $members {
    [$leaf findITerm A] connect $branch_net
  }
  lappend branches $branch
}

# Repair sees scan_en as a constant and would otherwise take the tree apart
foreach inst [concat $leaves $branches] {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chain_flops $chain]
  set wire 0.0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set a $flop_place([lindex $order [expr {$position - 1}]])
    set b $flop_place([lindex $order $position])
    set wire [expr {$wire + (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
  }
  puts [format "scan chain %d: port %d, %d flops, %.0f um between flops" \
    $chain [lindex $port_order $chain 1] [llength $order] $wire]
}
puts "scan stitch: [llength $all_flops] flops on $chain_count chains, [llength $lockups] lockup latches, [llength $leaves] leaf and [llength $branches] branch enable buffers"
