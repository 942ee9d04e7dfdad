# ============================================================================
# abstract.tcl : slice LEF and timing view for the top
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, from constraints without driving cells on the ports
# (the make step asks for that): a driver's delay would otherwise enter every
# arc of the view.
load_stage 3_place
estimate_parasitics -placement

set views_dir $results_dir/views
file mkdir $views_dir

# The view takes the source latency of the clock as part of every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
