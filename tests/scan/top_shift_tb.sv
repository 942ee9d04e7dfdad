// ============================================================================
// top_shift_tb.sv : scan shift of the top netlist with its slices
// ============================================================================
`timescale 1ns/1ps
module top_shift_tb;

  // The tester runs core_clk and cfg_clk as one 100 MHz clock while shifting
  logic        clk = 1'b0;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  always #5 clk = ~clk;

  ischia_tl15 dut (
    .core_clk  (clk),
    .core_rst_n(1'b0),
    .cfg_clk   (clk),
    .cfg_rst_n (1'b0),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_flush #(.WIDTH(72)) u_flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
