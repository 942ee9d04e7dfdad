# ============================================================================
# place.tcl : slice global placement with timing
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The logic fills about a third of the room left by the macros. A density of
# 0.6 keeps it near its pins and macros instead of spread over the slice.
global_placement -timing_driven -density 0.6

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded > $results_dir/3_place_setup.rpt
report_design_area

source [file join [file dirname [info script]] .. checks.tcl]

save_stage 3_place
write_verilog $results_dir/3_place.v
record_figures 3_place
