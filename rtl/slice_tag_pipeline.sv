// ============================================================================
// slice_tag_pipeline.sv : tag lookup, victim choice and miss decision
// ============================================================================
module slice_tag_pipeline
  import ischia_pkg::*;
#(
  parameter int ENTRIES   = MSHR_DEPTH,
  parameter int REQUEST_W = TAG_W + SET_W + 2 + CTAG_W,
  localparam int ENTRY_W  = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          head_valid,
  input  logic [REQUEST_W-1:0]          head_request,
  output logic                          head_take,

  input  logic                          enable,
  input  logic [NUM_WAYS-1:0]           way_mask,
  input  logic                          invalidate_all,

  input  logic                          fill_done,
  input  logic [SET_W-1:0]              fill_set,
  input  logic [1:0]                    fill_way,
  input  logic                          fill_install,

  output logic [SET_W-1:0]              barred_set,
  input  logic [NUM_WAYS-1:0]           barred_ways,

  output logic [TAG_W-1:0]              lookup_tag,
  output logic [SET_W-1:0]              lookup_set,
  input  logic                          lookup_match,
  input  logic [ENTRY_W-1:0]            lookup_index,
  input  logic                          lookup_open,
  input  logic [NUM_CLIENTS-1:0]        lookup_mask,
  input  logic [ENTRIES-1:0]            free_entries,
  input  logic [ENTRIES-1:0]            open_entries,

  output logic                          hit_valid,
  output logic                          merge_valid,
  output logic                          allocate_valid,
  output logic                          requeue_valid,
  output logic [REQUEST_W-1:0]          result_request,
  output logic [1:0]                    result_way,
  output logic [ENTRY_W-1:0]            result_index,

  input  logic                          bist_en,
  input  logic [NUM_WAYS-1:0]           bist_ce,
  input  logic [NUM_WAYS-1:0]           bist_we,
  input  logic [SET_W-1:0]              bist_address,
  input  logic [27:0]                   bist_wdata,
  output logic [NUM_WAYS-1:0][27:0]     ram_rdata
);

  localparam logic [1:0] ACTION_HIT      = 2'd0;
  localparam logic [1:0] ACTION_MERGE    = 2'd1;
  localparam logic [1:0] ACTION_ALLOCATE = 2'd2;
  localparam logic [1:0] ACTION_REQUEUE  = 2'd3;

  // ---------------------------------------------------------------------------
  // Decision stage registers
  // ---------------------------------------------------------------------------
  logic                  result_valid_q;
  logic [1:0]            result_action_q;
  logic [REQUEST_W-1:0]  result_request_q;
  logic [1:0]            result_way_q;
  logic [ENTRY_W-1:0]    result_index_q;
  logic                  result_refused_q;
  logic                  result_needs_entry_q;
  logic                  result_needs_way_q;

  logic [TAG_W-1:0]      result_tag;
  logic [SET_W-1:0]      result_set;
  logic [1:0]            result_client;
  logic [CTAG_W-1:0]     result_ctag;

  assign result_tag    = result_request_q[REQUEST_W-1 -: TAG_W];
  assign result_set    = result_request_q[2 + CTAG_W +: SET_W];
  assign result_client = result_request_q[CTAG_W +: 2];
  assign result_ctag   = result_request_q[CTAG_W-1:0];

  assign hit_valid      = result_valid_q && result_action_q == ACTION_HIT;
  assign allocate_valid = result_valid_q && result_action_q == ACTION_ALLOCATE;
  assign merge_valid    = result_valid_q && result_action_q == ACTION_MERGE && open_entries[result_index_q];
  assign requeue_valid  = result_valid_q && (result_action_q == ACTION_REQUEUE ||
                                             result_action_q == ACTION_MERGE && !open_entries[result_index_q]);
  assign result_request = result_request_q;
  assign result_way     = result_way_q;
  assign result_index   = result_index_q;

  // ---------------------------------------------------------------------------
  // Issue and tag macros
  // ---------------------------------------------------------------------------
  // The victim's tag write takes the macros for one cycle, so no lookup
  // issues in that cycle.
  logic [SET_W-1:0] head_set;
  logic             issue;

  assign head_set  = head_request[2 + CTAG_W +: SET_W];
  assign issue     = head_valid && !bist_en && !allocate_valid;
  assign head_take = issue;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    logic write_here;

    assign write_here = allocate_valid && result_way_q == 2'(w);

    tag_ram u_tag_ram (
      .clk        (clk),
      .ce         (issue || write_here),
      .we         (write_here),
      .addr       (allocate_valid ? result_set : head_set),
      .wdata      ({3'd0, result_tag}),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce[w]),
      .bist_we    (bist_we[w]),
      .bist_addr  (bist_address),
      .bist_wdata (bist_wdata),
      .rdata      (ram_rdata[w])
    );
  end

  // ---------------------------------------------------------------------------
  // Lookup stage registers
  // ---------------------------------------------------------------------------
  logic                 lookup_valid_q;
  logic [REQUEST_W-1:0] lookup_request_q;
  logic [1:0]           lookup_client;
  logic [CTAG_W-1:0]    lookup_ctag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end
    else begin
      lookup_valid_q <= issue;
    end
  end

  logic lookup_clk;

  ischia_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_request_q <= head_request;
  end

  assign {lookup_tag, lookup_set, lookup_client, lookup_ctag} = lookup_request_q;
  assign barred_set = lookup_set;

  // ---------------------------------------------------------------------------
  // Way state
  // ---------------------------------------------------------------------------
  logic [NUM_WAYS-1:0] stored_valid;
  logic [NUM_WAYS-1:0] stored_pending;

  slice_way_state u_way_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_set       (lookup_set),
    .read_valid     (stored_valid),
    .read_pending   (stored_pending),
    .allocate       (allocate_valid),
    .allocate_set   (result_set),
    .allocate_way   (result_way_q),
    .fill_done      (fill_done),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_install   (fill_install),
    .invalidate_all (invalidate_all)
  );

  // ---------------------------------------------------------------------------
  // Forwarding from the decision stage
  // ---------------------------------------------------------------------------
  // The request ahead acts on the state in this cycle, after this lookup read
  // the macros and flags, so its tag write, pending flag, new entry, merge and
  // read job are applied here.
  logic                   same_set;
  logic                   same_line;
  logic                   forward_allocate;
  logic                   forward_line;
  logic [NUM_WAYS-1:0]    forward_way;
  logic [NUM_CLIENTS-1:0] forward_merge;
  logic [ENTRIES-1:0]     taken_entry;

  assign same_set         = result_valid_q && result_set == lookup_set;
  assign same_line        = same_set && result_tag == lookup_tag;
  assign forward_allocate = allocate_valid && same_set;
  assign forward_line     = allocate_valid && same_line;
  assign forward_way      = forward_allocate ? (NUM_WAYS'(1) << result_way_q) : '0;
  assign forward_merge    = (result_valid_q && result_action_q == ACTION_MERGE && result_index_q == lookup_index)
                            ? (NUM_CLIENTS'(1) << result_client) : '0;
  assign taken_entry      = allocate_valid ? (ENTRIES'(1) << result_index_q) : '0;

  // ---------------------------------------------------------------------------
  // Hit
  // ---------------------------------------------------------------------------
  logic [NUM_WAYS-1:0] tag_match;
  logic [NUM_WAYS-1:0] way_valid;
  logic [NUM_WAYS-1:0] way_pending;
  logic [NUM_WAYS-1:0] way_barred;
  logic [NUM_WAYS-1:0] hit_ways;
  logic                hit;
  logic [1:0]          hit_way;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      tag_match[w] = forward_way[w] ? 1'b0 : ram_rdata[w][TAG_W-1:0] == lookup_tag;
    end
  end

  assign way_valid   = stored_valid & ~forward_way;
  assign way_pending = stored_pending | forward_way;
  assign way_barred  = barred_ways | ((hit_valid && same_set) ? (NUM_WAYS'(1) << result_way_q) : '0);
  assign hit_ways    = (enable && lookup_valid_q) ? (way_valid & tag_match) : '0;
  assign hit         = hit_ways != '0;

  always_comb begin
    hit_way = '0;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (hit_ways[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Miss entry match
  // ---------------------------------------------------------------------------
  logic                   match;
  logic [ENTRY_W-1:0]     match_index;
  logic                   match_open;
  logic [NUM_CLIENTS-1:0] match_mask;
  logic                   match_blocked;

  assign match         = lookup_match || forward_line;
  assign match_index   = forward_line ? result_index_q : lookup_index;
  assign match_open    = forward_line || lookup_open;
  assign match_mask    = forward_line ? (NUM_CLIENTS'(1) << result_client) : (lookup_mask | forward_merge);
  assign match_blocked = !match_open || match_mask[lookup_client];

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]    free_now;
  logic                  have_entry;
  logic [ENTRY_W-1:0]    free_index;

  assign free_now   = free_entries & ~taken_entry;
  assign have_entry = free_now != '0;

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_now[e]) begin
        free_index = ENTRY_W'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------
  // Invalid ways go first, then the first candidate from a pointer that all
  // sets share and every allocation advances.
  logic [1:0]          victim_pointer_q;
  logic [NUM_WAYS-1:0] candidates;
  logic [NUM_WAYS-1:0] empty_candidates;
  logic                have_way;
  logic [1:0]          empty_way;
  logic [1:0]          rotated_way;
  logic [1:0]          victim_way;
  logic                rotated_found;

  assign candidates       = ~way_pending & ~way_barred & way_mask;
  assign empty_candidates = candidates & ~way_valid;
  assign have_way         = candidates != '0;

  always_comb begin
    empty_way = '0;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (empty_candidates[w]) begin
        empty_way = 2'(w);
      end
    end
  end

  always_comb begin
    rotated_way   = '0;
    rotated_found = 1'b0;
    for (int k = 0; k < NUM_WAYS; k++) begin
      if (!rotated_found && candidates[victim_pointer_q + 2'(k)]) begin
        rotated_way   = victim_pointer_q + 2'(k);
        rotated_found = 1'b1;
      end
    end
  end

  assign victim_way = (empty_candidates != '0) ? empty_way : rotated_way;

  // ---------------------------------------------------------------------------
  // Refused miss list
  // ---------------------------------------------------------------------------
  // Refused misses are kept in the order of their first refusal, packed from
  // entry 0, which is the oldest. Each entry holds the client and client tag,
  // the set, and whether the miss needs a way in that set or an MSHR entry.
  localparam int LIST_DEPTH  = NUM_CLIENTS * REQ_CREDITS;
  localparam int REQUESTER_W = 2 + CTAG_W;

  logic [LIST_DEPTH-1:0]                   list_valid_q;
  logic [LIST_DEPTH-1:0][REQUESTER_W-1:0]  list_id_q;
  logic [LIST_DEPTH-1:0][SET_W-1:0]        list_set_q;
  logic [LIST_DEPTH-1:0]                   list_needs_way_q;
  logic [LIST_DEPTH-1:0]                   list_needs_entry_q;

  logic [REQUESTER_W-1:0]                  lookup_id;
  logic [LIST_DEPTH-1:0]                   lookup_listed;

  assign lookup_id = {lookup_client, lookup_ctag};

  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      lookup_listed[i] = list_valid_q[i] && list_id_q[i] == lookup_id;
    end
  end

  // ---------------------------------------------------------------------------
  // List change from the decision stage
  // ---------------------------------------------------------------------------
  // The request in the decision stage leaves the list when it is placed or
  // requeued for another reason, and joins it or updates its needs when it is
  // refused. Its position was found in the lookup cycle.
  logic [LIST_DEPTH-1:0] result_position_q;
  logic                  result_listed;
  logic                  result_leaves;
  logic                  result_stays;
  logic                  result_joins;
  logic [LIST_DEPTH-1:0] list_shift;
  logic [LIST_DEPTH-1:0] list_tail;
  logic [LIST_DEPTH-1:0] valid_above;
  logic [LIST_DEPTH-1:0] listed_above;

  assign result_listed = result_position_q != '0;
  assign result_leaves = result_valid_q && !result_refused_q && result_listed;
  assign result_stays  = result_valid_q && result_refused_q && result_listed;
  assign result_joins  = result_valid_q && result_refused_q && !result_listed;

  // Entries at and above the leaving one move down by one place.
  always_comb begin
    logic above;
    above = 1'b0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      above         = above || result_position_q[i];
      list_shift[i] = result_leaves && above;
    end
  end

  assign list_tail    = ~list_valid_q & {list_valid_q[LIST_DEPTH-2:0], 1'b1};
  assign valid_above  = {1'b0, list_valid_q[LIST_DEPTH-1:1]};
  assign listed_above = {1'b0, lookup_listed[LIST_DEPTH-1:1]};

  // ---------------------------------------------------------------------------
  // Oldest refused miss as seen by the lookup
  // ---------------------------------------------------------------------------
  // The list is written from the decision stage, one cycle after the lookup
  // that refused or placed the miss. The lookup therefore applies the change
  // of the request right ahead itself, so no lookup can take a resource that
  // the oldest refused miss lacks.
  logic oldest_leaves;
  logic oldest_refused_again;
  logic oldest_joins;
  logic oldest_valid;
  logic oldest_is_lookup;
  logic oldest_same_set;
  logic oldest_needs_way;
  logic oldest_needs_entry;

  assign oldest_leaves        = result_valid_q && result_position_q[0] && !result_refused_q;
  assign oldest_refused_again = result_valid_q && result_position_q[0] && result_refused_q;
  assign oldest_joins         = result_valid_q && result_refused_q && !list_valid_q[0];

  always_comb begin
    oldest_valid       = list_valid_q[0];
    oldest_is_lookup   = lookup_listed[0];
    oldest_same_set    = list_set_q[0] == lookup_set;
    oldest_needs_way   = list_needs_way_q[0];
    oldest_needs_entry = list_needs_entry_q[0];
    if (oldest_leaves) begin
      oldest_valid       = list_valid_q[1];
      oldest_is_lookup   = lookup_listed[1];
      oldest_same_set    = list_set_q[1] == lookup_set;
      oldest_needs_way   = list_needs_way_q[1];
      oldest_needs_entry = list_needs_entry_q[1];
    end
    else if (oldest_refused_again || oldest_joins) begin
      oldest_valid       = 1'b1;
      oldest_is_lookup   = 1'b0;
      oldest_same_set    = same_set;
      oldest_needs_way   = result_needs_way_q;
      oldest_needs_entry = result_needs_entry_q;
    end
  end

  logic blocked_entry;
  logic blocked_way;
  logic lacks_entry;
  logic lacks_way;

  logic hit_held;
  logic lookup_is_listed;

  assign blocked_entry = oldest_valid && !oldest_is_lookup && oldest_needs_entry;
  assign blocked_way   = oldest_valid && !oldest_is_lookup && oldest_needs_way && oldest_same_set;
  assign lacks_entry   = !have_entry;
  assign lacks_way     = !have_way;

  // A hit to a way that the oldest refused miss could take (its set, allowed
  // by WAY_MASK) is held back until that miss has allocated, so that the hit
  // reads queued for the way drain and the bar on it ends. A held request
  // that is listed keeps its place in the list.
  assign hit_held         = blocked_way && (hit_ways & way_mask) != '0;
  assign lookup_is_listed = lookup_listed != '0;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic [1:0]            action;
  logic [1:0]            action_way;
  logic [ENTRY_W-1:0]    action_index;
  logic                  refused;

  always_comb begin
    action       = ACTION_REQUEUE;
    action_way   = victim_way;
    action_index = free_index;
    refused      = 1'b0;
    if (hit && !hit_held) begin
      action     = ACTION_HIT;
      action_way = hit_way;
    end
    else if (hit) begin
      action  = ACTION_REQUEUE;
      refused = lookup_is_listed;
    end
    else if (match) begin
      action_index = match_index;
      action       = match_blocked ? ACTION_REQUEUE : ACTION_MERGE;
    end
    else if (lacks_entry || lacks_way || blocked_entry || blocked_way) begin
      action  = ACTION_REQUEUE;
      refused = 1'b1;
    end
    else begin
      action = ACTION_ALLOCATE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end
    else begin
      result_valid_q <= lookup_valid_q;
    end
  end

  logic result_clk;

  ischia_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_valid_q),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_action_q  <= action;
    result_request_q <= lookup_request_q;
    result_way_q     <= action_way;
    result_index_q   <= action_index;
  end

  // A miss held back for the oldest refused miss is listed as needing what
  // it was denied, so it keeps that resource once it is the oldest. A listed
  // miss keeps its earlier needs too: were they replaced, the oldest could
  // give up its entry while it waits for a way, and its way while it waits
  // for an entry, and lose each in turn to other misses and hits.
  logic listed_needs_entry;
  logic listed_needs_way;

  assign listed_needs_entry = (lookup_listed & list_needs_entry_q) != '0;
  assign listed_needs_way   = (lookup_listed & list_needs_way_q) != '0;

  always_ff @(posedge result_clk) begin
    result_refused_q     <= refused;
    result_needs_entry_q <= lacks_entry || blocked_entry || listed_needs_entry;
    result_needs_way_q   <= lacks_way || blocked_way || listed_needs_way;
    result_position_q    <= (list_shift & listed_above) | (~list_shift & lookup_listed);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer_q <= '0;
    end
    else if (allocate_valid) begin
      victim_pointer_q <= victim_pointer_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // List update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid_q <= '0;
    end
    else if (result_leaves) begin
      list_valid_q <= (list_shift & valid_above) | (~list_shift & list_valid_q);
    end
    else if (result_joins) begin
      list_valid_q <= list_valid_q | list_tail;
    end
  end

  // The list shift ripples from the leaving entry upward, too late for a
  // clock gate's enable, so these entries keep their hold multiplexer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_DEPTH - 1; i++) begin
      if (list_shift[i]) begin
        list_id_q[i]  <= list_id_q[i + 1];
        list_set_q[i] <= list_set_q[i + 1];
      end
      else if (result_joins && list_tail[i]) begin
        list_id_q[i]  <= {result_client, result_ctag};
        list_set_q[i] <= result_set;
      end
    end
    if (result_joins && list_tail[LIST_DEPTH - 1]) begin
      list_id_q[LIST_DEPTH - 1]  <= {result_client, result_ctag};
      list_set_q[LIST_DEPTH - 1] <= result_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_DEPTH - 1; i++) begin
      if (list_shift[i]) begin
        list_needs_way_q[i]   <= list_needs_way_q[i + 1];
        list_needs_entry_q[i] <= list_needs_entry_q[i + 1];
      end
      else if (result_joins && list_tail[i] || result_stays && result_position_q[i]) begin
        list_needs_way_q[i]   <= result_needs_way_q;
        list_needs_entry_q[i] <= result_needs_entry_q;
      end
    end
    if (result_joins && list_tail[LIST_DEPTH - 1] || result_stays && result_position_q[LIST_DEPTH - 1]) begin
      list_needs_way_q[LIST_DEPTH - 1]   <= result_needs_way_q;
      list_needs_entry_q[LIST_DEPTH - 1] <= result_needs_entry_q;
    end
  end

endmodule
