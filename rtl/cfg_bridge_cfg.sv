// ============================================================================
// cfg_bridge_cfg.sv : configuration bridge, register-ring clock side
// ============================================================================
module cfg_bridge_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic        start_write,
  input  logic [2:0]  start_slice,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_data,
  output logic        ready,
  output logic        reply_valid,
  output logic        reply_error,
  output logic [31:0] reply_data,

  input  logic        core_rst_n,
  output logic        core_in_reset,

  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_slice,
  output logic [11:0] request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data
);

  // ---------------------------------------------------------------------------
  // Crossings from the core clock
  // ---------------------------------------------------------------------------
  logic acknowledge_sync;
  logic core_rst_n_sync;

  ischia_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({acknowledge, core_rst_n}),
    .sync_out ({acknowledge_sync, core_rst_n_sync})
  );

  assign core_in_reset = !core_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Four-phase request
  // ---------------------------------------------------------------------------
  // The request fields stay stable while request is high, and the core side
  // holds its reply fields while acknowledge is high, so both cross as data.
  assign ready = !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end
    else if (start && ready) begin
      request <= 1'b1;
    end
    else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Request fields, reset through the enable
  logic fields_load;
  logic fields_clk;

  assign fields_load = (start && ready) || !rst_n;

  ischia_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (test_mode),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_slice <= '0;
      request_addr  <= '0;
      request_data  <= '0;
    end
    else begin
      request_write <= start_write;
      request_slice <= start_slice;
      request_addr  <= start_addr;
      request_data  <= start_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Reply capture
  // ---------------------------------------------------------------------------
  logic reply_load;
  logic reply_clk;

  assign reply_load = (request && acknowledge_sync) || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end
    else begin
      reply_valid <= request && acknowledge_sync;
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
      reply_error <= 1'b0;
      reply_data  <= '0;
    end
    else begin
      reply_error <= acknowledge_error;
      reply_data  <= acknowledge_data;
    end
  end

endmodule
