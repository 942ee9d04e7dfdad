# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
set level $::env(LEVEL)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow $level settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0
set open_items 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name ok text} {
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $text]
  } else {
    puts [format "FAIL  %-14s %s" $name $text]
    incr ::failures
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Pins of one port pattern: {name x y layer} in um
proc pins_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list [$bterm getName] \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [[$box getTechLayer] getName]]
      }
    }
  }
  return $found
}

# Edge of the die that a pin lies on
proc pin_edge {x y} {
  set tolerance 0.5
  if {$y > [um [$::die yMax]] - $tolerance} { return north }
  if {$y < [um [$::die yMin]] + $tolerance} { return south }
  if {$x > [um [$::die xMax]] - $tolerance} { return east }
  if {$x < [um [$::die xMin]] + $tolerance} { return west }
  return inside
}

proc all_on_edge {pattern edge {from -1e9} {to 1e9}} {
  set pins [pins_matching $pattern]
  if {[llength $pins] == 0} {
    return 0
  }
  foreach pin $pins {
    lassign $pin name x y
    if {[pin_edge $x $y] ne $edge || $x < $from || $x > $to} {
      return 0
    }
  }
  return [llength $pins]
}

# Side of a macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    incr count
  }
  set pin_x [expr {$pin_x / max(1, $count)}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$pin_x > $middle ? "east" : "west"}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from its scan input port through buffers, inverters and
# lockup latches to each scan flop's SI pin, then on from that flop's output,
# until it reaches a scan output port.
proc next_in_chain {net} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list end [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list lost {}]
}

proc chain_length {port} {
  set bterm [$::block findBTerm $port]
  set net   [$bterm getNet]
  set length 0
  while {1} {
    lassign [next_in_chain $net] kind what
    if {$kind eq "end"} {
      return [list $length $what]
    }
    if {$kind eq "lost" || $length > 100000} {
      return [list $length lost]
    }
    incr length
    set net "NULL"
    foreach iterm [$what getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list $length lost]
    }
  }
}

