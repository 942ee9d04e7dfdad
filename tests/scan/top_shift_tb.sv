// ============================================================================
// top_shift_tb.sv : scan shift of the top netlist with its slices
// ============================================================================
`timescale 1ns/1ps
module top_shift_tb;

  // Pins and clock of the shift in the test-mode setup sequence, where the
  // tester runs core_clk and cfg_clk as one clock
  `include "scan_shift.svh"

  logic        clk = 1'b0;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  ischia_tl15 dut (
    .core_clk  (clk),
    .core_rst_n(SHIFT_CORE_RST_N),
    .cfg_clk   (clk),
    .cfg_rst_n (SHIFT_CFG_RST_N),
    .tck       (1'b0),
    .trst_n    (SHIFT_TRST_N),
    .tms       (SHIFT_TMS),
    .tdi       (SHIFT_TDI),
    .test_mode (SHIFT_TEST_MODE),
    .scan_en   (SHIFT_SCAN_EN),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_flush #(.WIDTH(72)) u_flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
