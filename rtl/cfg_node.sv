// ============================================================================
// cfg_node.sv : register-ring node and local registers
// ============================================================================
module cfg_node (
  input  logic        clk,
  input  logic        cfg_rst_n,
  output logic        node_rst_n,
  input  logic        test_mode,

  input  logic        cfg_in_valid,
  input  logic        cfg_in_reply,
  input  logic        cfg_in_write,
  input  logic        cfg_in_error,
  input  logic [23:0] cfg_in_addr,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_reply,
  output logic        cfg_out_write,
  output logic        cfg_out_error,
  output logic [23:0] cfg_out_addr,
  output logic [31:0] cfg_out_data,

  output logic        bridge_start,
  output logic        bridge_write,
  output logic [2:0]  bridge_slice,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_data,
  input  logic        bridge_ready,
  input  logic        bridge_reply_valid,
  input  logic        bridge_reply_error,
  input  logic [31:0] bridge_reply_data,
  input  logic        core_in_reset
);

  localparam logic [31:0] NODE_ID_VALUE = 32'h15CA_0001;

  localparam logic [11:0] NODE_ID     = 12'h000;
  localparam logic [11:0] SCRATCH     = 12'h004;
  localparam logic [11:0] NODE_STATUS = 12'h008;

  localparam logic [3:0]  TARGET_NODE = 4'd8;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // The node enters reset through a synchronizer but leaves it as soon as the
  // pin is high, so that a frame in the first cycle after a reset is taken.
  // The release cannot upset a register, because the ring is idle and every
  // register already holds the value it would load. A frame in that first
  // cycle relies on the ring master releasing cfg_rst_n from cfg_clk. The
  // pin's fall acts only through the synchronizer: node_rst_n is the only
  // signal of the node that the pin reaches, and it stays high until the
  // synchronized reset falls.
  logic cfg_rst_n_sync;

  ischia_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_sync (
    .clk      (clk),
    .async_in (cfg_rst_n),
    .sync_out (cfg_rst_n_sync)
  );

  assign node_rst_n = cfg_rst_n || cfg_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_HELD,
    ACCESS_SENT,
    ACCESS_ANSWERED
  } access_state_t;

  access_state_t access_state_q;

  logic        frame_valid;
  logic        take;
  logic [3:0]  target;
  logic [11:0] register;
  logic        busy;
  logic        accept;
  logic        answer;
  logic        insert;

  assign frame_valid = cfg_in_valid && node_rst_n;
  assign take        = frame_valid && !cfg_in_reply && cfg_in_addr[23:16] == 8'd0;
  assign target      = cfg_in_addr[15:12];
  assign register    = cfg_in_addr[11:0];
  assign busy        = access_state_q != ACCESS_IDLE;
  assign accept      = take && !target[3] && !busy && !core_in_reset;
  assign answer      = take && !accept;
  assign insert      = access_state_q == ACCESS_ANSWERED && !frame_valid;

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------
  logic [31:0] scratch_q;
  logic [31:0] answer_data;
  logic        answer_error;

  always_comb begin
    answer_data  = '0;
    answer_error = 1'b1;
    if (!busy && target == TARGET_NODE) begin
      case (register)
        NODE_ID: begin
          answer_data  = NODE_ID_VALUE;
          answer_error = cfg_in_write;
        end
        SCRATCH: begin
          answer_data  = scratch_q;
          answer_error = 1'b0;
        end
        NODE_STATUS: begin
          answer_data  = {30'd0, busy, core_in_reset};
          answer_error = cfg_in_write;
        end
        default: begin
          answer_error = 1'b1;
        end
      endcase
    end
    if (cfg_in_write || answer_error) begin
      answer_data = '0;
    end
  end

  logic scratch_load;
  logic scratch_clk;

  assign scratch_load = (answer && !answer_error && cfg_in_write && register == SCRATCH) || !node_rst_n;

  ischia_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_load),
    .test_enable (test_mode),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!node_rst_n) begin
      scratch_q <= '0;
    end
    else begin
      scratch_q <= cfg_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice access
  // ---------------------------------------------------------------------------
  // A slice access is held here until the bridge can take it, which covers
  // the first cycles after a reset, and stays outstanding until its reply
  // has left the node.
  logic        access_write_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_data_q;
  logic        reply_error_q;
  logic [31:0] reply_data_q;

  assign bridge_start = access_state_q == ACCESS_HELD && bridge_ready;
  assign bridge_write = access_write_q;
  assign bridge_slice = access_addr_q[14:12];
  assign bridge_addr  = access_addr_q[11:0];
  assign bridge_data  = access_data_q;

  always_ff @(posedge clk) begin
    if (!node_rst_n) begin
      access_state_q <= ACCESS_IDLE;
    end
    else begin
      case (access_state_q)
        ACCESS_IDLE: begin
          if (accept) begin
            access_state_q <= ACCESS_HELD;
          end
        end
        ACCESS_HELD: begin
          if (bridge_ready) begin
            access_state_q <= ACCESS_SENT;
          end
        end
        ACCESS_SENT: begin
          if (bridge_reply_valid) begin
            access_state_q <= ACCESS_ANSWERED;
          end
        end
        default: begin
          if (insert) begin
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Access and reply registers, reset through their enables
  logic access_load;
  logic access_clk;
  logic reply_load;
  logic reply_clk;

  assign access_load = accept || !node_rst_n;
  assign reply_load  = (access_state_q == ACCESS_SENT && bridge_reply_valid) || !node_rst_n;

  ischia_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  ischia_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (test_mode),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!node_rst_n) begin
      access_write_q <= 1'b0;
      access_addr_q  <= '0;
      access_data_q  <= '0;
    end
    else begin
      access_write_q <= cfg_in_write;
      access_addr_q  <= cfg_in_addr[15:0];
      access_data_q  <= cfg_in_write ? cfg_in_data : 32'd0;
    end
  end

  always_ff @(posedge reply_clk) begin
    if (!node_rst_n) begin
      reply_error_q <= 1'b0;
      reply_data_q  <= '0;
    end
    else begin
      reply_error_q <= bridge_reply_error;
      reply_data_q  <= (access_write_q || bridge_reply_error) ? 32'd0 : bridge_reply_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outgoing frame
  // ---------------------------------------------------------------------------
  // A request that is not sent to a slice is answered in its own slot. An
  // accepted slice access leaves its slot empty, and its reply later takes
  // the first empty slot.
  always_ff @(posedge clk) begin
    if (!node_rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_reply <= 1'b0;
      cfg_out_write <= 1'b0;
      cfg_out_error <= 1'b0;
      cfg_out_addr  <= '0;
      cfg_out_data  <= '0;
    end
    else if (insert) begin
      cfg_out_valid <= 1'b1;
      cfg_out_reply <= 1'b1;
      cfg_out_write <= access_write_q;
      cfg_out_error <= reply_error_q;
      cfg_out_addr  <= {8'd0, access_addr_q};
      cfg_out_data  <= reply_data_q;
    end
    else if (answer) begin
      cfg_out_valid <= 1'b1;
      cfg_out_reply <= 1'b1;
      cfg_out_write <= cfg_in_write;
      cfg_out_error <= answer_error;
      cfg_out_addr  <= {8'd0, cfg_in_addr[15:0]};
      cfg_out_data  <= answer_data;
    end
    else if (frame_valid && !take) begin
      cfg_out_valid <= 1'b1;
      cfg_out_reply <= cfg_in_reply;
      cfg_out_write <= cfg_in_write;
      cfg_out_error <= cfg_in_error;
      cfg_out_addr  <= cfg_in_addr;
      cfg_out_data  <= cfg_in_data;
      if (!cfg_in_reply) begin
        cfg_out_addr[23:16] <= cfg_in_addr[23:16] - 8'd1;
      end
    end
    else begin
      cfg_out_valid <= 1'b0;
      cfg_out_reply <= 1'b0;
      cfg_out_write <= 1'b0;
      cfg_out_error <= 1'b0;
      cfg_out_addr  <= '0;
      cfg_out_data  <= '0;
    end
  end

endmodule
