// ============================================================================
// fakeram_256x128.sv : simulation model of the 256 x 128 data macro
// ============================================================================
// Fault controls that the testbench sets while it runs, off by default
package fakeram_256x128_faults;

  // Idempotent coupling fault in every copy: a bit that rises in the
  // aggressor word sets the same bit of the victim word.
  bit         coupling  = 1'b0;
  logic [7:0] aggressor = 8'd0;
  logic [7:0] victim    = 8'd0;

endpackage

module fakeram_256x128 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import fakeram_256x128_faults::*;

  logic [127:0] mem [256];

  // The macro has one port, so a write cycle reads nothing. Its output is
  // unknown after a write as after an idle cycle, so that any use of it shows.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (coupling && addr_in == aggressor && addr_in != victim) begin
          mem[victim] <= mem[victim] | (wd_in & ~mem[addr_in]);
        end
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
