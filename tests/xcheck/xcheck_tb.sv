// ============================================================================
// xcheck_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps
module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int TAP_RESET_CYCLES  = 10;
  localparam int CHECKED_CYCLES    = 400;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The three clocks are asynchronous, so they start out of phase.
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic tck      = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  initial begin
    #1.93;
    forever #10 tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic trst_n     = 1'b1;

  wire         tdo;
  wire  [71:0] scan_out;

  wire          client0_req_ready, client1_req_ready, client2_req_ready, client3_req_ready;
  wire          client0_rsp_valid, client1_rsp_valid, client2_rsp_valid, client3_rsp_valid;
  wire  [7:0]   client0_rsp_id, client1_rsp_id, client2_rsp_id, client3_rsp_id;
  wire  [1:0]   client0_rsp_beat, client1_rsp_beat, client2_rsp_beat, client3_rsp_beat;
  wire  [127:0] client0_rsp_data, client1_rsp_data, client2_rsp_data, client3_rsp_data;

  wire          l2_req_valid;
  wire  [33:0]  l2_req_line;
  wire  [7:0]   l2_req_tag;
  wire          l2_fill_credit;
  wire          l2_link_ready;

  wire          cfg_out_valid;
  wire          cfg_out_reply;
  wire          cfg_out_write;
  wire          cfg_out_error;
  wire  [23:0]  cfg_out_addr;
  wire  [31:0]  cfg_out_data;

  // tms stays high, so the TAP rests in Test-Logic-Reset once trst_n is released
  ischia_tl15 dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .tck               (tck),
    .tms               (1'b1),
    .tdi               (1'b0),
    .tdo               (tdo),
    .trst_n            (trst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (72'd0),
    .scan_out          (scan_out),

    .client0_req_valid (1'b0),
    .client0_req_ready (client0_req_ready),
    .client0_req_addr  (40'd0),
    .client0_req_id    (8'd0),
    .client0_rsp_valid (client0_rsp_valid),
    .client0_rsp_id    (client0_rsp_id),
    .client0_rsp_beat  (client0_rsp_beat),
    .client0_rsp_data  (client0_rsp_data),

    .client1_req_valid (1'b0),
    .client1_req_ready (client1_req_ready),
    .client1_req_addr  (40'd0),
    .client1_req_id    (8'd0),
    .client1_rsp_valid (client1_rsp_valid),
    .client1_rsp_id    (client1_rsp_id),
    .client1_rsp_beat  (client1_rsp_beat),
    .client1_rsp_data  (client1_rsp_data),

    .client2_req_valid (1'b0),
    .client2_req_ready (client2_req_ready),
    .client2_req_addr  (40'd0),
    .client2_req_id    (8'd0),
    .client2_rsp_valid (client2_rsp_valid),
    .client2_rsp_id    (client2_rsp_id),
    .client2_rsp_beat  (client2_rsp_beat),
    .client2_rsp_data  (client2_rsp_data),

    .client3_req_valid (1'b0),
    .client3_req_ready (client3_req_ready),
    .client3_req_addr  (40'd0),
    .client3_req_id    (8'd0),
    .client3_rsp_valid (client3_rsp_valid),
    .client3_rsp_id    (client3_rsp_id),
    .client3_rsp_beat  (client3_rsp_beat),
    .client3_rsp_data  (client3_rsp_data),

    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (1'b0),
    .l2_req_line       (l2_req_line),
    .l2_req_tag        (l2_req_tag),
    .l2_fill_valid     (1'b0),
    .l2_fill_tag       (8'd0),
    .l2_fill_beat      (2'd0),
    .l2_fill_data      (128'd0),
    .l2_fill_credit    (l2_fill_credit),
    .l2_link_ready     (l2_link_ready),

    .cfg_in_valid      (1'b0),
    .cfg_in_reply      (1'b0),
    .cfg_in_write      (1'b0),
    .cfg_in_error      (1'b0),
    .cfg_in_addr       (24'd0),
    .cfg_in_data       (32'd0),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_reply     (cfg_out_reply),
    .cfg_out_write     (cfg_out_write),
    .cfg_out_error     (cfg_out_error),
    .cfg_out_addr      (cfg_out_addr),
    .cfg_out_data      (cfg_out_data)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  localparam int CONTROLS = 13;

  wire [CONTROLS-1:0] controls = {
    client0_req_ready, client1_req_ready, client2_req_ready, client3_req_ready,
    client0_rsp_valid, client1_rsp_valid, client2_rsp_valid, client3_rsp_valid,
    l2_req_valid, l2_fill_credit, l2_link_ready, cfg_out_valid, tdo
  };

  string names [CONTROLS] = '{
    "client0_req_ready", "client1_req_ready", "client2_req_ready", "client3_req_ready",
    "client0_rsp_valid", "client1_rsp_valid", "client2_rsp_valid", "client3_rsp_valid",
    "l2_req_valid", "l2_fill_credit", "l2_link_ready", "cfg_out_valid", "tdo"
  };

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The synchronous resets are low from time 0. trst_n falls just after
  // time 0, so that the TAP's asynchronous reset sees an edge, and is
  // released after ten core_clk cycles while tck is low. The TAP then rests in
  // Test-Logic-Reset and holds the wrappers in reset, which must reach the
  // slices before the core reset ends.
  initial begin
    #0.1;
    trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    trst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // From the release of the last reset, every control output is sampled in
  // the middle of each core_clk cycle for CHECKED_CYCLES cycles.
  int unknown_cycles [CONTROLS];
  int first_unknown  [CONTROLS];
  int failures;

  initial begin
    wait (core_rst_n && cfg_rst_n && trst_n);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS-1-index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $error("%s unknown in %0d of %0d cycles after reset, first in cycle %0d",
               names[index], unknown_cycles[index], CHECKED_CYCLES, first_unknown[index]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "xcheck: FAIL, %0d control outputs unknown after reset", failures);
    end
    $display("xcheck: PASS, %0d control outputs known in all %0d cycles after reset", CONTROLS, CHECKED_CYCLES);
    $finish;
  end

  // A run that never reaches its end has failed
  initial begin
    #5000;
    $fatal(1, "xcheck: FAIL, time-out before the check ended");
  end

endmodule
