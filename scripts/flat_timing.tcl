# ============================================================================
# flat_timing.tcl : flat timing of the top and its eight slices
# ============================================================================
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

if {$mode ni {func shift capture mbist extest}} {
  error "flat_timing.tcl: unknown mode $mode"
}
if {$corner ni {SS FF}} {
  error "flat_timing.tcl: unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# A level is read from its sign-off run (final netlist and extracted
# parasitics of the corner) when that run has left them, and otherwise from
# its placement (placed netlist and estimated parasitics), which is only an
# estimate. FLAT_STAGE=routed refuses the placed fallback.
set stage_rule [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "any"}]
if {$stage_rule ni {any routed}} {
  error "flat_timing.tcl: FLAT_STAGE is $stage_rule, any or routed expected"
}

proc level_inputs {signoff_dir place_dir design corner stage_rule} {
  set netlist $signoff_dir/layout/final.v
  set parasitics $signoff_dir/parasitics/$corner.spef
  if {[file exists $netlist] && [file exists $parasitics]} {
    return [list routed $netlist $parasitics]
  }
  if {$stage_rule eq "routed"} {
    error "flat_timing.tcl: $netlist or $parasitics is missing, and FLAT_STAGE=routed"
  }
  set netlist $place_dir/3_place.v
  set parasitics $place_dir/3_place.spef
  foreach file [list $netlist $parasitics] {
    if {![file exists $file]} {
      error "flat_timing.tcl: no sign-off output of $design and no $file"
    }
  }
  return [list placed $netlist $parasitics]
}

lassign [level_inputs $::env(SLICE_SIGNOFF) $::env(SLICE_DIR) ischia_slice $corner $stage_rule] \
  slice_stage slice_netlist slice_parasitics
lassign [level_inputs $::env(TOP_SIGNOFF) $::env(TOP_DIR) ischia_tl15 $corner $stage_rule] \
  top_stage top_netlist top_parasitics

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  # INVBUF is dated later than the other groups
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier ischia_tl15

read_spef $top_parasitics
set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices u_slice$index
  read_spef -path u_slice$index $slice_parasitics
}

# Clocks are propagated only through built trees at both levels. With either
# level placed they stay ideal, as at placement.
set routed [expr {$slice_stage eq "routed" && $top_stage eq "routed"}]
if {$routed} {
  set ::clock_tree_built 1
}
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
if {$routed} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates in the test modes
# ----------------------------------------------------------------------------
proc port_case {port} {
  with_output_to_variable text {report_constant [get_ports $port]}
  if {[regexp {case=(\S+)} $text -> value]} {
    return $value
  }
  return X
}
set scan_case [port_case scan_en]
set test_case [port_case test_mode]
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

# A gate's conditional CLK to GCLK arcs leave only the falling arc to some
# timers while SE is held at 1, and then the registers behind every gate go
# untimed. test_mode is therefore moved from its port to each leaf load it
# reaches through buffers, inverters and slice pins, except the gates' SE
# pins. A free SE times exactly the clock that the gate passes with SE at 1.
proc hold_loads {net value} {
  if {[dict exists $::walked [get_full_name $net]]} {
    return
  }
  dict set ::walked [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {[llength $inner] == 0} {
        error "flat_timing.tcl: no net inside [get_full_name $pin]"
      }
      hold_loads $inner $value
      continue
    }
    set cell [get_cells -of_objects $pin]
    set type [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[string match ICGx* $type] && [get_property $pin lib_pin_name] eq "SE"} {
      incr ::free_count
    } elseif {[regexp {^(BUF|HB)} $type]} {
      hold_loads [get_nets -of_objects $output] $value
    } elseif {[regexp {^INV} $type]} {
      hold_loads [get_nets -of_objects $output] [expr {1 - $value}]
    } else {
      set_case_analysis $value $pin
      incr ::held_count
    }
  }
}

