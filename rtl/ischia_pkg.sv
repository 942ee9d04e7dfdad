// ============================================================================
// ischia_pkg.sv : shared sizes, flit fields and ring order
// ============================================================================
package ischia_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_SLICES   = 8;
  localparam int NUM_CLIENTS  = 4;
  localparam int NUM_STOPS    = 13;
  localparam int NUM_WAYS     = 4;
  localparam int NUM_SETS     = 64;
  localparam int NUM_BEATS    = 4;

  localparam int ADDR_W       = 40;
  localparam int LINE_W       = 34;
  localparam int TAG_W        = 25;
  localparam int SET_W        = 6;
  localparam int ID_W         = 8;
  localparam int CTAG_W       = 4;
  localparam int CTAGS        = 16;

  localparam int DATA_W       = 128;
  localparam int HDR_W        = 24;
  localparam int FLIT_W       = DATA_W + HDR_W;
  localparam int TOKEN_W      = 6;
  localparam int LINK_W       = 1 + FLIT_W + TOKEN_W;

  // MSHR depth is the sizing parameter (8 to 24). It is set to 8 because the
  // placed total of eight slices and the top is nearest 216,000 cells there.
  // Request credits follow it so that every entry can be live at once.
  localparam int MSHR_DEPTH   = 8;
  localparam int MSHR_IDX_W   = 5;
  localparam int REQ_CREDITS  = ((MSHR_DEPTH + 3) / 4 < 4) ? 4 : (MSHR_DEPTH + 3) / 4;
  localparam int L2_CREDITS   = 2;
  localparam int STARVE_LIMIT = 32;

  // ---------------------------------------------------------------------------
  // Stop numbers
  // ---------------------------------------------------------------------------
  localparam logic [3:0] STOP_CLIENT0 = 4'd8;
  localparam logic [3:0] STOP_L2      = 4'd12;

  // ---------------------------------------------------------------------------
  // Address fields
  // ---------------------------------------------------------------------------
  localparam int ADDR_SLICE_LSB = 6;
  localparam int ADDR_SET_LSB   = 9;
  localparam int ADDR_TAG_LSB   = 15;

  // ---------------------------------------------------------------------------
  // Header classes and fields (bit positions inside the 24-bit header)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CLASS_REQUEST  = 2'd0;
  localparam logic [1:0] CLASS_RESPONSE = 2'd1;
  localparam logic [1:0] CLASS_L2       = 2'd2;
  localparam logic [1:0] CLASS_CONFIG   = 2'd3;

  localparam logic [1:0] L2_MISS        = 2'd0;
  localparam logic [1:0] L2_FILL        = 2'd1;
  localparam logic [1:0] L2_CREDIT      = 2'd2;

  localparam int HDR_CLASS_LSB     = 22;

  localparam int REQ_DEST_LSB      = 18;
  localparam int REQ_CLIENT_LSB    = 16;
  localparam int REQ_CTAG_LSB      = 12;

  localparam int RSP_MASK_LSB      = 18;
  localparam int RSP_BEAT_LSB      = 16;
  localparam int RSP_CTAG_LSB      = 0;

  localparam int L2_KIND_LSB       = 20;
  localparam int L2_SLICE_LSB      = 17;
  localparam int L2_MSHR_LSB       = 12;
  localparam int L2_BEAT_LSB       = 10;
  localparam int L2_DEST_LSB       = 6;

  localparam int CFG_REPLY_BIT     = 21;
  localparam int CFG_DEST_LSB      = 17;
  localparam int CFG_WRITE_BIT     = 16;
  localparam int CFG_SEQ_BIT       = 15;
  localparam int CFG_ERROR_BIT     = 14;
  localparam int CFG_ADDR_LSB      = 32;
  localparam int CFG_ADDR_W        = 12;

  // token field: present, reserved, owner stop
  localparam int TOKEN_PRESENT_BIT  = 5;
  localparam int TOKEN_RESERVED_BIT = 4;

  localparam logic DIR_CW  = 1'b0;
  localparam logic DIR_CCW = 1'b1;

  // ---------------------------------------------------------------------------
  // Folded ring order
  // ---------------------------------------------------------------------------
  // Clockwise: L2, S7, S5, C2, S3, S1, C0, S0, S2, C1, S4, S6, C3, back to L2.
  function automatic logic [3:0] ring_position(input logic [3:0] stop);
    case (stop)
      4'd12:   ring_position = 4'd0;
      4'd7:    ring_position = 4'd1;
      4'd5:    ring_position = 4'd2;
      4'd10:   ring_position = 4'd3;
      4'd3:    ring_position = 4'd4;
      4'd1:    ring_position = 4'd5;
      4'd8:    ring_position = 4'd6;
      4'd0:    ring_position = 4'd7;
      4'd2:    ring_position = 4'd8;
      4'd9:    ring_position = 4'd9;
      4'd4:    ring_position = 4'd10;
      4'd6:    ring_position = 4'd11;
      4'd11:   ring_position = 4'd12;
      default: ring_position = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] cw_hops(input logic [3:0] from_stop, input logic [3:0] to_stop);
    logic [4:0] diff;
    diff = {1'b0, ring_position(to_stop)} + 5'd13 - {1'b0, ring_position(from_stop)};
    if (diff >= 5'd13) begin
      diff = diff - 5'd13;
    end
    cw_hops = diff[3:0];
  endfunction

  // Shortest direction; a tie goes clockwise.
  function automatic logic ring_direction(input logic [3:0] from_stop, input logic [3:0] to_stop);
    logic [3:0] hops;
    hops = cw_hops(from_stop, to_stop);
    ring_direction = (hops <= 4'd6) ? DIR_CW : DIR_CCW;
  endfunction

  // A multicast goes the way that reaches its farthest client soonest.
  function automatic logic multicast_direction(input logic [3:0] from_stop, input logic [3:0] mask);
    logic [3:0] far_cw;
    logic [3:0] far_ccw;
    logic [3:0] hops;
    far_cw  = 4'd0;
    far_ccw = 4'd0;
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (mask[k]) begin
        hops = cw_hops(from_stop, STOP_CLIENT0 + 4'(k));
        if (hops > far_cw) begin
          far_cw = hops;
        end
        if (4'd13 - hops > far_ccw) begin
          far_ccw = 4'd13 - hops;
        end
      end
    end
    multicast_direction = (far_cw <= far_ccw) ? DIR_CW : DIR_CCW;
  endfunction

endpackage
