// ============================================================================
// ischia_tl15.sv : texture L1.5 cache top level
// ============================================================================
module ischia_tl15
  import ischia_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // Bits 7 to 0 serve the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]   scan_out,

  input  logic          client0_req_valid,
  output logic          client0_req_ready,
  input  logic [39:0]   client0_req_addr,
  input  logic [7:0]    client0_req_id,
  output logic          client0_rsp_valid,
  output logic [7:0]    client0_rsp_id,
  output logic [1:0]    client0_rsp_beat,
  output logic [127:0]  client0_rsp_data,

  input  logic          client1_req_valid,
  output logic          client1_req_ready,
  input  logic [39:0]   client1_req_addr,
  input  logic [7:0]    client1_req_id,
  output logic          client1_rsp_valid,
  output logic [7:0]    client1_rsp_id,
  output logic [1:0]    client1_rsp_beat,
  output logic [127:0]  client1_rsp_data,

  input  logic          client2_req_valid,
  output logic          client2_req_ready,
  input  logic [39:0]   client2_req_addr,
  input  logic [7:0]    client2_req_id,
  output logic          client2_rsp_valid,
  output logic [7:0]    client2_rsp_id,
  output logic [1:0]    client2_rsp_beat,
  output logic [127:0]  client2_rsp_data,

  input  logic          client3_req_valid,
  output logic          client3_req_ready,
  input  logic [39:0]   client3_req_addr,
  input  logic [7:0]    client3_req_id,
  output logic          client3_rsp_valid,
  output logic [7:0]    client3_rsp_id,
  output logic [1:0]    client3_rsp_beat,
  output logic [127:0]  client3_rsp_data,

  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [33:0]   l2_req_line,
  output logic [7:0]    l2_req_tag,
  input  logic          l2_fill_valid,
  input  logic [7:0]    l2_fill_tag,
  input  logic [1:0]    l2_fill_beat,
  input  logic [127:0]  l2_fill_data,
  output logic          l2_fill_credit,
  output logic          l2_link_ready,

  input  logic          cfg_in_valid,
  input  logic          cfg_in_reply,
  input  logic          cfg_in_write,
  input  logic          cfg_in_error,
  input  logic [23:0]   cfg_in_addr,
  input  logic [31:0]   cfg_in_data,
  output logic          cfg_out_valid,
  output logic          cfg_out_reply,
  output logic          cfg_out_write,
  output logic          cfg_out_error,
  output logic [23:0]   cfg_out_addr,
  output logic [31:0]   cfg_out_data
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Core reset order: slices 0 to 7, clients 0 to 3, L2 stop, bridge.
  localparam int CORE_RESETS  = NUM_SLICES + NUM_CLIENTS + 2;
  localparam int RESET_L2     = NUM_SLICES + NUM_CLIENTS;
  localparam int RESET_BRIDGE = NUM_SLICES + NUM_CLIENTS + 1;

  logic [CORE_RESETS-1:0] core_rst_n_stop;
  logic                   cfg_rst_n_node;

  reset_pipeline #(
    .OUTPUTS (CORE_RESETS),
    .DEPTH   (3)
  ) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_rst_n_stop)
  );

  // ---------------------------------------------------------------------------
  // Ring links, indexed by clockwise ring position
  // ---------------------------------------------------------------------------
  // Position 0 is the L2 stop; the clockwise order is L2, S7, S5, C2, S3, S1,
  // C0, S0, S2, C1, S4, S6, C3. Each stop drives the links leaving it.
  logic                cw_valid  [NUM_STOPS];
  logic [FLIT_W-1:0]   cw_flit   [NUM_STOPS];
  logic [TOKEN_W-1:0]  cw_token  [NUM_STOPS];
  logic                ccw_valid [NUM_STOPS];
  logic [FLIT_W-1:0]   ccw_flit  [NUM_STOPS];
  logic [TOKEN_W-1:0]  ccw_token [NUM_STOPS];

  // ---------------------------------------------------------------------------
  // Test controller
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES-1:0] slice_wrck;
  logic [NUM_SLICES-1:0] slice_wrstn;
  logic [NUM_SLICES-1:0] slice_selectwir;
  logic [NUM_SLICES-1:0] slice_shiftwr;
  logic [NUM_SLICES-1:0] slice_capturewr;
  logic [NUM_SLICES-1:0] slice_updatewr;
  logic [NUM_SLICES-1:0] slice_xtest_update;
  logic [NUM_SLICES-1:0] slice_xtest_capture_cw;
  logic [NUM_SLICES-1:0] slice_xtest_capture_ccw;
  logic [NUM_SLICES-1:0] slice_wso;
  logic                  slice0_wsi;
  logic [NUM_CLIENTS:0]  extest_passthrough;

  test_controller u_test (
    .tck                     (tck),
    .trst_n                  (trst_n),
    .tms                     (tms),
    .tdi                     (tdi),
    .tdo                     (tdo),
    .core_clk                (core_clk),
    .slice_wrck              (slice_wrck),
    .slice_wrstn             (slice_wrstn),
    .slice_selectwir         (slice_selectwir),
    .slice_shiftwr           (slice_shiftwr),
    .slice_capturewr         (slice_capturewr),
    .slice_updatewr          (slice_updatewr),
    .slice_xtest_update      (slice_xtest_update),
    .slice_xtest_capture_cw  (slice_xtest_capture_cw),
    .slice_xtest_capture_ccw (slice_xtest_capture_ccw),
    .slice0_wsi              (slice0_wsi),
    .slice7_wso              (slice_wso[7]),
    .extest_passthrough      (extest_passthrough)
  );

  assign scan_out[7:0] = '0;

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  ischia_slice u_slice0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[0]),
    .slice_id           (3'd0),
    .ring_cw_in_valid   (cw_valid[6]),
    .ring_cw_in_flit    (cw_flit[6]),
    .ring_cw_in_token   (cw_token[6]),
    .ring_cw_out_valid  (cw_valid[7]),
    .ring_cw_out_flit   (cw_flit[7]),
    .ring_cw_out_token  (cw_token[7]),
    .ring_ccw_in_valid  (ccw_valid[8]),
    .ring_ccw_in_flit   (ccw_flit[8]),
    .ring_ccw_in_token  (ccw_token[8]),
    .ring_ccw_out_valid (ccw_valid[7]),
    .ring_ccw_out_flit  (ccw_flit[7]),
    .ring_ccw_out_token (ccw_token[7]),
    .wrck               (slice_wrck[0]),
    .wrstn              (slice_wrstn[0]),
    .selectwir          (slice_selectwir[0]),
    .shiftwr            (slice_shiftwr[0]),
    .capturewr          (slice_capturewr[0]),
    .updatewr           (slice_updatewr[0]),
    .wsi                (slice0_wsi),
    .wso                (slice_wso[0]),
    .xtest_update       (slice_xtest_update[0]),
    .xtest_capture_cw   (slice_xtest_capture_cw[0]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  ischia_slice u_slice1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[1]),
    .slice_id           (3'd1),
    .ring_cw_in_valid   (cw_valid[4]),
    .ring_cw_in_flit    (cw_flit[4]),
    .ring_cw_in_token   (cw_token[4]),
    .ring_cw_out_valid  (cw_valid[5]),
    .ring_cw_out_flit   (cw_flit[5]),
    .ring_cw_out_token  (cw_token[5]),
    .ring_ccw_in_valid  (ccw_valid[6]),
    .ring_ccw_in_flit   (ccw_flit[6]),
    .ring_ccw_in_token  (ccw_token[6]),
    .ring_ccw_out_valid (ccw_valid[5]),
    .ring_ccw_out_flit  (ccw_flit[5]),
    .ring_ccw_out_token (ccw_token[5]),
    .wrck               (slice_wrck[1]),
    .wrstn              (slice_wrstn[1]),
    .selectwir          (slice_selectwir[1]),
    .shiftwr            (slice_shiftwr[1]),
    .capturewr          (slice_capturewr[1]),
    .updatewr           (slice_updatewr[1]),
    .wsi                (slice_wso[0]),
    .wso                (slice_wso[1]),
    .xtest_update       (slice_xtest_update[1]),
    .xtest_capture_cw   (slice_xtest_capture_cw[1]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  ischia_slice u_slice2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[2]),
    .slice_id           (3'd2),
    .ring_cw_in_valid   (cw_valid[7]),
    .ring_cw_in_flit    (cw_flit[7]),
    .ring_cw_in_token   (cw_token[7]),
    .ring_cw_out_valid  (cw_valid[8]),
    .ring_cw_out_flit   (cw_flit[8]),
    .ring_cw_out_token  (cw_token[8]),
    .ring_ccw_in_valid  (ccw_valid[9]),
    .ring_ccw_in_flit   (ccw_flit[9]),
    .ring_ccw_in_token  (ccw_token[9]),
    .ring_ccw_out_valid (ccw_valid[8]),
    .ring_ccw_out_flit  (ccw_flit[8]),
    .ring_ccw_out_token (ccw_token[8]),
    .wrck               (slice_wrck[2]),
    .wrstn              (slice_wrstn[2]),
    .selectwir          (slice_selectwir[2]),
    .shiftwr            (slice_shiftwr[2]),
    .capturewr          (slice_capturewr[2]),
    .updatewr           (slice_updatewr[2]),
    .wsi                (slice_wso[1]),
    .wso                (slice_wso[2]),
    .xtest_update       (slice_xtest_update[2]),
    .xtest_capture_cw   (slice_xtest_capture_cw[2]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  ischia_slice u_slice3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[3]),
    .slice_id           (3'd3),
    .ring_cw_in_valid   (cw_valid[3]),
    .ring_cw_in_flit    (cw_flit[3]),
    .ring_cw_in_token   (cw_token[3]),
    .ring_cw_out_valid  (cw_valid[4]),
    .ring_cw_out_flit   (cw_flit[4]),
    .ring_cw_out_token  (cw_token[4]),
    .ring_ccw_in_valid  (ccw_valid[5]),
    .ring_ccw_in_flit   (ccw_flit[5]),
    .ring_ccw_in_token  (ccw_token[5]),
    .ring_ccw_out_valid (ccw_valid[4]),
    .ring_ccw_out_flit  (ccw_flit[4]),
    .ring_ccw_out_token (ccw_token[4]),
    .wrck               (slice_wrck[3]),
    .wrstn              (slice_wrstn[3]),
    .selectwir          (slice_selectwir[3]),
    .shiftwr            (slice_shiftwr[3]),
    .capturewr          (slice_capturewr[3]),
    .updatewr           (slice_updatewr[3]),
    .wsi                (slice_wso[2]),
    .wso                (slice_wso[3]),
    .xtest_update       (slice_xtest_update[3]),
    .xtest_capture_cw   (slice_xtest_capture_cw[3]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32])
  );

  ischia_slice u_slice4 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[4]),
    .slice_id           (3'd4),
    .ring_cw_in_valid   (cw_valid[9]),
    .ring_cw_in_flit    (cw_flit[9]),
    .ring_cw_in_token   (cw_token[9]),
    .ring_cw_out_valid  (cw_valid[10]),
    .ring_cw_out_flit   (cw_flit[10]),
    .ring_cw_out_token  (cw_token[10]),
    .ring_ccw_in_valid  (ccw_valid[11]),
    .ring_ccw_in_flit   (ccw_flit[11]),
    .ring_ccw_in_token  (ccw_token[11]),
    .ring_ccw_out_valid (ccw_valid[10]),
    .ring_ccw_out_flit  (ccw_flit[10]),
    .ring_ccw_out_token (ccw_token[10]),
    .wrck               (slice_wrck[4]),
    .wrstn              (slice_wrstn[4]),
    .selectwir          (slice_selectwir[4]),
    .shiftwr            (slice_shiftwr[4]),
    .capturewr          (slice_capturewr[4]),
    .updatewr           (slice_updatewr[4]),
    .wsi                (slice_wso[3]),
    .wso                (slice_wso[4]),
    .xtest_update       (slice_xtest_update[4]),
    .xtest_capture_cw   (slice_xtest_capture_cw[4]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[4]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:40]),
    .scan_out           (scan_out[47:40])
  );

  ischia_slice u_slice5 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[5]),
    .slice_id           (3'd5),
    .ring_cw_in_valid   (cw_valid[1]),
    .ring_cw_in_flit    (cw_flit[1]),
    .ring_cw_in_token   (cw_token[1]),
    .ring_cw_out_valid  (cw_valid[2]),
    .ring_cw_out_flit   (cw_flit[2]),
    .ring_cw_out_token  (cw_token[2]),
    .ring_ccw_in_valid  (ccw_valid[3]),
    .ring_ccw_in_flit   (ccw_flit[3]),
    .ring_ccw_in_token  (ccw_token[3]),
    .ring_ccw_out_valid (ccw_valid[2]),
    .ring_ccw_out_flit  (ccw_flit[2]),
    .ring_ccw_out_token (ccw_token[2]),
    .wrck               (slice_wrck[5]),
    .wrstn              (slice_wrstn[5]),
    .selectwir          (slice_selectwir[5]),
    .shiftwr            (slice_shiftwr[5]),
    .capturewr          (slice_capturewr[5]),
    .updatewr           (slice_updatewr[5]),
    .wsi                (slice_wso[4]),
    .wso                (slice_wso[5]),
    .xtest_update       (slice_xtest_update[5]),
    .xtest_capture_cw   (slice_xtest_capture_cw[5]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[5]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[55:48]),
    .scan_out           (scan_out[55:48])
  );

  ischia_slice u_slice6 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[6]),
    .slice_id           (3'd6),
    .ring_cw_in_valid   (cw_valid[10]),
    .ring_cw_in_flit    (cw_flit[10]),
    .ring_cw_in_token   (cw_token[10]),
    .ring_cw_out_valid  (cw_valid[11]),
    .ring_cw_out_flit   (cw_flit[11]),
    .ring_cw_out_token  (cw_token[11]),
    .ring_ccw_in_valid  (ccw_valid[12]),
    .ring_ccw_in_flit   (ccw_flit[12]),
    .ring_ccw_in_token  (ccw_token[12]),
    .ring_ccw_out_valid (ccw_valid[11]),
    .ring_ccw_out_flit  (ccw_flit[11]),
    .ring_ccw_out_token (ccw_token[11]),
    .wrck               (slice_wrck[6]),
    .wrstn              (slice_wrstn[6]),
    .selectwir          (slice_selectwir[6]),
    .shiftwr            (slice_shiftwr[6]),
    .capturewr          (slice_capturewr[6]),
    .updatewr           (slice_updatewr[6]),
    .wsi                (slice_wso[5]),
    .wso                (slice_wso[6]),
    .xtest_update       (slice_xtest_update[6]),
    .xtest_capture_cw   (slice_xtest_capture_cw[6]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[6]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[63:56]),
    .scan_out           (scan_out[63:56])
  );

  ischia_slice u_slice7 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_stop[7]),
    .slice_id           (3'd7),
    .ring_cw_in_valid   (cw_valid[0]),
    .ring_cw_in_flit    (cw_flit[0]),
    .ring_cw_in_token   (cw_token[0]),
    .ring_cw_out_valid  (cw_valid[1]),
    .ring_cw_out_flit   (cw_flit[1]),
    .ring_cw_out_token  (cw_token[1]),
    .ring_ccw_in_valid  (ccw_valid[2]),
    .ring_ccw_in_flit   (ccw_flit[2]),
    .ring_ccw_in_token  (ccw_token[2]),
    .ring_ccw_out_valid (ccw_valid[1]),
    .ring_ccw_out_flit  (ccw_flit[1]),
    .ring_ccw_out_token (ccw_token[1]),
    .wrck               (slice_wrck[7]),
    .wrstn              (slice_wrstn[7]),
    .selectwir          (slice_selectwir[7]),
    .shiftwr            (slice_shiftwr[7]),
    .capturewr          (slice_capturewr[7]),
    .updatewr           (slice_updatewr[7]),
    .wsi                (slice_wso[6]),
    .wso                (slice_wso[7]),
    .xtest_update       (slice_xtest_update[7]),
    .xtest_capture_cw   (slice_xtest_capture_cw[7]),
    .xtest_capture_ccw  (slice_xtest_capture_ccw[7]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[71:64]),
    .scan_out           (scan_out[71:64])
  );

  // ---------------------------------------------------------------------------
  // Client stops, west to east
  // ---------------------------------------------------------------------------
  client_stop #(
    .CLIENT (0)
  ) u_client0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_stop[NUM_SLICES + 0]),
    .passthrough   (extest_passthrough[0]),
    .test_mode     (test_mode),
    .req_valid     (client0_req_valid),
    .req_ready     (client0_req_ready),
    .req_addr      (client0_req_addr),
    .req_id        (client0_req_id),
    .rsp_valid     (client0_rsp_valid),
    .rsp_id        (client0_rsp_id),
    .rsp_beat      (client0_rsp_beat),
    .rsp_data      (client0_rsp_data),
    .cw_in_valid   (cw_valid[5]),
    .cw_in_flit    (cw_flit[5]),
    .cw_in_token   (cw_token[5]),
    .cw_out_valid  (cw_valid[6]),
    .cw_out_flit   (cw_flit[6]),
    .cw_out_token  (cw_token[6]),
    .ccw_in_valid  (ccw_valid[7]),
    .ccw_in_flit   (ccw_flit[7]),
    .ccw_in_token  (ccw_token[7]),
    .ccw_out_valid (ccw_valid[6]),
    .ccw_out_flit  (ccw_flit[6]),
    .ccw_out_token (ccw_token[6])
  );

  client_stop #(
    .CLIENT (1)
  ) u_client1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_stop[NUM_SLICES + 1]),
    .passthrough   (extest_passthrough[1]),
    .test_mode     (test_mode),
    .req_valid     (client1_req_valid),
    .req_ready     (client1_req_ready),
    .req_addr      (client1_req_addr),
    .req_id        (client1_req_id),
    .rsp_valid     (client1_rsp_valid),
    .rsp_id        (client1_rsp_id),
    .rsp_beat      (client1_rsp_beat),
    .rsp_data      (client1_rsp_data),
    .cw_in_valid   (cw_valid[8]),
    .cw_in_flit    (cw_flit[8]),
    .cw_in_token   (cw_token[8]),
    .cw_out_valid  (cw_valid[9]),
    .cw_out_flit   (cw_flit[9]),
    .cw_out_token  (cw_token[9]),
    .ccw_in_valid  (ccw_valid[10]),
    .ccw_in_flit   (ccw_flit[10]),
    .ccw_in_token  (ccw_token[10]),
    .ccw_out_valid (ccw_valid[9]),
    .ccw_out_flit  (ccw_flit[9]),
    .ccw_out_token (ccw_token[9])
  );

  client_stop #(
    .CLIENT (2)
  ) u_client2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_stop[NUM_SLICES + 2]),
    .passthrough   (extest_passthrough[2]),
    .test_mode     (test_mode),
    .req_valid     (client2_req_valid),
    .req_ready     (client2_req_ready),
    .req_addr      (client2_req_addr),
    .req_id        (client2_req_id),
    .rsp_valid     (client2_rsp_valid),
    .rsp_id        (client2_rsp_id),
    .rsp_beat      (client2_rsp_beat),
    .rsp_data      (client2_rsp_data),
    .cw_in_valid   (cw_valid[2]),
    .cw_in_flit    (cw_flit[2]),
    .cw_in_token   (cw_token[2]),
    .cw_out_valid  (cw_valid[3]),
    .cw_out_flit   (cw_flit[3]),
    .cw_out_token  (cw_token[3]),
    .ccw_in_valid  (ccw_valid[4]),
    .ccw_in_flit   (ccw_flit[4]),
    .ccw_in_token  (ccw_token[4]),
    .ccw_out_valid (ccw_valid[3]),
    .ccw_out_flit  (ccw_flit[3]),
    .ccw_out_token (ccw_token[3])
  );

  client_stop #(
    .CLIENT (3)
  ) u_client3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_stop[NUM_SLICES + 3]),
    .passthrough   (extest_passthrough[3]),
    .test_mode     (test_mode),
    .req_valid     (client3_req_valid),
    .req_ready     (client3_req_ready),
    .req_addr      (client3_req_addr),
    .req_id        (client3_req_id),
    .rsp_valid     (client3_rsp_valid),
    .rsp_id        (client3_rsp_id),
    .rsp_beat      (client3_rsp_beat),
    .rsp_data      (client3_rsp_data),
    .cw_in_valid   (cw_valid[11]),
    .cw_in_flit    (cw_flit[11]),
    .cw_in_token   (cw_token[11]),
    .cw_out_valid  (cw_valid[12]),
    .cw_out_flit   (cw_flit[12]),
    .cw_out_token  (cw_token[12]),
    .ccw_in_valid  (ccw_valid[0]),
    .ccw_in_flit   (ccw_flit[0]),
    .ccw_in_token  (ccw_token[0]),
    .ccw_out_valid (ccw_valid[12]),
    .ccw_out_flit  (ccw_flit[12]),
    .ccw_out_token (ccw_token[12])
  );

  // ---------------------------------------------------------------------------
  // L2 stop
  // ---------------------------------------------------------------------------
  logic               config_inject_valid;
  logic [FLIT_W-1:0]  config_inject_flit;
  logic               config_inject_ready;
  logic               config_eject_valid;
  logic [FLIT_W-1:0]  config_eject_flit;

  l2_stop u_l2_stop (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_stop[RESET_L2]),
    .passthrough         (extest_passthrough[NUM_CLIENTS]),
    .test_mode           (test_mode),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_line         (l2_req_line),
    .l2_req_tag          (l2_req_tag),
    .l2_fill_valid       (l2_fill_valid),
    .l2_fill_tag         (l2_fill_tag),
    .l2_fill_beat        (l2_fill_beat),
    .l2_fill_data        (l2_fill_data),
    .l2_fill_credit      (l2_fill_credit),
    .l2_link_ready       (l2_link_ready),
    .config_inject_valid (config_inject_valid),
    .config_inject_flit  (config_inject_flit),
    .config_inject_ready (config_inject_ready),
    .config_eject_valid  (config_eject_valid),
    .config_eject_flit   (config_eject_flit),
    .cw_in_valid         (cw_valid[12]),
    .cw_in_flit          (cw_flit[12]),
    .cw_in_token         (cw_token[12]),
    .cw_out_valid        (cw_valid[0]),
    .cw_out_flit         (cw_flit[0]),
    .cw_out_token        (cw_token[0]),
    .ccw_in_valid        (ccw_valid[1]),
    .ccw_in_flit         (ccw_flit[1]),
    .ccw_in_token        (ccw_token[1]),
    .ccw_out_valid       (ccw_valid[0]),
    .ccw_out_flit        (ccw_flit[0]),
    .ccw_out_token       (ccw_token[0])
  );

  // ---------------------------------------------------------------------------
  // Configuration node and bridge
  // ---------------------------------------------------------------------------
  logic        bridge_start;
  logic        bridge_write;
  logic [2:0]  bridge_slice;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_data;
  logic        bridge_ready;
  logic        bridge_reply_valid;
  logic        bridge_reply_error;
  logic [31:0] bridge_reply_data;
  logic        core_in_reset;

  logic        request;
  logic        request_write;
  logic [2:0]  request_slice;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;

  cfg_node u_cfg_node (
    .clk                (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .node_rst_n         (cfg_rst_n_node),
    .test_mode          (test_mode),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_reply       (cfg_in_reply),
    .cfg_in_write       (cfg_in_write),
    .cfg_in_error       (cfg_in_error),
    .cfg_in_addr        (cfg_in_addr),
    .cfg_in_data        (cfg_in_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_reply      (cfg_out_reply),
    .cfg_out_write      (cfg_out_write),
    .cfg_out_error      (cfg_out_error),
    .cfg_out_addr       (cfg_out_addr),
    .cfg_out_data       (cfg_out_data),
    .bridge_start       (bridge_start),
    .bridge_write       (bridge_write),
    .bridge_slice       (bridge_slice),
    .bridge_addr        (bridge_addr),
    .bridge_data        (bridge_data),
    .bridge_ready       (bridge_ready),
    .bridge_reply_valid (bridge_reply_valid),
    .bridge_reply_error (bridge_reply_error),
    .bridge_reply_data  (bridge_reply_data),
    .core_in_reset      (core_in_reset)
  );

  cfg_bridge_cfg u_cfg_bridge_cfg (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_n_node),
    .test_mode         (test_mode),
    .start             (bridge_start),
    .start_write       (bridge_write),
    .start_slice       (bridge_slice),
    .start_addr        (bridge_addr),
    .start_data        (bridge_data),
    .ready             (bridge_ready),
    .reply_valid       (bridge_reply_valid),
    .reply_error       (bridge_reply_error),
    .reply_data        (bridge_reply_data),
    .core_rst_n        (core_rst_n_stop[RESET_BRIDGE]),
    .core_in_reset     (core_in_reset),
    .request           (request),
    .request_write     (request_write),
    .request_slice     (request_slice),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data)
  );

  cfg_bridge_core u_cfg_bridge_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n_stop[RESET_BRIDGE]),
    .test_mode         (test_mode),
    .request           (request),
    .request_write     (request_write),
    .request_slice     (request_slice),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .inject_valid      (config_inject_valid),
    .inject_flit       (config_inject_flit),
    .inject_ready      (config_inject_ready),
    .eject_valid       (config_eject_valid),
    .eject_flit        (config_eject_flit)
  );

endmodule
