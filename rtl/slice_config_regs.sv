// ============================================================================
// slice_config_regs.sv : slice control registers and event counters
// ============================================================================
module slice_config_regs
  import ischia_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [2:0]          slice_id,

  input  logic                cw_valid,
  input  logic [FLIT_W-1:0]   cw_flit,
  input  logic                ccw_valid,
  input  logic [FLIT_W-1:0]   ccw_flit,

  output logic                reply_valid,
  output logic [FLIT_W-1:0]   reply_flit,
  input  logic                reply_taken,

  output logic                enable,
  output logic [NUM_WAYS-1:0] way_mask,
  output logic                invalidate_all,

  input  logic                count_hit,
  input  logic                count_miss,
  input  logic                count_merge
);

  localparam logic [CFG_ADDR_W-1:0] ADDR_CONTROL     = 12'h000;
  localparam logic [CFG_ADDR_W-1:0] ADDR_WAY_MASK    = 12'h004;
  localparam logic [CFG_ADDR_W-1:0] ADDR_INVALIDATE  = 12'h008;
  localparam logic [CFG_ADDR_W-1:0] ADDR_HIT_COUNT   = 12'h00C;
  localparam logic [CFG_ADDR_W-1:0] ADDR_MISS_COUNT  = 12'h010;
  localparam logic [CFG_ADDR_W-1:0] ADDR_MERGE_COUNT = 12'h014;
  localparam logic [CFG_ADDR_W-1:0] ADDR_SLICE_INFO  = 12'h018;

  // ---------------------------------------------------------------------------
  // Access register
  // ---------------------------------------------------------------------------
  // Only one access is outstanding, so at most one direction delivers one.
  logic                  access_valid_q;
  logic                  access_write_q;
  logic                  access_sequence_q;
  logic [CFG_ADDR_W-1:0] access_address_q;
  logic [3:0]            access_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLIT_W-1:0]     arriving_flit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign arriving_flit = cw_valid ? cw_flit : ccw_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end
    else if (cw_valid || ccw_valid) begin
      access_valid_q <= 1'b1;
    end
    else if (access_valid_q && !reply_valid) begin
      access_valid_q <= 1'b0;
    end
  end

  logic access_clk;

  ischia_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cw_valid || ccw_valid),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q    <= arriving_flit[DATA_W + CFG_WRITE_BIT];
    access_sequence_q <= arriving_flit[DATA_W + CFG_SEQ_BIT];
    access_address_q  <= arriving_flit[CFG_ADDR_LSB +: CFG_ADDR_W];
    access_data_q     <= arriving_flit[3:0];
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic        enable_q;
  logic [3:0]  way_mask_q;
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] merge_count_q;

  logic        respond;
  logic        write_control;
  logic        write_way_mask;
  logic        write_invalidate;
  logic        write_hit_count;
  logic        write_miss_count;
  logic        write_merge_count;
  logic [31:0] read_data;
  logic        error;

  assign respond = access_valid_q && !reply_valid;

  always_comb begin
    write_control     = 1'b0;
    write_way_mask    = 1'b0;
    write_invalidate  = 1'b0;
    write_hit_count   = 1'b0;
    write_miss_count  = 1'b0;
    write_merge_count = 1'b0;
    read_data         = '0;
    error             = 1'b0;
    case (access_address_q)
      ADDR_CONTROL: begin
        write_control = access_write_q;
        read_data     = {31'd0, enable_q};
      end
      ADDR_WAY_MASK: begin
        write_way_mask = access_write_q && access_data_q[3:0] != 4'd0;
        error          = access_write_q && access_data_q[3:0] == 4'd0;
        read_data      = {28'd0, way_mask_q};
      end
      ADDR_INVALIDATE: begin
        write_invalidate = access_write_q && access_data_q[0];
      end
      ADDR_HIT_COUNT: begin
        write_hit_count = access_write_q;
        read_data       = hit_count_q;
      end
      ADDR_MISS_COUNT: begin
        write_miss_count = access_write_q;
        read_data        = miss_count_q;
      end
      ADDR_MERGE_COUNT: begin
        write_merge_count = access_write_q;
        read_data         = merge_count_q;
      end
      ADDR_SLICE_INFO: begin
        error     = access_write_q;
        read_data = {12'd0, 4'(REQ_CREDITS), 3'd0, 5'(MSHR_DEPTH), 5'd0, slice_id};
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q   <= 1'b1;
      way_mask_q <= 4'hF;
    end
    else begin
      if (respond && write_control) begin
        enable_q <= access_data_q[0];
      end
      if (respond && write_way_mask) begin
        way_mask_q <= access_data_q[3:0];
      end
    end
  end

  assign enable         = enable_q;
  assign way_mask       = way_mask_q;
  assign invalidate_all = respond && write_invalidate;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // A gate here would need the reset in its enable, and the reset arrives
  // at half the period, so the counters keep their hold multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count_q   <= '0;
      miss_count_q  <= '0;
      merge_count_q <= '0;
    end
    else begin
      if (respond && write_hit_count) begin
        hit_count_q <= '0;
      end
      else if (count_hit) begin
        hit_count_q <= hit_count_q + 1'b1;
      end

      if (respond && write_miss_count) begin
        miss_count_q <= '0;
      end
      else if (count_miss) begin
        miss_count_q <= miss_count_q + 1'b1;
      end

      if (respond && write_merge_count) begin
        merge_count_q <= '0;
      end
      else if (count_merge) begin
        merge_count_q <= merge_count_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reply
  // ---------------------------------------------------------------------------
  logic                  reply_valid_q;
  logic                  reply_write_q;
  logic                  reply_sequence_q;
  logic                  reply_error_q;
  logic [CFG_ADDR_W-1:0] reply_address_q;
  logic [31:0]           reply_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
    end
    else if (respond) begin
      reply_valid_q <= 1'b1;
    end
    else if (reply_taken) begin
      reply_valid_q <= 1'b0;
    end
  end

  logic reply_clk;

  ischia_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (test_mode),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_write_q    <= access_write_q;
    reply_sequence_q <= access_sequence_q;
    reply_error_q    <= error;
    reply_address_q  <= access_address_q;
    reply_data_q     <= access_write_q ? 32'd0 : read_data;
  end

  assign reply_valid = reply_valid_q;

  always_comb begin
    reply_flit                                   = '0;
    reply_flit[DATA_W + HDR_CLASS_LSB +: 2]      = CLASS_CONFIG;
    reply_flit[DATA_W + CFG_REPLY_BIT]           = 1'b1;
    reply_flit[DATA_W + CFG_DEST_LSB +: 4]       = STOP_L2;
    reply_flit[DATA_W + CFG_WRITE_BIT]           = reply_write_q;
    reply_flit[DATA_W + CFG_SEQ_BIT]             = reply_sequence_q;
    reply_flit[DATA_W + CFG_ERROR_BIT]           = reply_error_q;
    reply_flit[CFG_ADDR_LSB +: CFG_ADDR_W]       = reply_address_q;
    reply_flit[31:0]                             = reply_data_q;
  end

endmodule
