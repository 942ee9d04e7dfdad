// ============================================================================
// reset_pipeline.sv : reset synchronizer with equal-depth distribution
// ============================================================================
module reset_pipeline #(
  parameter int OUTPUTS = 1,
  parameter int DEPTH   = 3
) (
  input  logic               clk,
  input  logic               async_rst_n,
  output logic [OUTPUTS-1:0] rst_n
);

  logic synced_rst_n;

  ischia_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synced_rst_n)
  );

  // ---------------------------------------------------------------------------
  // One chain per destination
  // ---------------------------------------------------------------------------
  // Each destination has its own chain of equal length, so every block leaves
  // reset in the same cycle and the last stage can be placed beside it.
  for (genvar i = 0; i < OUTPUTS; i++) begin : g_chain
    logic [DEPTH-1:0] stage_q;

    always_ff @(posedge clk) begin
      stage_q <= {stage_q[DEPTH-2:0], synced_rst_n};
    end

    assign rst_n[i] = stage_q[DEPTH-1];
  end

endmodule
