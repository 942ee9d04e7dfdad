# ============================================================================
# flat_timing_summary.tcl : judge the flat timing reports of all modes
# ============================================================================
# Usage: tclsh flat_timing_summary.tcl SUMMARY REPORT...
set modes   {func shift capture mbist extest}
set corners {SS FF}
set hop_count 24

if {[llength $argv] < 2} {
  puts stderr "usage: flat_timing_summary.tcl SUMMARY REPORT..."
  exit 2
}
set summary_file [lindex $argv 0]
set report_files [lrange $argv 1 end]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# ----------------------------------------------------------------------------
# Read each report
# ----------------------------------------------------------------------------
# Every line must parse, and every section must be there: mode, corner,
# clocks, both levels, the constraints as read, the clock gates, setup and
# hold slack, the 24 hops, the untimed registers and the end mark.
set scenarios {}
set stages {}
foreach file $report_files {
  if {![file readable $file]} {
    fault "$file: missing"
    continue
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle

  set mode ""
  set corner ""
  set clocks ""
  set constraints {}
  set gates {}
  set untimed {}
  set levels {}
  set slack {}
  set hops {}
  set ended 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^mode (\S+)$} $line -> mode]} continue
    if {[regexp {^corner (\S+)$} $line -> corner]} continue
    if {[regexp {^clocks (ideal|propagated)$} $line -> clocks]} continue
    if {[regexp {^constraints core_clk ([0-9.]+) scan_en (\S+) test_mode (\S+)$} $line -> period scan_enable test_enable]} {
      set constraints [list $period $scan_enable $test_enable]
      continue
    }
    if {[regexp {^clock_gates ([0-9]+) se_free ([0-9]+) loads_held ([0-9]+)$} $line -> gate_count free held]} {
      set gates [list $gate_count $free $held]
      continue
    }
    if {[regexp {^untimed registers ([0-9]+) of ([0-9]+) unexpected ([0-9]+)$} $line -> count registers unexpected]} {
      set untimed [list $count $registers $unexpected]
      continue
    }
    if {[regexp {^untimed \S+$} $line]} continue
    if {[regexp {^level (\S+) (routed|placed) (\S+) (\S+)$} $line -> design stage netlist parasitics]} {
      dict set levels $design [list $stage $netlist $parasitics]
      continue
    }
    if {[regexp {^slack (setup|hold) +wns +(-?[0-9.]+) +tns +(-?[0-9.]+) (\S+)$} $line -> side wns tns endpoint]} {
      dict set slack $side [list $wns $tns $endpoint]
      continue
    }
    if {[regexp {^hop (cw|ccw) +(\S+) +(\S+) +(-?[0-9.]+) (\S+) +(-?[0-9.]+) (\S+)$} $line \
           -> direction from to setup setup_end hold hold_end]} {
      dict set hops "$direction $from $to" [list $setup $setup_end $hold $hold_end]
      continue
    }
    if {[regexp {^hop (cw|ccw) +(\S+) +(\S+) .*none} $line -> direction from to]} {
      fault "$file: no path on the $direction hop $from to $to"
      dict set hops "$direction $from $to" {}
      continue
    }
    if {$line eq "end"} {
      set ended 1
      continue
    }
    fault "$file line $number: not understood: $line"
  }

  foreach {name value} [list mode $mode corner $corner clocks $clocks constraints $constraints \
                         clock_gates $gates "untimed registers" $untimed] {
    if {$value eq ""} {
      fault "$file: no $name line"
    }
  }

  # With test_mode held at 1 every gate's SE pin must be left free
  if {[llength $gates] == 3 && [llength $constraints] == 3} {
    lassign $gates gate_count free held
    if {[lindex $constraints 2] eq "1" && $free != $gate_count} {
      fault "$file: $free of $gate_count clock gate SE pins free with test_mode at 1"
    }
  }
  if {[llength $untimed] == 3 && [lindex $untimed 2] > 0} {
    fault "$file: [lindex $untimed 2] untimed registers not in the expected list"
  }
  foreach design {ischia_slice ischia_tl15} {
    if {![dict exists $levels $design]} {
      fault "$file: no level line for $design"
      continue
    }
    set stage [lindex [dict get $levels $design] 0]
    if {[dict exists $stages $design] && [dict get $stages $design] ne $stage} {
      fault "$file: $design is $stage here and [dict get $stages $design] in an earlier report"
    }
    dict set stages $design $stage
  }
  foreach side {setup hold} {
    if {![dict exists $slack $side]} {
      fault "$file: no $side slack line"
    }
  }
  if {[dict size $hops] != $hop_count} {
    fault "$file: [dict size $hops] hops, $hop_count expected"
  }
  if {!$ended} {
    fault "$file: cut short, no end line"
  }
  if {$mode ne "" && $corner ne ""} {
    dict set scenarios "$mode $corner" [list $file $clocks $levels $slack $hops $constraints $gates $untimed]
  }
}

foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $scenarios "$mode $corner"]} {
      fault "no report for mode $mode at $corner"
    }
  }
}

# ----------------------------------------------------------------------------
# Slack by mode and corner
# ----------------------------------------------------------------------------
set summary [open $summary_file w]
proc emit {line} {
  puts $::summary $line
  puts $line
}

set placed [expr {"placed" in [dict values $stages]}]
set sources {}
dict for {key scenario} $scenarios {
  dict for {design level} [lindex $scenario 2] {
    dict set sources "$design $level" 1
  }
}
foreach source [lsort [dict keys $sources]] {
  lassign $source design stage netlist parasitics
  emit [format "%-13s %-7s %s %s" $design $stage $netlist $parasitics]
}
if {$placed} {
  emit "A level is read from its placement, so these figures are estimates and not sign-off timing."
}
emit ""
# One line per mode and corner, in a fixed order, each from its own session
emit [format "%-8s %-6s %-11s %8s %7s %9s %7s %10s %10s %10s %10s %8s  %s" mode corner clocks core_clk scan_en test_mode \
  "SE free" "setup WNS" "setup TNS" "hold WNS" "hold TNS" untimed "worst setup endpoint / worst hold endpoint"]
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $scenarios "$mode $corner"]} continue
    lassign [dict get $scenarios "$mode $corner"] file clocks levels slack hops constraints gates untimed
    set row [format "%-8s %-6s %-11s" $mode $corner $clocks]
    if {[llength $constraints] == 3} {
      append row [format " %8.1f %7s %9s" {*}$constraints]
    } else {
      append row [format " %8s %7s %9s" - - -]
    }
    append row [format " %7s" [expr {[llength $gates] == 3 ? [lindex $gates 1] : "-"}]]
    set endpoints {}
    foreach side {setup hold} {
      if {![dict exists $slack $side]} {
        append row [format " %10s %10s" - -]
        lappend endpoints -
        continue
      }
      lassign [dict get $slack $side] wns tns endpoint
      append row [format " %10.1f %10.1f" $wns $tns]
      lappend endpoints $endpoint
      # A report rounded to 0.1 ps prints a small miss as -0.0, which
      # compares equal to 0, so the sign is read from the text as well.
      if {$wns < 0 || $tns < 0 || [string match -* $wns] || [string match -* $tns]} {
        fault "$side WNS $wns ps, TNS $tns ps in mode $mode at $corner, at $endpoint"
      }
    }
    append row [format " %8s" [expr {[llength $untimed] == 3 ? [lindex $untimed 0] : "-"}]]
    emit "$row  [join $endpoints { / }]"
  }
}

# ----------------------------------------------------------------------------
# Worst path of each hop over all modes and corners
# ----------------------------------------------------------------------------
# Ties go to the first mode and corner in the table's order.
set worst {}
foreach mode $modes {
  foreach corner $corners {
    set key "$mode $corner"
    if {![dict exists $scenarios $key]} continue
    dict for {hop found} [lindex [dict get $scenarios $key] 4] {
      if {[llength $found] == 0} continue
      lassign $found setup setup_end hold hold_end
      foreach side {setup hold} value [list $setup $hold] endpoint [list $setup_end $hold_end] {
        if {![dict exists $worst $hop $side] || $value < [lindex [dict get $worst $hop $side] 0]} {
          dict set worst $hop $side [list $value $key $endpoint]
        }
      }
    }
  }
}

emit ""
emit [format "%-4s %-10s %-10s %8s %-16s %8s %-16s %s" dir from to setup "(mode corner)" hold "(mode corner)" \
  "worst setup endpoint / worst hold endpoint"]
dict for {hop sides} $worst {
  lassign $hop direction from to
  lassign [dict get $sides setup] setup setup_key setup_end
  lassign [dict get $sides hold] hold hold_key hold_end
  emit [format "%-4s %-10s %-10s %8.1f %-16s %8.1f %-16s %s / %s" $direction $from $to \
    $setup "($setup_key)" $hold "($hold_key)" $setup_end $hold_end]
  foreach side {setup hold} value [list $setup $hold] key [list $setup_key $hold_key] {
    if {$value < 0 || [string match -* $value]} {
      fault "$side slack $value ps on the $direction hop $from to $to ($key)"
    }
  }
}
if {[dict size $worst] != $hop_count} {
  fault "[dict size $worst] hops timed, $hop_count expected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
emit ""
foreach text $faults {
  emit "FAIL: $text"
}
if {[llength $faults] > 0} {
  emit "flat timing: FAIL, [llength $faults] faults"
  close $summary
  exit 1
}
if {$placed} {
  emit "flat timing: met on placement estimates, not yet on routed netlists"
} else {
  emit "flat timing: PASS on the routed netlists and extracted parasitics"
}
close $summary
