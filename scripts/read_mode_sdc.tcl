# ============================================================================
# read_mode_sdc.tcl : a hand-off SDC read alone by the timer
# ============================================================================
set design   $::env(DESIGN)
set netlist  $::env(NETLIST)
set mode_sdc $::env(MODE_SDC)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM

proc refuse {text} {
  puts "FAIL: $::mode_sdc: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries at SS, netlist
# ----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]] 0]
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
  }
}

read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Constraints alone
# ----------------------------------------------------------------------------
# The sign-off helper is installed on this machine and not at chip
# integration, so source is refused here: a file that reads another file
# would fail there.
proc source {args} {
  error "it sources [lindex $args end], which chip integration does not have"
}

sta::redirect_string_begin
set failed [catch {read_sdc $mode_sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  refuse $message
}
set complaints [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages]
if {[llength $complaints] > 0} {
  refuse "read_sdc complains: [join $complaints {; }]"
}

# ----------------------------------------------------------------------------
# A timed path
# ----------------------------------------------------------------------------
sta::redirect_string_begin
set failed [catch {report_checks -path_delay max -format end} message]
set report [sta::redirect_string_end]
if {$failed} {
  refuse "report_checks: $message"
}
# One line per path group; the least slack of them is quoted
set slack ""
foreach {line path_end path_slack} [regexp -all -inline -line {^(\S+).*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $report] {
  if {$slack eq "" || $path_slack < $slack} {
    set slack $path_slack
    set endpoint $path_end
  }
}
if {$slack eq ""} {
  refuse "report_checks gives no path"
}
puts "PASS: $mode_sdc reads alone, [llength [all_clocks]] clocks, worst setup slack $slack at $endpoint"