set free_count 0
set held_count 0
set walked {}
if {$test_case eq "1"} {
  unset_case_analysis [get_ports test_mode]
  hold_loads [get_nets test_mode] 1
  if {$free_count != [llength $gates]} {
    error "flat_timing.tcl: test_mode reaches $free_count of [llength $gates] clock gate SE pins"
  }

  # The mode's constraints hold test_mode constant, so sign-off times no path
  # from it. The paths that the walk opens to the SE pins are cut to match.
  set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Ring hops between partitions
# ----------------------------------------------------------------------------
# Clockwise ring order. Each hop with a slice on at least one end is a link
# between partitions, in both directions: 12 neighbour pairs, 24 links.
set clockwise_order {
  u_l2_stop u_slice7 u_slice5 u_client2 u_slice3 u_slice1 u_client0
  u_slice0 u_slice2 u_client1 u_slice4 u_slice6 u_client3
}

set hops {}
set count [llength $clockwise_order]
for {set position 0} {$position < $count} {incr position} {
  set here [lindex $clockwise_order $position]
  set next [lindex $clockwise_order [expr {($position + 1) % $count}]]
  if {$here in $slices || $next in $slices} {
    lappend hops [list cw $here $next] [list ccw $next $here]
  }
}
if {[llength $hops] != 24} {
  error "flat_timing.tcl: [llength $hops] hops between partitions, 24 expected"
}

# A slice is entered and left through its ring pins. A top stop launches
# from and captures into its own registers, whose names carry the stop's
# instance name in the flat top netlist.
proc stop_registers {stop} {
  set cells [get_cells -quiet -filter "is_sequential == 1" [list $stop.* $stop/*]]
  if {[llength $cells] == 0} {
    error "flat_timing.tcl: no registers of $stop in the top netlist"
  }
  return $cells
}

proc launch_option {stop direction slices} {
  if {$stop in $slices} {
    return [list -through [get_pins $stop/ring_${direction}_out_*]]
  }
  return [list -from [stop_registers $stop]]
}

proc capture_option {stop direction slices} {
  if {$stop in $slices} {
    return [list -through [get_pins $stop/ring_${direction}_in_*]]
  }
  return [list -to [stop_registers $stop]]
}

proc worst_path {side options} {
  set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_file w]
proc emit {report line} {
  puts $report $line
  puts $line
}

emit $report "mode $mode"
emit $report "corner $corner"
emit $report "clocks [expr {$routed ? "propagated" : "ideal"}]"
emit $report "level ischia_slice $slice_stage $slice_netlist $slice_parasitics"
emit $report "level ischia_tl15 $top_stage $top_netlist $top_parasitics"

# The mode as this session read it: core_clk period and the test pins' values
emit $report [format "constraints core_clk %.1f scan_en %s test_mode %s" \
  [get_property [get_clocks core_clk] period] $scan_case $test_case]
emit $report [format "clock_gates %d se_free %d loads_held %d" [llength $gates] $free_count $held_count]

# Slack in ps, the session's time unit, with the worst endpoint
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "flat_timing.tcl: no $name path"
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  emit $report [format "slack %-5s wns %10.3f tns %12.3f %s" $name $worst $total $endpoint]
}

foreach hop $hops {
  lassign $hop direction from to
  set options [concat [launch_option $from $direction $slices] [capture_option $to $direction $slices]]
  set line [format "hop %-3s %-9s %-9s" $direction $from $to]
  foreach side {max min} {
    set found [worst_path $side $options]
    if {[llength $found] == 0} {
      append line "  none"
      continue
    }
    lassign $found slack endpoint
    append line [format "  %8.3f %s" $slack $endpoint]
  }
  emit $report $line
}

# Registers left without a clock or a timed path. A register may be left
# out only by name in the list of expected untimed registers.
set expected {}
if {[info exists ::env(FLAT_UNTIMED_LIST)] && $::env(FLAT_UNTIMED_LIST) ne ""} {
  set handle [open $::env(FLAT_UNTIMED_LIST)]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend expected [lindex $line 0]
  }
  close $handle
}

set registers [all_registers -edge_triggered -cells]
set untimed {}
foreach cell $registers {
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  set timed 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && abs($slack) < 1e20} {
      set timed 1
    }
  }
  if {!$clocked || !$timed} {
    lappend untimed [get_full_name $cell]
  }
}
set unexpected {}
foreach name $untimed {
  if {$name ni $expected} {
    lappend unexpected $name
  }
}
emit $report [format "untimed registers %d of %d unexpected %d" \
  [llength $untimed] [llength $registers] [llength $unexpected]]
foreach name [lrange $untimed 0 19] {
  emit $report "untimed $name"
}

emit $report "end"
close $report

if {[llength $unexpected] > 0} {
  error "flat_timing.tcl: [llength $unexpected] registers untimed in mode $mode at $corner, first [lindex $unexpected 0]"
}
