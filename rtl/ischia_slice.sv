// ============================================================================
// ischia_slice.sv : one cache slice with its ring stop and test logic
// ============================================================================
module ischia_slice
  import ischia_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic [2:0]         slice_id,

  input  logic               ring_cw_in_valid,
  input  logic [FLIT_W-1:0]  ring_cw_in_flit,
  input  logic [TOKEN_W-1:0] ring_cw_in_token,
  output logic               ring_cw_out_valid,
  output logic [FLIT_W-1:0]  ring_cw_out_flit,
  output logic [TOKEN_W-1:0] ring_cw_out_token,

  input  logic               ring_ccw_in_valid,
  input  logic [FLIT_W-1:0]  ring_ccw_in_flit,
  input  logic [TOKEN_W-1:0] ring_ccw_in_token,
  output logic               ring_ccw_out_valid,
  output logic [FLIT_W-1:0]  ring_ccw_out_flit,
  output logic [TOKEN_W-1:0] ring_ccw_out_token,

  input  logic               wrck,
  input  logic               wrstn,
  input  logic               selectwir,
  input  logic               shiftwr,
  input  logic               capturewr,
  input  logic               updatewr,
  input  logic               wsi,
  output logic               wso,
  input  logic               xtest_update,
  input  logic               xtest_capture_cw,
  input  logic               xtest_capture_ccw,

  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         scan_out
);

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement, so the scan pins have no load
  // until then.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ring stop
  // ---------------------------------------------------------------------------
  logic               stop_cw_out_valid;
  logic [FLIT_W-1:0]  stop_cw_out_flit;
  logic [TOKEN_W-1:0] stop_cw_out_token;
  logic               stop_ccw_out_valid;
  logic [FLIT_W-1:0]  stop_ccw_out_flit;
  logic [TOKEN_W-1:0] stop_ccw_out_token;

  logic               cw_eject_valid;
  logic [FLIT_W-1:0]  cw_eject_flit;
  logic               cw_inject_valid;
  logic [FLIT_W-1:0]  cw_inject_flit;
  logic               cw_inject_ready;
  logic               ccw_eject_valid;
  logic [FLIT_W-1:0]  ccw_eject_flit;
  logic               ccw_inject_valid;
  logic [FLIT_W-1:0]  ccw_inject_flit;
  logic               ccw_inject_ready;

  ring_stop #(
    .CLIENT_STOP (1'b0),
    .TOKEN_HOME  (1'b0)
  ) u_ring_stop (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .stop_id          ({1'b0, slice_id}),
    .client_index     (2'd0),
    .passthrough      (1'b0),
    .cw_in_valid      (ring_cw_in_valid),
    .cw_in_flit       (ring_cw_in_flit),
    .cw_in_token      (ring_cw_in_token),
    .cw_out_valid     (stop_cw_out_valid),
    .cw_out_flit      (stop_cw_out_flit),
    .cw_out_token     (stop_cw_out_token),
    .cw_eject_valid   (cw_eject_valid),
    .cw_eject_flit    (cw_eject_flit),
    .cw_eject_take    (1'b1),
    .cw_inject_valid  (cw_inject_valid),
    .cw_inject_flit   (cw_inject_flit),
    .cw_inject_ready  (cw_inject_ready),
    .ccw_in_valid     (ring_ccw_in_valid),
    .ccw_in_flit      (ring_ccw_in_flit),
    .ccw_in_token     (ring_ccw_in_token),
    .ccw_out_valid    (stop_ccw_out_valid),
    .ccw_out_flit     (stop_ccw_out_flit),
    .ccw_out_token    (stop_ccw_out_token),
    .ccw_eject_valid  (ccw_eject_valid),
    .ccw_eject_flit   (ccw_eject_flit),
    .ccw_eject_take   (1'b1),
    .ccw_inject_valid (ccw_inject_valid),
    .ccw_inject_flit  (ccw_inject_flit),
    .ccw_inject_ready (ccw_inject_ready)
  );

  // ---------------------------------------------------------------------------
  // IEEE 1500 wrapper
  // ---------------------------------------------------------------------------
  logic       mbist_start;
  logic       mbist_busy;
  logic       mbist_done;
  logic [7:0] mbist_fail;
  logic       extest_active;

  slice_wrapper u_wrapper (
    .clk               (core_clk),
    .test_mode         (test_mode),
    .wrstn             (wrstn),
    .wrck              (wrck),
    .selectwir         (selectwir),
    .shiftwr           (shiftwr),
    .capturewr         (capturewr),
    .updatewr          (updatewr),
    .wsi               (wsi),
    .wso               (wso),
    .xtest_update      (xtest_update),
    .xtest_capture_cw  (xtest_capture_cw),
    .xtest_capture_ccw (xtest_capture_ccw),
    .cw_in_pins        ({ring_cw_in_token, ring_cw_in_flit, ring_cw_in_valid}),
    .ccw_in_pins       ({ring_ccw_in_token, ring_ccw_in_flit, ring_ccw_in_valid}),
    .cw_out_func       ({stop_cw_out_token, stop_cw_out_flit, stop_cw_out_valid}),
    .ccw_out_func      ({stop_ccw_out_token, stop_ccw_out_flit, stop_ccw_out_valid}),
    .cw_out_pins       ({ring_cw_out_token, ring_cw_out_flit, ring_cw_out_valid}),
    .ccw_out_pins      ({ring_ccw_out_token, ring_ccw_out_flit, ring_ccw_out_valid}),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .extest_active     (extest_active)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic                          bist_en;
  logic [NUM_WAYS-1:0]           bist_data_ce;
  logic [NUM_WAYS-1:0]           bist_data_we;
  logic [7:0]                    bist_data_address;
  logic [DATA_W-1:0]             bist_data_wdata;
  logic [NUM_WAYS-1:0][DATA_W-1:0] data_rdata;
  logic [NUM_WAYS-1:0]           bist_tag_ce;
  logic [NUM_WAYS-1:0]           bist_tag_we;
  logic [SET_W-1:0]              bist_tag_address;
  logic [27:0]                   bist_tag_wdata;
  logic [NUM_WAYS-1:0][27:0]     tag_rdata;

  slice_mbist u_mbist (
    .clk        (core_clk),
    .wrstn      (wrstn),
    .start      (mbist_start),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_en    (bist_en),
    .data_ce    (bist_data_ce),
    .data_we    (bist_data_we),
    .data_addr  (bist_data_address),
    .data_wdata (bist_data_wdata),
    .data_rdata (data_rdata),
    .tag_ce     (bist_tag_ce),
    .tag_we     (bist_tag_we),
    .tag_addr   (bist_tag_address),
    .tag_wdata  (bist_tag_wdata),
    .tag_rdata  (tag_rdata)
  );

  // ---------------------------------------------------------------------------
  // Cache core
  // ---------------------------------------------------------------------------
  // Link patterns in WS_EXTEST reach the eject registers as flits, so the
  // core ignores ejects then. A core reset ends every test sequence.
  slice_core u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .slice_id          (slice_id),
    .eject_enable      (!extest_active),
    .cw_eject_valid    (cw_eject_valid),
    .cw_eject_flit     (cw_eject_flit),
    .ccw_eject_valid   (ccw_eject_valid),
    .ccw_eject_flit    (ccw_eject_flit),
    .cw_inject_valid   (cw_inject_valid),
    .cw_inject_flit    (cw_inject_flit),
    .cw_inject_ready   (cw_inject_ready),
    .ccw_inject_valid  (ccw_inject_valid),
    .ccw_inject_flit   (ccw_inject_flit),
    .ccw_inject_ready  (ccw_inject_ready),
    .bist_en           (bist_en),
    .bist_data_ce      (bist_data_ce),
    .bist_data_we      (bist_data_we),
    .bist_data_address (bist_data_address),
    .bist_data_wdata   (bist_data_wdata),
    .data_rdata        (data_rdata),
    .bist_tag_ce       (bist_tag_ce),
    .bist_tag_we       (bist_tag_we),
    .bist_tag_address  (bist_tag_address),
    .bist_tag_wdata    (bist_tag_wdata),
    .tag_rdata         (tag_rdata)
  );

endmodule
