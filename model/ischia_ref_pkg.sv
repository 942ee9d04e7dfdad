// ============================================================================
// ischia_ref_pkg.sv : reference model of the cache at its ports
// ============================================================================
package ischia_ref_pkg;

  import ischia_pkg::*;

  // ===========================================================================
  // Address fields
  // ===========================================================================
  function automatic int slice_of(input logic [39:0] address);
    return int'(address[8:6]);
  endfunction

  function automatic int set_of(input logic [39:0] address);
    return int'(address[14:9]);
  endfunction

  function automatic logic [33:0] line_of(input logic [39:0] address);
    return address[39:6];
  endfunction

  function automatic logic [39:0] make_address(input int tag, input int set, input int slice);
    logic [39:0] address;
    address        = '0;
    address[39:15] = 25'(tag);
    address[14:9]  = 6'(set);
    address[8:6]   = 3'(slice);
    return address;
  endfunction

  // ===========================================================================
  // Pseudo-random numbers
  // ===========================================================================
  // The bench keeps its own generator so that both simulators draw the same
  // streams from the same seed.
  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // ===========================================================================
  // Memory image
  // ===========================================================================
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Contents of one beat of a line in a given version of the L2 image
  function automatic logic [127:0] beat_data(input logic [33:0] line, input int beat, input int version);
    logic [127:0] data;
    logic [31:0]  salt;
    for (int word = 0; word < 4; word++) begin
      salt = {line[33:32], 6'(beat * 4 + word), 8'(version), 16'h5a3c};
      data[32*word +: 32] = mix32(line[31:0] ^ mix32(salt));
    end
    return data;
  endfunction

  typedef struct {
    int          version;
    longint      from_cycle;
  } image_change_t;

  // Changes of each line in the order made
  image_change_t image_changes[logic [33:0]][$];
  int            image_version[logic [33:0]];

  // Earliest L2 read that may serve a request accepted now, per slice. An
  // invalidate-all or a core reset moves it forward.
  longint        valid_from[NUM_SLICES];

  function automatic int current_version(input logic [33:0] line);
    if (image_version.exists(line)) begin
      return image_version[line];
    end
    return 0;
  endfunction

  function automatic void change_line(input logic [33:0] line, input longint now);
    image_change_t change;
    change.version    = current_version(line) + 1;
    change.from_cycle = now;
    image_version[line] = change.version;
    image_changes[line].push_back(change);
  endfunction

  function automatic void note_invalidate(input int slice, input longint issued);
    valid_from[slice] = issued;
  endfunction

  function automatic void note_core_reset(input longint now);
    for (int s = 0; s < NUM_SLICES; s++) begin
      valid_from[s] = now;
    end
  endfunction

  // A version may be returned when it was the L2's contents at some time
  // between the request's lower bound and the beat's arrival.
  function automatic bit version_legal(input logic [33:0] line, input int version,
                                       input longint from_cycle, input longint to_cycle);
    int     held;
    longint start;
    held  = 0;
    start = 0;
    if (image_changes.exists(line)) begin
      foreach (image_changes[line][i]) begin
        if (held == version && start <= to_cycle && image_changes[line][i].from_cycle > from_cycle) begin
          return 1'b1;
        end
        held  = image_changes[line][i].version;
        start = image_changes[line][i].from_cycle;
      end
    end
    return held == version && start <= to_cycle;
  endfunction

  // Version that explains a beat, or -1
  function automatic int match_beat(input logic [33:0] line, input int beat, input logic [127:0] data,
                                    input longint from_cycle, input longint to_cycle);
    for (int version = current_version(line); version >= 0; version--) begin
      if (beat_data(line, beat, version) == data) begin
        if (version_legal(line, version, from_cycle, to_cycle)) begin
          return version;
        end
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Ring geometry
  // ===========================================================================
  // Stop at each clockwise position from the L2 stop, as the specification
  // orders them
  function automatic int stop_at(input int position);
    case (position)
      0:       return 12;
      1:       return 7;
      2:       return 5;
      3:       return 10;
      4:       return 3;
      5:       return 1;
      6:       return 8;
      7:       return 0;
      8:       return 2;
      9:       return 9;
      10:      return 4;
      11:      return 6;
      12:      return 11;
      default: return -1;
    endcase
  endfunction

  function automatic int shortest_hops(input int from_stop, input int to_stop);
    int hops;
    hops = int'(cw_hops(4'(from_stop), 4'(to_stop)));
    if (hops <= 6) begin
      return hops;
    end
    return NUM_STOPS - hops;
  endfunction

  // Hops from one stop to another travelling in one direction only
  function automatic int hops_along(input int from_stop, input int to_stop, input bit counter_clockwise);
    int hops;
    hops = int'(cw_hops(4'(from_stop), 4'(to_stop)));
    if (counter_clockwise && hops != 0) begin
      return NUM_STOPS - hops;
    end
    return hops;
  endfunction

  // Uncontended hit latency, 9 + h1 + h2 from the accepted cycle
  function automatic int planned_hit_latency(input int client, input int slice);
    return 9 + shortest_hops(int'(STOP_CLIENT0) + client, slice) + shortest_hops(slice, int'(STOP_CLIENT0) + client);
  endfunction

  // Uncontended miss, from the accepted cycle to l2_req_valid, 11 + h1 + h3
  function automatic int planned_miss_latency(input int client, input int slice);
    return 11 + shortest_hops(int'(STOP_CLIENT0) + client, slice) + shortest_hops(slice, int'(STOP_L2));
  endfunction

  // Slice whose ring output reaches a slice's input, and the hops between
  function automatic int upstream_slice(input int slice, input bit counter_clockwise);
    int position;
    int stop;
    position = int'(ring_position(4'(slice)));
    for (int hop = 1; hop < NUM_STOPS; hop++) begin
      if (counter_clockwise) begin
        stop = stop_at((position + hop) % NUM_STOPS);
      end else begin
        stop = stop_at((position - hop + NUM_STOPS) % NUM_STOPS);
      end
      if (stop < NUM_SLICES) begin
        return stop;
      end
    end
    return -1;
  endfunction

  function automatic int upstream_hops(input int slice, input bit counter_clockwise);
    int position;
    position = int'(ring_position(4'(slice)));
    for (int hop = 1; hop < NUM_STOPS; hop++) begin
      if (stop_at(counter_clockwise ? (position + hop) % NUM_STOPS : (position - hop + NUM_STOPS) % NUM_STOPS) < NUM_SLICES) begin
        return hop;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Interconnect test patterns
  // ===========================================================================
  // All zeros, all ones, all zeros, then alternating ones from bit 0 and from
  // bit 1, so every wire rises and falls at speed and every pair of
  // neighbouring bits is once driven apart. Each link's bits are inverted by
  // its own signature, so a link captured from the wrong slice or direction
  // shows. Patterns 5 and 6 are used after the at-speed patterns.
  localparam int XTEST_PATTERNS = 5;
  localparam int PATTERN_PARTING = 5;
  localparam int PATTERN_STATIC  = 6;

  function automatic bit link_signature(input int slice, input int direction, input int bit_index);
    logic [31:0] word;
    word = mix32(32'((slice * 2 + direction) * 256 + bit_index / 32) ^ 32'h1500_0A1F);
    return word[bit_index % 32];
  endfunction

  function automatic bit xtest_bit(input int pattern, input int slice, input int direction, input int bit_index);
    bit base;
    case (pattern)
      1:       base = 1'b1;
      3:       base = bit_index % 2 == 0;
      4:       base = bit_index % 2 == 1;
      5:       base = bit_index % 3 == 0;
      6:       base = bit_index % 3 == 1;
      default: base = 1'b0;
    endcase
    return base ^ link_signature(slice, direction, bit_index);
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================
  localparam logic [11:0] REG_CONTROL     = 12'h000;
  localparam logic [11:0] REG_WAY_MASK    = 12'h004;
  localparam logic [11:0] REG_INVALIDATE  = 12'h008;
  localparam logic [11:0] REG_HIT_COUNT   = 12'h00C;
  localparam logic [11:0] REG_MISS_COUNT  = 12'h010;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h014;
  localparam logic [11:0] REG_SLICE_INFO  = 12'h018;

  localparam logic [11:0] REG_NODE_ID     = 12'h000;
  localparam logic [11:0] REG_SCRATCH     = 12'h004;
  localparam logic [11:0] REG_NODE_STATUS = 12'h008;

  localparam logic [31:0] NODE_ID_VALUE   = 32'h15CA_0001;
  localparam int          NODE_TARGET     = 8;

  function automatic logic [31:0] slice_info(input int slice);
    logic [31:0] value;
    value        = '0;
    value[2:0]   = 3'(slice);
    value[12:8]  = 5'(MSHR_DEPTH);
    value[19:16] = 4'(REQ_CREDITS);
    return value;
  endfunction

  function automatic logic [23:0] register_address(input int target, input logic [11:0] offset);
    return {8'h00, 4'(target), offset};
  endfunction

  // ===========================================================================
  // Test access
  // ===========================================================================
  localparam logic [3:0]  IR_BYPASS     = 4'b1111;
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_WIR_SCAN   = 4'b0010;
  localparam logic [3:0]  IR_WDR_SCAN   = 4'b0011;
  localparam logic [3:0]  IR_XTEST      = 4'b0100;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1500_0A1F;

  localparam logic [2:0]  WIR_WBYPASS   = 3'b000;
  localparam logic [2:0]  WIR_EXTEST    = 3'b001;
  localparam logic [2:0]  WIR_MBIST     = 3'b010;

  localparam int          WIR_BITS      = 3;
  localparam int          WBR_BITS      = 636;
  localparam int          MBIST_BITS    = 10;

  // Wrapper boundary register offsets of the four link groups
  localparam int          WBR_CW_IN     = 0;
  localparam int          WBR_CCW_IN    = 159;
  localparam int          WBR_CW_OUT    = 318;
  localparam int          WBR_CCW_OUT   = 477;

endpackage
