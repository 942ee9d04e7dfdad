# ============================================================================
# write_mode_sdc.tcl : one mode's constraints, resolved for hand-off
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
if {$mode ni {func shift capture mbist extest}} {
  error "write_mode_sdc.tcl: SIGNOFF_MODE is '$mode', one of func shift capture mbist extest expected"
}
set mode_sdc $::env(MODE_SDC)

# ----------------------------------------------------------------------------
# Routed layout and its parasitics
# ----------------------------------------------------------------------------
read_db $results_dir/final.odb
read_spef $results_dir/final.spef

# ----------------------------------------------------------------------------
# Source constraints of the mode
# ----------------------------------------------------------------------------
# The SDC's port delays count from the register nearest the mean arrival of
# the built tree, which the sign-off helper picks while the file is read. The
# parasitics are read first so that it picks from extracted latencies.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
file mkdir [file dirname $mode_sdc]
write_sdc $mode_sdc
puts "wrote $mode_sdc for mode $mode"
