# ============================================================================
# trunk_report.tcl : top clock trunk arrivals, net by net, SS
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set stage       $::env(TRUNK_STAGE)
set parasitics  $::env(TRUNK_SPEF)
set report_file $::env(TRUNK_REPORT)

read_db $results_dir/$stage.odb
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Arrival as sign-off counts it: the rising edge, midway between early and
# late latency
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc slew {pin} {
  return [get_property $pin slew_max_rise]
}

set lines {}
proc say {line} {
  global lines
  lappend lines $line
  puts $line
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set trunk_names {clock_trunk_port clock_trunk_root}
foreach half {0 1} {
  lappend trunk_names clock_trunk_l1_${half}_repeater1 clock_trunk_l1_$half
}
foreach quarter {0 1 2 3} {
  lappend trunk_names clock_trunk_l2_$quarter
}
foreach index {0 1 2 3 4 5 6 7} {
  lappend trunk_names clock_trunk_tap_$index clock_leaf_$index
}

say [format "trunk arrivals of %s at %s, SS" $design $stage]
say [format "parasitics: %s" $parasitics]
say ""
say [format "%-28s %-22s %8s %8s %8s %8s %8s %8s %6s" buffer cell x_um input_ps output_ps cell_ps slew_in slew_out loads]
foreach name $trunk_names {
  set inst [$block findInst $name]
  set x [expr {double([[$inst getBBox] xCenter]) / $dbu}]
  set input  [get_pins $name/A]
  set output [get_pins $name/Y]
  set in_ps  [arrival $input]
  set out_ps [arrival $output]
  set net [get_nets -of_objects $output]
  set pin_count [llength [get_pins -of_objects $net -filter "direction == input"]]
  say [format "%-28s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $name [[$inst getMaster] getName] $x $in_ps $out_ps \
    [expr {$out_ps - $in_ps}] [slew $input] [slew $output] $pin_count]
}
say ""

# ----------------------------------------------------------------------------
# Wires between trunk buffers
# ----------------------------------------------------------------------------
say [format "%-32s %-30s %8s %8s %8s" net load driver_ps load_ps wire_ps]
foreach name $trunk_names {
  set output [get_pins $name/Y]
  set net [get_nets -of_objects $output]
  set out_ps [arrival $output]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_ps [arrival $load]
    say [format "%-32s %-30s %8.1f %8.1f %8.1f" [get_full_name $net] [get_full_name $load] $out_ps $load_ps \
      [expr {$load_ps - $out_ps}]]
  }
}
say ""

# ----------------------------------------------------------------------------
# Slice pins and their path
# ----------------------------------------------------------------------------
say [format "%-10s %8s %8s %8s %8s %8s %8s" slice root_y half_y pair_y tap_a tap_y pin]
foreach index {0 1 2 3 4 5 6 7} {
  set half    [expr {$index / 4}]
  set quarter [expr {$index / 2}]
  set values {}
  foreach pin [list clock_trunk_root/Y clock_trunk_l1_$half/Y clock_trunk_l2_$quarter/Y \
      clock_trunk_tap_$index/A clock_trunk_tap_$index/Y u_slice$index/core_clk] {
    lappend values [arrival [get_pins $pin]]
  }
  say [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" u_slice$index {*}$values]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
