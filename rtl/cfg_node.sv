// ============================================================================
// cfg_node.sv : register-ring node and local registers
// ============================================================================
module cfg_node (
  input  logic        clk,
  input  logic        rst_n,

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
  // Frame decode
  // ---------------------------------------------------------------------------
  logic        take;
  logic [3:0]  target;
  logic [11:0] register;
  logic        outstanding_q;
  logic        slice_access;
  logic        local_access;
  logic        forward;

  assign take         = cfg_in_valid && !cfg_in_reply && cfg_in_addr[23:16] == 8'd0;
  assign target       = cfg_in_addr[15:12];
  assign register     = cfg_in_addr[11:0];
  assign slice_access = take && !target[3];
  assign local_access = take && target == TARGET_NODE;
  assign forward      = slice_access && !outstanding_q && bridge_ready && !core_in_reset;

  assign bridge_start = forward;
  assign bridge_write = cfg_in_write;
  assign bridge_slice = target[2:0];
  assign bridge_addr  = register;
  assign bridge_data  = cfg_in_data;

  // ---------------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------------
  logic [31:0] scratch_q;
  logic [31:0] local_data;
  logic        local_error;

  always_comb begin
    local_data  = cfg_in_data;
    local_error = 1'b0;
    case (register)
      NODE_ID: begin
        local_data  = NODE_ID_VALUE;
        local_error = cfg_in_write;
      end
      SCRATCH: begin
        if (!cfg_in_write) begin
          local_data = scratch_q;
        end
      end
      NODE_STATUS: begin
        local_data  = {30'd0, outstanding_q, core_in_reset};
        local_error = cfg_in_write;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end
    else if (local_access && cfg_in_write && register == SCRATCH) begin
      scratch_q <= cfg_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice access in flight
  // ---------------------------------------------------------------------------
  logic        pending_q;
  logic        pending_error_q;
  logic [31:0] pending_data_q;
  logic        access_write_q;
  logic [23:0] access_addr_q;
  logic        insert;

  assign insert = pending_q && !cfg_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
      pending_q     <= 1'b0;
    end
    else begin
      if (forward) begin
        outstanding_q <= 1'b1;
      end
      else if (insert) begin
        outstanding_q <= 1'b0;
      end

      if (bridge_reply_valid && outstanding_q) begin
        pending_q <= 1'b1;
      end
      else if (insert) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write_q  <= 1'b0;
      access_addr_q   <= '0;
      pending_error_q <= 1'b0;
      pending_data_q  <= '0;
    end
    else begin
      if (forward) begin
        access_write_q <= cfg_in_write;
        access_addr_q  <= cfg_in_addr;
      end
      if (bridge_reply_valid) begin
        pending_error_q <= bridge_reply_error;
        pending_data_q  <= bridge_reply_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outgoing frame
  // ---------------------------------------------------------------------------
  // A request that is not forwarded is answered in its own slot, so only the
  // bridge reply has to wait for an empty slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      cfg_out_error <= pending_error_q;
      cfg_out_addr  <= access_addr_q;
      cfg_out_data  <= pending_data_q;
    end
    else if (forward) begin
      cfg_out_valid <= 1'b0;
      cfg_out_reply <= 1'b0;
      cfg_out_write <= 1'b0;
      cfg_out_error <= 1'b0;
      cfg_out_addr  <= '0;
      cfg_out_data  <= '0;
    end
    else if (take) begin
      cfg_out_valid <= 1'b1;
      cfg_out_reply <= 1'b1;
      cfg_out_write <= cfg_in_write;
      cfg_out_error <= local_access ? local_error : 1'b1;
      cfg_out_addr  <= cfg_in_addr;
      cfg_out_data  <= local_access ? local_data : cfg_in_data;
    end
    else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_reply <= cfg_in_reply;
      cfg_out_write <= cfg_in_write;
      cfg_out_error <= cfg_in_error;
      cfg_out_addr  <= cfg_in_addr;
      cfg_out_data  <= cfg_in_data;
      if (cfg_in_valid && !cfg_in_reply) begin
        cfg_out_addr[23:16] <= cfg_in_addr[23:16] - 8'd1;
      end
    end
  end

endmodule
