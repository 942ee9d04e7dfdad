// ============================================================================
// slice_mshr.sv : address-matched miss status holding registers
// ============================================================================
module slice_mshr
  import ischia_pkg::*;
#(
  parameter int ENTRIES = MSHR_DEPTH,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [TAG_W-1:0]              lookup_tag,
  input  logic [SET_W-1:0]              lookup_set,
  output logic                          lookup_match,
  output logic [ENTRY_W-1:0]            lookup_index,
  output logic                          lookup_open,
  output logic [NUM_CLIENTS-1:0]        lookup_mask,
  output logic [ENTRIES-1:0]            free_entries,
  output logic [ENTRIES-1:0]            open_entries,

  input  logic                          allocate,
  input  logic [ENTRY_W-1:0]            allocate_index,
  input  logic [TAG_W-1:0]              allocate_tag,
  input  logic [SET_W-1:0]              allocate_set,
  input  logic [1:0]                    allocate_way,
  input  logic [1:0]                    allocate_client,
  input  logic [CTAG_W-1:0]             allocate_ctag,

  input  logic                          merge,
  input  logic [ENTRY_W-1:0]            merge_index,
  input  logic [1:0]                    merge_client,
  input  logic [CTAG_W-1:0]             merge_ctag,

  input  logic [ENTRY_W-1:0]            line_index,
  output logic [TAG_W-1:0]              line_tag,
  output logic [SET_W-1:0]              line_set,

  input  logic                          fill_valid,
  input  logic [ENTRY_W-1:0]            fill_index,
  output logic                          fill_live,
  output logic [SET_W-1:0]              fill_set,
  output logic [1:0]                    fill_way,

  output logic                          done_valid,
  output logic [ENTRY_W-1:0]            done_index,
  output logic [SET_W-1:0]              done_set,
  output logic [1:0]                    done_way,
  output logic                          done_stale,
  output logic [NUM_CLIENTS-1:0]        done_mask,
  output logic [NUM_CLIENTS*CTAG_W-1:0] done_tags,

  input  logic                          invalidate_all,

  input  logic                          release_valid,
  input  logic [ENTRY_W-1:0]            release_index
);

  localparam int TAGS_W = NUM_CLIENTS * CTAG_W;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // closed: the read-back has taken the client mask, so nothing may merge.
  // stale: an invalidate-all came after allocation, so the fill is delivered
  // but not installed and the line may not be merged into.
  logic [ENTRIES-1:0]     valid_q;
  logic [ENTRIES-1:0]     closed_q;
  logic [ENTRIES-1:0]     stale_q;
  logic [TAG_W-1:0]       entry_tag  [ENTRIES];
  logic [SET_W-1:0]       entry_set  [ENTRIES];
  logic [1:0]             entry_way  [ENTRIES];
  logic [NUM_CLIENTS-1:0] entry_mask [ENTRIES];
  logic [TAGS_W-1:0]      entry_tags [ENTRIES];
  logic [ENTRIES-1:0][1:0] beats_q;

  assign free_entries = ~valid_q;
  assign open_entries = valid_q & ~closed_q & ~stale_q;

  // ---------------------------------------------------------------------------
  // Line match
  // ---------------------------------------------------------------------------
  // At most one live entry holds a line, because a request that finds a
  // closed or stale entry waits for it to be freed instead of allocating.
  logic [ENTRIES-1:0] match;

  always_comb begin
    lookup_index = '0;
    lookup_mask  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid_q[e] && entry_tag[e] == lookup_tag && entry_set[e] == lookup_set;
      if (match[e]) begin
        lookup_index = lookup_index | ENTRY_W'(e);
        lookup_mask  = lookup_mask | entry_mask[e];
      end
    end
  end

  assign lookup_match = match != '0;
  assign lookup_open  = (match & open_entries) != '0;

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  logic [NUM_CLIENTS-1:0] merge_bit;
  logic                   last_beat;

  assign merge_bit = NUM_CLIENTS'(1) << merge_client;
  assign line_tag  = entry_tag[line_index];
  assign line_set  = entry_set[line_index];

  assign fill_live = fill_valid && valid_q[fill_index] && !closed_q[fill_index];
  assign fill_set  = entry_set[fill_index];
  assign fill_way  = entry_way[fill_index];
  assign last_beat = fill_live && beats_q[fill_index] == 2'd3;

  // ---------------------------------------------------------------------------
  // Fill completion, one cycle after the last beat is written
  // ---------------------------------------------------------------------------
  // The entry closes at the same edge, so every merge that passed its check
  // is already in the mask that the read-back takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      done_index <= fill_index;
      done_set   <= fill_set;
      done_way   <= fill_way;
    end
  end

  assign done_stale = stale_q[done_index] || invalidate_all;
  assign done_mask  = entry_mask[done_index];
  assign done_tags  = entry_tags[done_index];

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      closed_q <= '0;
      stale_q  <= '0;
    end
    else begin
      if (invalidate_all) begin
        stale_q <= valid_q;
      end
      if (release_valid) begin
        valid_q[release_index] <= 1'b0;
      end
      if (last_beat) begin
        closed_q[fill_index] <= 1'b1;
      end
      if (allocate) begin
        valid_q[allocate_index]  <= 1'b1;
        closed_q[allocate_index] <= 1'b0;
        stale_q[allocate_index]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
    end
    else begin
      if (fill_live) begin
        beats_q[fill_index] <= beats_q[fill_index] + 1'b1;
      end
      if (allocate) begin
        beats_q[allocate_index] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry contents
  // ---------------------------------------------------------------------------
  // The line fields load at allocation only, and the client fields at
  // allocation or merge, so each entry has one gate for each group.
  logic [NUM_CLIENTS-1:0] allocate_mask;
  logic [TAGS_W-1:0]      allocate_tags;

  assign allocate_mask = NUM_CLIENTS'(1) << allocate_client;
  assign allocate_tags = TAGS_W'(allocate_ctag) << (allocate_client * CTAG_W);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   allocate_here;
    logic                   merge_here;
    logic                   client_load;
    logic                   line_clk;
    logic                   client_clk;
    logic [TAG_W-1:0]       tag_q;
    logic [SET_W-1:0]       set_q;
    logic [1:0]             way_q;
    logic [NUM_CLIENTS-1:0] mask_q;
    logic [TAGS_W-1:0]      tags_q;
    logic [NUM_CLIENTS-1:0] mask_d;
    logic [TAGS_W-1:0]      tags_d;

    assign allocate_here = allocate && allocate_index == ENTRY_W'(e);
    assign merge_here    = merge && merge_index == ENTRY_W'(e);
    assign client_load   = allocate_here || merge_here;

    ischia_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      tag_q <= allocate_tag;
      set_q <= allocate_set;
      way_q <= allocate_way;
    end

    // A constant field select per client keeps a variable-offset shift out
    // of the netlist, which netlist simulators do not all evaluate alike.
    always_comb begin
      mask_d = allocate_mask;
      tags_d = allocate_tags;
      if (merge_here) begin
        mask_d = mask_q | merge_bit;
        tags_d = tags_q;
        for (int k = 0; k < NUM_CLIENTS; k++) begin
          if (merge_client == 2'(k)) begin
            tags_d[k * CTAG_W +: CTAG_W] = merge_ctag;
          end
        end
      end
    end

    ischia_clock_gate u_client_gate (
      .clk         (clk),
      .enable      (client_load),
      .test_enable (test_mode),
      .gated_clk   (client_clk)
    );

    always_ff @(posedge client_clk) begin
      mask_q <= mask_d;
      tags_q <= tags_d;
    end

    assign entry_tag[e]  = tag_q;
    assign entry_set[e]  = set_q;
    assign entry_way[e]  = way_q;
    assign entry_mask[e] = mask_q;
    assign entry_tags[e] = tags_q;
  end

endmodule
