// ============================================================================
// slice_data_array.sv : four data ways with fill write and read
// ============================================================================
module slice_data_array
  import ischia_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          write_valid,
  input  logic [1:0]                    write_way,
  input  logic [7:0]                    write_address,
  input  logic [DATA_W-1:0]             write_data,

  input  logic                          read_valid,
  input  logic [1:0]                    read_way,
  input  logic [7:0]                    read_address,
  output logic [DATA_W-1:0]             read_data,

  input  logic                          bist_en,
  input  logic [NUM_WAYS-1:0]           bist_ce,
  input  logic [NUM_WAYS-1:0]           bist_we,
  input  logic [7:0]                    bist_address,
  input  logic [DATA_W-1:0]             bist_wdata,
  output logic [NUM_WAYS-1:0][DATA_W-1:0] ram_rdata
);

  logic [1:0] read_way_q;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  // The reader never picks the way being filled in the same cycle, so the
  // write simply takes the port of its own way.
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = write_valid && write_way == 2'(w);
    assign read_here  = read_valid && read_way == 2'(w);
    assign address    = write_here ? write_address : read_address;

    data_ram u_data_ram (
      .clk        (clk),
      .ce         (write_here || read_here),
      .we         (write_here),
      .addr       (address),
      .wdata      (write_data),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce[w]),
      .bist_we    (bist_we[w]),
      .bist_addr  (bist_address),
      .bist_wdata (bist_wdata),
      .rdata      (ram_rdata[w])
    );
  end

  // ---------------------------------------------------------------------------
  // Read way select
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_way_q <= '0;
    end
    else if (read_valid) begin
      read_way_q <= read_way;
    end
  end

  assign read_data = ram_rdata[read_way_q];

endmodule
