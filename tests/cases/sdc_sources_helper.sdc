# ============================================================================
# sdc_sources_helper.sdc : constraints that still read the sign-off helper
# ============================================================================
create_clock -name core_clk -period 1111 [get_ports core_clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 450 [get_ports data_in]
set_input_delay  {*}$core -min 0   [get_ports data_in]
set_output_delay {*}$core -max 450 [get_ports data_out]
set_output_delay {*}$core -min 0   [get_ports data_out]
