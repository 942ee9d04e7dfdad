// ============================================================================
// slice_request_queue.sv : requests in arrival order, refused misses at the tail
// ============================================================================
module slice_request_queue
  import ischia_pkg::*;
#(
  parameter int DEPTH     = NUM_CLIENTS * REQ_CREDITS,
  parameter int REQUEST_W = TAG_W + SET_W + 2 + CTAG_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 cw_valid,
  input  logic [REQUEST_W-1:0] cw_request,
  input  logic                 ccw_valid,
  input  logic [REQUEST_W-1:0] ccw_request,
  input  logic                 requeue_valid,
  input  logic [REQUEST_W-1:0] requeue_request,

  output logic                 head_valid,
  output logic [REQUEST_W-1:0] head_request,
  input  logic                 head_take
);

  localparam int PTR_W = $clog2(DEPTH);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer, input logic [1:0] step);
    logic [PTR_W+1:0] sum;
    sum = {2'b00, pointer} + {{PTR_W{1'b0}}, step};
    if (sum >= (PTR_W+2)'(DEPTH)) begin
      sum = sum - (PTR_W+2)'(DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Request credits bound the requests held anywhere in the slice to DEPTH,
  // and a refused miss left the queue before it returns, so it never overflows.
  logic [REQUEST_W-1:0] entry_request [DEPTH];
  logic [PTR_W-1:0]     head_q;
  logic [PTR_W-1:0]     tail_q;
  logic [PTR_W:0]       count_q;
  logic [PTR_W:0]       count_next;
  logic                 stored_q;

  // ---------------------------------------------------------------------------
  // Arrivals, the refused miss last
  // ---------------------------------------------------------------------------
  // The refused miss is decided late in the cycle, so it takes the slot after
  // the ring arrivals and only its write enable waits for it.
  logic [PTR_W-1:0] ccw_slot;
  logic [PTR_W-1:0] requeue_slot;
  logic [1:0]       arrivals;

  assign ccw_slot     = advance(tail_q, {1'b0, cw_valid});
  assign requeue_slot = advance(tail_q, 2'(cw_valid) + 2'(ccw_valid));
  assign arrivals     = 2'(requeue_valid) + 2'(cw_valid) + 2'(ccw_valid);

  // ---------------------------------------------------------------------------
  // Head, an arrival goes straight through when the queue is empty
  // ---------------------------------------------------------------------------
  // The head select comes from a flag register, not from the count.
  always_comb begin
    if (stored_q) begin
      head_valid   = 1'b1;
      head_request = entry_request[head_q];
    end
    else begin
      head_valid   = requeue_valid || cw_valid || ccw_valid;
      head_request = cw_valid ? cw_request : (ccw_valid ? ccw_request : requeue_request);
    end
  end

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------
  // Arrivals are always written, and a pass-through one is then skipped by
  // advancing the head past it.
  assign count_next = count_q + (PTR_W+1)'(arrivals) - (PTR_W+1)'(head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q   <= '0;
      tail_q   <= '0;
      count_q  <= '0;
      stored_q <= 1'b0;
    end
    else begin
      tail_q   <= advance(tail_q, arrivals);
      count_q  <= count_next;
      stored_q <= count_next != '0;
      if (head_take) begin
        head_q <= advance(head_q, 2'd1);
      end
    end
  end

  // The slot decode follows the adders, too late for a clock gate's enable.
  // The gate therefore opens for the three entries from the tail whenever
  // anything arrives, and the entry holds its value when no write is its own.
  logic any_arrival;

  assign any_arrival = cw_valid || ccw_valid || requeue_valid;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 near_tail;
    logic                 cw_here;
    logic                 ccw_here;
    logic                 requeue_here;
    logic                 entry_load;
    logic                 entry_clk;
    logic [REQUEST_W-1:0] entry_q;

    assign near_tail    = tail_q == PTR_W'(e) || advance(tail_q, 2'd1) == PTR_W'(e) || advance(tail_q, 2'd2) == PTR_W'(e);
    assign cw_here      = cw_valid && tail_q == PTR_W'(e);
    assign ccw_here     = ccw_valid && ccw_slot == PTR_W'(e);
    assign requeue_here = requeue_valid && requeue_slot == PTR_W'(e);
    assign entry_load   = any_arrival && near_tail;

    ischia_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (cw_here) begin
        entry_q <= cw_request;
      end
      else if (ccw_here) begin
        entry_q <= ccw_request;
      end
      else if (requeue_here) begin
        entry_q <= requeue_request;
      end
    end

    assign entry_request[e] = entry_q;
  end

endmodule
