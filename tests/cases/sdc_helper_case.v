// ============================================================================
// sdc_helper_case.v : two flops for the hand-off SDC read check
// ============================================================================
module sdc_helper_case (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire captured_n;
  wire launched_n;

  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(core_clk), .D(data_in), .QN(captured_n));
  DFFHQNx1_ASAP7_75t_R launch_q (.CLK(core_clk), .D(captured_n), .QN(launched_n));
  INVx1_ASAP7_75t_R out_inv (.A(launched_n), .Y(data_out));
endmodule
