// ============================================================================
// scan_flush.sv : shift random streams through every scan chain
// ============================================================================
`timescale 1ns/1ps
module scan_flush #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  // Bits compared at each chain's end once its own length has passed
  localparam int COMPARED = 200;

  int length   [WIDTH];
  bit inverted [WIDTH];
  bit used     [WIDTH];
  bit stream   [WIDTH][$];
  int errors   [WIDTH];

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------
  // One line a chain: scan port bit, flops, and 1 where an odd number of
  // inversions lies between scan_in and scan_out.
  initial begin
    string table_file;
    int    handle;
    int    bit_index;
    int    flops;
    int    inverting;
    int    longest;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", table_file);
    end
    while ($fscanf(handle, "%d %d %d", bit_index, flops, inverting) == 3) begin
      used[bit_index]     = 1;
      length[bit_index]   = flops;
      inverted[bit_index] = inverting[0];
    end
    $fclose(handle);

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!used[chain]) begin
        $fatal(1, "scan port bit %0d has no chain in %s", chain, table_file);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Streams
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
        stream[chain].push_back(1'($urandom));
      end
    end

    // Shift and compare
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < WIDTH; chain++) begin
        int shifted;
        shifted = cycle - length[chain];
        if (shifted >= 0 && shifted < COMPARED) begin
          if (scan_out[chain] !== (stream[chain][shifted] ^ inverted[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    // Result
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (errors[chain] != 0) begin
          failed++;
          $display("chain on bit %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], COMPARED);
        end
      end
      if (failed != 0) begin
        $error("scan flush: %0d of %0d chains failed", failed, WIDTH);
      end else begin
        $display("scan flush: %0d chains of %0d to %0d flops, %0d bits each, all passed",
                 WIDTH, length.min()[0], length.max()[0], COMPARED);
      end
    end
    $finish;
  end

endmodule
