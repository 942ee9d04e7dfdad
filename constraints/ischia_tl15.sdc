# ============================================================================
# ischia_tl15.sdc : top level constraints for every timing mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist extest}} {
  error "ischia_tl15.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The 1.0 GHz grade shortens core_clk outside shift mode. Port budgets stay in
# absolute time, because the wires beyond the ports do not get faster.
if {[info exists ::ISCHIA_GRADE]} {
  set grade $::ISCHIA_GRADE
} elseif {[info exists ::env(ISCHIA_GRADE)]} {
  set grade $::env(ISCHIA_GRADE)
} else {
  set grade ""
}
switch $grade {
  ""      { set functional_period 1111 }
  1ghz    { set functional_period 1000 }
  default { error "ischia_tl15.sdc: unknown speed grade $grade" }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period  10000
} else {
  set core_period $functional_period
  set cfg_period  5000
}
set tck_period 20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test mode pins
# ----------------------------------------------------------------------------
# Memory BIST and the interconnect test are enabled by the TAP instruction, so
# those modes keep both pins low like func. Shift holds scan_en high and
# capture holds test_mode high to force the clock gates on.
switch $mode {
  shift {
    set scan_enable 1
    set test_enable 1
  }
  capture {
    set scan_enable 0
    set test_enable 1
  }
  default {
    set scan_enable 0
    set test_enable 0
  }
}

# Each mode holds the scan enable and test mode pins at its own values
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]
set tap  [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# core_clk: client ports
# ----------------------------------------------------------------------------
set client_inputs  [get_ports {client*_req_valid client*_req_addr[*] client*_req_id[*]}]
set client_outputs [get_ports {client*_req_ready client*_rsp_*}]

set_input_delay  {*}$core -max 450 $client_inputs
set_input_delay  {*}$core -min 0   $client_inputs
set_output_delay {*}$core -max 450 $client_outputs
set_output_delay {*}$core -min 0   $client_outputs

# ----------------------------------------------------------------------------
# core_clk: L2 port
# ----------------------------------------------------------------------------
set l2_inputs  [get_ports {l2_req_ready l2_fill_valid l2_fill_tag[*] l2_fill_beat[*] l2_fill_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_line[*] l2_req_tag[*] l2_fill_credit l2_link_ready}]

set_input_delay  {*}$core -max 610 $l2_inputs
set_input_delay  {*}$core -min 0   $l2_inputs
set_output_delay {*}$core -max 610 $l2_outputs
set_output_delay {*}$core -min 0   $l2_outputs

# ----------------------------------------------------------------------------
# core_clk: scan and test mode pins
# ----------------------------------------------------------------------------
# The tester drives and strobes scan pins within 40% of the period each way.
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]

set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
# Scan outputs are strobed only while shifting. In the other modes they
# change with the last flop of each chain and need only settle in the period,
# with 10% kept for the tester.
if {$mode eq "shift"} {
  set scan_strobe $scan_budget
} else {
  set scan_strobe [expr {0.1 * $core_period}]
}
set_output_delay {*}$core -max $scan_strobe [get_ports scan_out[*]]
set_output_delay {*}$core -min 0            [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# cfg_clk: register ring
# ----------------------------------------------------------------------------
set_input_delay  {*}$cfg -max 2000 [get_ports cfg_in_*]
set_input_delay  {*}$cfg -min 0    [get_ports cfg_in_*]
set_output_delay {*}$cfg -max 2000 [get_ports cfg_out_*]
set_output_delay {*}$cfg -min 0    [get_ports cfg_out_*]

# ----------------------------------------------------------------------------
# tck: TAP
# ----------------------------------------------------------------------------
# The tester drives tms, tdi and trst_n from its tck timing generator.
set tap_inputs [get_ports {tms tdi trst_n}]

set_input_delay {*}$tap -max 8000 $tap_inputs
set_input_delay {*}$tap -min 0    $tap_inputs

# tdo is launched on the falling edge of tck and sampled by the tester on the
# next rising edge, so its 8 ns count back from that rising edge and leave half
# a period less 8 ns for the clock to tdo path.
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous and enters a two-stage synchronizer. Bound the
# wire to the first stage to one core_clk period and drop its hold check,
# since the synchronizer resolves any arrival time.
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Reset synchronizer input: bounded wire, hold resolved by the synchronizer
set_max_delay $functional_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is released by the ring master from its own cfg_clk register and
# releases the node in the same cycle, so it is timed like the frame inputs.
# Its assertion may come at any time and acts only through the node's
# two-stage reset synchronizer, which the sign-off crossing list names; the
# input delay below holds for the release alone.
set_input_delay {*}$cfg -max 2000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0    [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Every crossing ends in a two-stage synchronizer, or is data held stable while
# a synchronized level qualifies it. A bound of one core_clk period keeps each
# bit's skew below the synchronizer's latency, so held data has settled before
# it is sampled. Hold is resolved by the synchronizer.
set crossing_bound $functional_period

# TAP outputs (wrapper port levels and toggle, XTEST levels) into the core_clk
# synchronizer of the wrapper interface port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Last slice wso to the TAP's tdo stage, which samples it on a falling edge of
# tck about ten core_clk cycles after the wrapper operation has settled
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# In shift mode the tester runs core_clk and cfg_clk as one 10 ns clock, and
# the chains cross between them through lockup latches, so they are timed as
# synchronous there.
if {$mode ne "shift"} {
  # Configuration bridge into core_clk: the request level and the cfg_clk
  # reset through synchronizers, and the request fields held behind them
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

  # Configuration bridge into cfg_clk: the acknowledge level and the core_clk
  # reset through synchronizers, and the reply fields held behind them
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
} else {
  # While shifting, the bridge's functional crossings still reach flops of
  # the other clock, and their scan multiplexers pass only the scan input, so
  # they keep the functional bound. The chain's own step from cfg_clk to
  # core_clk goes through its lockup latch, which is outside the bridge.
  set bridge_cfg_cells [get_cells u_cfg_bridge_cfg.*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $bridge_cfg_cells -to [get_clocks core_clk]
  set_false_path -hold -from $bridge_cfg_cells -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $bridge_cfg_cells
  set_false_path -hold -from [get_clocks core_clk] -to $bridge_cfg_cells
}
