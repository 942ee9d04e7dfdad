// ============================================================================
// slice_vt_over.v : slice netlist with four SLVT cells in ten
// ============================================================================
module ischia_slice (core_clk, in_a, out_y);
 input core_clk;
 input in_a;
 output out_y;

 wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

 BUFx2_ASAP7_75t_R u_cell0 (.A(in_a), .Y(n1));
 INVx1_ASAP7_75t_R u_cell1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u_cell2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u_cell3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u_cell4 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u_cell5 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_SL u_cell6 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_SL u_cell7 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_SL u_cell8 (.A(n8), .Y(n9));
 DFFHQNx1_ASAP7_75t_SL u_cell9 (.CLK(core_clk), .D(n9), .QN(out_y));
 TAPCELL_ASAP7_75t_R u_tap0 ();
endmodule
