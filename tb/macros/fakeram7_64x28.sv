// ============================================================================
// fakeram7_64x28.sv : simulation model of the 64 x 28 tag macro
// ============================================================================
// Fault controls that the testbench sets while it runs, off by default
package fakeram7_64x28_faults;

  // Idempotent coupling fault: a bit that rises in the aggressor word sets
  // the same bit of the victim word. It is in every copy, or with
  // +macro_fault=PATH only in the copy whose instance path ends in PATH.
  bit         coupling  = 1'b0;
  logic [5:0] aggressor = 6'd0;
  logic [5:0] victim    = 6'd0;
  int         selected  = 0;

endpackage

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  import fakeram7_64x28_faults::*;

  logic [27:0] mem [64];

  // Fault selection
  bit    faulty = 1'b1;
  string fault_path;
  string instance_path;

  initial begin
    if ($value$plusargs("macro_fault=%s", fault_path)) begin
      instance_path = $sformatf("%m");
      faulty = instance_path.len() > fault_path.len() &&
               instance_path.substr(instance_path.len() - fault_path.len() - 1, instance_path.len() - 1) ==
               {".", fault_path};
      if (faulty) begin
        selected++;
        $display("coupling fault confined to %s", instance_path);
      end
    end
  end

  // The macro has one port, so a write cycle reads nothing. Its output is
  // unknown after a write as after an idle cycle, so that any use of it shows.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (coupling && faulty && addr_in == aggressor && addr_in != victim) begin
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
