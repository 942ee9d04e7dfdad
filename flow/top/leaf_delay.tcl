# ============================================================================
# leaf_delay.tcl : leaf trees padded to the slices' insertion delay
# ============================================================================
# Arrivals are read without derates, so that the late arrival is that of the
# SS scene itself. The stage reads its constraints again after this step.
unset_timing_derate
estimate_parasitics -placement

# A slice's own mean register arrival behind its core_clk pin at SS, from the
# grade's slice sign-off run of release 1.3 (r27, r28). Each leaf is padded to
# it within leaf_tolerance.
if {[info exists ::env(ISCHIA_GRADE)] && $::env(ISCHIA_GRADE) eq "1ghz"} {
  set slice_insertion 191.7
} else {
  set slice_insertion 194.4
}
set leaf_tolerance  2.0

set pad_cells {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}

proc late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Leaf delay: mean arrival of a tap's ungated registers less its slice pin's
proc leaf_delay {index} {
  global leaf_registers leaf_nets
  set slice [lindex [dict get $leaf_nets $index] 2]
  return [expr {[late_arrival [dict get $leaf_registers $index]] - [late_arrival [get_pins $slice/core_clk]]}]
}

# Takes a pad out again, its loads back on its input net
proc remove_pad {name} {
  global block
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set leaf_registers [dict create]
dict for {index names} $leaf_sinks {
  set pins {}
  foreach name $names {
    if {![string match ICG* [get_property [get_property [get_cells $name] liberty_cell] name]]} {
      lappend pins [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    }
  }
  dict set leaf_registers $index [concat {*}$pins]
}

# Gives a pad the cell that leaves the leaf delay nearest the slice
# insertion, and returns what is left
proc choose_pad {index pad_name} {
  global pad_cells slice_insertion
  set best ""
  foreach cell $pad_cells {
    replace_cell $pad_name $cell
    estimate_parasitics -placement
    set left [expr {abs($slice_insertion - [leaf_delay $index])}]
    if {$best eq "" || $left < $best_left} {
      set best $cell
      set best_left $left
    }
  }
  replace_cell $pad_name $best
  estimate_parasitics -placement
  return $best_left
}

# ----------------------------------------------------------------------------
# Pad chains
# ----------------------------------------------------------------------------
# Pads go right behind the leaf buffer, in front of the whole leaf tree, and
# drive what the leaf buffer drove (the buffer itself is held). Pads are
# added while the leaf is short by more than the tolerance and a pad brings
# it nearer, and each pad is chosen once more with the whole chain in place.
set pad_insts {}
dict for {index leaf} $leaf_nets {
  set leaf_inst [$block findInst clock_leaf_$index]
  lassign [$leaf_inst getLocation] pad_x pad_y
  set location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]]
  set before [leaf_delay $index]
  set chain {}
  while {$slice_insertion - [leaf_delay $index] > $leaf_tolerance && [llength $chain] < 24} {
    set short [expr {$slice_insertion - [leaf_delay $index]}]
    set loads [get_pins -of_objects [get_nets [[[$leaf_inst findITerm Y] getNet] getName]] -filter "direction == input"]
    set count [llength $chain]
    set pad [insert_buffer -load_pins $loads -buffer_cell [lindex $pad_cells 0] -location $location \
      -buffer_name clock_pad_${index}_$count -net_name clock_pad_${index}_${count}_net]
    set pad_name [get_name $pad]
    if {[choose_pad $index $pad_name] >= $short} {
      remove_pad $pad_name
      estimate_parasitics -placement
      break
    }
    lappend chain $pad_name
  }
  foreach pad_name $chain {
    choose_pad $index $pad_name
  }
  lappend pad_insts {*}$chain
  puts [format "leaf %s: delay %.1f ps before padding, %.1f ps after %d pads, slice insertion %.1f ps" \
    $index $before [leaf_delay $index] [llength $chain] $slice_insertion]
}

detailed_placement
if {[llength $pad_insts]} {
  set_dont_touch $pad_insts
}
