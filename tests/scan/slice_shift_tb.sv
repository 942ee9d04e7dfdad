// ============================================================================
// slice_shift_tb.sv : scan shift of the slice netlist
// ============================================================================
`timescale 1ns/1ps
module slice_shift_tb;

  // Shift runs at 100 MHz with scan_en and test_mode held high
  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  ischia_slice dut (
    .core_clk  (clk),
    .core_rst_n(1'b0),
    .slice_id  (3'd0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_flush #(.WIDTH(8)) u_flush (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
