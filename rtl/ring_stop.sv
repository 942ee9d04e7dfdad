// ============================================================================
// ring_stop.sv : one ring stop, both directions
// ============================================================================
module ring_stop
  import ischia_pkg::*;
#(
  parameter bit CLIENT_STOP   = 1'b0,
  parameter bit TOKEN_HOME    = 1'b0,
  parameter int INJECT_DATA_W = DATA_W,
  parameter int EJECT_DATA_W  = DATA_W
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [3:0]           stop_id,
  input  logic [1:0]           client_index,
  input  logic                 passthrough,

  input  logic                 cw_in_valid,
  input  logic [FLIT_W-1:0]    cw_in_flit,
  input  logic [TOKEN_W-1:0]   cw_in_token,
  output logic                 cw_out_valid,
  output logic [FLIT_W-1:0]    cw_out_flit,
  output logic [TOKEN_W-1:0]   cw_out_token,
  output logic                 cw_eject_valid,
  output logic [FLIT_W-1:0]    cw_eject_flit,
  input  logic                 cw_eject_take,
  input  logic                 cw_inject_valid,
  input  logic [FLIT_W-1:0]    cw_inject_flit,
  output logic                 cw_inject_ready,

  input  logic                 ccw_in_valid,
  input  logic [FLIT_W-1:0]    ccw_in_flit,
  input  logic [TOKEN_W-1:0]   ccw_in_token,
  output logic                 ccw_out_valid,
  output logic [FLIT_W-1:0]    ccw_out_flit,
  output logic [TOKEN_W-1:0]   ccw_out_token,
  output logic                 ccw_eject_valid,
  output logic [FLIT_W-1:0]    ccw_eject_flit,
  input  logic                 ccw_eject_take,
  input  logic                 ccw_inject_valid,
  input  logic [FLIT_W-1:0]    ccw_inject_flit,
  output logic                 ccw_inject_ready
);

  localparam int COUNT_W = $clog2(STARVE_LIMIT + 1);

  localparam logic [TOKEN_W-1:0] TOKEN_RESET = TOKEN_HOME ? TOKEN_W'(1 << TOKEN_PRESENT_BIT) : '0;

  // ---------------------------------------------------------------------------
  // Direction arrays (0 clockwise, 1 counter-clockwise)
  // ---------------------------------------------------------------------------
  logic                 in_valid     [2];
  logic [FLIT_W-1:0]    in_flit      [2];
  logic [TOKEN_W-1:0]   in_token     [2];
  logic                 eject_take   [2];
  logic                 inject_valid [2];
  logic [FLIT_W-1:0]    inject_flit  [2];

  logic                 ring_valid_q [2];
  logic [FLIT_W-1:0]    ring_flit_q  [2];
  logic [TOKEN_W-1:0]   ring_token_q [2];
  logic                 eject_valid_q [2];
  logic [HDR_W+EJECT_DATA_W-1:0] eject_stored_q [2];
  logic [FLIT_W-1:0]    eject_flit_q [2];
  logic                 inject_ready_q [2];

  assign in_valid[0]     = cw_in_valid;
  assign in_flit[0]      = cw_in_flit;
  assign in_token[0]     = cw_in_token;
  assign eject_take[0]   = cw_eject_take;
  assign inject_valid[0] = cw_inject_valid;
  assign inject_flit[0]  = cw_inject_flit;

  assign in_valid[1]     = ccw_in_valid;
  assign in_flit[1]      = ccw_in_flit;
  assign in_token[1]     = ccw_in_token;
  assign eject_take[1]   = ccw_eject_take;
  assign inject_valid[1] = ccw_inject_valid;
  assign inject_flit[1]  = ccw_inject_flit;

  assign cw_out_valid     = ring_valid_q[0];
  assign cw_out_flit      = ring_flit_q[0];
  assign cw_out_token     = ring_token_q[0];
  assign cw_eject_valid   = eject_valid_q[0];
  assign cw_eject_flit    = eject_flit_q[0];
  assign cw_inject_ready  = inject_ready_q[0];

  assign ccw_out_valid    = ring_valid_q[1];
  assign ccw_out_flit     = ring_flit_q[1];
  assign ccw_out_token    = ring_token_q[1];
  assign ccw_eject_valid  = eject_valid_q[1];
  assign ccw_eject_flit   = eject_flit_q[1];
  assign ccw_inject_ready = inject_ready_q[1];

  for (genvar d = 0; d < 2; d++) begin : g_dir

    // -------------------------------------------------------------------------
    // Eject decode, incoming header only
    // -------------------------------------------------------------------------
    logic [1:0]         flit_class;
    logic [3:0]         request_dest;
    logic [3:0]         l2_dest;
    logic [3:0]         config_dest;
    logic [3:0]         response_mask;
    logic               addressed;
    logic [3:0]         own_bit;
    logic [3:0]         mask_left;
    logic               response_hit;
    logic               eject;
    logic               remove;
    logic               bypass_valid;
    logic [FLIT_W-1:0]  bypass_flit;

    assign flit_class    = in_flit[d][DATA_W + HDR_CLASS_LSB +: 2];
    assign request_dest  = in_flit[d][DATA_W + REQ_DEST_LSB +: 4];
    assign l2_dest       = in_flit[d][DATA_W + L2_DEST_LSB +: 4];
    assign config_dest   = in_flit[d][DATA_W + CFG_DEST_LSB +: 4];
    assign response_mask = in_flit[d][DATA_W + RSP_MASK_LSB +: 4];
    assign own_bit       = 4'b0001 << client_index;
    assign mask_left     = response_mask & ~own_bit;

    always_comb begin
      addressed = 1'b0;
      case (flit_class)
        CLASS_REQUEST: addressed = request_dest == stop_id;
        CLASS_L2:      addressed = l2_dest == stop_id;
        CLASS_CONFIG:  addressed = config_dest == stop_id;
        default:       addressed = 1'b0;
      endcase
    end

    assign response_hit = CLIENT_STOP && !passthrough && flit_class == CLASS_RESPONSE && (response_mask & own_bit) != 4'd0 && eject_take[d];
    assign eject        = in_valid[d] && !passthrough && (addressed || response_hit);
    assign remove       = eject && !(response_hit && mask_left != 4'd0);
    assign bypass_valid = in_valid[d] && !remove;

    // A multicast response keeps its slot for the remaining clients.
    always_comb begin
      bypass_flit = in_flit[d];
      if (response_hit) begin
        bypass_flit[DATA_W + RSP_MASK_LSB +: 4] = mask_left;
      end
    end

    // -------------------------------------------------------------------------
    // Inject FIFO, two entries
    // -------------------------------------------------------------------------
    // Entries are written only at the write pointer and never move. A pop
    // only advances the read pointer and the valid bits, so the incoming
    // header decode never selects a 152-bit data mux inside the FIFO.
    logic               head_valid_q;
    logic               tail_valid_q;
    logic [HDR_W+INJECT_DATA_W-1:0] entry_q [2];
    logic               write_pointer_q;
    logic               read_pointer_q;
    logic [FLIT_W-1:0]  head_flit;
    logic               push;
    logic               pop;

    // Data bits above INJECT_DATA_W are never set by this stop's agent, so
    // they are not stored.
    always_comb begin
      head_flit                        = '0;
      head_flit[FLIT_W-1 -: HDR_W]     = entry_q[read_pointer_q][HDR_W+INJECT_DATA_W-1 -: HDR_W];
      head_flit[INJECT_DATA_W-1:0]     = entry_q[read_pointer_q][INJECT_DATA_W-1:0];
    end

    // -------------------------------------------------------------------------
    // Token and slot use
    // -------------------------------------------------------------------------
    logic               token_present;
    logic               token_reserved;
    logic               reserved_own;
    logic               reserved_other;
    logic [COUNT_W-1:0] wait_count_q;
    logic               starving;
    logic               may_reserve;
    logic [TOKEN_W-1:0] token_if_busy;
    logic [TOKEN_W-1:0] token_if_empty;
    logic [TOKEN_W-1:0] token_next;
    logic               keep_in_flit;

    assign token_present  = in_token[d][TOKEN_PRESENT_BIT];
    assign token_reserved = token_present && in_token[d][TOKEN_RESERVED_BIT];
    assign reserved_own   = token_reserved && in_token[d][3:0] == stop_id;
    assign reserved_other = token_reserved && !reserved_own;

    assign pop      = head_valid_q && !bypass_valid && !reserved_other && !passthrough;
    assign push     = inject_valid[d] && inject_ready_q[d];
    assign starving = head_valid_q && wait_count_q >= COUNT_W'(STARVE_LIMIT);

    // A starving stop reserves a free token only when it cannot inject here.
    // With the token free, that happens exactly when the slot stays busy, so
    // the token's next value is one of two early values picked by
    // bypass_valid alone. An own reservation is released whenever its slot
    // comes back empty, so a stop that injected elsewhere in the meantime
    // never strands the token.
    assign may_reserve = starving && token_present && !token_reserved && !passthrough;

    always_comb begin
      token_if_busy = in_token[d];
      if (may_reserve) begin
        token_if_busy = {1'b1, 1'b1, stop_id};
      end
    end

    always_comb begin
      token_if_empty = in_token[d];
      if (reserved_own && !passthrough) begin
        token_if_empty = TOKEN_W'(1 << TOKEN_PRESENT_BIT);
      end
    end

    assign token_next   = bypass_valid ? token_if_busy : token_if_empty;
    assign keep_in_flit = bypass_valid || passthrough;

    // -------------------------------------------------------------------------
    // Ring register
    // -------------------------------------------------------------------------
    // In passthrough nothing is ejected, so bypass_flit equals in_flit there.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_valid_q[d] <= 1'b0;
        ring_token_q[d] <= TOKEN_RESET;
      end
      else begin
        ring_valid_q[d] <= bypass_valid || (head_valid_q && !reserved_other && !passthrough);
        ring_token_q[d] <= token_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_flit_q[d] <= '0;
      end
      else begin
        ring_flit_q[d] <= keep_in_flit ? bypass_flit : head_flit;
      end
    end

    // -------------------------------------------------------------------------
    // Eject register
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eject_valid_q[d] <= 1'b0;
      end
      else begin
        eject_valid_q[d] <= eject;
      end
    end

    // Only the data bits that this stop's agent reads are kept.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eject_stored_q[d] <= '0;
      end
      else if (eject) begin
        eject_stored_q[d] <= {in_flit[d][FLIT_W-1 -: HDR_W], in_flit[d][EJECT_DATA_W-1:0]};
      end
    end

    always_comb begin
      eject_flit_q[d]                    = '0;
      eject_flit_q[d][FLIT_W-1 -: HDR_W] = eject_stored_q[d][HDR_W+EJECT_DATA_W-1 -: HDR_W];
      eject_flit_q[d][EJECT_DATA_W-1:0]  = eject_stored_q[d][EJECT_DATA_W-1:0];
    end

    // -------------------------------------------------------------------------
    // Inject FIFO update
    // -------------------------------------------------------------------------
    // Pop comes late from the link decode, so the next valid and ready bits
    // are prepared for both outcomes and pop only picks one.
    logic head_if_hold;
    logic tail_if_hold;
    logic ready_if_hold;
    logic head_if_pop;
    logic tail_if_pop;
    logic ready_if_pop;

    always_comb begin
      if (push) begin
        head_if_hold  = 1'b1;
        tail_if_hold  = head_valid_q;
        ready_if_hold = !head_valid_q;
        head_if_pop   = head_valid_q;
        tail_if_pop   = tail_valid_q;
        ready_if_pop  = !tail_valid_q;
      end
      else begin
        head_if_hold  = head_valid_q;
        tail_if_hold  = tail_valid_q;
        ready_if_hold = !tail_valid_q;
        head_if_pop   = tail_valid_q;
        tail_if_pop   = 1'b0;
        ready_if_pop  = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q      <= 1'b0;
        tail_valid_q      <= 1'b0;
        inject_ready_q[d] <= 1'b0;
      end
      else begin
        head_valid_q      <= pop ? head_if_pop  : head_if_hold;
        tail_valid_q      <= pop ? tail_if_pop  : tail_if_hold;
        inject_ready_q[d] <= pop ? ready_if_pop : ready_if_hold;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= 1'b0;
        read_pointer_q  <= 1'b0;
      end
      else begin
        if (push) begin
          write_pointer_q <= !write_pointer_q;
        end
        if (pop) begin
          read_pointer_q <= !read_pointer_q;
        end
      end
    end

    // Each entry loads through a clock gate, opened by a push at its slot or
    // by the reset.
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                           entry_load;
      logic                           entry_clk;
      logic [HDR_W+INJECT_DATA_W-1:0] entry_data_q;

      assign entry_load = !rst_n || (push && write_pointer_q == 1'(e));

      ischia_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry_data_q <= '0;
        end
        else begin
          entry_data_q <= {inject_flit[d][FLIT_W-1 -: HDR_W], inject_flit[d][INJECT_DATA_W-1:0]};
        end
      end

      assign entry_q[e] = entry_data_q;
    end

    // -------------------------------------------------------------------------
    // Starvation count
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count_q <= '0;
      end
      else if (!head_valid_q || pop) begin
        wait_count_q <= '0;
      end
      else if (!passthrough && wait_count_q < COUNT_W'(STARVE_LIMIT)) begin
        wait_count_q <= wait_count_q + 1'b1;
      end
    end

  end

endmodule
