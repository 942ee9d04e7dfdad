// ============================================================================
// tap_controller.sv : IEEE 1149.1 TAP and wrapper interface port
// ============================================================================
module tap_controller (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  output logic wrck_toggle,
  output logic wrstn,
  output logic selectwir,
  output logic shiftwr,
  output logic capturewr,
  output logic updatewr,
  output logic wsi,
  output logic xtest_launch,
  output logic xtest_mode,
  input  logic wso
);

  // --------------------------------------------------------------------------
  // Instructions and identification
  // --------------------------------------------------------------------------
  localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
  localparam logic [3:0]  IR_IDCODE   = 4'b0001;
  localparam logic [3:0]  IR_WIR_SCAN = 4'b0010;
  localparam logic [3:0]  IR_WDR_SCAN = 4'b0011;
  localparam logic [3:0]  IR_XTEST    = 4'b0100;
  localparam logic [31:0] IDCODE      = 32'h1500_0A1F;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic        bypass_q;
  logic [31:0] idcode_q;
  logic        tdi_stage_q;
  logic        tdo_q;

  // --------------------------------------------------------------------------
  // TAP state machine
  // --------------------------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Every other code, BYPASS (4'b1111) among them, selects the bypass register
  logic select_idcode;
  logic select_wrapper;
  logic select_xtest;

  assign select_idcode  = (ir_q == IR_IDCODE);
  assign select_xtest   = (ir_q == IR_XTEST);
  assign select_wrapper = (ir_q == IR_WIR_SCAN) || (ir_q == IR_WDR_SCAN) || select_xtest;

  // --------------------------------------------------------------------------
  // Bypass and identification registers
  // --------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_q <= IDCODE;
    end else if (state_q == CAPTURE_DR) begin
      idcode_q <= IDCODE;
    end else if (state_q == SHIFT_DR && select_idcode) begin
      idcode_q <= {tdi, idcode_q[31:1]};
    end
  end

  // Wrapper serial input stage. It samples tdi on the rising edge and feeds
  // wsi on the next falling edge, so it is the tdi end bit of every wrapper
  // data register and adds one bit to its length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdi_stage_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      tdi_stage_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdi_stage_q <= tdi;
    end
  end

  // --------------------------------------------------------------------------
  // Test data output
  // --------------------------------------------------------------------------
  logic dr_out;

  always_comb begin
    if (select_wrapper) begin
      dr_out = wso;
    end else if (select_idcode) begin
      dr_out = idcode_q[0];
    end else begin
      dr_out = bypass_q;
    end
  end

  // The wrapper serial output arrives from core_clk without a synchronizer.
  // Every wrapper operation starts on a falling edge of tck and settles about
  // ten core cycles later, so wso is stable at the next falling edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // --------------------------------------------------------------------------
  // Wrapper interface port
  // --------------------------------------------------------------------------
  // Each wrapper operation toggles wrck_toggle once, on the falling edge in the
  // state that calls for it. The levels change on the same edge and are read
  // in core_clk only after the toggle has been seen there.
  logic op_capture;
  logic op_shift;
  logic op_update;
  logic op_launch;

  assign op_capture = (state_q == CAPTURE_DR) && select_wrapper && !select_xtest;
  assign op_shift   = (state_q == SHIFT_DR)   && select_wrapper;
  assign op_update  = (state_q == UPDATE_DR)  && select_wrapper && !select_xtest;
  assign op_launch  = (state_q == UPDATE_DR)  && select_xtest;

  logic wrck_toggle_q;
  logic wrstn_q;
  logic selectwir_q;
  logic shiftwr_q;
  logic capturewr_q;
  logic updatewr_q;
  logic wsi_q;
  logic xtest_launch_q;
  logic xtest_mode_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wrck_toggle_q  <= 1'b0;
      wrstn_q        <= 1'b0;
      selectwir_q    <= 1'b0;
      shiftwr_q      <= 1'b0;
      capturewr_q    <= 1'b0;
      updatewr_q     <= 1'b0;
      wsi_q          <= 1'b0;
      xtest_launch_q <= 1'b0;
      xtest_mode_q   <= 1'b0;
    end else begin
      wrck_toggle_q  <= wrck_toggle_q ^ (op_capture | op_shift | op_update | op_launch);
      wrstn_q        <= (state_q != TEST_LOGIC_RESET);
      selectwir_q    <= (ir_q == IR_WIR_SCAN);
      shiftwr_q      <= op_shift;
      capturewr_q    <= op_capture;
      updatewr_q     <= op_update;
      wsi_q          <= tdi_stage_q;
      xtest_launch_q <= op_launch;
      xtest_mode_q   <= select_xtest;
    end
  end

  assign wrck_toggle  = wrck_toggle_q;
  assign wrstn        = wrstn_q;
  assign selectwir    = selectwir_q;
  assign shiftwr      = shiftwr_q;
  assign capturewr    = capturewr_q;
  assign updatewr     = updatewr_q;
  assign wsi          = wsi_q;
  assign xtest_launch = xtest_launch_q;
  assign xtest_mode   = xtest_mode_q;

endmodule
