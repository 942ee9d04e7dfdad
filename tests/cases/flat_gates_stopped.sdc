# ============================================================================
# flat_gates_stopped.sdc : top constraints with every clock gate cut
# ============================================================================
source constraints/ischia_tl15.sdc

set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
