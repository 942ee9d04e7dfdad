// ============================================================================
// xtest_controller.sv : at-speed interconnect test update and capture strobes
// ============================================================================
module xtest_controller
  import ischia_pkg::NUM_SLICES;
  import ischia_pkg::NUM_CLIENTS;
#(
  parameter int DIST_STAGES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  active,
  output logic [NUM_SLICES-1:0] slice_xtest_update,
  output logic [NUM_SLICES-1:0] slice_xtest_capture_cw,
  output logic [NUM_SLICES-1:0] slice_xtest_capture_ccw,
  output logic [NUM_CLIENTS:0]  extest_passthrough
);

  // --------------------------------------------------------------------------
  // Capture delays
  // --------------------------------------------------------------------------
  // The update and capture strobes are made in core_clk as in "At-speed
  // Interconnect Test Controller for SoC with Multiple System Clocks and
  // Heterogeneous Cores", sections IV.1 to IV.3, with one capture strobe per
  // slice input instead of one per system clock. A link that passes a top
  // stop's ring register is captured one cycle later for each such stop.
  localparam int MAX_DELAY = 3;
  localparam int DELAY_CW  [NUM_SLICES] = '{2, 1, 1, 2, 2, 1, 1, 3};
  localparam int DELAY_CCW [NUM_SLICES] = '{1, 2, 2, 1, 1, 2, 3, 1};

  logic [MAX_DELAY:1] delay_q;
  logic [MAX_DELAY:0] delay_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q <= {delay_q[MAX_DELAY-1:1], start};
    end
  end

  assign delay_tap = {delay_q, start};

  logic [NUM_SLICES-1:0] update_now;
  logic [NUM_SLICES-1:0] capture_cw_now;
  logic [NUM_SLICES-1:0] capture_ccw_now;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      update_now[s]      = start;
      capture_cw_now[s]  = delay_tap[DELAY_CW[s]];
      capture_ccw_now[s] = delay_tap[DELAY_CCW[s]];
    end
  end

  // --------------------------------------------------------------------------
  // Distribution to the slices and top stops
  // --------------------------------------------------------------------------
  // Every destination has its own chain of equal depth, so that its last
  // register can be placed at the slice or stop it drives. Bits 0 to 3 of the
  // passthrough chains go to client stops 0 to 3 and bit 4 to the L2 stop.
  logic [NUM_SLICES-1:0]  update_pipe      [DIST_STAGES];
  logic [NUM_SLICES-1:0]  capture_cw_pipe  [DIST_STAGES];
  logic [NUM_SLICES-1:0]  capture_ccw_pipe [DIST_STAGES];
  logic [NUM_CLIENTS:0]   passthrough_pipe [DIST_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DIST_STAGES; i++) begin
        update_pipe[i]      <= '0;
        capture_cw_pipe[i]  <= '0;
        capture_ccw_pipe[i] <= '0;
        passthrough_pipe[i] <= '0;
      end
    end else begin
      update_pipe[0]      <= update_now;
      capture_cw_pipe[0]  <= capture_cw_now;
      capture_ccw_pipe[0] <= capture_ccw_now;
      passthrough_pipe[0] <= {(NUM_CLIENTS + 1){active}};
      for (int i = 1; i < DIST_STAGES; i++) begin
        update_pipe[i]      <= update_pipe[i-1];
        capture_cw_pipe[i]  <= capture_cw_pipe[i-1];
        capture_ccw_pipe[i] <= capture_ccw_pipe[i-1];
        passthrough_pipe[i] <= passthrough_pipe[i-1];
      end
    end
  end

  assign slice_xtest_update      = update_pipe[DIST_STAGES-1];
  assign slice_xtest_capture_cw  = capture_cw_pipe[DIST_STAGES-1];
  assign slice_xtest_capture_ccw = capture_ccw_pipe[DIST_STAGES-1];
  assign extest_passthrough      = passthrough_pipe[DIST_STAGES-1];

endmodule
