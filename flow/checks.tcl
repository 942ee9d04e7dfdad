# ============================================================================
# checks.tcl : stop the flow on gaps in constraints, macros or supplies
# ============================================================================
set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Endpoints that a level's settings list in open_endpoints, with their
# reason, are left out.
if {![info exists open_endpoints]} {
  set open_endpoints {}
}
set report_file $results_dir/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
set channel [open $report_file]
set unchecked 0
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp -nocase {^\[?warning} $name]} {
    continue
  }
  set listed 0
  foreach pattern $open_endpoints {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    incr unchecked
  }
}
close $channel
if {$unchecked > 0} {
  lappend faults "$unchecked unconstrained endpoints or unclocked registers, see $report_file"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed, inside the core and clear of every other macro.
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are not connected"
}

foreach fault $faults {
  puts "flow check: $fault"
}
if {[llength $faults] > 0} {
  error "flow checks failed: [llength $faults] faults"
}
puts "flow checks: constraints, macros and supplies clean"
