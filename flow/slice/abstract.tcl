# ============================================================================
# abstract.tcl : slice LEF and timing view for the top
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, from constraints without driving cells on the ports
# (the make step asks for that): a driver's delay would otherwise enter every
# arc of the view. The routed slice is timed with its propagated tree and
# extracted wires, so the view carries the tree's latency for the top's
# tree to balance against.
set ::clock_tree_built 1
load_stage final
read_spef $results_dir/final.spef

set views_dir $results_dir/views
file mkdir $views_dir

# The view takes the source latency of the clock as part of every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
