// ============================================================================
// slice_response_injector.sv : read jobs, beat queues and response flits
// ============================================================================
module slice_response_injector
  import ischia_pkg::*;
#(
  parameter int JOBS = NUM_CLIENTS * REQ_CREDITS,
  parameter int ROOM = 5,
  localparam int ENTRY_W = $clog2(MSHR_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [2:0]                    slice_id,

  input  logic                          hit_valid,
  input  logic [SET_W-1:0]              hit_set,
  input  logic [1:0]                    hit_way,
  input  logic [1:0]                    hit_client,
  input  logic [CTAG_W-1:0]             hit_ctag,

  input  logic                          fill_valid,
  input  logic [SET_W-1:0]              fill_set,
  input  logic [1:0]                    fill_way,
  input  logic [NUM_CLIENTS-1:0]        fill_mask,
  input  logic [NUM_CLIENTS*CTAG_W-1:0] fill_tags,
  input  logic [ENTRY_W-1:0]            fill_index,

  input  logic [SET_W-1:0]              barred_set,
  output logic [NUM_WAYS-1:0]           barred_ways,

  input  logic                          write_valid,
  input  logic [1:0]                    write_way,
  input  logic                          bist_en,
  output logic                          read_valid,
  output logic [1:0]                    read_way,
  output logic [7:0]                    read_address,
  input  logic [DATA_W-1:0]             read_data,

  output logic                          release_valid,
  output logic [ENTRY_W-1:0]            release_index,

  output logic                          cw_valid,
  output logic [FLIT_W-1:0]             cw_flit,
  input  logic                          cw_taken,
  output logic                          ccw_valid,
  output logic [FLIT_W-1:0]             ccw_flit,
  input  logic                          ccw_taken
);

  localparam int PTR_W      = $clog2(JOBS);
  localparam int ROOM_W     = $clog2(ROOM + 1);
  localparam int BEAT_PTR_W = $clog2(ROOM);
  localparam int TAGS_W     = NUM_CLIENTS * CTAG_W;
  localparam int RSP_HDR_W  = NUM_CLIENTS + 2 + TAGS_W;

  function automatic logic [PTR_W-1:0] job_advance(input logic [PTR_W-1:0] pointer, input logic [1:0] step);
    logic [PTR_W+1:0] sum;
    sum = {2'b00, pointer} + {{PTR_W{1'b0}}, step};
    if (sum >= (PTR_W+2)'(JOBS)) begin
      sum = sum - (PTR_W+2)'(JOBS);
    end
    return sum[PTR_W-1:0];
  endfunction

  function automatic logic [BEAT_PTR_W-1:0] beat_advance(input logic [BEAT_PTR_W-1:0] pointer);
    return (pointer == BEAT_PTR_W'(ROOM - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Response direction by client mask
  // ---------------------------------------------------------------------------
  // Loaded from the tied slice number during reset, which every start of
  // operation passes, so the table is not recomputed while traffic runs.
  logic [15:0] direction_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        direction_q[m] <= multicast_direction({1'b0, slice_id}, 4'(m));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Incoming jobs
  // ---------------------------------------------------------------------------
  logic [NUM_CLIENTS-1:0] hit_mask;
  logic [TAGS_W-1:0]      hit_tags;

  assign hit_mask = NUM_CLIENTS'(1) << hit_client;
  assign hit_tags = TAGS_W'(hit_ctag) << (hit_client * CTAG_W);

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------
  logic [JOBS-1:0]        slot_valid_q;
  logic                   job_readback  [JOBS];
  logic [ENTRY_W-1:0]     job_index     [JOBS];
  logic [SET_W-1:0]       job_set       [JOBS];
  logic [1:0]             job_way       [JOBS];
  logic [NUM_CLIENTS-1:0] job_mask      [JOBS];
  logic [TAGS_W-1:0]      job_tags      [JOBS];
  logic                   job_direction [JOBS];

  logic [PTR_W-1:0]       head_q;
  logic [PTR_W-1:0]       tail_q;
  logic [PTR_W:0]         count_q;
  logic [PTR_W:0]         count_next;
  logic                   stored_q;
  logic [1:0]             head_beat_q;

  logic [PTR_W-1:0]       fill_slot;
  logic                   queue_empty;

  assign queue_empty = !stored_q;
  assign fill_slot   = job_advance(tail_q, {1'b0, hit_valid});

  // ---------------------------------------------------------------------------
  // Head job, a new hit goes straight to the read when the queue is empty
  // ---------------------------------------------------------------------------
  logic                   head_valid;
  logic                   head_readback;
  logic [ENTRY_W-1:0]     head_index;
  logic [SET_W-1:0]       head_set;
  logic [1:0]             head_way;
  logic [NUM_CLIENTS-1:0] head_mask;
  logic [TAGS_W-1:0]      head_tags;
  logic                   head_direction;

  always_comb begin
    if (queue_empty) begin
      head_valid     = hit_valid;
      head_readback  = 1'b0;
      head_index     = '0;
      head_set       = hit_set;
      head_way       = hit_way;
      head_mask      = hit_mask;
      head_tags      = hit_tags;
      head_direction = direction_q[hit_mask];
    end
    else begin
      head_valid     = 1'b1;
      head_readback  = job_readback[head_q];
      head_index     = job_index[head_q];
      head_set       = job_set[head_q];
      head_way       = job_way[head_q];
      head_mask      = job_mask[head_q];
      head_tags      = job_tags[head_q];
      head_direction = job_direction[head_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // A job reserves room for all four beats in its direction before its first
  // read, so a started job never stalls and its way is barred only briefly.
  logic [ROOM_W-1:0] room_q [2];
  logic              head_starting;
  logic              head_room;
  logic              job_start;
  logic              pop;

  assign head_starting = head_beat_q == 2'd0;
  assign head_room     = room_q[head_direction] >= ROOM_W'(NUM_BEATS);
  assign read_valid    = head_valid && !bist_en && !(write_valid && write_way == head_way) && (!head_starting || head_room);
  assign read_way      = head_way;
  assign read_address  = {head_set, head_beat_q};
  assign job_start     = read_valid && head_starting;
  assign pop           = read_valid && head_beat_q == 2'd3;

  assign release_valid = pop && head_readback;
  assign release_index = head_index;

  assign count_next = count_q + (PTR_W+1)'(hit_valid) + (PTR_W+1)'(fill_valid) - (PTR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      stored_q     <= 1'b0;
      head_beat_q  <= '0;
      slot_valid_q <= '0;
    end
    else begin
      tail_q      <= job_advance(tail_q, 2'(hit_valid) + 2'(fill_valid));
      count_q     <= count_next;
      stored_q    <= count_next != '0;
      if (read_valid) begin
        head_beat_q <= head_beat_q + 1'b1;
      end
      if (pop) begin
        head_q               <= job_advance(head_q, 2'd1);
        slot_valid_q[head_q] <= 1'b0;
      end
      if (hit_valid) begin
        slot_valid_q[tail_q] <= 1'b1;
      end
      if (fill_valid) begin
        slot_valid_q[fill_slot] <= 1'b1;
      end
    end
  end

  // A hit and a fill in one cycle take two different slots.
  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic                   hit_here;
    logic                   fill_here;
    logic                   job_load;
    logic                   job_clk;
    logic                   job_readback_q;
    logic [ENTRY_W-1:0]     job_index_q;
    logic [SET_W-1:0]       job_set_q;
    logic [1:0]             job_way_q;
    logic [NUM_CLIENTS-1:0] job_mask_q;
    logic [TAGS_W-1:0]      job_tags_q;
    logic                   job_direction_q;

    assign hit_here  = hit_valid && tail_q == PTR_W'(j);
    assign fill_here = fill_valid && fill_slot == PTR_W'(j);
    assign job_load  = hit_here || fill_here;

    ischia_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_load),
      .test_enable (test_mode),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      if (fill_here) begin
        job_readback_q  <= 1'b1;
        job_index_q     <= fill_index;
        job_set_q       <= fill_set;
        job_way_q       <= fill_way;
        job_mask_q      <= fill_mask;
        job_tags_q      <= fill_tags;
        job_direction_q <= direction_q[fill_mask];
      end
      else begin
        job_readback_q  <= 1'b0;
        job_index_q     <= '0;
        job_set_q       <= hit_set;
        job_way_q       <= hit_way;
        job_mask_q      <= hit_mask;
        job_tags_q      <= hit_tags;
        job_direction_q <= direction_q[hit_mask];
      end
    end

    assign job_readback[j]  = job_readback_q;
    assign job_index[j]     = job_index_q;
    assign job_set[j]       = job_set_q;
    assign job_way[j]       = job_way_q;
    assign job_mask[j]      = job_mask_q;
    assign job_tags[j]      = job_tags_q;
    assign job_direction[j] = job_direction_q;
  end

  // ---------------------------------------------------------------------------
  // Barred ways
  // ---------------------------------------------------------------------------
  // Every queued job, the one being read included, keeps its way out of
  // victim choice until its last beat has left the macro.
  always_comb begin
    barred_ways = '0;
    for (int j = 0; j < JOBS; j++) begin
      if (slot_valid_q[j] && job_set[j] == barred_set) begin
        barred_ways = barred_ways | (NUM_WAYS'(1) << job_way[j]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat in flight through the macro
  // ---------------------------------------------------------------------------
  logic                 beat_valid_q;
  logic                 beat_direction_q;
  logic [RSP_HDR_W-1:0] beat_header_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end
    else begin
      beat_valid_q <= read_valid;
    end
  end

  // The read issue settles late, so this register keeps its hold
  // multiplexer.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      beat_direction_q <= head_direction;
      beat_header_q    <= {head_mask, head_beat_q, head_tags};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat queues, one per direction
  // ---------------------------------------------------------------------------
  logic              out_valid [2];
  logic [FLIT_W-1:0] out_flit  [2];
  logic              taken     [2];

  assign taken[0]  = cw_taken;
  assign taken[1]  = ccw_taken;
  assign cw_valid  = out_valid[0];
  assign cw_flit   = out_flit[0];
  assign ccw_valid = out_valid[1];
  assign ccw_flit  = out_flit[1];

  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic [DATA_W-1:0]    beat_data     [ROOM];
    logic [RSP_HDR_W-1:0] beat_hdr      [ROOM];
    logic [BEAT_PTR_W-1:0] beat_head_q;
    logic [BEAT_PTR_W-1:0] beat_tail_q;
    logic [ROOM_W-1:0]    beat_count_q;
    logic                 stored;
    logic                 arriving;
    logic                 push;
    logic                 take_stored;

    assign stored      = beat_count_q != '0;
    assign arriving    = beat_valid_q && beat_direction_q == 1'(d);
    assign take_stored = taken[d] && stored;
    assign push        = arriving && !(taken[d] && !stored);

    assign out_valid[d] = stored || arriving;
    assign out_flit[d]  = stored ? {CLASS_RESPONSE, beat_hdr[beat_head_q], beat_data[beat_head_q]}
                                 : {CLASS_RESPONSE, beat_header_q, read_data};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_head_q  <= '0;
        beat_tail_q  <= '0;
        beat_count_q <= '0;
      end
      else begin
        if (push) begin
          beat_tail_q <= beat_advance(beat_tail_q);
        end
        if (take_stored) begin
          beat_head_q <= beat_advance(beat_head_q);
        end
        beat_count_q <= beat_count_q + ROOM_W'(push) - ROOM_W'(take_stored);
      end
    end

    for (genvar e = 0; e < ROOM; e++) begin : g_entry
      logic                 entry_load;
      logic                 entry_clk;
      logic [DATA_W-1:0]    beat_data_q;
      logic [RSP_HDR_W-1:0] beat_hdr_q;

      assign entry_load = push && beat_tail_q == BEAT_PTR_W'(e);

      ischia_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        beat_data_q <= read_data;
        beat_hdr_q  <= beat_header_q;
      end

      assign beat_data[e] = beat_data_q;
      assign beat_hdr[e]  = beat_hdr_q;
    end

    // room left for reservations
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room_q[d] <= ROOM_W'(ROOM);
      end
      else begin
        room_q[d] <= room_q[d] + ROOM_W'(taken[d]) - ((job_start && head_direction == 1'(d)) ? ROOM_W'(NUM_BEATS) : '0);
      end
    end
  end

endmodule
