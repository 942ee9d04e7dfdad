// ============================================================================
// slice_wrapper.sv : IEEE 1500 wrapper of one slice
// ============================================================================
module slice_wrapper
  import ischia_pkg::LINK_W;
(
  input  logic              clk,
  input  logic              wrstn,
  input  logic              test_mode,
  input  logic              wrck,
  input  logic              selectwir,
  input  logic              shiftwr,
  input  logic              capturewr,
  input  logic              updatewr,
  input  logic              wsi,
  output logic              wso,

  input  logic              xtest_update,
  input  logic              xtest_capture_cw,
  input  logic              xtest_capture_ccw,

  input  logic [LINK_W-1:0] cw_in_pins,
  input  logic [LINK_W-1:0] ccw_in_pins,
  input  logic [LINK_W-1:0] cw_out_func,
  input  logic [LINK_W-1:0] ccw_out_func,
  output logic [LINK_W-1:0] cw_out_pins,
  output logic [LINK_W-1:0] ccw_out_pins,

  output logic              mbist_start,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic [7:0]        mbist_fail,

  output logic              extest_active
);

  // --------------------------------------------------------------------------
  // Wrapper instructions
  // --------------------------------------------------------------------------
  localparam logic [2:0] WIR_WS_EXTEST = 3'b001;
  localparam logic [2:0] WIR_WS_MBIST  = 3'b010;

  localparam int MBIST_DR_W = 10;

  logic [2:0] wir_shift_q;
  logic       mode_extest_q;
  logic       mode_mbist_q;

  // --------------------------------------------------------------------------
  // Operation enables
  // --------------------------------------------------------------------------
  // The port strobe is decoded into one register per target, so each wide
  // fan-out starts at a flip-flop. Every slice adds the same cycle, which
  // keeps the serial path in step from slice to slice.
  logic selectwir_q;
  logic wrck_wir;
  logic wrck_dr;
  logic mode_bypass;

  // selectwir only changes with the TAP instruction, at least a tck period before any wrck strobe.
  always_ff @(posedge clk) begin
    if (!wrstn) begin
      selectwir_q <= 1'b0;
    end else begin
      selectwir_q <= selectwir;
    end
  end

  assign wrck_wir    = wrck & selectwir_q;
  assign wrck_dr     = wrck & ~selectwir_q;
  assign mode_bypass = ~mode_extest_q & ~mode_mbist_q;

  logic wir_shift_en_q;
  logic wir_capture_en_q;
  logic wir_update_en_q;
  logic wby_shift_en_q;
  logic wby_capture_en_q;
  logic wbr_shift_en_q;
  logic wbr_capture_en_q;
  logic wbr_update_en_q;
  logic cw_capture_en_q;
  logic ccw_capture_en_q;
  logic mbist_shift_en_q;
  logic mbist_capture_en_q;
  logic mbist_update_en_q;

  always_ff @(posedge clk) begin
    if (!wrstn) begin
      wir_shift_en_q     <= 1'b0;
      wir_capture_en_q   <= 1'b0;
      wir_update_en_q    <= 1'b0;
      wby_shift_en_q     <= 1'b0;
      wby_capture_en_q   <= 1'b0;
      wbr_shift_en_q     <= 1'b0;
      wbr_capture_en_q   <= 1'b0;
      wbr_update_en_q    <= 1'b0;
      cw_capture_en_q    <= 1'b0;
      ccw_capture_en_q   <= 1'b0;
      mbist_shift_en_q   <= 1'b0;
      mbist_capture_en_q <= 1'b0;
      mbist_update_en_q  <= 1'b0;
    end else begin
      wir_shift_en_q     <= wrck_wir & shiftwr;
      wir_capture_en_q   <= wrck_wir & capturewr;
      wir_update_en_q    <= wrck_wir & updatewr;
      wby_shift_en_q     <= wrck_dr & shiftwr & mode_bypass;
      wby_capture_en_q   <= wrck_dr & capturewr & mode_bypass;
      wbr_shift_en_q     <= wrck_dr & shiftwr & mode_extest_q;
      wbr_capture_en_q   <= wrck_dr & capturewr & mode_extest_q;
      wbr_update_en_q    <= mode_extest_q & ((wrck_dr & updatewr) | xtest_update);
      cw_capture_en_q    <= mode_extest_q & ((wrck_dr & capturewr) | xtest_capture_cw);
      ccw_capture_en_q   <= mode_extest_q & ((wrck_dr & capturewr) | xtest_capture_ccw);
      mbist_shift_en_q   <= wrck_dr & shiftwr & mode_mbist_q;
      mbist_capture_en_q <= wrck_dr & capturewr & mode_mbist_q;
      mbist_update_en_q  <= wrck_dr & updatewr & mode_mbist_q;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (wir_capture_en_q) begin
      wir_shift_q <= {1'b0, mode_mbist_q, mode_extest_q};
    end else if (wir_shift_en_q) begin
      wir_shift_q <= {wsi, wir_shift_q[2:1]};
    end
  end

  // The mode registers and their pin copies below share one gate.
  logic mode_clk;

  ischia_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (!wrstn || wir_update_en_q),
    .test_enable (test_mode),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (!wrstn) begin
      mode_extest_q <= 1'b0;
      mode_mbist_q  <= 1'b0;
    end else begin
      mode_extest_q <= (wir_shift_q == WIR_WS_EXTEST);
      mode_mbist_q  <= (wir_shift_q == WIR_WS_MBIST);
    end
  end

  // The output pin muxes take their select from copies of the extest mode,
  // one per group of PIN_GROUP pins, so no single register drives all 318
  // muxes along the north edge.
  localparam int PIN_GROUP  = 16;
  localparam int PIN_GROUPS = (LINK_W + PIN_GROUP - 1) / PIN_GROUP;

  logic [PIN_GROUPS-1:0] cw_pin_extest_q;
  logic [PIN_GROUPS-1:0] ccw_pin_extest_q;

  always_ff @(posedge mode_clk) begin
    if (!wrstn) begin
      cw_pin_extest_q  <= '0;
      ccw_pin_extest_q <= '0;
    end else begin
      cw_pin_extest_q  <= {PIN_GROUPS{wir_shift_q == WIR_WS_EXTEST}};
      ccw_pin_extest_q <= {PIN_GROUPS{wir_shift_q == WIR_WS_EXTEST}};
    end
  end

  assign extest_active = mode_extest_q;

  // --------------------------------------------------------------------------
  // Bypass register
  // --------------------------------------------------------------------------
  logic wby_q;

  always_ff @(posedge clk) begin
    if (!wrstn) begin
      wby_q <= 1'b0;
    end else if (wby_capture_en_q) begin
      wby_q <= 1'b0;
    end else if (wby_shift_en_q) begin
      wby_q <= wsi;
    end
  end

  // --------------------------------------------------------------------------
  // Boundary register
  // --------------------------------------------------------------------------
  // Cells 0 to 158 observe the clockwise inputs and 159 to 317 the
  // counter-clockwise inputs. Cells 318 to 476 drive the clockwise outputs and
  // 477 to 635 the counter-clockwise outputs. Cell 0 is next to wso.
  logic [LINK_W-1:0] cw_in_cell_q;
  logic [LINK_W-1:0] ccw_in_cell_q;
  logic [LINK_W-1:0] cw_out_cell_q;
  logic [LINK_W-1:0] ccw_out_cell_q;
  logic [LINK_W-1:0] cw_out_update_q;
  logic [LINK_W-1:0] ccw_out_update_q;

  logic cw_in_cell_clk;
  logic ccw_in_cell_clk;
  logic out_cell_clk;
  logic out_update_clk;

  ischia_clock_gate u_cw_in_cell_gate (
    .clk         (clk),
    .enable      (cw_capture_en_q || wbr_shift_en_q),
    .test_enable (test_mode),
    .gated_clk   (cw_in_cell_clk)
  );

  ischia_clock_gate u_ccw_in_cell_gate (
    .clk         (clk),
    .enable      (ccw_capture_en_q || wbr_shift_en_q),
    .test_enable (test_mode),
    .gated_clk   (ccw_in_cell_clk)
  );

  ischia_clock_gate u_out_cell_gate (
    .clk         (clk),
    .enable      (wbr_capture_en_q || wbr_shift_en_q),
    .test_enable (test_mode),
    .gated_clk   (out_cell_clk)
  );

  ischia_clock_gate u_out_update_gate (
    .clk         (clk),
    .enable      (!wrstn || wbr_update_en_q),
    .test_enable (test_mode),
    .gated_clk   (out_update_clk)
  );

  always_ff @(posedge cw_in_cell_clk) begin
    if (cw_capture_en_q) begin
      cw_in_cell_q <= cw_in_pins;
    end else begin
      cw_in_cell_q <= {ccw_in_cell_q[0], cw_in_cell_q[LINK_W-1:1]};
    end
  end

  always_ff @(posedge ccw_in_cell_clk) begin
    if (ccw_capture_en_q) begin
      ccw_in_cell_q <= ccw_in_pins;
    end else begin
      ccw_in_cell_q <= {cw_out_cell_q[0], ccw_in_cell_q[LINK_W-1:1]};
    end
  end

  always_ff @(posedge out_cell_clk) begin
    if (wbr_capture_en_q) begin
      cw_out_cell_q  <= cw_out_func;
      ccw_out_cell_q <= ccw_out_func;
    end else begin
      cw_out_cell_q  <= {ccw_out_cell_q[0], cw_out_cell_q[LINK_W-1:1]};
      ccw_out_cell_q <= {wsi, ccw_out_cell_q[LINK_W-1:1]};
    end
  end

  always_ff @(posedge out_update_clk) begin
    if (!wrstn) begin
      cw_out_update_q  <= '0;
      ccw_out_update_q <= '0;
    end else begin
      cw_out_update_q  <= cw_out_cell_q;
      ccw_out_update_q <= ccw_out_cell_q;
    end
  end

  // One mux on each output pin. The input cells only load the pins.
  for (genvar b = 0; b < LINK_W; b++) begin : g_pin
    assign cw_out_pins[b]  = cw_pin_extest_q[b / PIN_GROUP]  ? cw_out_update_q[b]  : cw_out_func[b];
    assign ccw_out_pins[b] = ccw_pin_extest_q[b / PIN_GROUP] ? ccw_out_update_q[b] : ccw_out_func[b];
  end

  // --------------------------------------------------------------------------
  // Memory BIST data register
  // --------------------------------------------------------------------------
  logic [MBIST_DR_W-1:0] mbist_dr_q;
  logic                  mbist_start_q;

  logic mbist_dr_clk;

  ischia_clock_gate u_mbist_dr_gate (
    .clk         (clk),
    .enable      (mbist_capture_en_q || mbist_shift_en_q),
    .test_enable (test_mode),
    .gated_clk   (mbist_dr_clk)
  );

  always_ff @(posedge mbist_dr_clk) begin
    if (mbist_capture_en_q) begin
      mbist_dr_q <= {mbist_fail, mbist_busy, mbist_done};
    end else begin
      mbist_dr_q <= {wsi, mbist_dr_q[MBIST_DR_W-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!wrstn) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_update_en_q & mbist_dr_q[0];
    end
  end

  assign mbist_start = mbist_start_q;

  // --------------------------------------------------------------------------
  // Serial output
  // --------------------------------------------------------------------------
  always_comb begin
    if (selectwir_q) begin
      wso = wir_shift_q[0];
    end else if (mode_extest_q) begin
      wso = cw_in_cell_q[0];
    end else if (mode_mbist_q) begin
      wso = mbist_dr_q[0];
    end else begin
      wso = wby_q;
    end
  end

endmodule
