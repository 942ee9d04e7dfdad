// ============================================================================
// slice_shift_tb.sv : scan shift of the slice netlist
// ============================================================================
`timescale 1ns/1ps
module slice_shift_tb;

  // Pins and clock of the shift in the test-mode setup sequence
  `include "scan_shift.svh"

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  ischia_slice dut (
    .core_clk  (clk),
    .core_rst_n(SHIFT_CORE_RST_N),
    .slice_id  (3'd0),
    .test_mode (SHIFT_TEST_MODE),
    .scan_en   (SHIFT_SCAN_EN),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_flush #(.WIDTH(8)) u_flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
