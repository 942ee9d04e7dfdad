// ============================================================================
// wrapper_port_sync.sv : wrapper port into core_clk, slice strobe fan-out
// ============================================================================
module wrapper_port_sync
  import ischia_pkg::NUM_SLICES;
#(
  parameter int DIST_STAGES = 3
) (
  input  logic                  clk,

  input  logic                  wrck_toggle,
  input  logic                  wrstn,
  input  logic                  selectwir,
  input  logic                  shiftwr,
  input  logic                  capturewr,
  input  logic                  updatewr,
  input  logic                  wsi,
  input  logic                  xtest_launch,
  input  logic                  xtest_mode,

  output logic                  core_wrstn,
  output logic                  xtest_start,
  output logic                  xtest_active,

  output logic [NUM_SLICES-1:0] slice_wrck,
  output logic [NUM_SLICES-1:0] slice_wrstn,
  output logic [NUM_SLICES-1:0] slice_selectwir,
  output logic [NUM_SLICES-1:0] slice_shiftwr,
  output logic [NUM_SLICES-1:0] slice_capturewr,
  output logic [NUM_SLICES-1:0] slice_updatewr,
  output logic                  slice0_wsi
);

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------
  // The whole port crosses in one place, so every slice gets each strobe in
  // the same core cycle and a bit cannot be lost between neighbours.
  localparam int PORT_W = 9;

  logic [PORT_W-1:0] port_tck;
  logic [PORT_W-1:0] port_sync;

  assign port_tck = {xtest_mode, xtest_launch, wsi, updatewr, capturewr, shiftwr, selectwir, wrstn, wrck_toggle};

  ischia_sync #(
    .WIDTH  (PORT_W),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .async_in (port_tck),
    .sync_out (port_sync)
  );

  logic toggle_sync;
  logic wrstn_sync;
  logic selectwir_sync;
  logic shiftwr_sync;
  logic capturewr_sync;
  logic updatewr_sync;
  logic wsi_sync;
  logic xtest_launch_sync;
  logic xtest_mode_sync;

  assign {xtest_mode_sync, xtest_launch_sync, wsi_sync, updatewr_sync, capturewr_sync, shiftwr_sync, selectwir_sync,
          wrstn_sync, toggle_sync} = port_sync;

  // --------------------------------------------------------------------------
  // Edge detect and level qualification
  // --------------------------------------------------------------------------
  // The levels change on the same tck edge as the toggle but resolve through
  // their own synchronizer bits. They are sampled one cycle after the edge is
  // seen, when they have settled.
  logic toggle_seen_q;
  logic edge_q;
  logic strobe_q;
  logic xtest_launch_q;
  logic wrstn_q;
  logic selectwir_q;
  logic shiftwr_q;
  logic capturewr_q;
  logic updatewr_q;
  logic wsi_q;
  logic xtest_mode_q;

  always_ff @(posedge clk) begin
    if (!wrstn_sync) begin
      edge_q   <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      edge_q   <= toggle_sync ^ toggle_seen_q;
      strobe_q <= edge_q;
    end
  end

  always_ff @(posedge clk) begin
    toggle_seen_q  <= toggle_sync;
    wrstn_q        <= wrstn_sync;
    selectwir_q    <= selectwir_sync;
    shiftwr_q      <= shiftwr_sync;
    capturewr_q    <= capturewr_sync;
    updatewr_q     <= updatewr_sync;
    wsi_q          <= wsi_sync;
    xtest_launch_q <= xtest_launch_sync;
    xtest_mode_q   <= xtest_mode_sync;
  end

  assign core_wrstn   = wrstn_sync;
  assign xtest_start  = strobe_q & xtest_launch_q;
  assign xtest_active = xtest_mode_q;

  // --------------------------------------------------------------------------
  // Distribution to the slices
  // --------------------------------------------------------------------------
  // One register chain per slice, all of the same depth, so that placement
  // can spread each chain along the band toward its slice.
  logic [NUM_SLICES-1:0] wrck_pipe      [DIST_STAGES];
  logic [NUM_SLICES-1:0] wrstn_pipe     [DIST_STAGES];
  logic [NUM_SLICES-1:0] selectwir_pipe [DIST_STAGES];
  logic [NUM_SLICES-1:0] shiftwr_pipe   [DIST_STAGES];
  logic [NUM_SLICES-1:0] capturewr_pipe [DIST_STAGES];
  logic [NUM_SLICES-1:0] updatewr_pipe  [DIST_STAGES];
  logic                  wsi_pipe       [DIST_STAGES];

  always_ff @(posedge clk) begin
    if (!wrstn_sync) begin
      for (int i = 0; i < DIST_STAGES; i++) begin
        wrck_pipe[i] <= '0;
      end
    end else begin
      wrck_pipe[0] <= {NUM_SLICES{strobe_q}};
      for (int i = 1; i < DIST_STAGES; i++) begin
        wrck_pipe[i] <= wrck_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wrstn_pipe[0]     <= {NUM_SLICES{wrstn_q}};
    selectwir_pipe[0] <= {NUM_SLICES{selectwir_q}};
    shiftwr_pipe[0]   <= {NUM_SLICES{shiftwr_q}};
    capturewr_pipe[0] <= {NUM_SLICES{capturewr_q}};
    updatewr_pipe[0]  <= {NUM_SLICES{updatewr_q}};
    wsi_pipe[0]       <= wsi_q;
    for (int i = 1; i < DIST_STAGES; i++) begin
      wrstn_pipe[i]     <= wrstn_pipe[i-1];
      selectwir_pipe[i] <= selectwir_pipe[i-1];
      shiftwr_pipe[i]   <= shiftwr_pipe[i-1];
      capturewr_pipe[i] <= capturewr_pipe[i-1];
      updatewr_pipe[i]  <= updatewr_pipe[i-1];
      wsi_pipe[i]       <= wsi_pipe[i-1];
    end
  end

  assign slice_wrck      = wrck_pipe[DIST_STAGES-1];
  assign slice_wrstn     = wrstn_pipe[DIST_STAGES-1];
  assign slice_selectwir = selectwir_pipe[DIST_STAGES-1];
  assign slice_shiftwr   = shiftwr_pipe[DIST_STAGES-1];
  assign slice_capturewr = capturewr_pipe[DIST_STAGES-1];
  assign slice_updatewr  = updatewr_pipe[DIST_STAGES-1];
  assign slice0_wsi      = wsi_pipe[DIST_STAGES-1];

endmodule
