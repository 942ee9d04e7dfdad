// ============================================================================
// sequence_player.svh : testbench steps of the test-mode setup sequence
// ============================================================================
// Included in the testbench module, whose pins, clocks and TAP tasks the steps
// use. The resets are driven through the testbench's own reset counters, so
// that its checks of the ports in reset still hold.
localparam int SEQUENCE_HOLD = 1 << 30;

// Interconnect scans read back, and their input cells compared, in all and
// by slice input
int sequence_link_scans;
int sequence_link_bits;
int sequence_link_mismatches;
int sequence_input_bits[NUM_SLICES][2];
int sequence_input_mismatches[NUM_SLICES][2];

task automatic sequence_pin(input int line, input string name, input logic value);
  case (name)
    "test_mode": test_mode = value;
    "scan_en":   scan_en   = value;
    "trst_n":    trst_n    = value;
    "tms":       tms       = value;
    "tdi":       tdi       = value;
    "core_rst_n": begin
      core_reset_left = value ? 0 : SEQUENCE_HOLD;
      wait (core_rst_n === value);
    end
    "cfg_rst_n": begin
      cfg_reset_left = value ? 0 : SEQUENCE_HOLD;
      wait (cfg_rst_n === value);
    end
    default: fail($sformatf("sequence line %0d: no pin %s", line, name));
  endcase
endtask

// The testbench's clocks run from time 0, so a step can only set their period.
task automatic sequence_clock(input int line, input string name, input int period_ps);
  real period_ns;
  period_ns = real'(period_ps) / 1000.0;
  case (name)
    "core_clk": core_period_ns = period_ns;
    "cfg_clk":  cfg_period_ns  = period_ns;
    "tck":      tck_period_ns  = period_ns;
    default:    fail($sformatf("sequence line %0d: no clock %s", line, name));
  endcase
endtask

task automatic sequence_cycles(input int line, input string name, input int count);
  case (name)
    "core_clk": repeat (count) @(posedge core_clk);
    "cfg_clk":  repeat (count) @(posedge cfg_clk);
    "tck":      repeat (count) @(posedge tck);
    default:    fail($sformatf("sequence line %0d: no clock %s", line, name));
  endcase
endtask

task automatic sequence_poll(input int line, input string name, input logic value, input string clock,
                             input int limit);
  int waited;
  waited = 0;
  if (name != "l2_link_ready") begin
    fail($sformatf("sequence line %0d: no output pin %s", line, name));
    return;
  end
  while (l2_link_ready !== value && waited < limit) begin
    sequence_cycles(line, clock, 1);
    waited++;
  end
  if (l2_link_ready !== value) begin
    fail($sformatf("sequence line %0d: %s not %b after %0d %s cycles", line, name, value, limit, clock));
  end else begin
    $display("sequence line %0d: %s %b after %0d %s cycles", line, name, value, waited, clock);
  end
endtask

task automatic sequence_tap_reset(input int line);
  logic unused;
  repeat (5) tap_step(1'b1, 1'b0, unused);
  tap_move(1'b0);
endtask

task automatic sequence_tap_idle(input int line, input int count);
  tap_idle(count);
endtask

task automatic sequence_tap_ir(input int line, input logic [3:0] value, input logic [3:0] expected, input bit check);
  logic [3:0] captured;
  tap_ir(value, captured);
  if (check && captured !== expected) begin
    fail($sformatf("sequence line %0d: instruction register captured %b, expected %b", line, captured, expected));
  end
endtask

// ---------------------------------------------------------------------------
// Data register scans
// ---------------------------------------------------------------------------
// Bit i from the tdo end of a wrapper path is bit i mod L of slice
// 7 - floor(i / L), and its last bit is the TAP's input stage.
function automatic string sequence_bit_name(input int length, input int position);
  int per_slice;
  int slice;
  int offset;
  int link_bit;
  if (length < NUM_SLICES + 1 || (length - 1) % NUM_SLICES != 0) begin
    return $sformatf("bit %0d", position);
  end
  if (position == length - 1) begin
    return "the TAP input stage";
  end
  per_slice = (length - 1) / NUM_SLICES;
  slice     = NUM_SLICES - 1 - position / per_slice;
  offset    = position % per_slice;
  link_bit  = offset % LINK_W;
  if (per_slice != WBR_BITS) begin
    return $sformatf("slice %0d bit %0d", slice, offset);
  end
  case (offset / LINK_W)
    0:       return $sformatf("slice %0d cw input bit %0d from slice %0d (%0d hops)", slice, link_bit,
                              upstream_slice(slice, 1'b0), upstream_hops(slice, 1'b0));
    1:       return $sformatf("slice %0d ccw input bit %0d from slice %0d (%0d hops)", slice, link_bit,
                              upstream_slice(slice, 1'b1), upstream_hops(slice, 1'b1));
    2:       return $sformatf("slice %0d cw output cell %0d", slice, link_bit);
    default: return $sformatf("slice %0d ccw output cell %0d", slice, link_bit);
  endcase
endfunction

task automatic sequence_tap_dr(input int line, input int length, input logic [TAP_MAX-1:0] value,
                               input logic [TAP_MAX-1:0] expected, input logic [TAP_MAX-1:0] mask,
                               input bit check);
  logic [TAP_MAX-1:0]    shift_out;
  logic [MBIST_BITS-1:0] status;
  bit                    link_scan;
  bit                    link_input;
  int                    slice;
  int                    direction;
  int                    mismatches;

  tap_dr(length, value, shift_out);
  if (!check) begin
    return;
  end

  // Every slice's BIST status on a read of the eight MBIST data registers
  if (length == NUM_SLICES * MBIST_BITS + 1) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      status = shift_out[(NUM_SLICES - 1 - s) * MBIST_BITS +: MBIST_BITS];
      $display("slice %0d BIST status at sequence line %0d: done %b busy %b fail flags %b",
               s, line, status[0], status[1], status[9:2]);
    end
  end

  link_scan  = (length == NUM_SLICES * WBR_BITS + 1);
  mismatches = 0;
  if (link_scan) begin
    sequence_link_scans++;
  end
  for (int i = 0; i < length; i++) begin
    if (!mask[i]) begin
      continue;
    end
    link_input = link_scan && i < length - 1 && i % WBR_BITS < WBR_CW_OUT;
    slice      = NUM_SLICES - 1 - i / WBR_BITS;
    direction  = (i % WBR_BITS) / LINK_W;
    if (link_input) begin
      sequence_link_bits++;
      sequence_input_bits[slice][direction]++;
    end
    if (shift_out[i] !== expected[i]) begin
      mismatches++;
      if (link_input) begin
        sequence_link_mismatches++;
        sequence_input_mismatches[slice][direction]++;
      end
      if (mismatches <= 10) begin
        fail($sformatf("sequence line %0d: %s captured %b, expected %b",
                       line, sequence_bit_name(length, i), shift_out[i], expected[i]));
      end
    end
  end
  if (mismatches > 10) begin
    fail($sformatf("sequence line %0d: %0d bits in all differ from the expected value", line, mismatches));
  end
endtask
