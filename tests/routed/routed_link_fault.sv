// ============================================================================
// routed_link_fault.sv : testbench top with one stuck link bit
// ============================================================================
// Flit bit 100 of the clockwise link from client stop C0 into slice S0, which
// the interconnect test reports as S0's cw input bit 101 from S1 (2 hops).
// The fault sits on the slice's input pin for the whole run.
`timescale 1ns/1ps
module routed_link_fault;

  ischia_tb bench ();

  initial begin
    force bench.dut.u_slice0.ring_cw_in_flit[100] = 1'b1;
  end

endmodule
