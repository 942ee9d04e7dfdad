# ============================================================================
# check_vt.tcl : SLVT share of a level's cell instances
# ============================================================================
# Usage: tclsh check_vt.tcl DESIGN NETLIST
set limit_pct 32.0

if {[llength $argv] != 2} {
  puts stderr "usage: check_vt.tcl DESIGN NETLIST"
  exit 2
}
lassign $argv design netlist

if {![file readable $netlist]} {
  puts "FAIL $netlist: missing"
  exit 1
}

# Instances that are not standard cells of one Vt: the memories, and the
# slice where the top instantiates it. Tap, fill and decap cells carry no
# logic and are left out of the count.
set blocks   {fakeram_256x128 fakeram7_64x28 ischia_slice}
set physical {TAPCELL_* FILLER* FILLERxp5_* DECAP*}

# ----------------------------------------------------------------------------
# Read the netlist
# ----------------------------------------------------------------------------
# A flat netlist holds one module, whose instances each start a statement
# with the master's name and the instance's name.
set handle [open $netlist]
set text [read $handle]
close $handle

set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;]} $text]
set names [lmap {whole name} $modules { set name }]
if {$names ne [list $design]} {
  puts "FAIL $netlist: holds modules {$names}, one flat module $design expected"
  exit 1
}

set counts [dict create R 0 L 0 SL 0 block 0 physical 0]
set unknown {}
foreach {whole master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(} $text] {
  if {$master in {module input output inout wire reg assign}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    set matched 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set matched 1
      }
    }
    dict incr counts [expr {$matched ? "physical" : $flavor}]
  } elseif {$master in $blocks} {
    dict incr counts block
  } else {
    dict set unknown $master 1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {[dict size $unknown] > 0} {
  puts "FAIL $netlist: masters of no known kind: [join [dict keys $unknown] {, }]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL $netlist: no standard cell instances found"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%-13s %s" $design $netlist]
puts [format "  %-22s %8d" "RVT instances" [dict get $counts R]]
puts [format "  %-22s %8d" "LVT instances" [dict get $counts L]]
puts [format "  %-22s %8d" "SLVT instances" [dict get $counts SL]]
puts [format "  %-22s %8d" "macros and blocks" [dict get $counts block]]
puts [format "  %-22s %8d" "tap, fill and decap" [dict get $counts physical]]
puts [format "  %-22s %7.2f%% (at most %.0f%%)" "SLVT share" $share $limit_pct]

if {$share > $limit_pct} {
  puts "FAIL $design: SLVT share [format %.2f $share]% is over $limit_pct%"
  exit 1
}
puts "PASS $design: SLVT share [format %.2f $share]%"
