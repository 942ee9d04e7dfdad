// ============================================================================
// cfg_bridge_core.sv : configuration bridge, core clock side
// ============================================================================
module cfg_bridge_core
  import ischia_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               request,
  input  logic               request_write,
  input  logic [2:0]         request_slice,
  input  logic [11:0]        request_addr,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic               acknowledge_error,
  output logic [31:0]        acknowledge_data,

  output logic               inject_valid,
  output logic [FLIT_W-1:0]  inject_flit,
  input  logic               inject_ready,
  input  logic               eject_valid,
  input  logic [FLIT_W-1:0]  eject_flit
);

  // ---------------------------------------------------------------------------
  // Crossings from the register-ring clock
  // ---------------------------------------------------------------------------
  // A reset of the register-ring side clears request, so it reaches this side
  // as a withdrawn request. The node cannot raise a new request until at
  // least two cfg_clk cycles after that, which this side always sees.
  logic request_live;

  ischia_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_live)
  );

  // ---------------------------------------------------------------------------
  // Reply decode
  // ---------------------------------------------------------------------------
  logic outstanding_q;
  logic orphan_q;
  logic sequence_q;
  logic start;
  logic reply_match;

  assign start       = request_live && !acknowledge && !outstanding_q;
  assign reply_match = eject_valid && !inject_valid && outstanding_q
                       && eject_flit[DATA_W + HDR_CLASS_LSB +: 2] == CLASS_CONFIG
                       && eject_flit[DATA_W + CFG_REPLY_BIT]
                       && eject_flit[DATA_W + CFG_SEQ_BIT] == sequence_q;

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------
  // A reset of the register-ring side alone withdraws the request, but the
  // access stays outstanding here until its reply returns and is dropped, so
  // a late reply can never answer a newer access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
      orphan_q      <= 1'b0;
      sequence_q    <= 1'b0;
    end
    else if (start) begin
      outstanding_q <= 1'b1;
      orphan_q      <= 1'b0;
      sequence_q    <= !sequence_q;
    end
    else if (reply_match) begin
      outstanding_q <= 1'b0;
      orphan_q      <= 1'b0;
    end
    else if (outstanding_q && !request_live) begin
      orphan_q      <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access flit
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
    end
    else if (start) begin
      inject_valid <= 1'b1;
    end
    else if (inject_ready) begin
      inject_valid <= 1'b0;
    end
  end

  logic [FLIT_W-1:0] access_flit;
  logic              flit_load;
  logic              flit_clk;

  always_comb begin
    access_flit                                  = '0;
    access_flit[DATA_W + HDR_CLASS_LSB +: 2]     = CLASS_CONFIG;
    access_flit[DATA_W + CFG_DEST_LSB +: 4]      = {1'b0, request_slice};
    access_flit[DATA_W + CFG_WRITE_BIT]          = request_write;
    access_flit[DATA_W + CFG_SEQ_BIT]            = !sequence_q;
    access_flit[CFG_ADDR_LSB +: CFG_ADDR_W]      = request_addr;
    access_flit[31:0]                            = request_data;
  end

  assign flit_load = start || !rst_n;

  ischia_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_load),
    .test_enable (test_mode),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!rst_n) begin
      inject_flit <= '0;
    end
    else begin
      inject_flit <= access_flit;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------
  // While the core side is in reset it answers every request with an error,
  // which also completes an access that the reset cut off. The reply fields
  // change only while acknowledge is low, because the other side samples them
  // while it is high.
  logic reply_take;
  logic reply_load;
  logic reply_clk;

  assign reply_take = reply_match && request_live && !orphan_q;
  assign reply_load = !acknowledge && (!rst_n || reply_take);

  always_ff @(posedge clk) begin
    if (acknowledge) begin
      if (!request_live) begin
        acknowledge <= 1'b0;
      end
    end
    else if (!rst_n) begin
      acknowledge <= request_live;
    end
    else if (reply_take) begin
      acknowledge <= 1'b1;
    end
  end

  ischia_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (test_mode),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      acknowledge_error <= 1'b1;
      acknowledge_data  <= '0;
    end
    else begin
      acknowledge_error <= eject_flit[DATA_W + CFG_ERROR_BIT];
      acknowledge_data  <= eject_flit[31:0];
    end
  end

endmodule
