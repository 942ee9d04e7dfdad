// ============================================================================
// client_stop.sv : texture unit port and its ring stop
// ============================================================================
module client_stop
  import ischia_pkg::*;
#(
  parameter int CLIENT      = 0,
  parameter int EJECT_DEPTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 passthrough,
  input  logic                 test_mode,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [ADDR_W-1:0]    req_addr,
  input  logic [ID_W-1:0]      req_id,
  output logic                 rsp_valid,
  output logic [ID_W-1:0]      rsp_id,
  output logic [1:0]           rsp_beat,
  output logic [DATA_W-1:0]    rsp_data,

  input  logic                 cw_in_valid,
  input  logic [FLIT_W-1:0]    cw_in_flit,
  input  logic [TOKEN_W-1:0]   cw_in_token,
  output logic                 cw_out_valid,
  output logic [FLIT_W-1:0]    cw_out_flit,
  output logic [TOKEN_W-1:0]   cw_out_token,
  input  logic                 ccw_in_valid,
  input  logic [FLIT_W-1:0]    ccw_in_flit,
  input  logic [TOKEN_W-1:0]   ccw_in_token,
  output logic                 ccw_out_valid,
  output logic [FLIT_W-1:0]    ccw_out_flit,
  output logic [TOKEN_W-1:0]   ccw_out_token
);

  localparam logic [3:0] STOP_ID     = STOP_CLIENT0 + 4'(CLIENT);
  localparam int         POINTER_W   = $clog2(EJECT_DEPTH);
  localparam int         COUNT_W     = $clog2(EJECT_DEPTH + 1);
  localparam int         CREDIT_W    = $clog2(REQ_CREDITS + 1);

  function automatic logic [NUM_SLICES-1:0] slice_directions();
    logic [NUM_SLICES-1:0] directions;
    for (int s = 0; s < NUM_SLICES; s++) begin
      directions[s] = ring_direction(STOP_ID, 4'(s));
    end
    return directions;
  endfunction

  localparam logic [NUM_SLICES-1:0] DIRECTION = slice_directions();

  // ---------------------------------------------------------------------------
  // Ring stop
  // ---------------------------------------------------------------------------
  logic                cw_eject_valid;
  logic                ccw_eject_valid;
  // Only the beat, this client's tag and the data are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLIT_W-1:0]   cw_eject_flit;
  logic [FLIT_W-1:0]   ccw_eject_flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                eject_take_q;
  logic                cw_inject_valid;
  logic                ccw_inject_valid;
  logic                cw_inject_ready;
  logic                ccw_inject_ready;
  logic [FLIT_W-1:0]   inject_flit;

  ring_stop #(
    .CLIENT_STOP   (1'b1),
    .TOKEN_HOME    (1'b0),
    .INJECT_DATA_W (ADDR_W)
  ) u_ring_stop (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .stop_id          (STOP_ID),
    .client_index     (2'(CLIENT)),
    .passthrough      (passthrough),
    .cw_in_valid      (cw_in_valid),
    .cw_in_flit       (cw_in_flit),
    .cw_in_token      (cw_in_token),
    .cw_out_valid     (cw_out_valid),
    .cw_out_flit      (cw_out_flit),
    .cw_out_token     (cw_out_token),
    .cw_eject_valid   (cw_eject_valid),
    .cw_eject_flit    (cw_eject_flit),
    .cw_eject_take    (eject_take_q),
    .cw_inject_valid  (cw_inject_valid),
    .cw_inject_flit   (inject_flit),
    .cw_inject_ready  (cw_inject_ready),
    .ccw_in_valid     (ccw_in_valid),
    .ccw_in_flit      (ccw_in_flit),
    .ccw_in_token     (ccw_in_token),
    .ccw_out_valid    (ccw_out_valid),
    .ccw_out_flit     (ccw_out_flit),
    .ccw_out_token    (ccw_out_token),
    .ccw_eject_valid  (ccw_eject_valid),
    .ccw_eject_flit   (ccw_eject_flit),
    .ccw_eject_take   (eject_take_q),
    .ccw_inject_valid (ccw_inject_valid),
    .ccw_inject_flit  (inject_flit),
    .ccw_inject_ready (ccw_inject_ready)
  );

  // ---------------------------------------------------------------------------
  // Request port register
  // ---------------------------------------------------------------------------
  logic                port_valid_q;
  logic [ADDR_W-1:0]   port_addr_q;
  logic [ID_W-1:0]     port_id_q;
  logic                req_ready_q;
  logic                accept;
  logic                issue;
  logic                port_valid_next;

  // Ready falls in the first cycle of reset, not one cycle later.
  assign req_ready       = req_ready_q && rst_n;
  assign accept          = req_valid && req_ready;
  assign port_valid_next = accept || (port_valid_q && !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      req_ready_q  <= 1'b0;
    end
    else begin
      port_valid_q <= port_valid_next;
      req_ready_q  <= !port_valid_next;
    end
  end

  // The port register loads whenever it is empty, so req_valid stays out of
  // the enable of its 48 bits. Its contents count only with port_valid_q.
  logic port_load;
  logic port_clk;

  assign port_load = !port_valid_q;

  ischia_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr_q <= req_addr;
    port_id_q   <= req_id;
  end

  // ---------------------------------------------------------------------------
  // Tag, credit and direction
  // ---------------------------------------------------------------------------
  logic [CTAGS-1:0]                      tag_busy_q;
  logic [ID_W-1:0]                       tag_id_q    [CTAGS];
  logic [2:0]                            tag_slice_q [CTAGS];
  logic [CTAGS-1:0][1:0]                 tag_beats_q;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]   credit_q;

  logic [2:0]                slice;
  logic                      direction;
  logic                      credit_ok;
  logic                      tag_ok;
  logic [CTAG_W-1:0]         free_tag;
  logic                      fifo_ready;

  assign slice      = port_addr_q[ADDR_SLICE_LSB +: 3];
  assign direction  = DIRECTION[slice];
  assign credit_ok  = credit_q[slice] != '0;
  assign tag_ok     = !(&tag_busy_q);
  assign fifo_ready = (direction == DIR_CW) ? cw_inject_ready : ccw_inject_ready;
  assign issue      = port_valid_q && credit_ok && tag_ok && fifo_ready;

  always_comb begin
    free_tag = '0;
    for (int t = CTAGS - 1; t >= 0; t--) begin
      if (!tag_busy_q[t]) begin
        free_tag = CTAG_W'(t);
      end
    end
  end

  // Request flit
  always_comb begin
    inject_flit                                      = '0;
    inject_flit[DATA_W + HDR_CLASS_LSB +: 2]         = CLASS_REQUEST;
    inject_flit[DATA_W + REQ_DEST_LSB +: 4]          = {1'b0, slice};
    inject_flit[DATA_W + REQ_CLIENT_LSB +: 2]        = 2'(CLIENT);
    inject_flit[DATA_W + REQ_CTAG_LSB +: CTAG_W]     = free_tag;
    inject_flit[ADDR_W-1:0]                          = port_addr_q;
  end

  assign cw_inject_valid  = issue && direction == DIR_CW;
  assign ccw_inject_valid = issue && direction == DIR_CCW;

  // ---------------------------------------------------------------------------
  // Response eject buffer
  // ---------------------------------------------------------------------------
  localparam int ENTRY_W = CTAG_W + 2 + DATA_W;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer, input logic [1:0] step);
    logic [POINTER_W+1:0] sum;
    sum = {2'b00, pointer} + {{POINTER_W{1'b0}}, step};
    if (sum >= (POINTER_W+2)'(EJECT_DEPTH)) begin
      sum = sum - (POINTER_W+2)'(EJECT_DEPTH);
    end
    return sum[POINTER_W-1:0];
  endfunction

  logic [ENTRY_W-1:0]   cw_entry;
  logic [ENTRY_W-1:0]   ccw_entry;
  logic [ENTRY_W-1:0]   buffer_q [EJECT_DEPTH];
  logic [POINTER_W-1:0] read_ptr_q;
  logic [POINTER_W-1:0] write_ptr_q;
  logic [COUNT_W-1:0]   count_q;
  logic [COUNT_W-1:0]   count_next;
  logic                 from_buffer;
  logic                 out_valid;
  logic [ENTRY_W-1:0]   out_entry;
  logic                 push_cw;
  logic                 push_ccw;
  logic [1:0]           pushes;

  assign cw_entry  = {cw_eject_flit[DATA_W + RSP_CTAG_LSB + 4*CLIENT +: CTAG_W],
                      cw_eject_flit[DATA_W + RSP_BEAT_LSB +: 2],
                      cw_eject_flit[DATA_W-1:0]};
  assign ccw_entry = {ccw_eject_flit[DATA_W + RSP_CTAG_LSB + 4*CLIENT +: CTAG_W],
                      ccw_eject_flit[DATA_W + RSP_BEAT_LSB +: 2],
                      ccw_eject_flit[DATA_W-1:0]};

  // Older buffered beats leave first; a new beat bypasses an empty buffer.
  assign from_buffer = count_q != '0;
  assign out_valid   = from_buffer || cw_eject_valid || ccw_eject_valid;
  assign push_cw     = cw_eject_valid && from_buffer;
  assign push_ccw    = ccw_eject_valid && (from_buffer || cw_eject_valid);
  assign pushes      = 2'(push_cw) + 2'(push_ccw);
  assign count_next  = count_q + COUNT_W'(pushes) - COUNT_W'(from_buffer);

  always_comb begin
    if (from_buffer) begin
      out_entry = buffer_q[read_ptr_q];
    end
    else if (cw_eject_valid) begin
      out_entry = cw_entry;
    end
    else begin
      out_entry = ccw_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q  <= '0;
      write_ptr_q <= '0;
      count_q     <= '0;
    end
    else begin
      read_ptr_q  <= advance(read_ptr_q, 2'(from_buffer));
      write_ptr_q <= advance(write_ptr_q, pushes);
      count_q     <= count_next;
    end
  end

  // One gate per entry. The clockwise beat goes to the write pointer and the
  // counter-clockwise beat to the next entry when both are pushed.
  logic [POINTER_W-1:0] ccw_write_ptr;

  assign ccw_write_ptr = advance(write_ptr_q, 2'(push_cw));

  for (genvar e = 0; e < EJECT_DEPTH; e++) begin : g_buffer
    logic               take_cw;
    logic               entry_load;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_d;
    logic [ENTRY_W-1:0] entry_q;

    assign take_cw    = push_cw && write_ptr_q == POINTER_W'(e);
    assign entry_load = take_cw || (push_ccw && ccw_write_ptr == POINTER_W'(e));
    assign entry_d    = take_cw ? cw_entry : ccw_entry;

    ischia_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_d;
    end

    assign buffer_q[e] = entry_q;
  end

  // Beats ejected in this cycle reach the buffer two edges later, and the
  // eject registers may already hold two more, so take is granted only when
  // the buffer has room for both. A refused beat is away for a whole ring
  // turn, so the buffer holds six beats rather than four to keep the port
  // busy under full load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_take_q <= 1'b0;
    end
    else begin
      eject_take_q <= (COUNT_W+1)'(count_next) + (eject_take_q ? (COUNT_W+1)'(2) : '0) <= (COUNT_W+1)'(EJECT_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Response port register
  // ---------------------------------------------------------------------------
  logic [CTAG_W-1:0]   rsp_tag_q;
  logic [CTAG_W-1:0]   out_tag;

  assign out_tag = out_entry[ENTRY_W-1 -: CTAG_W];

  logic rsp_load;
  logic rsp_clk;

  assign rsp_load = out_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= out_valid;
    end
  end

  // Reset is part of the enable, so the fields clear with rsp_valid
  ischia_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (test_mode),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_id    <= '0;
      rsp_beat  <= '0;
      rsp_data  <= '0;
      rsp_tag_q <= '0;
    end
    else begin
      rsp_id    <= tag_id_q[out_tag];
      rsp_beat  <= out_entry[DATA_W +: 2];
      rsp_data  <= out_entry[DATA_W-1:0];
      rsp_tag_q <= out_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag table and credits
  // ---------------------------------------------------------------------------
  logic                release_tag;
  logic [2:0]          release_slice;

  assign release_tag   = rsp_valid && tag_beats_q[rsp_tag_q] == 2'd3;
  assign release_slice = tag_slice_q[rsp_tag_q];

  // A free tag is never the one being released, so the two updates meet
  // only on a credit counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy_q  <= '0;
      tag_beats_q <= '0;
    end
    else begin
      if (rsp_valid) begin
        tag_beats_q[rsp_tag_q] <= tag_beats_q[rsp_tag_q] + 2'd1;
      end
      if (release_tag) begin
        tag_busy_q[rsp_tag_q] <= 1'b0;
      end
      if (issue) begin
        tag_busy_q[free_tag]  <= 1'b1;
        tag_beats_q[free_tag] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_id_q[free_tag]    <= port_id_q;
      tag_slice_q[free_tag] <= slice;
    end
  end

  logic credit_spent;
  logic credit_back;

  assign credit_spent = issue && !(release_tag && release_slice == slice);
  assign credit_back  = release_tag && !(issue && release_slice == slice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= {NUM_SLICES{CREDIT_W'(REQ_CREDITS)}};
    end
    else begin
      if (credit_spent) begin
        credit_q[slice] <= credit_q[slice] - 1'b1;
      end
      if (credit_back) begin
        credit_q[release_slice] <= credit_q[release_slice] + 1'b1;
      end
    end
  end

endmodule
