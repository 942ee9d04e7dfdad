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

  logic [NUM_WAYS-1:0] valid_q   [NUM_SETS];
  logic [NUM_WAYS-1:0] pending_q [NUM_SETS];

  assign read_valid   = valid_q[read_set];
  assign read_pending = pending_q[read_set];

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  // Allocation only takes a way that is not pending, and a completing fill
  // is always on a pending way, so the two never meet on one way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        valid_q[s]   <= '0;
        pending_q[s] <= '0;
      end
    end
    else begin
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          if (allocate && allocate_set == SET_W'(s) && allocate_way == 2'(w)) begin
            valid_q[s][w]   <= 1'b0;
            pending_q[s][w] <= 1'b1;
          end
          else if (fill_done && fill_set == SET_W'(s) && fill_way == 2'(w)) begin
            valid_q[s][w]   <= fill_install;
            pending_q[s][w] <= 1'b0;
          end
          else if (invalidate_all) begin
            valid_q[s][w] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
