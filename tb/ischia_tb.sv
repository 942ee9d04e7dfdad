// ============================================================================
// ischia_tb.sv : self-checking testbench of the cache top level
// ============================================================================
module ischia_tb;

  import ischia_pkg::*;
  import ischia_ref_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real core_period_ns;
  real cfg_period_ns;
  real tck_period_ns;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic tck      = 1'b0;

  initial begin
    core_period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // The three clocks start out of phase because they are asynchronous.
  initial begin
    cfg_period_ns = 5.0;
    #0.37;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  // tck_delay_ns lengthens one TCK low phase, which moves every later TAP
  // operation against core_clk.
  real tck_delay_ns = 0.0;

  // core_clk rising edges as simulated, to place TCK against core_clk. The
  // period is measured because the simulator rounds the half period to its
  // 1 ps precision (0.5555 ns runs as 0.556 ns).
  realtime core_rise_ns   = 0.0;
  realtime core_period_run = 1.0;

  always @(posedge core_clk) begin
    core_period_run = $realtime - core_rise_ns;
    core_rise_ns    = $realtime;
  end

  initial begin
    tck_period_ns = 20.0;
    void'($value$plusargs("tck_ns=%f", tck_period_ns));
    #1.93;
    forever begin
      #(tck_period_ns / 2.0) tck = ~tck;
      if (!tck && tck_delay_ns > 0.0) begin
        #(tck_delay_ns);
        tck_delay_ns = 0.0;
      end
    end
  end

  // ===========================================================================
  // Design ports
  // ===========================================================================
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        trst_n     = 1'b0;
  logic        tms        = 1'b1;
  logic        tdi        = 1'b0;
  wire         tdo;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [71:0] scan_in    = '0;
  wire  [71:0] scan_out;

  logic [39:0]  req_addr  [NUM_CLIENTS];
  logic [7:0]   req_id    [NUM_CLIENTS];
  logic         req_valid [NUM_CLIENTS];
  wire          req_ready [NUM_CLIENTS];
  wire          rsp_valid [NUM_CLIENTS];
  wire  [7:0]   rsp_id    [NUM_CLIENTS];
  wire  [1:0]   rsp_beat  [NUM_CLIENTS];
  wire  [127:0] rsp_data  [NUM_CLIENTS];

  wire          l2_req_valid;
  logic         l2_req_ready = 1'b0;
  wire  [33:0]  l2_req_line;
  wire  [7:0]   l2_req_tag;
  logic         l2_fill_valid = 1'b0;
  logic [7:0]   l2_fill_tag   = '0;
  logic [1:0]   l2_fill_beat  = '0;
  logic [127:0] l2_fill_data  = '0;
  wire          l2_fill_credit;
  wire          l2_link_ready;

  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_reply = 1'b0;
  logic         cfg_in_write = 1'b0;
  logic         cfg_in_error = 1'b0;
  logic [23:0]  cfg_in_addr  = '0;
  logic [31:0]  cfg_in_data  = '0;
  wire          cfg_out_valid;
  wire          cfg_out_reply;
  wire          cfg_out_write;
  wire          cfg_out_error;
  wire  [23:0]  cfg_out_addr;
  wire  [31:0]  cfg_out_data;

  initial begin
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      req_valid[k] = 1'b0;
      req_addr[k]  = '0;
      req_id[k]    = '0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  ischia_tl15 dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .trst_n             (trst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .client0_req_valid  (req_valid[0]),
    .client0_req_ready  (req_ready[0]),
    .client0_req_addr   (req_addr[0]),
    .client0_req_id     (req_id[0]),
    .client0_rsp_valid  (rsp_valid[0]),
    .client0_rsp_id     (rsp_id[0]),
    .client0_rsp_beat   (rsp_beat[0]),
    .client0_rsp_data   (rsp_data[0]),
    .client1_req_valid  (req_valid[1]),
    .client1_req_ready  (req_ready[1]),
    .client1_req_addr   (req_addr[1]),
    .client1_req_id     (req_id[1]),
    .client1_rsp_valid  (rsp_valid[1]),
    .client1_rsp_id     (rsp_id[1]),
    .client1_rsp_beat   (rsp_beat[1]),
    .client1_rsp_data   (rsp_data[1]),
    .client2_req_valid  (req_valid[2]),
    .client2_req_ready  (req_ready[2]),
    .client2_req_addr   (req_addr[2]),
    .client2_req_id     (req_id[2]),
    .client2_rsp_valid  (rsp_valid[2]),
    .client2_rsp_id     (rsp_id[2]),
    .client2_rsp_beat   (rsp_beat[2]),
    .client2_rsp_data   (rsp_data[2]),
    .client3_req_valid  (req_valid[3]),
    .client3_req_ready  (req_ready[3]),
    .client3_req_addr   (req_addr[3]),
    .client3_req_id     (req_id[3]),
    .client3_rsp_valid  (rsp_valid[3]),
    .client3_rsp_id     (rsp_id[3]),
    .client3_rsp_beat   (rsp_beat[3]),
    .client3_rsp_data   (rsp_data[3]),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_line        (l2_req_line),
    .l2_req_tag         (l2_req_tag),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_tag        (l2_fill_tag),
    .l2_fill_beat       (l2_fill_beat),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_credit     (l2_fill_credit),
    .l2_link_ready      (l2_link_ready),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_reply       (cfg_in_reply),
    .cfg_in_write       (cfg_in_write),
    .cfg_in_error       (cfg_in_error),
    .cfg_in_addr        (cfg_in_addr),
    .cfg_in_data        (cfg_in_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_reply      (cfg_out_reply),
    .cfg_out_write      (cfg_out_write),
    .cfg_out_error      (cfg_out_error),
    .cfg_out_addr       (cfg_out_addr),
    .cfg_out_data       (cfg_out_data)
  );

  // ===========================================================================
  // Checking
  // ===========================================================================
  int     errors;
  string  test_name;
  longint cycle;
  longint cycle_limit;
  longint last_progress;
  int     stall_limit;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ===========================================================================
  // Clients
  // ===========================================================================
  typedef struct {
    logic [39:0] address;
    longint      not_before;
    int          serial;
    bit          id_chosen;
    logic [7:0]  id;
  } issue_t;

  issue_t      issue_queue [NUM_CLIENTS][$];
  bit          presenting  [NUM_CLIENTS];
  logic [7:0]  next_id     [NUM_CLIENTS];
  int          outstanding [NUM_CLIENTS];
  longint      client_beats[NUM_CLIENTS];

  bit          busy        [NUM_CLIENTS][256];
  logic [39:0] out_address [NUM_CLIENTS][256];
  longint      out_accept  [NUM_CLIENTS][256];
  longint      out_from    [NUM_CLIENTS][256];
  logic [3:0]  out_beats   [NUM_CLIENTS][256];
  int          out_version [NUM_CLIENTS][256];
  longint      out_first   [NUM_CLIENTS][256];
  int          out_serial  [NUM_CLIENTS][256];

  int          next_serial;
  longint      serial_accept [int];
  longint      serial_first  [int];
  longint      serial_done   [int];
  int          serial_version[int];

  longint      beats_total;
  longint      accepted_total;
  longint      completed_total;
  bit          rsp_quiet;

  // Core reset and link state
  int          core_reset_left;
  longint      core_reset_start;
  longint      core_release;
  bit          client_keep_valid[NUM_CLIENTS];
  bit          l2_junk_fill;
  bit          link_seen_low;
  int          link_low_cycles;
  bit          link_was_up;

  // ===========================================================================
  // L2 memory model
  // ===========================================================================
  localparam int FILL_DEPTH = 8;

  typedef struct {
    logic [33:0] line;
    logic [7:0]  tag;
    int          version;
    longint      ready_at;
    logic [3:0]  sent;
  } fill_t;

  fill_t       l2_pending[$];
  int          l2_credits;
  int          l2_latency_min;
  int          l2_latency_max;
  bit          l2_shuffle;
  int          l2_ready_mode;
  bit          l2_hold_all;
  bit          l2_quiet;
  logic [33:0] l2_held[$];
  int          l2_line_requests[logic [33:0]];
  longint      l2_line_cycle[logic [33:0]];
  longint      l2_request_total;
  logic [63:0] l2_random;

  function automatic void choose_id(input int k);
    if (!issue_queue[k][0].id_chosen) begin
      while (busy[k][int'(next_id[k])]) begin
        next_id[k] = next_id[k] + 8'd1;
      end
      issue_queue[k][0].id        = next_id[k];
      issue_queue[k][0].id_chosen = 1'b1;
      next_id[k] = next_id[k] + 8'd1;
    end
  endfunction

  function automatic bit l2_is_held(input logic [33:0] line);
    foreach (l2_held[i]) begin
      if (l2_held[i] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void l2_hold(input logic [39:0] address);
    l2_held.push_back(line_of(address));
  endfunction

  function automatic void l2_release(input logic [39:0] address);
    for (int i = l2_held.size() - 1; i >= 0; i--) begin
      if (l2_held[i] == line_of(address)) begin
        l2_held.delete(i);
      end
    end
  endfunction

  function automatic int l2_requests_of(input logic [39:0] address);
    if (l2_line_requests.exists(line_of(address))) begin
      return l2_line_requests[line_of(address)];
    end
    return 0;
  endfunction

  function automatic int l2_draw(input int limit);
    l2_random = random_step(l2_random);
    return int'(l2_random[31:0] % 32'(limit));
  endfunction

  // ===========================================================================
  // Core clock domain: clients, responses and the L2
  // ===========================================================================
  always @(posedge core_clk) begin
    bit          in_reset;
    bit          starting_reset;
    int          id;
    int          beat;
    int          version;
    int          slice;
    int          pick;
    int          candidates[$];
    logic [33:0] line;
    issue_t      head;
    fill_t       fill;

    cycle <= cycle + 1;
    in_reset = !core_rst_n;

    // -------------------------------------------------------------------------
    // Responses
    // -------------------------------------------------------------------------
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (in_reset || rsp_quiet) begin
        continue;
      end
      if (rsp_valid[k] !== 1'b1) begin
        if (rsp_valid[k] !== 1'b0 && cycle > 20) begin
          fail($sformatf("client %0d response valid is unknown", k));
        end
        continue;
      end
      id = int'(rsp_id[k]);
      if (!busy[k][id]) begin
        fail($sformatf("client %0d response with id %0d and no request outstanding", k, id));
        continue;
      end
      beat = int'(rsp_beat[k]);
      if (out_beats[k][id][beat]) begin
        fail($sformatf("client %0d id %0d beat %0d delivered twice", k, id, beat));
        continue;
      end
      line    = line_of(out_address[k][id]);
      version = match_beat(line, beat, rsp_data[k], out_from[k][id], cycle);
      if (version < 0) begin
        fail($sformatf("client %0d id %0d address %h beat %0d data %h, expected %h (version %0d)",
                       k, id, out_address[k][id], beat, rsp_data[k],
                       beat_data(line, beat, current_version(line)), current_version(line)));
      end else if (out_version[k][id] >= 0 && out_version[k][id] != version) begin
        fail($sformatf("client %0d id %0d beats of versions %0d and %0d mixed", k, id, out_version[k][id], version));
      end
      out_version[k][id] = version;
      if (out_beats[k][id] == 4'b0000) begin
        out_first[k][id] = cycle;
        serial_first[out_serial[k][id]] = cycle;
      end
      out_beats[k][id][beat] = 1'b1;
      beats_total++;
      client_beats[k]++;
      last_progress = cycle;
      if (out_beats[k][id] == 4'b1111) begin
        busy[k][id] = 1'b0;
        outstanding[k]--;
        completed_total++;
        serial_done[out_serial[k][id]]    = cycle;
        serial_version[out_serial[k][id]] = version;
      end
    end

    // -------------------------------------------------------------------------
    // Requests accepted at this edge
    // -------------------------------------------------------------------------
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (!presenting[k] || in_reset) begin
        continue;
      end
      if (req_ready[k] === 1'b1) begin
        head = issue_queue[k].pop_front();
        id   = int'(head.id);
        busy[k][id]        = 1'b1;
        out_address[k][id] = head.address;
        out_accept[k][id]  = cycle;
        out_from[k][id]    = valid_from[slice_of(head.address)];
        out_beats[k][id]   = 4'b0000;
        out_version[k][id] = -1;
        out_serial[k][id]  = head.serial;
        serial_accept[head.serial] = cycle;
        outstanding[k]++;
        accepted_total++;
        presenting[k] = 1'b0;
        last_progress = cycle;
      end
    end

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------
    starting_reset = 1'b0;
    if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (!in_reset) begin
        starting_reset   = 1'b1;
        core_reset_start = cycle;
      end
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
      if (in_reset) begin
        core_release = cycle;
      end
    end

    // The texture units are reset with the core, so nothing stays outstanding.
    if (starting_reset) begin
      note_core_reset(cycle);
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        for (int i = 0; i < 256; i++) begin
          busy[k][i] = 1'b0;
        end
        outstanding[k] = 0;
        presenting[k]  = 1'b0;
      end
    end

    if (in_reset && cycle - core_reset_start > 8) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        if (req_ready[k] === 1'b1) begin
          fail($sformatf("client %0d request ready during core reset", k));
        end
      end
      if (l2_link_ready === 1'b1) begin
        fail("l2_link_ready high during core reset");
      end
    end
    if (!in_reset && core_release > 0 && cycle - core_release > 9 && l2_link_ready !== 1'b1) begin
      fail("l2_link_ready still low eight cycles after the core reset");
    end

    // -------------------------------------------------------------------------
    // Next requests
    // -------------------------------------------------------------------------
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (core_reset_left > 0 || starting_reset) begin
        // A client may also hold a request valid through the reset.
        if (client_keep_valid[k] && !starting_reset && cycle - core_reset_start > 8 && issue_queue[k].size() > 0) begin
          choose_id(k);
          presenting[k] = 1'b1;
          req_valid[k] <= 1'b1;
          req_addr[k]  <= issue_queue[k][0].address;
          req_id[k]    <= issue_queue[k][0].id;
        end else begin
          presenting[k] = 1'b0;
          req_valid[k] <= 1'b0;
        end
        continue;
      end
      if (!presenting[k] && issue_queue[k].size() > 0) begin
        if (issue_queue[k][0].not_before <= cycle) begin
          choose_id(k);
          presenting[k] = 1'b1;
        end
      end
      if (presenting[k]) begin
        req_valid[k] <= 1'b1;
        req_addr[k]  <= issue_queue[k][0].address;
        req_id[k]    <= issue_queue[k][0].id;
      end else begin
        req_valid[k] <= 1'b0;
      end
    end

    // -------------------------------------------------------------------------
    // L2: link state
    // -------------------------------------------------------------------------
    // Until a core reset has reached the L2 stop, its port holds whatever the
    // registers started with, so the L2 model neither takes nor judges it.
    if (in_reset && cycle - core_reset_start <= 8) begin
      l2_req_ready  <= 1'b0;
      l2_fill_valid <= 1'b0;
    end else begin
      if (l2_link_ready !== 1'b1) begin
        // The request register may lag the link by a cycle; the L2 drops what it takes then.
        link_low_cycles++;
        if (l2_req_valid === 1'b1 && link_low_cycles > 2 && !l2_quiet && cycle > 20) begin
          fail("L2 request presented while l2_link_ready is low");
        end
        l2_pending.delete();
        l2_credits    = 0;
        link_seen_low = 1'b1;
        link_was_up   = 1'b0;
        l2_req_ready  <= 1'b1;

        // Beats sent while the link is down must be dropped.
        if (l2_junk_fill) begin
          l2_fill_valid <= 1'b1;
          l2_fill_tag   <= 8'(l2_draw(256));
          l2_fill_beat  <= 2'(l2_draw(4));
          l2_fill_data  <= {4{32'(l2_draw(32'h7FFF_FFFF))}};
        end else begin
          l2_fill_valid <= 1'b0;
        end
      end else begin
        if (!link_was_up) begin
          l2_credits = FILL_DEPTH;
        end else if (l2_fill_credit === 1'b1) begin
          l2_credits++;
          if (l2_credits > FILL_DEPTH) begin
            fail("l2_fill_credit returned more credits than the fill buffer holds");
            l2_credits = FILL_DEPTH;
          end
        end
        link_was_up     = 1'b1;
        link_low_cycles = 0;

        // Miss requests
        if (l2_req_valid === 1'b1 && l2_req_ready) begin
          line = l2_req_line;
          if (!l2_quiet) begin
            if (l2_req_tag[7:5] != line[2:0]) begin
              fail($sformatf("L2 request for line %h carries tag %h of another slice", line, l2_req_tag));
            end
            foreach (l2_pending[i]) begin
              if (l2_pending[i].tag == l2_req_tag) begin
                fail($sformatf("L2 request tag %h reused before its fill", l2_req_tag));
              end
              if (l2_pending[i].line == line) begin
                fail($sformatf("second L2 request for line %h while the first is outstanding", line));
              end
            end
            fill.line     = line;
            fill.tag      = l2_req_tag;
            fill.version  = current_version(line);
            fill.ready_at = cycle + l2_latency_min + l2_draw(l2_latency_max - l2_latency_min + 1);
            fill.sent     = 4'b0000;
            l2_pending.push_back(fill);
            if (l2_line_requests.exists(line)) begin
              l2_line_requests[line] = l2_line_requests[line] + 1;
            end else begin
              l2_line_requests[line] = 1;
            end
            l2_line_cycle[line] = cycle;
            l2_request_total++;
          end
        end

        case (l2_ready_mode)
          0:       l2_req_ready <= 1'b1;
          1:       l2_req_ready <= (l2_draw(2) == 0);
          default: l2_req_ready <= 1'b0;
        endcase

        // Fill beats, one a cycle against credits
        l2_fill_valid <= 1'b0;
        candidates.delete();
        if (l2_credits > 0 && !l2_hold_all) begin
          foreach (l2_pending[i]) begin
            if (l2_pending[i].ready_at <= cycle && !l2_is_held(l2_pending[i].line)) begin
              candidates.push_back(i);
            end
          end
        end
        if (candidates.size() > 0) begin
          pick = l2_shuffle ? candidates[l2_draw(candidates.size())] : candidates[0];
          beat = 0;
          if (l2_shuffle) begin
            beat = l2_draw(4);
          end
          while (l2_pending[pick].sent[beat]) begin
            beat = (beat + 1) % 4;
          end
          l2_fill_valid <= 1'b1;
          l2_fill_tag   <= l2_pending[pick].tag;
          l2_fill_beat  <= 2'(beat);
          l2_fill_data  <= beat_data(l2_pending[pick].line, beat, l2_pending[pick].version);
          l2_pending[pick].sent[beat] = 1'b1;
          l2_credits--;
          if (l2_pending[pick].sent == 4'b1111) begin
            l2_pending.delete(pick);
          end
        end
      end
    end


    // -------------------------------------------------------------------------
    // Watchdogs
    // -------------------------------------------------------------------------
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
    if (clients_idle() || rsp_quiet) begin
      last_progress = cycle;
    end
    if (stall_limit > 0 && cycle - last_progress > longint'(stall_limit)) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        if (outstanding[k] > 0 || issue_queue[k].size() > 0) begin
          fail($sformatf("no progress for %0d cycles: client %0d has %0d outstanding and %0d queued",
                         stall_limit, k, outstanding[k], issue_queue[k].size()));
          last_progress = cycle;
        end
      end
    end
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================
  typedef struct {
    logic        reply;
    logic        write;
    logic        error;
    logic [23:0] address;
    logic [31:0] data;
  } cfg_frame_t;

  cfg_frame_t cfg_tx_queue[$];
  cfg_frame_t cfg_replies[$];
  cfg_frame_t cfg_passed[$];
  int         cfg_reset_left;

  always @(posedge cfg_clk) begin
    cfg_frame_t frame;

    if (cfg_rst_n && cfg_out_valid === 1'b1) begin
      frame.reply   = cfg_out_reply;
      frame.write   = cfg_out_write;
      frame.error   = cfg_out_error;
      frame.address = cfg_out_addr;
      frame.data    = cfg_out_data;
      if (cfg_out_reply) begin
        cfg_replies.push_back(frame);
      end else begin
        cfg_passed.push_back(frame);
      end
    end

    if (cfg_reset_left > 0) begin
      cfg_reset_left = cfg_reset_left - 1;
      cfg_rst_n    <= 1'b0;
      cfg_in_valid <= 1'b0;
      cfg_replies.delete();
    end else begin
      cfg_rst_n <= 1'b1;
      if (cfg_tx_queue.size() > 0) begin
        frame = cfg_tx_queue.pop_front();
        cfg_in_valid <= 1'b1;
        cfg_in_reply <= frame.reply;
        cfg_in_write <= frame.write;
        cfg_in_error <= frame.error;
        cfg_in_addr  <= frame.address;
        cfg_in_data  <= frame.data;
      end else begin
        cfg_in_valid <= 1'b0;
        cfg_in_reply <= 1'b0;
        cfg_in_write <= 1'b0;
        cfg_in_error <= 1'b0;
        cfg_in_addr  <= '0;
        cfg_in_data  <= '0;
      end
    end
  end

  // ===========================================================================
  // Sequencer tasks
  // ===========================================================================
  logic [63:0] test_random;

  function automatic int draw(input int limit);
    test_random = random_step(test_random);
    return int'(test_random[31:0] % 32'(limit));
  endfunction

  task automatic run_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int issue(input int client, input logic [39:0] address, input longint not_before = 0);
    issue_t entry;
    entry.address    = address;
    entry.not_before = not_before;
    entry.serial     = next_serial;
    entry.id_chosen  = 1'b0;
    entry.id         = '0;
    next_serial++;
    issue_queue[client].push_back(entry);
    return entry.serial;
  endfunction

  function automatic bit clients_idle();
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (outstanding[k] > 0 || issue_queue[k].size() > 0 || presenting[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int queued_total();
    int total;
    total = 0;
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      total += issue_queue[k].size() + outstanding[k];
    end
    return total;
  endfunction

  function automatic bit is_done(input int serial);
    return serial_done.exists(serial);
  endfunction

  function automatic int latency_of(input int serial);
    if (!serial_first.exists(serial) || !serial_accept.exists(serial)) begin
      return -1;
    end
    return int'(serial_first[serial] - serial_accept[serial]);
  endfunction

  // Wait for every request to be answered, then for the fill buffer to be
  // credited back in full.
  task automatic drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (!clients_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < NUM_CLIENTS; k++) begin
          $display("  client %0d: %0d outstanding, %0d queued", k, outstanding[k], issue_queue[k].size());
          for (int i = 0; i < 256; i++) begin
            if (busy[k][i]) begin
              $display("    id %0d address %h accepted at %0d beats %b", i, out_address[k][i], out_accept[k][i], out_beats[k][i]);
            end
          end
        end
        fail($sformatf("%s: requests still unanswered after %0d cycles", what, limit));
        return;
      end
    end
    run_cycles(40);
    if (l2_pending.size() != 0 && l2_held.size() == 0 && !l2_hold_all) begin
      fail($sformatf("%s: %0d L2 fills still pending with no request waiting", what, l2_pending.size()));
    end
    if (l2_link_ready === 1'b1 && l2_credits != FILL_DEPTH && l2_pending.size() == 0) begin
      fail($sformatf("%s: %0d of %0d fill credits returned", what, l2_credits, FILL_DEPTH));
    end
  endtask

  task automatic wait_until_done(input int serial, input int limit, input string what);
    int waited;
    waited = 0;
    while (!is_done(serial)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: request %0d not answered after %0d cycles", what, serial, limit));
        return;
      end
    end
  endtask

  task automatic wait_l2_requests(input logic [39:0] address, input int count, input int limit);
    int waited;
    waited = 0;
    while (l2_requests_of(address) < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no L2 request for %h after %0d cycles", address, limit));
        return;
      end
    end
  endtask

  task automatic core_reset(input int length);
    core_reset_left = length;
    @(posedge core_clk);
    while (core_reset_left > 0 || !core_rst_n) begin
      @(posedge core_clk);
    end
  endtask

  task automatic l2_defaults();
    l2_latency_min = 16;
    l2_latency_max = 40;
    l2_shuffle     = 1'b1;
    l2_ready_mode  = 0;
    l2_hold_all    = 1'b0;
    l2_held.delete();
  endtask

  task automatic issue_warm(input logic [39:0] addresses[$]);
    foreach (addresses[i]) begin
      void'(issue(i % NUM_CLIENTS, addresses[i]));
    end
    drain(20000, "warm-up");
  endtask

  // Requests built in a loop are issued from one place.
  task automatic issue_list(input int clients[$], input logic [39:0] addresses[$], input longint not_before = 0);
    foreach (addresses[i]) begin
      void'(issue(clients[i], addresses[i], not_before));
    end
  endtask

  task automatic expect_l2_requests(input logic [39:0] addresses[$], input int expected, input string what);
    foreach (addresses[i]) begin
      if (l2_requests_of(addresses[i]) != expected) begin
        fail($sformatf("%s: line %h made %0d L2 requests, expected %0d", what, addresses[i],
                       l2_requests_of(addresses[i]), expected));
      end
    end
  endtask

  // ===========================================================================
  // Register ring access
  // ===========================================================================
  task automatic cfg_send(input bit write, input logic [23:0] address, input logic [31:0] data);
    cfg_frame_t frame;
    frame.reply   = 1'b0;
    frame.write   = write;
    frame.error   = 1'b0;
    frame.address = address;
    frame.data    = data;
    cfg_tx_queue.push_back(frame);
  endtask

  task automatic cfg_wait_reply(output cfg_frame_t reply, input int limit, output bit got);
    int waited;
    waited = 0;
    got    = 1'b0;
    while (cfg_replies.size() == 0) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > limit) begin
        return;
      end
    end
    reply = cfg_replies.pop_front();
    got   = 1'b1;
  endtask

  task automatic cfg_access(input bit write, input logic [23:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    cfg_frame_t reply;
    bit         got;
    if (cfg_replies.size() != 0) begin
      fail($sformatf("register ring reply with no access outstanding (address %h)", cfg_replies[0].address));
      cfg_replies.delete();
    end
    cfg_send(write, address, wdata);
    cfg_wait_reply(reply, 2000, got);
    if (!got) begin
      fail($sformatf("no register ring reply to %0s of %h", write ? "write" : "read", address));
      rdata = 'x;
      error = 1'b1;
      return;
    end
    if (reply.address !== {8'h00, address[15:0]} || reply.write !== write || (write && reply.data !== 32'h0)) begin
      fail($sformatf("reply to %0s of %h came back as address %h write %b data %h",
                     write ? "write" : "read", address, reply.address, reply.write, reply.data));
    end
    rdata = reply.data;
    error = reply.error;
  endtask

  task automatic cfg_read(input int target, input logic [11:0] offset, output logic [31:0] value);
    bit error;
    cfg_access(1'b0, register_address(target, offset), '0, value, error);
    if (error) begin
      fail($sformatf("read of target %0d register %h refused", target, offset));
    end
  endtask

  task automatic cfg_write(input int target, input logic [11:0] offset, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    cfg_access(1'b1, register_address(target, offset), value, unused, error);
    if (error) begin
      fail($sformatf("write of %h to target %0d register %h refused", value, target, offset));
    end
  endtask

  task automatic expect_read(input int target, input logic [11:0] offset, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    cfg_read(target, offset, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("target %0d register %h reads %h, expected %h", target, offset, value, expected));
    end
  endtask

  task automatic expect_refused(input bit write, input int target, input logic [11:0] offset,
                                input logic [31:0] value = 32'h0);
    logic [31:0] data;
    bit          error;
    cfg_access(write, register_address(target, offset), value, data, error);
    if (!error) begin
      fail($sformatf("%s of target %0d register %h was not refused", write ? "write" : "read", target, offset));
    end
  endtask

  // Invalidate-all of one slice. Requests accepted after the reply may only
  // be served from L2 reads made after the write was sent.
  task automatic invalidate_slice(input int slice);
    longint sent;
    sent = cycle;
    cfg_write(slice, REG_INVALIDATE, 32'h1);
    note_invalidate(slice, sent);
  endtask

  // ===========================================================================
  // Test access port
  // ===========================================================================
  localparam int TAP_MAX = NUM_SLICES * WBR_BITS + 1;

  // tdo is kept in four states, so an unknown bit fails its check.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // A step outside Shift-IR and Shift-DR, where tdo must be 0
  task automatic tap_move(input bit tms_value);
    logic out_bit;
    tap_step(tms_value, 1'b0, out_bit);
    if (out_bit !== 1'b0) begin
      fail("tdo not 0 outside the shift states");
    end
  endtask

  task automatic tap_idle(input int count);
    repeat (count) tap_move(1'b0);
  endtask

  // TCK is not a whole number of core periods (18 core cycles run 20.016 ns
  // against 20 ns), so the core cycle in which a wrapper operation lands
  // slips by one every 70 TCK periods or so. To read a register at a chosen
  // core cycle, this stretches the next TCK low phase so that the falling
  // edge after it, on which the TAP starts operations, lies half a core
  // period after a core_clk rising edge. With odd set, that edge also lies
  // an odd number of core periods after the one placed by the call before.
  // Called in Run-Test/Idle right after a TAP step, with no stretch pending.
  real aligned_fall_ns = 0.0;

  task automatic tck_align(input bit odd);
    real next_fall;
    real phase;
    real delay;
    int  periods;
    next_fall = $realtime + 1.5 * tck_period_ns;
    phase     = (next_fall - core_rise_ns) / core_period_run;
    phase     = phase - $floor(phase);
    delay     = (0.5 - phase) * core_period_run;
    if (delay < 0.0) begin
      delay = delay + core_period_run;
    end
    periods = int'($floor((next_fall + delay - aligned_fall_ns) / core_period_run + 0.5));
    if (odd && periods % 2 == 0) begin
      delay = delay + core_period_run;
    end
    aligned_fall_ns = next_fall + delay;
    tck_delay_ns    = delay;
  endtask

  task automatic tap_logic_reset();
    logic unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_move(1'b0);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic out_bit;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // Bit i of shift_in enters first, bit i of shift_out leaves first.
  task automatic tap_dr(input int length, input logic [TAP_MAX-1:0] shift_in, output logic [TAP_MAX-1:0] shift_out);
    logic out_bit;
    shift_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, shift_in[i], out_bit);
      shift_out[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [TAP_MAX-1:0] shift_out;
    tap_dr(32, '0, shift_out);
    if (shift_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %h, expected %h", what, shift_out[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass();
    logic [TAP_MAX-1:0] shift_in;
    logic [TAP_MAX-1:0] shift_out;
    tap_instruction(IR_BYPASS);
    shift_in        = '0;
    shift_in[15:0]  = 16'hB38D;
    tap_dr(17, shift_in, shift_out);
    if (shift_out[0] !== 1'b0 || shift_out[16:1] !== 16'hB38D) begin
      fail($sformatf("BYPASS returned %h, expected %h after one zero", shift_out[16:0], 16'hB38D));
    end
  endtask

  // WDR_SCAN with every wrapper in WBYPASS. Each WBY captures 0, and the
  // data shifted in must come out unchanged behind the eight WBY bits and
  // the input stage.
  task automatic tap_check_wrapper_bypass(input string what);
    localparam logic [23:0] DATA = 24'hC5_3A96;
    logic [TAP_MAX-1:0] shift_in;
    logic [TAP_MAX-1:0] shift_out;
    tap_instruction(IR_WDR_SCAN);
    shift_in       = '0;
    shift_in[23:0] = DATA;
    tap_dr(NUM_SLICES + 1 + 24, shift_in, shift_out);
    if (shift_out[NUM_SLICES:0] !== '0 || shift_out[NUM_SLICES + 1 +: 24] !== DATA) begin
      fail($sformatf("%s: WDR_SCAN through the eight WBY registers returned %h behind %b, expected %h behind zeros",
                     what, shift_out[NUM_SLICES + 1 +: 24], shift_out[NUM_SLICES:0], DATA));
    end
  endtask

  // Wrapper instruction of every slice; slice 7 is nearest tdo.
  task automatic set_wrapper_instruction(input logic [2:0] instruction);
    logic [TAP_MAX-1:0] shift_in;
    logic [TAP_MAX-1:0] shift_out;
    tap_instruction(IR_WIR_SCAN);
    shift_in = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < WIR_BITS; i++) begin
        shift_in[(NUM_SLICES - 1 - s) * WIR_BITS + i] = instruction[i];
      end
    end
    tap_dr(NUM_SLICES * WIR_BITS + 1, shift_in, shift_out);
  endtask

  // ===========================================================================
  // Traffic generators
  // ===========================================================================
  // Random traffic over a pool of lines with more lines per set than ways.
  function automatic logic [39:0] pool_address(input int tag_base, input int tags, input int set_base, input int sets);
    return make_address(tag_base + draw(tags), set_base + draw(sets), draw(NUM_SLICES));
  endfunction

  task automatic random_traffic(input int per_client, input int tag_base);
    for (int n = 0; n < per_client; n++) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        void'(issue(k, pool_address(tag_base, 6, 0, 3)));
      end
    end
  endtask

  task automatic measure_window(input int length, output real beats_per_cycle);
    longint beats_before;
    beats_before = beats_total;
    run_cycles(length);
    beats_per_cycle = real'(beats_total - beats_before) / real'(length);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================
  localparam logic [31:0] SCRATCH_PATTERN = 32'h5A3C_96E1;

  function automatic logic [31:0] workload_way_mask(input int slice);
    return 32'(4'hF ^ (4'h1 << (slice % 4)));
  endfunction

  task automatic test_workload();
    logic [39:0] lines[NUM_CLIENTS][32];
    int          hits[NUM_SLICES];
    logic [39:0] warm[$];
    longint      misses_before;
    real         window_start_ns;
    real         rate;
    int          window;

    // Registers written ahead of the traffic must hold through it. Each
    // slice leaves out one way, and every line below has a set to itself.
    cfg_write(NODE_TARGET, REG_SCRATCH, SCRATCH_PATTERN);
    for (int s = 0; s < NUM_SLICES; s++) begin
      cfg_write(s, REG_WAY_MASK, workload_way_mask(s));
    end

    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int i = 0; i < 32; i++) begin
        lines[k][i] = make_address(16 + k, 16 * k + i / 8, i % 8);
        warm.push_back(lines[k][i]);
      end
    end
    issue_warm(warm);
    for (int s = 0; s < NUM_SLICES; s++) begin
      cfg_write(s, REG_HIT_COUNT, 32'h0);
      hits[s] = 0;
    end

    misses_before = l2_request_total;
    // Each client walks every slice, and at any step the four clients
    // address four different slices.
    for (int n = 0; n < 760; n++) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        void'(issue(k, lines[k][(3 * n + 5 * k) % 32]));
        hits[slice_of(lines[k][(3 * n + 5 * k) % 32])]++;
      end
    end
    run_cycles(200);
    window          = 2400;
    window_start_ns = $realtime;
    measure_window(window, rate);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE beats_per_cycle %0.3f", rate);
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (issue_queue[k].size() == 0) begin
        fail($sformatf("client %0d ran out of requests inside the window", k));
      end
    end
    drain(20000, "workload");
    if (l2_request_total != misses_before) begin
      fail($sformatf("%0d L2 requests during the all-hit workload", l2_request_total - misses_before));
    end

    expect_read(NODE_TARGET, REG_SCRATCH, SCRATCH_PATTERN);
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_read(s, REG_CONTROL, 32'h1);
      expect_read(s, REG_WAY_MASK, workload_way_mask(s));
      expect_read(s, REG_HIT_COUNT, hits[s]);
    end
    if (rate < 3.8) begin
      $display("note: workload reached %0.3f beats per cycle, below the goal of 3.8", rate);
    end
  endtask

  // ===========================================================================
  // Test: latency
  // ===========================================================================
  task automatic test_latency();
    logic [39:0] lines[NUM_CLIENTS][NUM_SLICES];
    logic [39:0] warm[$];
    int          serial;
    int          latency;
    int          worst;
    int          pairs[$];

    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        lines[k][s] = make_address(200 + k, 40 + k, s);
        warm.push_back(lines[k][s]);
      end
    end
    issue_warm(warm);

    worst = 0;
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        run_cycles(10);
        serial = issue(k, lines[k][s]);
        drain(2000, "latency");
        latency = latency_of(serial);
        $display("hit latency client %0d slice %0d: %0d cycles (specified %0d)", k, s, latency,
                 planned_hit_latency(k, s));
        if (latency > worst) begin
          worst = latency;
        end
        if (latency < 0 || latency > 23) begin
          fail($sformatf("hit latency from client %0d to slice %0d is %0d cycles, limit 23", k, s, latency));
        end else if (latency != planned_hit_latency(k, s)) begin
          fail($sformatf("hit latency from client %0d to slice %0d is %0d cycles, specified %0d",
                         k, s, latency, planned_hit_latency(k, s)));
        end
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Two miss requests from every client to every slice, accepted three
    // cycles apart so that neither waits for the other, one pair at a time
    worst = 0;
    pairs.delete();
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        pairs.push_back(NUM_SLICES * k + s);
      end
    end
    foreach (pairs[i]) begin
      int          k;
      int          s;
      int          serials[2];
      logic [39:0] misses[2];
      k         = pairs[i] / NUM_SLICES;
      s         = pairs[i] % NUM_SLICES;
      misses[0] = make_address(220 + k, 44 + k, s);
      misses[1] = make_address(224 + k, 48 + k, s);
      run_cycles(10);
      serials[0] = issue(k, misses[0], cycle + 2);
      serials[1] = issue(k, misses[1], cycle + 5);
      drain(2000, "miss latency");
      if (serial_accept[serials[1]] - serial_accept[serials[0]] != 3) begin
        fail($sformatf("misses from client %0d issued three cycles apart were accepted %0d cycles apart",
                       k, serial_accept[serials[1]] - serial_accept[serials[0]]));
      end
      for (int m = 0; m < 2; m++) begin
        if (l2_requests_of(misses[m]) != 1) begin
          fail($sformatf("miss from client %0d to slice %0d made %0d L2 requests", k, s, l2_requests_of(misses[m])));
          continue;
        end
        latency = int'(l2_line_cycle[line_of(misses[m])] - serial_accept[serials[m]]);
        $display("miss request latency client %0d slice %0d, miss %0d: %0d cycles (specified %0d)", k, s, m, latency,
                 planned_miss_latency(k, s));
        if (latency > worst) begin
          worst = latency;
        end
        if (latency != planned_miss_latency(k, s)) begin
          fail($sformatf("miss %0d from client %0d to slice %0d reached l2_req after %0d cycles, specified %0d",
                         m, k, s, latency, planned_miss_latency(k, s)));
        end
      end
    end
    $display("FIGURE miss_request_latency_cycles %0d", worst);
  endtask

  // ===========================================================================
  // Test: misses and merges
  // ===========================================================================
  task automatic test_merge();
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    logic [39:0] l;
    logic [39:0] m;
    logic [39:0] set_lines[8];
    logic [31:0] miss_before;
    logic [31:0] merge_before;
    logic [31:0] value;
    int          serials[4];
    longint      start;
    int          first_l;
    int          second_l;
    int          third_l;

    // Several clients on one line: one L2 request, three merges
    x = make_address(300, 10, 3);
    cfg_read(3, REG_MISS_COUNT, miss_before);
    cfg_read(3, REG_MERGE_COUNT, merge_before);
    l2_latency_min = 50;
    l2_latency_max = 60;
    start = cycle + 4;
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      void'(issue(k, x, start));
    end
    drain(4000, "merge of four clients");
    if (l2_requests_of(x) != 1) begin
      fail($sformatf("four clients on one line made %0d L2 requests", l2_requests_of(x)));
    end
    expect_read(3, REG_MISS_COUNT, miss_before + 1);
    expect_read(3, REG_MERGE_COUNT, merge_before + 3);

    // One client twice on one missing line: the second is a hit after the fill
    z = make_address(301, 11, 5);
    start = cycle + 4;
    serials[0] = issue(1, z, start);
    serials[1] = issue(1, z, start);
    drain(4000, "one client twice on one line");
    if (l2_requests_of(z) != 1) begin
      fail($sformatf("one client twice on one line made %0d L2 requests", l2_requests_of(z)));
    end
    if (serial_first[serials[1]] - serial_first[serials[0]] > 23) begin
      fail($sformatf("second read of a line waited %0d cycles after the first's data",
                     serial_first[serials[1]] - serial_first[serials[0]]));
    end

    // One client reading a cached line twice and then another line of the slice
    y = make_address(302, 12, 3);
    void'(issue(2, y));
    drain(4000, "warm");
    run_cycles(20);
    start = cycle + 4;
    serials[0] = issue(2, x, start);
    serials[1] = issue(2, x, start);
    serials[2] = issue(2, y, start);
    drain(4000, "repeated hits");
    first_l  = latency_of(serials[0]);
    second_l = latency_of(serials[1]);
    third_l  = latency_of(serials[2]);
    $display("repeated hits: latencies %0d %0d %0d", first_l, second_l, third_l);
    if (first_l > 23 || serial_first[serials[1]] - serial_first[serials[0]] > 8
        || serial_first[serials[2]] - serial_first[serials[1]] > 8) begin
      fail($sformatf("repeated hits serialized: latencies %0d %0d %0d", first_l, second_l, third_l));
    end

    // Invalidate-all with a fill in flight, and a request after it
    l2_defaults();
    l = make_address(303, 13, 2);
    m = make_address(304, 14, 2);
    void'(issue(0, m));
    drain(4000, "warm");
    l2_hold(l);
    serials[0] = issue(0, l);
    wait_l2_requests(l, 1, 2000);
    change_line(line_of(l), cycle);
    change_line(line_of(m), cycle);
    invalidate_slice(2);
    cfg_read(2, REG_INVALIDATE, value);
    if (value !== 32'h0) begin
      fail($sformatf("INVALIDATE reads %h", value));
    end
    serials[1] = issue(1, l);
    serials[2] = issue(2, m);
    run_cycles(200);
    if (is_done(serials[1])) begin
      fail("request after invalidate-all was answered before the line's new fill");
    end
    l2_release(l);
    drain(4000, "invalidate-all with a fill in flight");
    if (serial_version[serials[1]] != current_version(line_of(l))) begin
      fail("request after invalidate-all received the old contents");
    end
    if (l2_requests_of(l) != 2 || l2_requests_of(m) != 2) begin
      fail($sformatf("after invalidate-all: %0d and %0d L2 requests, expected 2 and 2",
                     l2_requests_of(l), l2_requests_of(m)));
    end
    serials[3] = issue(3, l);
    drain(4000, "hit after invalidate-all");
    if (l2_requests_of(l) != 2) begin
      fail("line filled after invalidate-all was not installed");
    end

    // Fills and requests on one set in consecutive cycles
    for (int i = 0; i < 8; i++) begin
      set_lines[i] = make_address(310 + i, 7, 5);
    end
    void'(issue(0, set_lines[0]));
    void'(issue(1, set_lines[1]));
    drain(4000, "warm");
    l2_hold_all = 1'b1;
    start = cycle + 4;
    void'(issue(0, set_lines[2], start));
    void'(issue(1, set_lines[3], start));
    void'(issue(2, set_lines[0], start));
    void'(issue(3, set_lines[1], start));
    for (int n = 0; n < 12; n++) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        void'(issue(k, set_lines[(n + k) % 4], start));
      end
    end
    run_cycles(150);
    l2_hold_all = 1'b0;
    drain(8000, "fills and requests on one set");

    // Random requests to eight lines of one four-way set
    l2_latency_min = 2;
    l2_latency_max = 40;
    for (int n = 0; n < 120; n++) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        void'(issue(k, set_lines[draw(8)]));
      end
    end
    drain(40000, "eight lines on one set");
    l2_defaults();

    merge_every_entry();
    multicast_directions();
  endtask

  // Hops from one stop to another in one direction, from the specified ring order
  function automatic int hops_toward(input int from_stop, input int to_stop, input bit counter_clockwise);
    int from_place;
    int to_place;
    int clockwise;
    for (int p = 0; p < NUM_STOPS; p++) begin
      if (stop_at(p) == from_stop) begin
        from_place = p;
      end
      if (stop_at(p) == to_stop) begin
        to_place = p;
      end
    end
    clockwise = (to_place - from_place + NUM_STOPS) % NUM_STOPS;
    return counter_clockwise ? (NUM_STOPS - clockwise) % NUM_STOPS : clockwise;
  endfunction

  // Every slice fills one line for each group of two or more clients. A
  // multicast passes its clients one hop a cycle, so two clients' first
  // beats lie apart by the difference of their hops in the direction taken.
  // That must be the direction in which the farthest client is nearer,
  // clockwise on a tie.
  task automatic multicast_directions();
    logic [39:0] line;
    int          serials[NUM_CLIENTS];
    int          hops;
    int          far_cw;
    int          far_ccw;
    int          first;
    int          expected;
    longint      seen;
    bit          counter_clockwise;

    l2_latency_min = 4;
    l2_latency_max = 4;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int mask = 1; mask < 16; mask++) begin
        if ($countones(mask) < 2) begin
          continue;
        end
        line = make_address(360 + mask, 30 + s, s);
        l2_hold(line);
        for (int k = 0; k < NUM_CLIENTS; k++) begin
          if (mask[k]) begin
            serials[k] = issue(k, line, cycle + 4);
          end
        end
        wait_l2_requests(line, 1, 2000);
        run_cycles(30);
        l2_release(line);
        drain(4000, "multicast fill");
        if (l2_requests_of(line) != 1) begin
          fail($sformatf("slice %0d, clients %b on one line made %0d L2 requests", s, mask[3:0], l2_requests_of(line)));
          continue;
        end

        far_cw  = 0;
        far_ccw = 0;
        for (int k = 0; k < NUM_CLIENTS; k++) begin
          if (mask[k]) begin
            hops    = hops_toward(s, int'(STOP_CLIENT0) + k, 1'b0);
            far_cw  = hops > far_cw ? hops : far_cw;
            far_ccw = NUM_STOPS - hops > far_ccw ? NUM_STOPS - hops : far_ccw;
          end
        end
        counter_clockwise = far_ccw < far_cw;
        first = -1;
        for (int k = 0; k < NUM_CLIENTS; k++) begin
          if (!mask[k]) begin
            continue;
          end
          if (first < 0) begin
            first = k;
            continue;
          end
          expected = hops_toward(s, int'(STOP_CLIENT0) + k, counter_clockwise)
                     - hops_toward(s, int'(STOP_CLIENT0) + first, counter_clockwise);
          seen     = serial_first[serials[k]] - serial_first[serials[first]];
          if (seen != longint'(expected)) begin
            fail($sformatf("slice %0d multicast to clients %b: client %0d's first beat came %0d cycles after client %0d's, expected %0d going %0s",
                           s, mask[3:0], k, seen, first, expected, counter_clockwise ? "counter-clockwise" : "clockwise"));
          end
        end
      end
    end
    l2_defaults();
  endtask

  // Misses fill every MSHR entry of four slices at a time while the L2
  // holds the fills, and then other clients ask for the same lines, so each
  // entry must take one merge.
  task automatic merge_every_entry();
    localparam int ENTRIES_USED = (MSHR_DEPTH < 2 * REQ_CREDITS) ? MSHR_DEPTH : 2 * REQ_CREDITS;
    logic [39:0] lines[$];
    int          owners[$];
    int          mergers[$];
    int          group[$];

    for (int half = 0; half < 2; half++) begin
      group = '{4 * half, 4 * half + 1, 4 * half + 2, 4 * half + 3};
      lines.delete();
      owners.delete();
      mergers.delete();
      foreach (group[g]) begin
        for (int i = 0; i < ENTRIES_USED; i++) begin
          lines.push_back(make_address(340 + i, 40 + i, group[g]));
          owners.push_back(i / REQ_CREDITS);
          mergers.push_back(2 + i / REQ_CREDITS);
        end
        cfg_write(group[g], REG_MISS_COUNT, 32'h0);
        cfg_write(group[g], REG_MERGE_COUNT, 32'h0);
      end
      l2_hold_all = 1'b1;
      issue_list(owners, lines);
      foreach (lines[i]) begin
        wait_l2_requests(lines[i], 1, 4000);
      end
      issue_list(mergers, lines);
      run_cycles(150);
      foreach (group[g]) begin
        expect_read(group[g], REG_MISS_COUNT, 32'(ENTRIES_USED));
        expect_read(group[g], REG_MERGE_COUNT, 32'(ENTRIES_USED));
      end
      l2_hold_all = 1'b0;
      drain(8000, "a merge into every MSHR entry");
      expect_l2_requests(lines, 1, "a merge into every MSHR entry");
    end
  endtask

  // ===========================================================================
  // Test: MSHR file full, refused misses and starvation
  // ===========================================================================
  task automatic test_mshr();
    logic [39:0] hits[NUM_CLIENTS][14];
    logic [39:0] warm[$];
    logic [39:0] pending_lines[4];
    logic [39:0] slice_hits[12];
    logic [39:0] address;
    real         rate;
    int          index;
    int          starved;
    int          misses;
    logic [31:0] value;
    longint      requests_before;

    // MSHR file of slice 0 full while hits to other slices continue
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int i = 0; i < 14; i++) begin
        hits[k][i] = make_address(380 + k, 50 + i / 7, 1 + i % 7);
        warm.push_back(hits[k][i]);
      end
    end
    issue_warm(warm);
    cfg_write(0, REG_MISS_COUNT, 32'h0);
    l2_ready_mode   = 2;
    requests_before = l2_request_total;
    misses = NUM_CLIENTS * REQ_CREDITS;
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int j = 0; j < REQ_CREDITS; j++) begin
        index = k * REQ_CREDITS + j;
        void'(issue(k, make_address(400 + index, 20 + index / 4, 0)));
      end
      for (int n = 0; n < 420; n++) begin
        void'(issue(k, hits[k][(n + 3 * k) % 14]));
      end
    end
    run_cycles(300);
    cfg_read(0, REG_MISS_COUNT, value);
    if (value != 32'(MSHR_DEPTH < misses ? MSHR_DEPTH : misses)) begin
      fail($sformatf("slice 0 holds %0d misses, expected %0d", value, MSHR_DEPTH < misses ? MSHR_DEPTH : misses));
    end
    measure_window(1000, rate);
    $display("FIGURE mshr_full_hit_beats_per_cycle %0.3f", rate);
    if (rate < 3.0) begin
      fail($sformatf("hits to other slices ran at %0.3f beats per cycle while slice 0's MSHR file was full", rate));
    end
    l2_ready_mode = 0;
    drain(20000, "MSHR file full");
    if (l2_request_total - requests_before != longint'(misses)) begin
      fail($sformatf("%0d misses made %0d L2 requests", misses, l2_request_total - requests_before));
    end

    // A miss refused for want of a way while hits to its slice go on
    for (int i = 0; i < 12; i++) begin
      slice_hits[i] = make_address(420, 30 + i, 4);
    end
    warm.delete();
    foreach (slice_hits[i]) begin
      warm.push_back(slice_hits[i]);
    end
    issue_warm(warm);
    for (int i = 0; i < 4; i++) begin
      pending_lines[i] = make_address(430 + i, 9, 4);
      l2_hold(pending_lines[i]);
      void'(issue(0, pending_lines[i]));
    end
    for (int i = 0; i < 4; i++) begin
      wait_l2_requests(pending_lines[i], 1, 2000);
    end
    void'(issue(1, make_address(434, 9, 4)));
    for (int n = 0; n < 150; n++) begin
      for (int k = 1; k < NUM_CLIENTS; k++) begin
        void'(issue(k, slice_hits[(n * 5 + k) % 12]));
      end
    end
    run_cycles(100);
    measure_window(500, rate);
    $display("FIGURE refused_miss_hit_beats_per_cycle %0.3f", rate);
    if (rate < 0.75) begin
      fail($sformatf("hits behind a refused miss ran at %0.3f beats per cycle", rate));
    end
    for (int i = 0; i < 4; i++) begin
      l2_release(pending_lines[i]);
    end
    drain(20000, "refused miss");

    // A miss among other clients' misses to one set must be served
    l2_latency_min = 30;
    l2_latency_max = 30;
    l2_shuffle     = 1'b0;
    for (int n = 0; n < 70; n++) begin
      for (int k = 1; k < NUM_CLIENTS; k++) begin
        void'(issue(k, make_address(1000 * k + n, 20, 6)));
      end
    end
    run_cycles(120);
    starved = issue(0, make_address(999, 20, 6));
    wait_until_done(starved, 20000, "miss among misses to one set");
    $display("miss among misses to one set served %0d cycles after acceptance, %0d requests still to go",
             serial_done[starved] - serial_accept[starved], queued_total());
    if (queued_total() == 0) begin
      fail("miss among misses to one set was served only after the other clients stopped");
    end
    drain(40000, "misses to one set");
    l2_defaults();

    refusal_order();
    oldest_keeps_way();
  endtask

  // On slice 0 with two ways allowed and both pending, eleven misses to one
  // line and then a twelfth to another line of the set are refused. Once the
  // ways are free, the first allocates and the other ten merge or requeue, so
  // the twelfth becomes the oldest listed miss without a lookup of its own in
  // between. A new miss to the set must never allocate ahead of it. Which of
  // the two is looked up first depends on where each enters the queue, so
  // both are issued at a range of delays.
  task automatic oldest_keeps_way();
    logic [39:0] held[2];
    logic [39:0] first_line;
    logic [39:0] oldest_line;
    logic [39:0] newcomer;
    int          owners[11];
    int          tag;
    longint      start;

    owners = '{0, 1, 2, 3, 0, 1, 2, 0, 1, 2, 2};
    l2_latency_min = 4;
    l2_latency_max = 4;
    l2_shuffle     = 1'b0;
    cfg_write(0, REG_WAY_MASK, 32'h3);
    tag = 2100;
    for (int oldest_delay = 0; oldest_delay < 14; oldest_delay++) begin
      for (int newcomer_delay = oldest_delay - 3; newcomer_delay <= oldest_delay + 1; newcomer_delay++) begin
        held[0]     = make_address(tag, 27, 0);
        held[1]     = make_address(tag + 1, 27, 0);
        first_line  = make_address(tag + 2, 27, 0);
        oldest_line = make_address(tag + 3, 27, 0);
        newcomer    = make_address(tag + 4, 27, 0);
        tag += 5;
        foreach (held[i]) begin
          l2_hold(held[i]);
          void'(issue(i, held[i]));
        end
        foreach (held[i]) begin
          wait_l2_requests(held[i], 1, 2000);
        end

        start = cycle;
        l2_hold(first_line);
        foreach (owners[i]) begin
          void'(issue(owners[i], first_line));
        end
        void'(issue(3, oldest_line, start + 40 + longint'(oldest_delay)));
        void'(issue(3, newcomer, start + 100 + longint'(newcomer_delay)));
        run_cycles(90);
        foreach (held[i]) begin
          l2_release(held[i]);
        end
        wait_l2_requests(oldest_line, 1, 2000);
        wait_l2_requests(newcomer, 1, 2000);
        if (l2_line_cycle[line_of(newcomer)] < l2_line_cycle[line_of(oldest_line)]) begin
          fail($sformatf("a new miss allocated ahead of the oldest refused miss (delays %0d and %0d)",
                         oldest_delay, newcomer_delay));
        end
        l2_release(first_line);
        drain(8000, "oldest refused miss keeps its way");
      end
    end
    cfg_write(0, REG_WAY_MASK, 32'hF);
    l2_defaults();
  endtask

  // With WAY_MASK leaving one way, a held miss keeps it pending while every
  // other request a slice can take misses on the same set, each one reaching
  // the slice after the one before has been refused. Released one at a time,
  // the misses must then reach the L2 in the order of their first refusal.
  task automatic refusal_order();
    logic [39:0] misses[$];
    int          owners[$];
    int          waiting;

    l2_latency_min = 4;
    l2_latency_max = 4;
    for (int s = 0; s < NUM_SLICES; s++) begin
      cfg_write(s, REG_WAY_MASK, 32'h1);
      misses.delete();
      owners.delete();
      for (int i = 0; i < NUM_CLIENTS * REQ_CREDITS; i++) begin
        misses.push_back(make_address(1800 + i, 25, s));
        owners.push_back(i % NUM_CLIENTS);
        l2_hold(misses[i]);
      end
      foreach (misses[i]) begin
        void'(issue(owners[i], misses[i], cycle + 20 * i));
      end
      wait_l2_requests(misses[0], 1, 2000);
      run_cycles(20 * misses.size());
      for (int i = 1; i < misses.size(); i++) begin
        l2_release(misses[i - 1]);
        wait_l2_requests(misses[i], 1, 2000);
        waiting = 0;
        for (int j = i + 1; j < misses.size(); j++) begin
          waiting += l2_requests_of(misses[j]);
        end
        if (waiting != 0) begin
          fail($sformatf("slice %0d: a miss refused after the %0d oldest reached the L2 before it", s, i));
        end
      end
      l2_release(misses[misses.size() - 1]);
      drain(8000, "refused misses in order");
      cfg_write(s, REG_WAY_MASK, 32'hF);
    end
    l2_defaults();
  endtask

  // ===========================================================================
  // Test: way refilled while its read-back waits
  // ===========================================================================
  task automatic test_refill();
    logic [39:0] busy_lines[16];
    logic [39:0] warm[$];
    logic [39:0] held[4];
    logic [39:0] late;
    int          serial_a;

    for (int i = 0; i < 16; i++) begin
      busy_lines[i] = make_address(640 + i / 8, 50 + i % 8, 1);
      warm.push_back(busy_lines[i]);
    end
    issue_warm(warm);
    l2_latency_min = 1;
    l2_latency_max = 1;
    l2_shuffle     = 1'b0;

    for (int iteration = 0; iteration < 10; iteration++) begin
      for (int i = 0; i < 4; i++) begin
        held[i] = make_address(600 + 8 * iteration + i, 20 + iteration, 1);
        l2_hold(held[i]);
      end
      late = make_address(600 + 8 * iteration + 4, 20 + iteration, 1);
      for (int i = 0; i < 3; i++) begin
        void'(issue(0, held[i]));
      end
      serial_a = issue(1, held[3]);
      for (int i = 0; i < 4; i++) begin
        wait_l2_requests(held[i], 1, 2000);
      end

      // Clients 2 and 3 keep slice 1's response injector full.
      for (int n = 0; n < 40; n++) begin
        void'(issue(2, busy_lines[n % 8]));
        void'(issue(3, busy_lines[8 + n % 8]));
      end
      run_cycles(30);
      l2_release(held[3]);
      run_cycles(3 * iteration);
      void'(issue(1, late));
      run_cycles(120);
      for (int i = 0; i < 3; i++) begin
        l2_release(held[i]);
      end
      drain(20000, "way refilled while its read-back waits");
    end
    l2_defaults();
  endtask

  // ===========================================================================
  // Test: way state across a core reset, victim order and barred ways
  // ===========================================================================
  task automatic test_ways();
    logic [39:0] lines[$];
    logic [39:0] probes[$];
    logic [39:0] warm[$];
    int          clients[$];
    int          probe_clients[$];

    // Every way of every set of every slice holds a line. After a core reset
    // each of them must miss and bring the L2's new contents.
    l2_latency_min = 16;
    l2_latency_max = 24;
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int k = 0; k < NUM_CLIENTS; k++) begin
          lines.push_back(make_address(1400 + k, set, s));
          clients.push_back(k);
        end
      end
    end
    issue_list(clients, lines);
    drain(40000, "every way filled");
    foreach (lines[i]) begin
      change_line(line_of(lines[i]), cycle);
      clients[i] = (clients[i] + 1) % NUM_CLIENTS;
    end
    run_cycles(2);
    core_reset(20);
    issue_list(clients, lines);
    drain(40000, "every way after a core reset");
    expect_l2_requests(lines, 2, "line cached before a core reset");

    // Victim order. After a core reset the pointer is at way 0 and no way is
    // valid, so four misses to one set take ways 0 to 3 and every further
    // miss replaces the way that the pointer reaches.
    l2_defaults();
    core_reset(20);
    for (int i = 0; i < 8; i++) begin
      lines.delete();
      clients.delete();
      probes.delete();
      probe_clients.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        lines.push_back(make_address(1100 + i, 33, s));
        clients.push_back(0);
        for (int j = i - 3; j <= i; j++) begin
          if (i >= 4) begin
            probes.push_back(make_address(1100 + j, 33, s));
            probe_clients.push_back(1 + j % 3);
          end
        end
      end
      issue_list(clients, lines);
      drain(4000, "victim order");
      issue_list(probe_clients, probes);
      drain(4000, "victim order");
      expect_l2_requests(probes, 1, $sformatf("line still cached after miss %0d to a full set", i));
    end

    // A hit waiting behind other reads bars its way. WAY_MASK leaves only
    // that way to a miss that follows the hit, so the miss must wait until
    // the hit's beats have been read, or its fill would overwrite them. Each
    // round queues fifteen read jobs, so over sixteen rounds the hit's job
    // takes every place of the slice's read job queue.
    l2_latency_min = 1;
    l2_latency_max = 1;
    l2_shuffle     = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        for (int i = 0; i < REQ_CREDITS; i++) begin
          warm.push_back(make_address(1300 + k, 37 + i, s));
        end
      end
    end
    issue_warm(warm);
    for (int w = 0; w < NUM_WAYS; w++) begin
      lines.delete();
      clients.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        lines.push_back(make_address(1200 + w, 36, s));
        clients.push_back(w);
      end
      issue_list(clients, lines);
      drain(4000, "barred ways");
    end
    for (int round = 0; round < NUM_SLICES * 16; round++) begin
      int          s;
      int          w;
      logic [39:0] cached;
      s      = round / 16;
      w      = round % NUM_WAYS;
      cached = make_address(round % 16 < NUM_WAYS ? 1200 + w : 1210 + round % 16 - NUM_WAYS, 36, s);
      cfg_write(s, REG_WAY_MASK, 32'(1 << w));
      lines.delete();
      clients.delete();
      for (int k = 1; k < NUM_CLIENTS; k++) begin
        for (int i = 0; i < REQ_CREDITS; i++) begin
          lines.push_back(make_address(1300 + k, 37 + i, s));
          clients.push_back(k);
        end
      end
      lines.push_back(make_address(1300, 37, s));
      clients.push_back(0);
      issue_list(clients, lines);
      lines = '{cached, make_address(1210 + round % 16, 36, s)};
      clients = '{0, 0};
      issue_list(clients, lines, cycle + 12);
      drain(4000, "miss behind a hit to its only way");
      expect_l2_requests(lines, 1, "hit and a miss for its only way");
      if (round % 16 == 15) begin
        cfg_write(s, REG_WAY_MASK, 32'hF);
      end
    end
    l2_defaults();
  endtask

  // ===========================================================================
  // Test: every client streaming to one slice
  // ===========================================================================
  task automatic test_one_slice();
    logic [39:0] lines[NUM_CLIENTS][16];
    real         rate;

    for (int k = 0; k < NUM_CLIENTS; k++) begin
      for (int i = 0; i < 16; i++) begin
        lines[k][i] = make_address(700 + k, i, 2);
        void'(issue(k, lines[k][i]));
      end
    end
    drain(20000, "streaming misses to one slice");
    for (int n = 0; n < 260; n++) begin
      for (int k = 0; k < NUM_CLIENTS; k++) begin
        void'(issue(k, lines[k][(n + 4 * k) % 16]));
      end
    end
    run_cycles(200);
    measure_window(600, rate);
    $display("FIGURE one_slice_beats_per_cycle %0.3f", rate);
    drain(20000, "streaming hits to one slice");
  endtask

  // ===========================================================================
  // Test: stops starved of ring slots
  // ===========================================================================
  // One client reads lines of the two slices farthest from it in one
  // direction, so that its beats fill every slot of that direction from the
  // nearer of them on to the client. Each stop on that stretch then has to
  // inject through full slots: slices answer the client, client stops send a
  // request and the L2 stop sends a miss's credit and fill. Each of them must
  // get its flit onto the ring through the token while the stream goes on.
  task automatic starve_stretch(input int client, input bit counter_clockwise, input int tag_base);
    int          stop;
    int          hops;
    int          far_slice;
    int          near_slice;
    int          near_hops;
    int          target;
    int          last_streamed;
    int          victims[$];
    string       names[$];
    logic [39:0] stream_lines[$];
    logic [39:0] warm[$];
    logic [39:0] line;
    int          owners[$];
    logic [39:0] addresses[$];

    // Stream sources: the two slices that answer the client in this
    // direction over the most hops
    far_slice  = -1;
    near_slice = -1;
    for (int distance = 6; distance >= 1; distance--) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (hops_along(s, int'(STOP_CLIENT0) + client, counter_clockwise) == distance) begin
          if (far_slice < 0) begin
            far_slice = s;
          end else if (near_slice < 0) begin
            near_slice = s;
          end
        end
      end
    end
    near_hops = hops_along(near_slice, int'(STOP_CLIENT0) + client, counter_clockwise);
    for (int i = 0; i < 8; i++) begin
      stream_lines.push_back(make_address(tag_base + i, 50 + i, i % 2 == 0 ? far_slice : near_slice));
    end

    // Victims, every stop after the nearer source
    for (int position = 1; position < near_hops; position++) begin
      stop = -1;
      for (int candidate = 0; candidate < NUM_STOPS; candidate++) begin
        if (hops_along(candidate, int'(STOP_CLIENT0) + client, counter_clockwise) == position) begin
          stop = candidate;
        end
      end
      if (stop < NUM_SLICES) begin
        line = make_address(tag_base + 10, 60, stop);
        warm.push_back(line);
        owners.push_back(client);
        addresses.push_back(line);
        names.push_back($sformatf("slice %0d answering client %0d", stop, client));
      end else begin
        // The nearest slice in this direction from the stop
        target = -1;
        hops   = NUM_STOPS;
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (ring_direction(4'(stop), 4'(s)) == counter_clockwise && hops_along(stop, s, counter_clockwise) < hops) begin
            target = s;
            hops   = hops_along(stop, s, counter_clockwise);
          end
        end
        if (stop == int'(STOP_L2)) begin
          line = make_address(tag_base + 11, 61, target);
          owners.push_back((client + 1) % NUM_CLIENTS);
          names.push_back($sformatf("L2 stop filling slice %0d", target));
        end else begin
          line = make_address(tag_base + 12, 62, target);
          warm.push_back(line);
          owners.push_back(stop - int'(STOP_CLIENT0));
          names.push_back($sformatf("client %0d requesting from slice %0d", stop - int'(STOP_CLIENT0), target));
        end
        addresses.push_back(line);
      end
    end
    foreach (stream_lines[i]) begin
      warm.push_back(stream_lines[i]);
    end
    issue_warm(warm);

    // The stream, with the victims entered once it has filled the ring
    for (int n = 0; n < 100; n++) begin
      void'(issue(client, stream_lines[n % 8]));
    end
    foreach (addresses[i]) begin
      victims.push_back(issue(owners[i], addresses[i], cycle + 300));
    end
    for (int n = 100; n < 1200; n++) begin
      last_streamed = issue(client, stream_lines[n % 8]);
    end
    drain(40000, "stops starved of ring slots");
    foreach (victims[i]) begin
      $display("%s: answered %0d cycles after acceptance, %0d cycles before the stream ended",
               names[i], serial_done[victims[i]] - serial_accept[victims[i]],
               serial_accept[last_streamed] - serial_done[victims[i]]);
      if (serial_done[victims[i]] > serial_accept[last_streamed]) begin
        fail($sformatf("%s: served only after the stream ended", names[i]));
      end
    end
  endtask

  task automatic test_starve();
    l2_latency_min = 8;
    l2_latency_max = 8;
    starve_stretch(2, DIR_CW, 1600);
    starve_stretch(1, DIR_CCW, 1620);
    starve_stretch(0, DIR_CW, 1640);
    starve_stretch(0, DIR_CCW, 1660);
    starve_stretch(3, DIR_CW, 1680);
    starve_stretch(3, DIR_CCW, 1700);
    l2_defaults();
    test_hit_stream();
    oldest_keeps_entry();
  endtask

  // On each slice, with WAY_MASK leaving one way, a held miss keeps that way
  // pending in one set while seven held misses to other sets fill the MSHR
  // file. A miss to the pending set is then refused for both and becomes the
  // oldest listed miss. Once one held fill is released, it is refused for its
  // way alone while misses to other sets queue behind it, and it must keep
  // the freed entry. Released, the pending way lets it reach the L2 ahead of
  // every miss to another set that was refused after it.
  task automatic oldest_keeps_entry();
    logic [39:0] pending_line;
    logic [39:0] oldest_line;
    logic [39:0] held[7];
    logic [39:0] others[6];
    int          ahead;
    int          tag;

    l2_latency_min = 4;
    l2_latency_max = 4;
    l2_shuffle     = 1'b0;
    tag = 3400;
    for (int s = 0; s < NUM_SLICES; s++) begin
      cfg_write(s, REG_WAY_MASK, 32'h1);
      pending_line = make_address(tag, 33, s);
      oldest_line  = make_address(tag + 1, 33, s);
      l2_hold(pending_line);
      void'(issue(0, pending_line));
      foreach (held[i]) begin
        held[i] = make_address(tag + 2 + i, 34 + i, s);
        l2_hold(held[i]);
        void'(issue(i % 3, held[i]));
      end
      wait_l2_requests(pending_line, 1, 2000);
      foreach (held[i]) begin
        wait_l2_requests(held[i], 1, 2000);
      end

      // Oldest listed miss, then misses to other sets behind it
      void'(issue(3, oldest_line));
      run_cycles(40);
      foreach (others[i]) begin
        others[i] = make_address(tag + 9 + i, 44 + i, s);
        void'(issue(1 + i % 2, others[i]));
      end
      run_cycles(40);

      // One entry freed, the way still pending
      l2_release(held[0]);
      run_cycles(120);
      l2_release(pending_line);
      wait_l2_requests(oldest_line, 1, 2000);
      ahead = 0;
      foreach (others[i]) begin
        if (l2_requests_of(others[i]) != 0 &&
            l2_line_cycle[line_of(others[i])] < l2_line_cycle[line_of(oldest_line)]) begin
          ahead++;
        end
      end
      if (ahead != 0) begin
        fail($sformatf("slice %0d: %0d misses to other sets reached the L2 ahead of the oldest refused miss", s, ahead));
      end
      foreach (held[i]) begin
        l2_release(held[i]);
      end
      drain(8000, "oldest refused miss keeps its entry");
      cfg_write(s, REG_WAY_MASK, 32'hF);
      tag += 16;
    end
    l2_defaults();
  endtask

  // ===========================================================================
  // Test: a miss behind a stream of hits to its set
  // ===========================================================================
  // Waits of the miss from its acceptance to its L2 request and to its last beat
  localparam int HIT_STREAM_REQUEST_BOUND = 150;
  localparam int HIT_STREAM_DONE_BOUND    = 200;

  // The hits stop at the latest this long after the miss is due
  localparam int HIT_STREAM_LIMIT = 2000;

  // Clients hit the lines of one set in every cycle in which their port takes
  // a request, and 200 cycles in client 3 misses on the set, with WAY_MASK
  // leaving only the ways that the hit lines hold. Each hit read bars its way
  // until it leaves the data macro, so the miss can only be placed once the
  // hit reads ahead of it have drained. The hits go on until 200 cycles after
  // the miss's last beat, and those made after it must be answered too.
  task automatic hit_stream_case(input int slice, input int set, input logic [3:0] way_mask, input int lines,
                                 input int hitters, input int offset, input int tag,
                                 output int request_wait, output int done_wait);
    logic [39:0] hot[$];
    logic [39:0] miss;
    int          miss_serial;
    int          sent[NUM_CLIENTS];
    int          answered_after[NUM_CLIENTS];
    int          stream_serials[$];
    int          stream_clients[$];
    longint      start;
    longint      hits_end;
    bit          hits_checked;
    bit          starved;
    string       what;

    what = $sformatf("hit stream on slice %0d set %0d, WAY_MASK %h, %0d client(s) on %0d line(s), offset %0d",
                     slice, set, way_mask, hitters, lines, offset);
    request_wait = -1;
    done_wait    = -1;

    // Hit lines, one to each allowed way
    cfg_write(slice, REG_WAY_MASK, 32'(way_mask));
    for (int i = 0; i < lines; i++) begin
      hot.push_back(make_address(tag + i, set, slice));
      void'(issue(0, hot[i]));
    end
    drain(4000, what);
    miss = make_address(tag + lines, set, slice);

    // Stream, with the miss due 200 cycles in
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      sent[k]           = 0;
      answered_after[k] = 0;
    end
    start        = cycle;
    miss_serial  = issue(3, miss, start + 200 + longint'(offset));
    hits_end     = start + 200 + longint'(offset + HIT_STREAM_LIMIT);
    hits_checked = 1'b0;
    while (cycle < hits_end) begin
      for (int k = 0; k < hitters; k++) begin
        while (issue_queue[k].size() < 2) begin
          stream_serials.push_back(issue(k, hot[(sent[k] + k) % lines]));
          stream_clients.push_back(k);
          sent[k]++;
        end
      end
      @(posedge core_clk);
      if (!hits_checked && serial_accept.exists(miss_serial)) begin
        expect_l2_requests(hot, 1, {what, ", hit line before the miss"});
        hits_checked = 1'b1;
      end
      if (is_done(miss_serial) && serial_done[miss_serial] + 200 < hits_end) begin
        hits_end = serial_done[miss_serial] + 200;
      end
    end
    starved = !is_done(miss_serial);
    if (starved) begin
      fail($sformatf("%s: miss not answered in %0d cycles of hits (%0d L2 requests for it)",
                     what, HIT_STREAM_LIMIT, l2_requests_of(miss)));
    end
    drain(20000, what);
    if (!is_done(miss_serial)) begin
      return;
    end

    // Waits of the miss, which count for the worst figures even when the
    // miss was only served after the hits stopped
    if (l2_requests_of(miss) != 1) begin
      fail($sformatf("%s: miss made %0d L2 requests", what, l2_requests_of(miss)));
    end else begin
      request_wait = int'(l2_line_cycle[line_of(miss)] - serial_accept[miss_serial]);
    end
    done_wait = int'(serial_done[miss_serial] - serial_accept[miss_serial]);
    if (starved) begin
      $display("%s: L2 request after %0d cycles, last beat after %0d, both after the hits stopped",
               what, request_wait, done_wait);
      return;
    end
    if (request_wait > HIT_STREAM_REQUEST_BOUND) begin
      fail($sformatf("%s: miss reached the L2 %0d cycles after acceptance, bound %0d",
                     what, request_wait, HIT_STREAM_REQUEST_BOUND));
    end
    if (done_wait > HIT_STREAM_DONE_BOUND) begin
      fail($sformatf("%s: miss's last beat came %0d cycles after acceptance, bound %0d",
                     what, done_wait, HIT_STREAM_DONE_BOUND));
    end

    // Hits made after the miss's last beat
    foreach (stream_serials[i]) begin
      if (is_done(stream_serials[i]) && serial_accept[stream_serials[i]] > serial_done[miss_serial]) begin
        answered_after[stream_clients[i]]++;
      end
    end
    for (int k = 0; k < hitters; k++) begin
      if (answered_after[k] == 0) begin
        fail($sformatf("%s: client %0d had no hit accepted and answered after the miss's last beat", what, k));
      end
    end
    $display("%s: L2 request after %0d cycles, last beat after %0d, then %0d hits answered",
             what, request_wait, done_wait, answered_after.sum());
  endtask

  task automatic test_hit_stream();
    int         lines_of[4];
    int         hitters_of[4];
    int         offsets[4];
    int         worst_request[4];
    int         worst_done[4];
    int         request_wait;
    int         done_wait;
    int         tag;
    logic [3:0] one_way;
    logic [3:0] two_ways;

    lines_of   = '{1, 1, 1, 2};
    hitters_of = '{1, 2, 3, 3};
    offsets    = '{0, 1, 3, 6};
    worst_request = '{0, 0, 0, 0};
    worst_done    = '{0, 0, 0, 0};
    l2_latency_min = 2;
    l2_latency_max = 10;
    tag = 2600;
    for (int s = 0; s < NUM_SLICES; s++) begin
      one_way  = 4'h1 << (s % 4);
      two_ways = (4'h3 << (s % 4)) | (4'h3 >> (4 - s % 4));
      for (int c = 0; c < 4; c++) begin
        foreach (offsets[o]) begin
          hit_stream_case(s, 8 + 4 * c + o, lines_of[c] == 1 ? one_way : two_ways, lines_of[c], hitters_of[c],
                          offsets[o], tag, request_wait, done_wait);
          tag += 4;
          worst_request[c] = request_wait > worst_request[c] ? request_wait : worst_request[c];
          worst_done[c]    = done_wait > worst_done[c] ? done_wait : worst_done[c];
        end
      end
      cfg_write(s, REG_WAY_MASK, 32'hF);
    end
    request_wait = 0;
    done_wait    = 0;
    foreach (lines_of[c]) begin
      $display("hit stream of %0d client(s) on %0d line(s): miss reached the L2 within %0d cycles, last beat within %0d",
               hitters_of[c], lines_of[c], worst_request[c], worst_done[c]);
      request_wait = worst_request[c] > request_wait ? worst_request[c] : request_wait;
      done_wait    = worst_done[c] > done_wait ? worst_done[c] : done_wait;
    end
    $display("FIGURE hit_stream_miss_request_cycles %0d", request_wait);
    $display("FIGURE hit_stream_miss_done_cycles %0d", done_wait);
    l2_defaults();
  endtask

  // ===========================================================================
  // Test: each reset alone in mid-traffic
  // ===========================================================================
  bit          background_done;
  logic [31:0] background_data;
  bit          background_error;

  task automatic background_read(input int target, input logic [11:0] offset);
    background_done = 1'b0;
    fork
      begin
        cfg_access(1'b0, register_address(target, offset), '0, background_data, background_error);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic test_reset();
    logic [31:0] value;
    bit          error;
    cfg_frame_t  reply;
    bit          got;
    int          waited;
    int          first_after[NUM_CLIENTS];

    // Core reset with fills and a register read in flight
    l2_latency_min = 10;
    l2_latency_max = 90;
    random_traffic(160, 800);
    run_cycles(400);
    waited = 0;
    while (l2_pending.size() == 0 && waited < 2000) begin
      run_cycles(1);
      waited++;
    end
    if (l2_pending.size() == 0) begin
      fail("no fill in flight before the core reset");
    end
    background_read(3, REG_SLICE_INFO);
    run_cycles(6);
    link_seen_low        = 1'b0;
    client_keep_valid[0] = 1'b1;
    l2_junk_fill         = 1'b1;
    core_reset_left      = 400;
    run_cycles(20);
    for (int tag = 800; tag < 806; tag++) begin
      for (int set = 0; set < 3; set++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          change_line(line_of(make_address(tag, set, s)), cycle);
        end
      end
    end
    wait (background_done);
    if (!background_error && background_data !== slice_info(3)) begin
      fail($sformatf("read in flight at core reset returned %h", background_data));
    end
    cfg_access(1'b0, register_address(5, REG_CONTROL), '0, value, error);
    if (!error) begin
      fail("register access to a slice during core reset was not refused");
    end
    expect_read(NODE_TARGET, REG_NODE_STATUS, 32'h1, 32'h1);
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      void'(issue(k, make_address(810 + k, 5, (2 * k + 1) % NUM_SLICES)));
    end
    while (core_reset_left > 20) begin
      run_cycles(1);
    end
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      first_after[k] = issue_queue[k][0].serial;
    end
    while (core_reset_left > 0) begin
      run_cycles(1);
    end
    l2_junk_fill = 1'b0;
    run_cycles(1);
    background_read(6, REG_SLICE_INFO);
    run_cycles(12);
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      if (!serial_accept.exists(first_after[k]) || serial_accept[first_after[k]] - core_release > 9) begin
        fail($sformatf("client %0d request presented at the end of the core reset was not taken within eight cycles", k));
      end
    end
    client_keep_valid[0] = 1'b0;
    if (!link_seen_low) begin
      fail("l2_link_ready did not fall during the core reset");
    end
    random_traffic(80, 800);
    drain(40000, "traffic after core reset");
    wait (background_done);
    if (!background_error && background_data !== slice_info(6)) begin
      fail($sformatf("read after core reset returned %h", background_data));
    end
    expect_read(NODE_TARGET, REG_NODE_STATUS, 32'h0, 32'h3);

    // Register ring reset with nothing outstanding, then two reads in the
    // first two cycles after it: the second is refused, the first answered.
    random_traffic(40, 820);
    run_cycles(150);
    cfg_reset_left = 4;
    cfg_send(1'b0, register_address(2, REG_SLICE_INFO), '0);
    cfg_send(1'b0, register_address(NODE_TARGET, REG_NODE_ID), '0);
    cfg_wait_reply(reply, 400, got);
    if (!got || !reply.error || reply.address !== register_address(NODE_TARGET, REG_NODE_ID)) begin
      fail($sformatf("second read right after a register ring reset: reply %0d address %h error %b, expected a refusal",
                     got, reply.address, reply.error));
    end
    cfg_wait_reply(reply, 2000, got);
    if (!got || reply.error || reply.data !== slice_info(2)) begin
      fail($sformatf("read in the first cycle after a register ring reset: reply %0d error %b data %h, expected %h",
                     got, reply.error, reply.data, slice_info(2)));
    end
    drain(40000, "traffic across a register ring reset");

    // Register ring reset with a reply delayed by traffic
    for (int attempt = 0; attempt < 3; attempt++) begin
      random_traffic(40, 820);
      run_cycles(150);
      cfg_send(1'b0, register_address(attempt, REG_SLICE_INFO), '0);
      while (cfg_tx_queue.size() != 0) begin
        @(posedge cfg_clk);
      end
      repeat (attempt + 1) @(posedge cfg_clk);
      cfg_reset_left = 4;
      cfg_send(1'b0, register_address(7 - attempt, REG_SLICE_INFO), '0);
      repeat (4) @(posedge cfg_clk);
      cfg_wait_reply(reply, 2000, got);
      if (!got) begin
        fail("no reply to the first access after a register ring reset");
      end else if (reply.error || reply.data !== slice_info(7 - attempt)) begin
        fail($sformatf("first access after a register ring reset returned %h error %b, expected %h",
                       reply.data, reply.error, slice_info(7 - attempt)));
      end
      repeat (200) @(posedge cfg_clk);
      if (cfg_replies.size() != 0) begin
        fail("stale reply appeared after a register ring reset");
        cfg_replies.delete();
      end
      drain(40000, "traffic across a register ring reset");
    end
    expect_read(NODE_TARGET, REG_SCRATCH, 32'h0);

    // TAP reset in the middle of a scan
    random_traffic(60, 840);
    tap_logic_reset();
    tap_instruction(IR_BYPASS);
    fork
      begin
        logic [TAP_MAX-1:0] bypass_out;
        tap_dr(400, '1, bypass_out);
      end
      begin
        #(tck_period_ns * 37.3);
        trst_n = 1'b0;
      end
    join_any
    disable fork;
    @(negedge tck);
    tms = 1'b1;
    #(tck_period_ns * 2.1);
    @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b0);
    tap_check_idcode("first scan after TAP reset");
    tap_check_bypass();
    drain(40000, "traffic across a TAP reset");
    tap_logic_reset();
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] requests_then;
    bit          error;
    cfg_frame_t  reply;
    bit          got;
    logic [39:0] x;
    logic [39:0] y;

    // Node registers
    expect_read(NODE_TARGET, REG_NODE_ID, NODE_ID_VALUE);
    expect_refused(1'b1, NODE_TARGET, REG_NODE_ID, 32'h1234_5678);
    expect_read(NODE_TARGET, REG_NODE_ID, NODE_ID_VALUE);
    expect_read(NODE_TARGET, REG_SCRATCH, 32'h0);
    cfg_write(NODE_TARGET, REG_SCRATCH, 32'hA5A5_5A5A);
    expect_read(NODE_TARGET, REG_SCRATCH, 32'hA5A5_5A5A);
    cfg_write(NODE_TARGET, REG_SCRATCH, 32'hFFFF_FFFF);
    expect_read(NODE_TARGET, REG_SCRATCH, 32'hFFFF_FFFF);
    cfg_write(NODE_TARGET, REG_SCRATCH, 32'h0);
    expect_read(NODE_TARGET, REG_SCRATCH, 32'h0);
    expect_read(NODE_TARGET, REG_NODE_STATUS, 32'h0, 32'h3);
    expect_refused(1'b1, NODE_TARGET, REG_NODE_STATUS, 32'h3);
    expect_refused(1'b0, NODE_TARGET, 12'h00C);
    expect_refused(1'b1, NODE_TARGET, 12'h00C, 32'h1);
    expect_refused(1'b0, NODE_TARGET, 12'hFFC);
    for (int target = 9; target < 16; target++) begin
      expect_refused(1'b0, target, 12'h000);
      expect_refused(1'b1, target, 12'h004, 32'h1);
    end

    // A frame for a later node passes with its hop count lowered
    cfg_passed.delete();
    cfg_send(1'b1, 24'h03_8004, 32'hCAFE_0042);
    repeat (20) @(posedge cfg_clk);
    if (cfg_passed.size() != 1) begin
      fail($sformatf("a frame for a later node came out %0d times", cfg_passed.size()));
    end else if (cfg_passed[0].address !== 24'h02_8004 || cfg_passed[0].data !== 32'hCAFE_0042
                 || cfg_passed[0].write !== 1'b1) begin
      fail($sformatf("a frame for a later node came out as address %h data %h write %b",
                     cfg_passed[0].address, cfg_passed[0].data, cfg_passed[0].write));
    end
    if (cfg_replies.size() != 0) begin
      fail("the node replied to a frame for a later node");
      cfg_replies.delete();
    end
    cfg_passed.delete();

    // One access outstanding: a second one is refused at once
    cfg_send(1'b0, register_address(6, REG_SLICE_INFO), '0);
    cfg_send(1'b0, register_address(NODE_TARGET, REG_NODE_ID), '0);
    cfg_wait_reply(reply, 2000, got);
    if (!got || !reply.error) begin
      fail($sformatf("second access while one was outstanding was not refused first (reply %0d: error %b data %h)",
                     got, reply.error, reply.data));
    end
    cfg_wait_reply(reply, 2000, got);
    if (!got || reply.error || reply.data !== slice_info(6)) begin
      fail($sformatf("outstanding access did not complete after a refused second access (reply %0d: error %b data %h)",
                     got, reply.error, reply.data));
    end

    // Slice registers
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_read(s, REG_CONTROL, 32'h1, 32'h1);
      cfg_write(s, REG_CONTROL, 32'h0);
      expect_read(s, REG_CONTROL, 32'h0, 32'h1);
      cfg_write(s, REG_CONTROL, 32'h1);
      expect_read(s, REG_CONTROL, 32'h1, 32'h1);
      expect_read(s, REG_WAY_MASK, 32'hF, 32'hF);
      cfg_write(s, REG_WAY_MASK, 32'h5);
      expect_read(s, REG_WAY_MASK, 32'h5, 32'hF);
      expect_refused(1'b1, s, REG_WAY_MASK, 32'h0);
      expect_read(s, REG_WAY_MASK, 32'h5, 32'hF);
      cfg_write(s, REG_WAY_MASK, 32'hF);
      expect_read(s, REG_WAY_MASK, 32'hF, 32'hF);
      expect_read(s, REG_INVALIDATE, 32'h0);
      expect_read(s, REG_SLICE_INFO, slice_info(s));
      expect_refused(1'b1, s, REG_SLICE_INFO, 32'hFFFF_FFFF);
      expect_read(s, REG_SLICE_INFO, slice_info(s));
      for (int offset = 'h01C; offset <= 'h024; offset += 4) begin
        expect_refused(1'b0, s, 12'(offset));
        expect_refused(1'b1, s, 12'(offset), 32'h1);
      end
      expect_refused(1'b0, s, 12'hFFC);
      cfg_write(s, REG_HIT_COUNT, 32'h1234);
      cfg_write(s, REG_MISS_COUNT, 32'h1234);
      cfg_write(s, REG_MERGE_COUNT, 32'h1234);
      expect_read(s, REG_HIT_COUNT, 32'h0);
      expect_read(s, REG_MISS_COUNT, 32'h0);
      expect_read(s, REG_MERGE_COUNT, 32'h0);
    end

    // Counters follow a known sequence: two misses, three hits, one merge
    x = make_address(900, 3, 6);
    y = make_address(901, 3, 6);
    void'(issue(0, x));
    drain(4000, "counters");
    void'(issue(1, y));
    drain(4000, "counters");
    void'(issue(2, x));
    drain(4000, "counters");
    void'(issue(3, y));
    drain(4000, "counters");
    void'(issue(0, y));
    drain(4000, "counters");
    expect_read(6, REG_MISS_COUNT, 32'd2);
    expect_read(6, REG_HIT_COUNT, 32'd3);
    expect_read(6, REG_MERGE_COUNT, 32'd0);
    l2_latency_min = 60;
    l2_latency_max = 60;
    void'(issue(0, make_address(902, 3, 6), cycle + 2));
    void'(issue(1, make_address(902, 3, 6), cycle + 2));
    drain(4000, "counters");
    expect_read(6, REG_MISS_COUNT, 32'd3);
    expect_read(6, REG_MERGE_COUNT, 32'd1);
    l2_defaults();

    // Each counter is cleared by a write of its own address only
    cfg_read(6, REG_HIT_COUNT, value);
    cfg_write(6, REG_CONTROL, 32'h1);
    cfg_write(6, REG_WAY_MASK, 32'hF);
    cfg_write(6, REG_INVALIDATE, 32'h0);
    expect_refused(1'b1, 6, REG_WAY_MASK, 32'h0);
    expect_refused(1'b1, 6, REG_SLICE_INFO, 32'h0);
    expect_refused(1'b1, 6, 12'h01C, 32'h0);
    expect_read(6, REG_HIT_COUNT, value);
    expect_read(6, REG_MISS_COUNT, 32'd3);
    expect_read(6, REG_MERGE_COUNT, 32'd1);
    cfg_write(6, REG_HIT_COUNT, 32'h0);
    expect_read(6, REG_HIT_COUNT, 32'd0);
    expect_read(6, REG_MISS_COUNT, 32'd3);
    expect_read(6, REG_MERGE_COUNT, 32'd1);
    cfg_write(6, REG_MISS_COUNT, 32'h0);
    expect_read(6, REG_MISS_COUNT, 32'd0);
    expect_read(6, REG_MERGE_COUNT, 32'd1);
    cfg_write(6, REG_MERGE_COUNT, 32'h0);
    expect_read(6, REG_MERGE_COUNT, 32'd0);

    // CONTROL.enable low: every lookup misses and fills are not installed
    x = make_address(903, 4, 6);
    cfg_write(6, REG_CONTROL, 32'h0);
    requests_then = 32'(l2_requests_of(x));
    void'(issue(0, x));
    drain(4000, "cache disabled");
    void'(issue(1, x));
    drain(4000, "cache disabled");
    if (l2_requests_of(x) != int'(requests_then) + 2) begin
      fail($sformatf("with the slice disabled two reads made %0d L2 requests", l2_requests_of(x) - int'(requests_then)));
    end
    cfg_write(6, REG_CONTROL, 32'h1);
    void'(issue(2, x));
    drain(4000, "cache enabled");
    void'(issue(3, x));
    drain(4000, "cache enabled");
    if (l2_requests_of(x) != int'(requests_then) + 3) begin
      fail($sformatf("after the slice was enabled again two reads made %0d L2 requests, expected 1",
                     l2_requests_of(x) - int'(requests_then) - 2));
    end

    // WAY_MASK with one way: two lines of one set evict each other
    cfg_write(4, REG_WAY_MASK, 32'h1);
    x = make_address(910, 8, 4);
    y = make_address(911, 8, 4);
    void'(issue(0, x));
    drain(4000, "way mask");
    void'(issue(0, y));
    drain(4000, "way mask");
    void'(issue(0, x));
    drain(4000, "way mask");
    if (l2_requests_of(x) != 2) begin
      fail("with one way allowed, a line survived a second line of its set");
    end
    cfg_write(4, REG_WAY_MASK, 32'hF);

    // INVALIDATE empties the slice
    void'(issue(1, y));
    drain(4000, "invalidate");
    invalidate_slice(4);
    void'(issue(1, y));
    drain(4000, "invalidate");
    if (l2_requests_of(y) != 3) begin
      fail("a line stayed valid through invalidate-all");
    end

    reply_direction(0, 0);
    reply_direction(2, 7);
  endtask

  // A slice's register reply takes the shorter way to the L2 stop, and a
  // client streams hits from that slice, one every four cycles, whose beats
  // leave in the other direction, while the slice's registers are read. From
  // S0 the replies go clockwise and C0's beats counter-clockwise; from S7 the
  // replies go counter-clockwise and C2's beats clockwise. No hit may lose a
  // cycle to a reply: each keeps the specified latency and four beats in
  // consecutive cycles.
  task automatic reply_direction(input int client, input int slice);
    localparam int HITS = 240;
    logic [39:0] lines[4];
    logic [39:0] warm[$];
    int          serials[$];
    int          reads;
    int          late;
    longint      start;

    foreach (lines[i]) begin
      lines[i] = make_address(920, 20 + i, slice);
      warm.push_back(lines[i]);
    end
    issue_warm(warm);

    start = cycle + 10;
    for (int n = 0; n < HITS; n++) begin
      serials.push_back(issue(client, lines[n % 4], start + 4 * n));
    end
    run_cycles(40);
    reads = 0;
    while (!is_done(serials[HITS - 30]) && reads < 40) begin
      expect_read(slice, REG_SLICE_INFO, slice_info(slice));
      reads++;
    end
    drain(4000, "hits beside register replies");

    late = 0;
    foreach (serials[n]) begin
      if (n > 0 && serial_accept[serials[n]] - serial_accept[serials[n - 1]] != 4) begin
        fail($sformatf("hits from client %0d issued four cycles apart were accepted %0d cycles apart",
                       client, serial_accept[serials[n]] - serial_accept[serials[n - 1]]));
      end
      if (latency_of(serials[n]) != planned_hit_latency(client, slice)
          || serial_done[serials[n]] - serial_first[serials[n]] != 3) begin
        late++;
        if (late <= 5) begin
          fail($sformatf("hit %0d of client %0d from slice %0d beside register replies: first beat after %0d cycles (specified %0d), last beat %0d cycles later",
                         n, client, slice, latency_of(serials[n]), planned_hit_latency(client, slice),
                         serial_done[serials[n]] - serial_first[serials[n]]));
        end
      end
    end
    $display("hits of client %0d beside register replies of slice %0d: %0d hits, %0d register reads, %0d hits late",
             client, slice, HITS, reads, late);
  endtask

  // ===========================================================================
  // Test-mode setup sequence
  // ===========================================================================
  // The routed netlist runs take their test steps from the test-mode setup
  // sequence, which make turns into sequence_* tasks.
`ifdef TEST_SEQUENCE
  `include "sequence_player.svh"
  `include "test_setup.svh"
`endif

  // ===========================================================================
  // Test: memory BIST from the TAP
  // ===========================================================================
  // Run-Test/Idle cycles that put the next Capture-DR a given number of
  // core cycles after the last Update-DR
  function automatic int idle_for_core_cycles(input int core_cycles);
    return int'(real'(core_cycles) * core_period_ns / tck_period_ns + 0.5) - 3;
  endfunction

  task automatic mbist_start();
    logic [TAP_MAX-1:0] shift_in;
    logic [TAP_MAX-1:0] shift_out;
    shift_in = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      shift_in[(NUM_SLICES - 1 - s) * MBIST_BITS] = 1'b1;
    end
    tap_dr(NUM_SLICES * MBIST_BITS + 1, shift_in, shift_out);
  endtask

  typedef logic [MBIST_BITS-1:0] mbist_status_t [NUM_SLICES];

  // Reads every slice's MBIST data register, shifting in zeros so that the
  // update starts nothing, and lists the macros whose fail flag is set.
  task automatic mbist_expect_each(input mbist_status_t expected, input string when, output string flagged);
    logic [TAP_MAX-1:0]    shift_out;
    logic [MBIST_BITS-1:0] status;
    tap_dr(NUM_SLICES * MBIST_BITS + 1, '0, shift_out);
    flagged = "";
    for (int s = 0; s < NUM_SLICES; s++) begin
      status = shift_out[(NUM_SLICES - 1 - s) * MBIST_BITS +: MBIST_BITS];
      $display("slice %0d BIST status %s: done %b busy %b fail flags %b", s, when, status[0], status[1], status[9:2]);
      if (status !== expected[s]) begin
        fail($sformatf("slice %0d BIST %s: done %b busy %b fail flags %b, expected done %b busy %b fail flags %b",
                       s, when, status[0], status[1], status[9:2], expected[s][0], expected[s][1], expected[s][9:2]));
      end
      for (int m = 0; m < 8; m++) begin
        if (status[2 + m] === 1'b0) begin
          continue;
        end
        if (flagged != "") begin
          flagged = {flagged, ", "};
        end
        flagged = {flagged, $sformatf("slice %0d macro %0d", s, m)};
      end
    end
    if (flagged == "") begin
      flagged = "none";
    end
  endtask

  task automatic mbist_expect(input logic [MBIST_BITS-1:0] expected, input string when);
    mbist_status_t each;
    string         flagged;
    for (int s = 0; s < NUM_SLICES; s++) begin
      each[s] = expected;
    end
    mbist_expect_each(each, when, flagged);
  endtask

  task automatic test_mbist();
    localparam logic [MBIST_BITS-1:0] RUNNING = 10'b00_0000_0010;
    localparam logic [MBIST_BITS-1:0] PASSED  = 10'b00_0000_0001;
    localparam logic [MBIST_BITS-1:0] FAILED  = 10'b11_1111_1101;
    mbist_status_t faulty_run;
    string         fault_path;
    string         fault_scope;
    string         flagged;
    int            fault_slice;
    int            fault_macro;
    bit            one_macro;

    random_traffic(40, 860);
    drain(20000, "traffic before BIST");

    rsp_quiet = 1'b1;
    l2_quiet  = 1'b1;
`ifdef TEST_SEQUENCE
    sequence_mbist();
`endif
    tap_logic_reset();
    tap_check_idcode("IDCODE after TAP reset");
    tap_check_wrapper_bypass("after the TAP reset");
    set_wrapper_instruction(WIR_MBIST);
    tap_instruction(IR_WDR_SCAN);

    // March C- takes ten operations on each of 256 words, so every
    // controller is still busy 2,400 cycles after the start and done
    // 2,670 cycles after it.
    mbist_start();
    tap_idle(idle_for_core_cycles(2400));
    mbist_expect(RUNNING, "2,400 cycles after the start");
    tap_idle(40);
    tck_align(1'b0);
    mbist_expect(PASSED, "at the end");

    // done stays set, read again an odd number of core cycles later, so
    // that a flag which toggles shows in one of the two reads
    tap_idle(3);
    tck_align(1'b1);
    mbist_expect(PASSED, "read again");

    // A second run must also be done in time.
    mbist_start();
    tap_idle(idle_for_core_cycles(2670));
    tck_align(1'b0);
    mbist_expect(PASSED, "2,670 cycles after a second start");
    tap_idle(5);
    tck_align(1'b1);
    mbist_expect(PASSED, "after the second run");

    // A coupling fault that only down(r0,w1) finds: a rise of one word sets
    // the word below it. It is put into every macro, which must all fail, or
    // with +macro_fault into one macro, whose flag alone must be set. That
    // run is told the macro's slice and number separately
    // (+macro_fault_slice, +macro_fault_index), so a fault planted in the
    // wrong copy fails.
    one_macro = $value$plusargs("macro_fault=%s", fault_path);
    for (int s = 0; s < NUM_SLICES; s++) begin
      faulty_run[s] = one_macro ? PASSED : FAILED;
    end
    fault_scope = "every macro";
    if (one_macro) begin
      fault_scope = "one macro";
      fault_slice = -1;
      fault_macro = -1;
      void'($value$plusargs("macro_fault_slice=%d", fault_slice));
      void'($value$plusargs("macro_fault_index=%d", fault_macro));
      if (fault_slice < 0 || fault_slice >= NUM_SLICES || fault_macro < 0 || fault_macro >= 8) begin
        fail("+macro_fault needs +macro_fault_slice=0..7 and +macro_fault_index=0..7");
      end else begin
        faulty_run[fault_slice][2 + fault_macro] = 1'b1;
      end
      if (fakeram_256x128_faults::selected + fakeram7_64x28_faults::selected != 1) begin
        fail($sformatf("+macro_fault=%s matches %0d macros, not one", fault_path,
                       fakeram_256x128_faults::selected + fakeram7_64x28_faults::selected));
      end
    end
    fakeram_256x128_faults::aggressor = 8'h81;
    fakeram_256x128_faults::victim    = 8'h80;
    fakeram_256x128_faults::coupling  = 1'b1;
    fakeram7_64x28_faults::aggressor  = 6'd33;
    fakeram7_64x28_faults::victim     = 6'd32;
    fakeram7_64x28_faults::coupling   = 1'b1;
    mbist_start();
    tap_idle(idle_for_core_cycles(2670));
    tck_align(1'b0);
    mbist_expect_each(faulty_run, {"with a coupling fault in ", fault_scope}, flagged);
    if (one_macro) begin
      $display("BIST fail flags with a coupling fault in one macro: %s", flagged);
    end
    fakeram_256x128_faults::coupling = 1'b0;
    fakeram7_64x28_faults::coupling  = 1'b0;

    // The flags hold with the faults gone
    tap_idle(3);
    tck_align(1'b1);
    mbist_expect_each(faulty_run, "read again after the faulty run", flagged);

    tap_logic_reset();
    tap_check_wrapper_bypass("after the BIST");
    tap_logic_reset();
    core_reset(20);
    rsp_quiet = 1'b0;
    l2_quiet  = 1'b0;
    random_traffic(120, 860);
    drain(40000, "traffic after BIST");
  endtask

  // ===========================================================================
  // Test: interconnect test from the TAP
  // ===========================================================================
  // Slices in WS_EXTEST hold 636 bits of the serial path and the others one.
  bit in_extest[NUM_SLICES];

  // Upstream slice of each slice input and the hops between, filled once
  int link_source[NUM_SLICES][2];
  int link_hops[NUM_SLICES][2];

  task automatic fill_link_tables();
    for (int i = 0; i < 2 * NUM_SLICES; i++) begin
      link_source[i / 2][i % 2] = upstream_slice(i / 2, 1'(i % 2));
      link_hops[i / 2][i % 2]   = upstream_hops(i / 2, 1'(i % 2));
    end
  endtask

  // Results of each slice input. A capture of an all-zeros pattern holds the
  // upstream output's signature, and one of all ones its complement, which
  // is kept inverted beside it.
  int                input_bits[NUM_SLICES][2];
  int                input_mismatches[NUM_SLICES][2];
  logic [LINK_W-1:0] input_signature[NUM_SLICES][2][2];
  bit                signature_read[NUM_SLICES][2][2];

  function automatic string stop_name(input int stop);
    if (stop < NUM_SLICES) begin
      return $sformatf("S%0d", stop);
    end
    if (stop == int'(STOP_L2)) begin
      return "L2";
    end
    return $sformatf("C%0d", stop - int'(STOP_CLIENT0));
  endfunction

  function automatic string output_name(input int slice, input int direction);
    return $sformatf("S%0d %0s", slice, direction == 0 ? "cw" : "ccw");
  endfunction

  // Every inter-partition link, named by the signature that its capture
  // carries. A link through a top stop shares its capture with the link on
  // the other side of that stop, so a fault on either fails both.
  task automatic report_links();
    int                position;
    int                source;
    int                hops;
    int                from_stop;
    int                to_stop;
    int                distance;
    int                best_distance;
    int                links;
    int                failed;
    string             carried;
    string             verdict;
    logic [LINK_W-1:0] signature;
    logic [LINK_W-1:0] captured;
    logic [LINK_W-1:0] differ;
    links  = 0;
    failed = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int direction = 0; direction < 2; direction++) begin
        source = link_source[s][direction];
        hops   = link_hops[s][direction];
        if (!in_extest[s] || !in_extest[source]) begin
          continue;
        end

        // Nearest output signature, a bit off where either capture differs
        carried       = "no signature captured";
        best_distance = LINK_W + 1;
        captured      = signature_read[s][direction][0] ? input_signature[s][direction][0] :
                                                          input_signature[s][direction][1];
        if (signature_read[s][direction][0] || signature_read[s][direction][1]) begin
          for (int t = 0; t < NUM_SLICES; t++) begin
            for (int e = 0; e < 2; e++) begin
              for (int b = 0; b < LINK_W; b++) begin
                signature[b] = link_signature(t, e, b);
              end
              differ = '0;
              for (int polarity = 0; polarity < 2; polarity++) begin
                if (signature_read[s][direction][polarity]) begin
                  differ = differ | (signature ^ input_signature[s][direction][polarity]);
                end
              end
              distance = $countones(differ);
              if (distance < best_distance) begin
                best_distance = distance;
                carried = $sformatf("signature %s (%h, %0d bits off)", output_name(t, e), captured, distance);
              end
            end
          end
        end else begin
          fail($sformatf("%s input of slice %0d: no signature captured", direction == 0 ? "cw" : "ccw", s));
        end
        verdict = input_mismatches[s][direction] == 0 && best_distance <= LINK_W ? "pass" : "FAIL";

        // Links along the capture, from the source
        position = int'(ring_position(4'(s)));
        for (int k = hops; k > 0; k--) begin
          from_stop = stop_at(direction == 0 ? (position - k + NUM_STOPS) % NUM_STOPS : (position + k) % NUM_STOPS);
          to_stop   = stop_at(direction == 0 ? (position - k + 1 + NUM_STOPS) % NUM_STOPS :
                                               (position + k - 1) % NUM_STOPS);
          if (from_stop >= NUM_SLICES && to_stop >= NUM_SLICES) begin
            continue;
          end
          links++;
          if (verdict != "pass") begin
            failed++;
          end
          $display("interconnect link %s to %s %0s: captured by S%0d from %s, %s, %0d of %0d bits differ, %s",
                   stop_name(from_stop), stop_name(to_stop), direction == 0 ? "cw" : "ccw", s,
                   output_name(source, direction), carried, input_mismatches[s][direction], input_bits[s][direction],
                   verdict);
        end
      end
    end
    $display("interconnect links: %0d tested, %0d pass, %0d fail", links, links - failed, failed);
  endtask

  function automatic int wbr_position(input int slice, input int position);
    int offset;
    offset = 0;
    for (int t = NUM_SLICES - 1; t > slice; t--) begin
      offset += in_extest[t] ? WBR_BITS : 1;
    end
    return offset + position;
  endfunction

  task automatic set_all_wrappers(input logic [2:0] instruction);
    logic [TAP_MAX-1:0] shift_in;
    logic [TAP_MAX-1:0] shift_out;
    logic [2:0]         code;
    tap_instruction(IR_WIR_SCAN);
    shift_in = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      code = in_extest[s] ? instruction : WIR_WBYPASS;
      for (int i = 0; i < WIR_BITS; i++) begin
        shift_in[(NUM_SLICES - 1 - s) * WIR_BITS + i] = code[i];
      end
    end
    tap_dr(NUM_SLICES * WIR_BITS + 1, shift_in, shift_out);
  endtask

  function automatic void put_pattern(inout logic [TAP_MAX-1:0] shift_in, input int pattern);
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!in_extest[s]) begin
        continue;
      end
      for (int b = 0; b < LINK_W; b++) begin
        shift_in[wbr_position(s, WBR_CW_OUT + b)]  = xtest_bit(pattern, s, 0, b);
        shift_in[wbr_position(s, WBR_CCW_OUT + b)] = xtest_bit(pattern, s, 1, b);
      end
    end
  endfunction

  // Input cells of every slice in WS_EXTEST against what their upstream
  // slice drove, on every link or only on links without a top stop
  task automatic check_inputs(input logic [TAP_MAX-1:0] shift_out, input int pattern, input bit zeros,
                              input bit direct_only, input string what, inout int mismatches, inout int checked);
    int source;
    int wbr_cell;
    bit expected;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!in_extest[s]) begin
        continue;
      end
      for (int direction = 0; direction < 2; direction++) begin
        source = link_source[s][direction];
        if (!in_extest[source] || (direct_only && link_hops[s][direction] != 1)) begin
          continue;
        end
        for (int b = 0; b < LINK_W; b++) begin
          expected = zeros ? 1'b0 : xtest_bit(pattern, source, direction, b);
          wbr_cell = (direction == 0 ? WBR_CW_IN : WBR_CCW_IN) + b;
          checked++;
          input_bits[s][direction]++;
          if (!zeros && pattern <= 2) begin
            input_signature[s][direction][pattern == 1][b] = shift_out[wbr_position(s, wbr_cell)] ^ (pattern == 1);
            signature_read[s][direction][pattern == 1]     = 1'b1;
          end
          if (shift_out[wbr_position(s, wbr_cell)] !== expected) begin
            mismatches++;
            input_mismatches[s][direction]++;
            if (mismatches <= 10) begin
              fail($sformatf("%s: slice %0d %0s input bit %0d from slice %0d (%0d hops) captured %b, expected %b",
                             what, s, direction == 0 ? "cw" : "ccw", b, source, link_hops[s][direction],
                             shift_out[wbr_position(s, wbr_cell)], expected));
            end
          end
        end
      end
    end
  endtask

  task automatic test_extest();
    logic [TAP_MAX-1:0] shift_in;
    logic [TAP_MAX-1:0] shift_out;
    int  sequence_of[$];
    int  length;
    int  patterns;
    int  mismatches;
    int  wbr_cell;
    int  checked;
    bit  expected;
    bit  pair;

    // The full test puts every slice in WS_EXTEST and applies the specified
    // patterns. The short one tests the two three-hop paths between S6 and S7
    // through C3 and the L2 stop, with all ones and both alternating patterns.
    pair = $test$plusargs("xtest_pair");
    for (int s = 0; s < NUM_SLICES; s++) begin
      in_extest[s] = !pair || s >= 6;
    end
    if (pair) begin
      sequence_of = '{1, 3, 4};
    end else begin
      for (int pattern = 0; pattern < XTEST_PATTERNS; pattern++) begin
        sequence_of.push_back(pattern);
      end
    end
    length = 1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      length += in_extest[s] ? WBR_BITS : 1;
    end
    fill_link_tables();

    random_traffic(40, 880);
    drain(20000, "traffic before the interconnect test");

    rsp_quiet = 1'b1;
    l2_quiet  = 1'b1;
    mismatches = 0;
    checked    = 0;
    patterns   = 0;
`ifdef TEST_SEQUENCE
    sequence_extest();
    patterns   = sequence_link_scans;
    checked    = sequence_link_bits;
    mismatches = sequence_link_mismatches;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int direction = 0; direction < 2; direction++) begin
        input_bits[s][direction]       += sequence_input_bits[s][direction];
        input_mismatches[s][direction] += sequence_input_mismatches[s][direction];
      end
    end

    // The sequence's patterns are the same on every link, so two of the
    // bench's own follow, each link's signature and its complement, to show
    // a link captured from the wrong place.
    sequence_of = '{0, 1};
`endif
    patterns += sequence_of.size();
    tap_logic_reset();
    set_all_wrappers(WIR_EXTEST);
    tap_instruction(IR_XTEST);

    // Each scan shifts the previous pattern's captures out as the next goes
    // in. The last one leaves a pattern in the output cells for the check
    // after the TAP reset below.
    for (int step = 0; step <= sequence_of.size(); step++) begin
      shift_in = '0;
      put_pattern(shift_in, step < sequence_of.size() ? sequence_of[step] : PATTERN_PARTING);
      tap_dr(length, shift_in, shift_out);
      if (step == 0) begin
        continue;
      end
      check_inputs(shift_out, sequence_of[step - 1], 1'b0, 1'b0,
                   $sformatf("pattern %0d", sequence_of[step - 1]), mismatches, checked);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (!in_extest[s]) begin
          continue;
        end
        for (int direction = 0; direction < 2; direction++) begin
          for (int b = 0; b < LINK_W; b++) begin
            expected = xtest_bit(sequence_of[step - 1], s, direction, b);
            wbr_cell = (direction == 0 ? WBR_CW_OUT : WBR_CCW_OUT) + b;
            if (shift_out[wbr_position(s, wbr_cell)] !== expected) begin
              mismatches++;
              if (mismatches <= 10) begin
                fail($sformatf("pattern %0d: slice %0d %0s output cell %0d came back as %b",
                               sequence_of[step - 1], s, direction == 0 ? "cw" : "ccw", b,
                               shift_out[wbr_position(s, wbr_cell)]));
              end
            end
          end
        end
      end
    end

    // A TAP reset clears the update stages, and only an update loads them
    // again. On links without a top stop, which WDR_SCAN captures directly,
    // the first capture must see zeros and the next one the pattern that
    // the Update-DR between them loaded.
    if (!pair) begin
      tap_logic_reset();
      set_all_wrappers(WIR_EXTEST);
      tap_instruction(IR_WDR_SCAN);
      shift_in = '0;
      put_pattern(shift_in, PATTERN_STATIC);
      tap_dr(length, shift_in, shift_out);
      check_inputs(shift_out, 0, 1'b1, 1'b1, "capture after a TAP reset", mismatches, checked);

      // The core is held in reset from here to the end of the test, so the
      // output cells capture empty ring registers with no token.
      core_reset_left = 1000000;
      run_cycles(20);
      tap_dr(length, '0, shift_out);
      check_inputs(shift_out, PATTERN_STATIC, 1'b0, 1'b1, "capture after updatewr", mismatches, checked);
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int b = 0; b < 2 * LINK_W; b++) begin
          checked++;
          if (shift_out[wbr_position(s, WBR_CW_OUT + b)] !== 1'b0) begin
            mismatches++;
            if (mismatches <= 10) begin
              fail($sformatf("capture in core reset: slice %0d %0s output cell %0d captured %b, expected an empty slot",
                             s, b < LINK_W ? "cw" : "ccw", b % LINK_W, shift_out[wbr_position(s, WBR_CW_OUT + b)]));
            end
          end
        end
      end
    end
    $display("interconnect test: %0d patterns, %0d captured link bits checked, %0d mismatches",
             patterns, checked, mismatches);
    report_links();

    // Leave the test, reset the core and run functional traffic
    tap_logic_reset();
    core_reset(20);
    rsp_quiet = 1'b0;
    l2_quiet  = 1'b0;
    random_traffic(120, 880);
    drain(40000, "traffic after the interconnect test");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int    seed;
    string name;

    errors          = 0;
    cycle           = 0;
    cycle_limit     = 400000;
    stall_limit     = 6000;
    last_progress   = 0;
    next_serial     = 0;
    beats_total     = 0;
    accepted_total  = 0;
    completed_total = 0;
    core_reset_left = 0;
    core_release    = 0;
    core_reset_start = 0;
    l2_junk_fill    = 1'b0;
    cfg_reset_left  = 0;
    link_was_up     = 1'b0;
    rsp_quiet       = 1'b0;
    l2_quiet        = 1'b0;
    l2_credits      = 0;
    l2_request_total = 0;
    for (int k = 0; k < NUM_CLIENTS; k++) begin
      presenting[k]   = 1'b0;
      client_keep_valid[k] = 1'b0;
      next_id[k]      = 8'(16 * k);
      outstanding[k]  = 0;
      client_beats[k] = 0;
      for (int i = 0; i < 256; i++) begin
        busy[k][i] = 1'b0;
      end
    end
    l2_defaults();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_random = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    l2_random   = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "extest" && !$test$plusargs("xtest_pair")) begin
      cycle_limit = 1000000;
`ifdef TEST_SEQUENCE
      cycle_limit = 1500000;
`endif
    end
    void'($value$plusargs("cycles=%d", cycle_limit));
    $display("test %s, seed %0d", test_name, seed);

    // Reset every domain, the core last
`ifdef TEST_SEQUENCE
    sequence_function();
`else
    trst_n          = 1'b0;
    core_reset_left = 30;
    cfg_reset_left  = 8;
    #100.0;
    trst_n = 1'b1;
    tap_logic_reset();
    core_reset(20);
`endif
    repeat (4) @(posedge cfg_clk);

    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "merge":     test_merge();
      "mshr":      test_mshr();
      "refill":    test_refill();
      "one_slice": test_one_slice();
      "ways":      test_ways();
      "starve":    test_starve();
      "reset":     test_reset();
      "registers": test_registers();
      "mbist":     test_mbist();
      "extest":    test_extest();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    drain(40000, "end of test");
    repeat (50) @(posedge cfg_clk);
    if (cfg_replies.size() != 0) begin
      fail($sformatf("%0d register ring replies with no access", cfg_replies.size()));
    end
    $display("requests %0d accepted, %0d answered, %0d beats, %0d L2 requests",
             accepted_total, completed_total, beats_total, l2_request_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