proc check_chains {ports} {
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops == 0} {
    puts [format "OPEN  %-14s %s" chains "no scan flip-flop in the design yet, so no chain is checked"]
    incr ::open_items
    return
  }
  set lengths {}
  set ok 1
  foreach port $ports {
    lassign [chain_length $port] length end
    lappend lengths $length
    if {$end eq "lost"} {
      set ok 0
      puts "      chain from $port is broken after $length flops"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set balanced [expr {$longest <= 1.05 * $shortest}]
  verdict chains [expr {$ok && $balanced}] \
    "[llength $ports] chains, $shortest to $longest flops, no more than 5% apart"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc check_layers {signal_limit supply_layers} {
  set highest [lindex [split $::signal_layers -] 1]
  verdict layers-flow [expr {[layer_number $highest] <= [layer_number $signal_limit] &&
                             [layer_number $::top_routing_layer] <= [layer_number $signal_limit]}] \
    "the flow routes signals on $::signal_layers, up to $signal_limit allowed"

  set ok 1
  foreach bterm [$::block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer ni $supply_layers} {
          set ok 0
        }
        if {!$supply && [layer_number $layer] > [layer_number $signal_limit]} {
          set ok 0
        }
      }
    }
  }
  verdict layers-pins $ok "signal pins up to $signal_limit, supply pins on $supply_layers"
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
proc check_slice {} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] \
    [format "%.1f%% of the core, target 54%% within 2 points" $utilization]

  # Data macros along the south edge in two pairs, each facing its channel
  set data [instances_of fakeram_256x128]
  set tags [instances_of fakeram7_64x28]
  set ok [expr {[llength $data] == 4 && [llength $tags] == 4}]
  if {$ok} {
    foreach inst $data side {east west east west} {
      if {[pin_side $inst] ne $side || [um [[$inst getBBox] yMin]] > [um [$::core yMin]] + 0.5} {
        set ok 0
      }
    }
    set gap_west [[[lindex $data 1] getBBox] xMax]
    set gap_east [[[lindex $data 2] getBBox] xMin]
    foreach inst $tags {
      set box [$inst getBBox]
      if {[$box xMin] < $gap_west || [$box xMax] > $gap_east} {
        set ok 0
      }
    }
  }
  verdict macros $ok "data macros on the south edge in two facing pairs, tag macros between the pairs"

  # No standard cell inside a macro's keep-out
  set halo [expr {round($::macro_halo * $::dbu) - 1}]
  set intruders 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [concat $data $tags] {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
          [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
        incr intruders
      }
    }
  }
  verdict keep-outs [expr {$intruders == 0 && $::macro_halo >= 2.0}] \
    "$intruders cells within the $::macro_halo um keep-out of a macro, target at least 2 um"

  # Ring pins on the north edge, clockwise flow from west to east
  set middle [expr {[um [$::die xMax]] / 2}]
  set ring_count 0
  set ok 1
  foreach {pattern low high} [list \
      ring_cw_in_*   -1e9    $middle \
      ring_ccw_out_* -1e9    $middle \
      ring_ccw_in_*  $middle 1e9 \
      ring_cw_out_*  $middle 1e9] {
    set count [all_on_edge $pattern north $low $high]
    if {$count != 159} {
      set ok 0
    }
    incr ring_count $count
  }
  verdict pins-ring $ok "$ring_count of 636 ring pins on the north edge, inputs of the clockwise flow west"
  set count [expr {[all_on_edge scan_in* south] + [all_on_edge scan_out* south]}]
  verdict pins-scan [expr {$count == 16}] "$count of 16 scan pins on the south edge"

  check_layers M6 {M6}

  set ports {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend ports "scan_in\[$chain\]"
  }
  check_chains $ports
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
proc check_top {} {
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$::block findInst u_slice$index]
    if {$inst ne "NULL"} {
      lappend slices $inst
    }
  }
  set ok [expr {[llength $slices] == 8}]
  set widest_channel 0.0
  if {$ok} {
    set row_y [[[lindex $slices 0] getBBox] yMin]
    foreach inst $slices index {0 1 2 3 4 5 6 7} {
      set orient [expr {$index % 2 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $orient || [[$inst getBBox] yMin] != $row_y} {
        set ok 0
      }
      if {$index > 0} {
        set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        set widest_channel [expr {max($widest_channel, $channel)}]
        if {$channel < 0 || $channel > 12.0} {
          set ok 0
        }
      }
      set previous $inst
    }
  }
  verdict slices $ok [format "eight slices in one row, odd ones mirrored, channels up to %.1f um of 12" $widest_channel]

  set aspect [expr {double([$::die dx]) / [$::die dy]}]
  set band [expr {[um [$::die yMax]] - [um [[[lindex $slices 0] getBBox] yMax]]}]
  verdict outline [expr {$aspect >= 8.0 && $aspect <= 12.0 && abs($band - 26.0) <= 4.0}] \
    [format "die %.1f times as long as tall, north band %.1f um of about 26" $aspect $band]

  # Cells stay out of the slices and their channels
  set intruders 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach slice $slices {
      set keep [$slice getBBox]
      if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] &&
          [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
        incr intruders
      }
    }
  }
  verdict keep-outs [expr {$intruders == 0}] "$intruders cells overlap a slice"

  # Clients north in order, the L2, TAP and register ring east, clock central
  set ok 1
  set previous_x -1e9
  for {set client 0} {$client < 4} {incr client} {
    set xs {}
    foreach pin [pins_matching client${client}_*] {
      lassign $pin name x y
      lappend xs $x
      if {[pin_edge $x $y] ne "north"} {
        set ok 0
      }
    }
    if {[llength $xs] == 0 || [tcl::mathfunc::min {*}$xs] < $previous_x} {
      set ok 0
    } else {
      set previous_x [tcl::mathfunc::max {*}$xs]
    }
  }
  verdict pins-clients $ok "client ports on the north edge, client 0 to 3 from west to east"

  set ok 1
  foreach pattern {l2_* tck tms tdi tdo trst_n cfg_*} {
    if {[all_on_edge $pattern east] == 0} {
      set ok 0
    }
  }
  verdict pins-east $ok "L2, TAP and register ring ports on the east edge"

  set middle [expr {[um [$::die xMax]] / 2}]
  lassign [lindex [pins_matching core_clk] 0] name x y
  verdict pins-clock [expr {[info exists x] && [pin_edge $x $y] eq "north" && abs($x - $middle) < 0.05 * 2 * $middle}] \
    "core_clk at the middle of the north edge"

  check_layers M7 {M8 M9}

  set ports {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend ports "scan_in\[$chain\]"
  }
  check_chains $ports
}

check_$level

if {$failures > 0} {
  puts "check_floorplan: $level fails $failures targets"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan: $level meets every target checked, $open_items not checked yet"
} else {
  puts "check_floorplan: $level meets every target"
}
