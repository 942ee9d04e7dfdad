# ============================================================================
# abstract.tcl : top LEF and timing view for chip integration
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

# One corner a session. The make step hands over constraints without the
# port driving cells, which the timing model would fold into every arc.
set ::clock_tree_built 1
load_stage final
read_spef $results_dir/final.spef

set views_dir $results_dir/views
file mkdir $views_dir

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
