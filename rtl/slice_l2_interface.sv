// ============================================================================
// slice_l2_interface.sv : miss requests, L2 credits and fill beats
// ============================================================================
module slice_l2_interface
  import ischia_pkg::*;
#(
  parameter int ENTRIES = MSHR_DEPTH,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [2:0]            slice_id,

  input  logic                  allocate,
  input  logic [ENTRY_W-1:0]    allocate_index,

  output logic [ENTRY_W-1:0]    line_index,
  input  logic [TAG_W-1:0]      line_tag,
  input  logic [SET_W-1:0]      line_set,

  output logic                  miss_valid,
  output logic [FLIT_W-1:0]     miss_flit,
  output logic                  l2_direction,
  input  logic                  miss_taken,

  input  logic                  cw_valid,
  input  logic [FLIT_W-1:0]     cw_flit,
  input  logic                  ccw_valid,
  input  logic [FLIT_W-1:0]     ccw_flit,

  output logic                  fill_valid,
  output logic [ENTRY_W-1:0]    fill_index,
  output logic [1:0]            fill_beat,
  output logic [DATA_W-1:0]     fill_data
);

  localparam int PTR_W    = $clog2(ENTRIES);
  localparam int CREDIT_W = $clog2(L2_CREDITS + 1);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    return (pointer == PTR_W'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Direction to the L2 stop
  // ---------------------------------------------------------------------------
  logic l2_direction_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_direction_q <= ring_direction({1'b0, slice_id}, STOP_L2);
    end
  end

  assign l2_direction = l2_direction_q;

  // ---------------------------------------------------------------------------
  // Miss request queue, in allocation order
  // ---------------------------------------------------------------------------
  logic [ENTRY_W-1:0]  index_q [ENTRIES];
  logic [PTR_W-1:0]    head_q;
  logic [PTR_W-1:0]    tail_q;
  logic [PTR_W:0]      count_q;
  logic [CREDIT_W-1:0] credit_q;
  logic [1:0]          credit_return;
  logic                send;
  logic                load;

  // ---------------------------------------------------------------------------
  // Next request, held in a register
  // ---------------------------------------------------------------------------
  // The line is read from the MSHR file one cycle ahead, so the two indexed
  // reads do not sit in front of the ring stop's inject register.
  logic                next_valid_q;
  logic [ENTRY_W-1:0]  next_index_q;
  logic [TAG_W-1:0]    next_tag_q;
  logic [SET_W-1:0]    next_set_q;

  assign line_index = index_q[head_q];
  assign miss_valid = next_valid_q && credit_q != '0;
  assign send       = miss_valid && miss_taken;
  assign load       = count_q != '0 && (!next_valid_q || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      next_valid_q <= 1'b0;
    end
    else begin
      if (allocate) begin
        tail_q <= advance(tail_q);
      end
      if (load) begin
        head_q <= advance(head_q);
      end
      if (load) begin
        next_valid_q <= 1'b1;
      end
      else if (send) begin
        next_valid_q <= 1'b0;
      end
      count_q <= count_q + (PTR_W+1)'(allocate) - (PTR_W+1)'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      index_q[tail_q] <= allocate_index;
    end
  end

  logic next_clk;

  ischia_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_index_q <= line_index;
    next_tag_q   <= line_tag;
    next_set_q   <= line_set;
  end

  always_comb begin
    miss_flit                                     = '0;
    miss_flit[DATA_W + HDR_CLASS_LSB +: 2]        = CLASS_L2;
    miss_flit[DATA_W + L2_KIND_LSB +: 2]          = L2_MISS;
    miss_flit[DATA_W + L2_SLICE_LSB +: 3]         = slice_id;
    miss_flit[DATA_W + L2_MSHR_LSB +: MSHR_IDX_W] = MSHR_IDX_W'(next_index_q);
    miss_flit[DATA_W + L2_DEST_LSB +: 4]          = STOP_L2;
    miss_flit[LINE_W-1:0]                         = {next_tag_q, next_set_q, slice_id};
  end

  // ---------------------------------------------------------------------------
  // Credits for the L2 stop's request queue
  // ---------------------------------------------------------------------------
  logic cw_credit;
  logic ccw_credit;

  assign cw_credit     = cw_valid && cw_flit[DATA_W + L2_KIND_LSB +: 2] == L2_CREDIT;
  assign ccw_credit    = ccw_valid && ccw_flit[DATA_W + L2_KIND_LSB +: 2] == L2_CREDIT;
  assign credit_return = 2'(cw_credit) + 2'(ccw_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(L2_CREDITS);
    end
    else begin
      credit_q <= credit_q + CREDIT_W'(credit_return) - CREDIT_W'(send);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------
  // The L2 stop sends every fill of this slice in one direction at up to one
  // beat per cycle, so the two eject registers never both hold a fill.
  logic              cw_fill;
  logic              ccw_fill;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLIT_W-1:0] fill_flit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cw_fill    = cw_valid && cw_flit[DATA_W + L2_KIND_LSB +: 2] == L2_FILL;
  assign ccw_fill   = ccw_valid && ccw_flit[DATA_W + L2_KIND_LSB +: 2] == L2_FILL;
  assign fill_flit  = cw_fill ? cw_flit : ccw_flit;
  assign fill_valid = cw_fill || ccw_fill;
  assign fill_index = fill_flit[DATA_W + L2_MSHR_LSB +: ENTRY_W];
  assign fill_beat  = fill_flit[DATA_W + L2_BEAT_LSB +: 2];
  assign fill_data  = fill_flit[DATA_W-1:0];

endmodule
