# ============================================================================
# place.tcl : top global placement with timing
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The band and the east region have far more room than the top's logic needs.
# A density of 0.6 keeps each stop near its pins instead of spread along the
# band.
global_placement -timing_driven -density 0.6
source [file join [file dirname [info script]] .. scan stitch.tcl]

# ----------------------------------------------------------------------------
# Electrical and timing repair, legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# The estimates go to a SPEF file too, for flat timing of the ring hops.
estimate_parasitics -placement -spef_file $results_dir/3_place.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded > $results_dir/3_place_setup.rpt
report_design_area

source [file join [file dirname [info script]] .. checks.tcl]

source [file join [file dirname [info script]] .. scan chains.tcl]

save_stage 3_place
write_verilog $results_dir/3_place.v
record_figures 3_place
