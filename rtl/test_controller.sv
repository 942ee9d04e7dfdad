// ============================================================================
// test_controller.sv : TAP, wrapper port and interconnect test control
// ============================================================================
module test_controller
  import ischia_pkg::NUM_SLICES;
  import ischia_pkg::NUM_CLIENTS;
#(
  parameter int DIST_STAGES = 3
) (
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  input  logic                  core_clk,

  output logic [NUM_SLICES-1:0] slice_wrck,
  output logic [NUM_SLICES-1:0] slice_wrstn,
  output logic [NUM_SLICES-1:0] slice_selectwir,
  output logic [NUM_SLICES-1:0] slice_shiftwr,
  output logic [NUM_SLICES-1:0] slice_capturewr,
  output logic [NUM_SLICES-1:0] slice_updatewr,
  output logic [NUM_SLICES-1:0] slice_xtest_update,
  output logic [NUM_SLICES-1:0] slice_xtest_capture_cw,
  output logic [NUM_SLICES-1:0] slice_xtest_capture_ccw,
  output logic                  slice0_wsi,
  input  logic                  slice7_wso,
  output logic [NUM_CLIENTS:0]  extest_passthrough
);

  // --------------------------------------------------------------------------
  // TAP on tck
  // --------------------------------------------------------------------------
  logic wrck_toggle;
  logic wrstn;
  logic selectwir;
  logic shiftwr;
  logic capturewr;
  logic updatewr;
  logic wsi;
  logic xtest_launch;
  logic xtest_mode;

  tap_controller u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .wrck_toggle  (wrck_toggle),
    .wrstn        (wrstn),
    .selectwir    (selectwir),
    .shiftwr      (shiftwr),
    .capturewr    (capturewr),
    .updatewr     (updatewr),
    .wsi          (wsi),
    .xtest_launch (xtest_launch),
    .xtest_mode   (xtest_mode),
    .wso          (slice7_wso)
  );

  // --------------------------------------------------------------------------
  // Wrapper port in core_clk
  // --------------------------------------------------------------------------
  logic core_wrstn;
  logic xtest_start;
  logic xtest_active;

  wrapper_port_sync #(
    .DIST_STAGES (DIST_STAGES)
  ) u_port (
    .clk             (core_clk),
    .wrck_toggle     (wrck_toggle),
    .wrstn           (wrstn),
    .selectwir       (selectwir),
    .shiftwr         (shiftwr),
    .capturewr       (capturewr),
    .updatewr        (updatewr),
    .wsi             (wsi),
    .xtest_launch    (xtest_launch),
    .xtest_mode      (xtest_mode),
    .core_wrstn      (core_wrstn),
    .xtest_start     (xtest_start),
    .xtest_active    (xtest_active),
    .slice_wrck      (slice_wrck),
    .slice_wrstn     (slice_wrstn),
    .slice_selectwir (slice_selectwir),
    .slice_shiftwr   (slice_shiftwr),
    .slice_capturewr (slice_capturewr),
    .slice_updatewr  (slice_updatewr),
    .slice0_wsi      (slice0_wsi)
  );

  // --------------------------------------------------------------------------
  // At-speed interconnect test
  // --------------------------------------------------------------------------
  xtest_controller #(
    .DIST_STAGES (DIST_STAGES)
  ) u_xtest (
    .clk                     (core_clk),
    .rst_n                   (core_wrstn),
    .start                   (xtest_start),
    .active                  (xtest_active),
    .slice_xtest_update      (slice_xtest_update),
    .slice_xtest_capture_cw  (slice_xtest_capture_cw),
    .slice_xtest_capture_ccw (slice_xtest_capture_ccw),
    .extest_passthrough      (extest_passthrough)
  );

endmodule
