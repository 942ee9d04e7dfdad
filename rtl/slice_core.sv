// ============================================================================
// slice_core.sv : cache core of one slice behind its ring stop
// ============================================================================
module slice_core
  import ischia_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [2:0]                    slice_id,
  input  logic                          eject_enable,

  input  logic                          cw_eject_valid,
  input  logic [FLIT_W-1:0]             cw_eject_flit,
  input  logic                          ccw_eject_valid,
  input  logic [FLIT_W-1:0]             ccw_eject_flit,

  output logic                          cw_inject_valid,
  output logic [FLIT_W-1:0]             cw_inject_flit,
  input  logic                          cw_inject_ready,
  output logic                          ccw_inject_valid,
  output logic [FLIT_W-1:0]             ccw_inject_flit,
  input  logic                          ccw_inject_ready,

  input  logic                          bist_en,
  input  logic [NUM_WAYS-1:0]           bist_data_ce,
  input  logic [NUM_WAYS-1:0]           bist_data_we,
  input  logic [7:0]                    bist_data_address,
  input  logic [DATA_W-1:0]             bist_data_wdata,
  output logic [NUM_WAYS-1:0][DATA_W-1:0] data_rdata,
  input  logic [NUM_WAYS-1:0]           bist_tag_ce,
  input  logic [NUM_WAYS-1:0]           bist_tag_we,
  input  logic [SET_W-1:0]              bist_tag_address,
  input  logic [27:0]                   bist_tag_wdata,
  output logic [NUM_WAYS-1:0][27:0]     tag_rdata
);

  localparam int REQUEST_W = TAG_W + SET_W + 2 + CTAG_W;
  localparam int ENTRY_W   = $clog2(MSHR_DEPTH);
  localparam int TAGS_W    = NUM_CLIENTS * CTAG_W;

  // ---------------------------------------------------------------------------
  // Eject decode
  // ---------------------------------------------------------------------------
  logic                 eject_enable_q;
  logic                 eject_valid [2];
  logic [FLIT_W-1:0]    eject_flit  [2];
  logic                 request_in  [2];
  logic                 l2_in       [2];
  logic                 config_in   [2];
  logic [REQUEST_W-1:0] request     [2];

  // A local copy keeps the wrapper's wide mode fan-out off the fill path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_enable_q <= 1'b0;
    end
    else begin
      eject_enable_q <= eject_enable;
    end
  end

  assign eject_valid[0] = cw_eject_valid && eject_enable_q;
  assign eject_valid[1] = ccw_eject_valid && eject_enable_q;
  assign eject_flit[0]  = cw_eject_flit;
  assign eject_flit[1]  = ccw_eject_flit;

  for (genvar d = 0; d < 2; d++) begin : g_eject
    logic [1:0] flit_class;

    assign flit_class    = eject_flit[d][DATA_W + HDR_CLASS_LSB +: 2];
    assign request_in[d] = eject_valid[d] && flit_class == CLASS_REQUEST;
    assign l2_in[d]      = eject_valid[d] && flit_class == CLASS_L2;
    assign config_in[d]  = eject_valid[d] && flit_class == CLASS_CONFIG && !eject_flit[d][DATA_W + CFG_REPLY_BIT];
    assign request[d]    = {eject_flit[d][ADDR_TAG_LSB +: TAG_W],
                            eject_flit[d][ADDR_SET_LSB +: SET_W],
                            eject_flit[d][DATA_W + REQ_CLIENT_LSB +: 2],
                            eject_flit[d][DATA_W + REQ_CTAG_LSB +: CTAG_W]};
  end

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  logic                 head_valid;
  logic [REQUEST_W-1:0] head_request;
  logic                 head_take;
  logic                 requeue_valid;
  logic [REQUEST_W-1:0] result_request;

  slice_request_queue u_request_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .requeue_valid   (requeue_valid),
    .requeue_request (result_request),
    .cw_valid        (request_in[0]),
    .cw_request      (request[0]),
    .ccw_valid       (request_in[1]),
    .ccw_request     (request[1]),
    .head_valid      (head_valid),
    .head_request    (head_request),
    .head_take       (head_take)
  );

  // ---------------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------------
  logic                   enable;
  logic [NUM_WAYS-1:0]    way_mask;
  logic                   invalidate_all;

  logic [SET_W-1:0]       barred_set;
  logic [NUM_WAYS-1:0]    barred_ways;

  logic [TAG_W-1:0]       lookup_tag;
  logic [SET_W-1:0]       lookup_set;
  logic                   lookup_match;
  logic [ENTRY_W-1:0]     lookup_index;
  logic                   lookup_open;
  logic [NUM_CLIENTS-1:0] lookup_mask;
  logic [MSHR_DEPTH-1:0]  free_entries;
  logic [MSHR_DEPTH-1:0]  open_entries;

  logic                   hit_valid;
  logic                   merge_valid;
  logic                   allocate_valid;
  logic [1:0]             result_way;
  logic [ENTRY_W-1:0]     result_index;
  logic [TAG_W-1:0]       result_tag;
  logic [SET_W-1:0]       result_set;
  logic [1:0]             result_client;
  logic [CTAG_W-1:0]      result_ctag;

  logic                   fill_live;
  logic [SET_W-1:0]       fill_set;
  logic [1:0]             fill_way;
  logic                   done_valid;
  logic [ENTRY_W-1:0]     done_index;
  logic [SET_W-1:0]       done_set;
  logic [1:0]             done_way;
  logic                   done_stale;
  logic                   done_install;
  logic [NUM_CLIENTS-1:0] done_mask;
  logic [TAGS_W-1:0]      done_tags;

  assign {result_tag, result_set, result_client, result_ctag} = result_request;
  assign done_install = enable && !done_stale;

  slice_tag_pipeline u_tag_pipeline (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .head_valid     (head_valid),
    .head_request   (head_request),
    .head_take      (head_take),
    .enable         (enable),
    .way_mask       (way_mask),
    .invalidate_all (invalidate_all),
    .fill_done      (done_valid),
    .fill_set       (done_set),
    .fill_way       (done_way),
    .fill_install   (done_install),
    .barred_set     (barred_set),
    .barred_ways    (barred_ways),
    .lookup_tag     (lookup_tag),
    .lookup_set     (lookup_set),
    .lookup_match   (lookup_match),
    .lookup_index   (lookup_index),
    .lookup_open    (lookup_open),
    .lookup_mask    (lookup_mask),
    .free_entries   (free_entries),
    .open_entries   (open_entries),
    .hit_valid      (hit_valid),
    .merge_valid    (merge_valid),
    .allocate_valid (allocate_valid),
    .requeue_valid  (requeue_valid),
    .result_request (result_request),
    .result_way     (result_way),
    .result_index   (result_index),
    .bist_en        (bist_en),
    .bist_ce        (bist_tag_ce),
    .bist_we        (bist_tag_we),
    .bist_address   (bist_tag_address),
    .bist_wdata     (bist_tag_wdata),
    .ram_rdata      (tag_rdata)
  );

  // ---------------------------------------------------------------------------
  // MSHR file
  // ---------------------------------------------------------------------------
  logic [ENTRY_W-1:0]     line_index;
  logic [TAG_W-1:0]       line_tag;
  logic [SET_W-1:0]       line_set;
  logic                   fill_valid;
  logic [ENTRY_W-1:0]     fill_index;
  logic [1:0]             fill_beat;
  logic [DATA_W-1:0]      fill_data;
  logic                   release_valid;
  logic [ENTRY_W-1:0]     release_index;

  slice_mshr u_mshr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .lookup_tag      (lookup_tag),
    .lookup_set      (lookup_set),
    .lookup_match    (lookup_match),
    .lookup_index    (lookup_index),
    .lookup_open     (lookup_open),
    .lookup_mask     (lookup_mask),
    .free_entries    (free_entries),
    .open_entries    (open_entries),
    .allocate        (allocate_valid),
    .allocate_index  (result_index),
    .allocate_tag    (result_tag),
    .allocate_set    (result_set),
    .allocate_way    (result_way),
    .allocate_client (result_client),
    .allocate_ctag   (result_ctag),
    .merge           (merge_valid),
    .merge_index     (result_index),
    .merge_client    (result_client),
    .merge_ctag      (result_ctag),
    .line_index      (line_index),
    .line_tag        (line_tag),
    .line_set        (line_set),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_live       (fill_live),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .done_valid      (done_valid),
    .done_index      (done_index),
    .done_set        (done_set),
    .done_way        (done_way),
    .done_stale      (done_stale),
    .done_mask       (done_mask),
    .done_tags       (done_tags),
    .invalidate_all  (invalidate_all),
    .release_valid   (release_valid),
    .release_index   (release_index)
  );

  // ---------------------------------------------------------------------------
  // L2 interface
  // ---------------------------------------------------------------------------
  logic              miss_valid;
  logic [FLIT_W-1:0] miss_flit;
  logic              miss_taken;
  logic              l2_direction;

  slice_l2_interface u_l2_interface (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .slice_id       (slice_id),
    .allocate       (allocate_valid),
    .allocate_index (result_index),
    .line_index     (line_index),
    .line_tag       (line_tag),
    .line_set       (line_set),
    .miss_valid     (miss_valid),
    .miss_flit      (miss_flit),
    .l2_direction   (l2_direction),
    .miss_taken     (miss_taken),
    .cw_valid       (l2_in[0]),
    .cw_flit        (eject_flit[0]),
    .ccw_valid      (l2_in[1]),
    .ccw_flit       (eject_flit[1]),
    .fill_valid     (fill_valid),
    .fill_index     (fill_index),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data)
  );

  // ---------------------------------------------------------------------------
  // Data array
  // ---------------------------------------------------------------------------
  logic              read_valid;
  logic [1:0]        read_way;
  logic [7:0]        read_address;
  logic [DATA_W-1:0] read_data;

  slice_data_array u_data_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (fill_live),
    .write_way     (fill_way),
    .write_address ({fill_set, fill_beat}),
    .write_data    (fill_data),
    .read_valid    (read_valid),
    .read_way      (read_way),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_en       (bist_en),
    .bist_ce       (bist_data_ce),
    .bist_we       (bist_data_we),
    .bist_address  (bist_data_address),
    .bist_wdata    (bist_data_wdata),
    .ram_rdata     (data_rdata)
  );

  // ---------------------------------------------------------------------------
  // Response injector
  // ---------------------------------------------------------------------------
  logic              response_valid [2];
  logic [FLIT_W-1:0] response_flit  [2];
  logic              response_taken [2];

  slice_response_injector u_response_injector (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .slice_id      (slice_id),
    .hit_valid     (hit_valid),
    .hit_set       (result_set),
    .hit_way       (result_way),
    .hit_client    (result_client),
    .hit_ctag      (result_ctag),
    .fill_valid    (done_valid),
    .fill_set      (done_set),
    .fill_way      (done_way),
    .fill_mask     (done_mask),
    .fill_tags     (done_tags),
    .fill_index    (done_index),
    .barred_set    (barred_set),
    .barred_ways   (barred_ways),
    .write_valid   (fill_live),
    .write_way     (fill_way),
    .bist_en       (bist_en),
    .read_valid    (read_valid),
    .read_way      (read_way),
    .read_address  (read_address),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_index (release_index),
    .cw_valid      (response_valid[0]),
    .cw_flit       (response_flit[0]),
    .cw_taken      (response_taken[0]),
    .ccw_valid     (response_valid[1]),
    .ccw_flit      (response_flit[1]),
    .ccw_taken     (response_taken[1])
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic              reply_valid;
  logic [FLIT_W-1:0] reply_flit;
  logic              reply_taken;

  slice_config_regs u_config_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .slice_id       (slice_id),
    .cw_valid       (config_in[0]),
    .cw_flit        (eject_flit[0]),
    .ccw_valid      (config_in[1]),
    .ccw_flit       (eject_flit[1]),
    .reply_valid    (reply_valid),
    .reply_flit     (reply_flit),
    .reply_taken    (reply_taken),
    .enable         (enable),
    .way_mask       (way_mask),
    .invalidate_all (invalidate_all),
    .count_hit      (hit_valid),
    .count_miss     (allocate_valid),
    .count_merge    (merge_valid)
  );

  // ---------------------------------------------------------------------------
  // Inject arbitration
  // ---------------------------------------------------------------------------
  // Replies and miss requests both head for the L2 stop and go ahead of
  // response beats, whose room is reserved in the injector.
  logic              inject_ready [2];
  logic              inject_valid [2];
  logic [FLIT_W-1:0] inject_flit  [2];
  logic              reply_grant  [2];
  logic              miss_grant   [2];

  assign inject_ready[0]  = cw_inject_ready;
  assign inject_ready[1]  = ccw_inject_ready;
  assign cw_inject_valid  = inject_valid[0];
  assign cw_inject_flit   = inject_flit[0];
  assign ccw_inject_valid = inject_valid[1];
  assign ccw_inject_flit  = inject_flit[1];

  for (genvar d = 0; d < 2; d++) begin : g_inject
    logic reply_here;
    logic miss_here;

    assign reply_here        = reply_valid && l2_direction == 1'(d);
    assign miss_here         = miss_valid && l2_direction == 1'(d);
    assign inject_valid[d]   = reply_here || miss_here || response_valid[d];
    assign inject_flit[d]    = reply_here ? reply_flit : (miss_here ? miss_flit : response_flit[d]);
    assign reply_grant[d]    = inject_ready[d] && reply_here;
    assign miss_grant[d]     = inject_ready[d] && miss_here && !reply_here;
    assign response_taken[d] = inject_ready[d] && response_valid[d] && !reply_here && !miss_here;
  end

  assign reply_taken = reply_grant[0] || reply_grant[1];
  assign miss_taken  = miss_grant[0] || miss_grant[1];

endmodule
