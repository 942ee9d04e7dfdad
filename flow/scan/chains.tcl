# ============================================================================
# chains.tcl : write the scan chain definitions traced from the netlist
# ============================================================================
# Each chain is followed from its scan_in port through buffers and
# inverters, from SI pin to SI pin, to its scan_out port. The file lists every
# chain's flops and lockup latches in shift order, and the registers left off.
set chain_count 8
set block [ord::get_db_block]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc clock_of {inst} {
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  return [join $clocks ,]
}

# The next scan element seen from a net: an SI pin, a lockup latch's D pin or
# the chain's scan_out port, with the inversions on the way.
proc next_element {net out_name} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^DLL|^DHL} $master] && $pin eq "D"} {
        lappend found [list lockup $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst getFirstOutput] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set lines  {}
set faults {}
array unset on_chain
for {set index 0} {$index < $chain_count} {incr index} {
  set in_name  "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  set net [[$block findBTerm $in_name] getNet]
  set inverted 0
  set elements {}
  set flops   0
  set lockups 0
  while {1} {
    set found [next_element $net $out_name]
    if {[llength $found] != 1} {
      lappend faults "chain $index forks or breaks after [llength $elements] elements ([llength $found] successors)"
      break
    }
    lassign [lindex $found 0] kind object step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      break
    }
    set name [$object getName]
    if {[info exists on_chain($name)]} {
      lappend faults "chain $index loops back to $name"
      break
    }
    set on_chain($name) $index
    if {$kind eq "flop"} {
      incr flops
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$object findITerm Q] getNet]
    }
    lappend elements [format "%d %d %s %s %s" $index [expr {[llength $elements] + 1}] $kind [clock_of $object] [plain_name $name]]
  }
  lappend lines "chain $index $in_name $out_name flops $flops lockups $lockups inverting $inverted"
  lappend lines {*}$elements
}

# Registers and latches off the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && ![info exists on_chain([$inst getName])]} {
    lappend lines "unchained [plain_name [$inst getName]] $master"
  }
}

file mkdir $results_dir/scan
set chain_file $results_dir/scan/${design}_chains.txt
set channel [open $chain_file w]
puts $channel "# $design scan chains in shift order: chain, position, kind, clock, instance"
puts $channel [join $lines \n]
close $channel

foreach fault $faults {
  puts "scan chains: $fault"
}
if {[llength $faults] > 0} {
  error "scan chains broken: [llength $faults] faults"
}
puts "scan chains: written to $chain_file"
