// ============================================================================
// slice_way_state.sv : valid and pending flags of every way
// ============================================================================
module slice_way_state
  import ischia_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SET_W-1:0]    read_set,
  output logic [NUM_WAYS-1:0] read_valid,
  output logic [NUM_WAYS-1:0] read_pending,

  input  logic                allocate,
  input  logic [SET_W-1:0]    allocate_set,
  input  logic [1:0]          allocate_way,

  input  logic                fill_done,
  input  logic [SET_W-1:0]    fill_set,
  input  logic [1:0]          fill_way,
  input  logic                fill_install,

  input  logic                invalidate_all
);

  logic [NUM_SETS-1:0][NUM_WAYS-1:0] valid_q;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] pending_q;

  assign read_valid   = valid_q[read_set];
  assign read_pending = pending_q[read_set];

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  // Allocation only takes a way that is not pending, and a completing fill
  // is always on a pending way, so the two never meet on one way. Later
  // assignments win, so allocation goes ahead of the fill and the fill ahead
  // of invalidate-all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      pending_q <= '0;
    end
    else begin
      if (invalidate_all) begin
        valid_q <= '0;
      end
      if (fill_done) begin
        valid_q[fill_set][fill_way]   <= fill_install;
        pending_q[fill_set][fill_way] <= 1'b0;
      end
      if (allocate) begin
        valid_q[allocate_set][allocate_way]   <= 1'b0;
        pending_q[allocate_set][allocate_way] <= 1'b1;
      end
    end
  end

endmodule
