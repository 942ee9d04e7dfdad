// ============================================================================
// routed_bench.sv : testbench top for the routed netlist runs
// ============================================================================
// The testbench carries no timescale of its own and the cell models bring
// 1ns/10ps, which would round its clock half periods. This file is compiled
// first, so its timescale also holds for the testbench.
`timescale 1ns/1ps
module routed_bench;

  ischia_tb bench ();

endmodule
