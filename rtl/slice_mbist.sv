// ============================================================================
// slice_mbist.sv : March C- on the eight macros of a slice
// ============================================================================
module slice_mbist (
  input  logic                  clk,
  input  logic                  wrstn,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic [7:0]            fail,
  output logic                  bist_en,

  output logic [3:0]            data_ce,
  output logic [3:0]            data_we,
  output logic [7:0]            data_addr,
  output logic [127:0]          data_wdata,
  input  logic [3:0][127:0]     data_rdata,

  output logic [3:0]            tag_ce,
  output logic [3:0]            tag_we,
  output logic [5:0]            tag_addr,
  output logic [27:0]           tag_wdata,
  input  logic [3:0][27:0]      tag_rdata
);

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  // Data and tag macros run the same sequence over the data address space.
  // A tag macro takes part only where the address is below 64, so its own
  // march keeps the order and direction of every element.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;
  logic       running_q;
  logic       busy_q;
  logic       done_q;

  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_bit;
  logic       element_end;
  logic [7:0] addr;

  // The count always runs up. A descending element uses its complement as
  // the address, so every element starts from a count of zero.
  always_comb begin
    two_ops     = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
    descending  = (element_q == 3'd3) || (element_q == 3'd4);
    op_read     = (element_q != 3'd0) && !second_q;
    case (element_q)
      3'd1:    op_bit = second_q;
      3'd2:    op_bit = !second_q;
      3'd3:    op_bit = second_q;
      3'd4:    op_bit = !second_q;
      default: op_bit = 1'b0;
    endcase
    element_end = (two_ops == second_q) && (&count_q);
    addr        = count_q ^ {8{descending}};
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!wrstn) begin
      element_q <= 3'd0;
      count_q   <= 8'h00;
      second_q  <= 1'b0;
      running_q <= 1'b0;
    end else if (start && !busy_q) begin
      element_q <= 3'd0;
      count_q   <= 8'h00;
      second_q  <= 1'b0;
      running_q <= 1'b1;
    end else if (running_q) begin
      if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        count_q  <= count_q + 8'd1;
        if (element_end) begin
          element_q <= element_q + 3'd1;
          running_q <= (element_q != LAST_ELEMENT);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------
  logic tag_active;

  assign tag_active = (addr[7:6] == 2'b00);

  assign data_ce    = {4{running_q}};
  assign data_we    = {4{running_q & !op_read}};
  assign data_addr  = addr;
  assign data_wdata = {128{op_bit}};
  assign tag_ce     = {4{running_q & tag_active}};
  assign tag_we     = {4{running_q & tag_active & !op_read}};
  assign tag_addr   = addr[5:0];
  assign tag_wdata  = {28{op_bit}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Read data is checked in the cycle after the read, the only cycle in which
  // the macro output is defined.
  logic       data_check_q;
  logic       tag_check_q;
  logic       expect_q;
  logic       last_q;
  logic [7:0] fail_q;
  logic [7:0] mismatch;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mismatch[m]   = expect_q ? !(&data_rdata[m]) : (|data_rdata[m]);
      mismatch[4+m] = expect_q ? !(&tag_rdata[m])  : (|tag_rdata[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!wrstn) begin
      data_check_q <= 1'b0;
      tag_check_q  <= 1'b0;
      expect_q     <= 1'b0;
      last_q       <= 1'b0;
    end else begin
      data_check_q <= running_q & op_read;
      tag_check_q  <= running_q & op_read & tag_active;
      expect_q     <= op_bit;
      last_q       <= running_q & element_end & (element_q == LAST_ELEMENT);
    end
  end

  always_ff @(posedge clk) begin
    if (!wrstn) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 8'h00;
    end else if (start && !busy_q) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      fail_q <= 8'h00;
    end else begin
      if (last_q) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
      fail_q[3:0] <= fail_q[3:0] | ({4{data_check_q}} & mismatch[3:0]);
      fail_q[7:4] <= fail_q[7:4] | ({4{tag_check_q}} & mismatch[7:4]);
    end
  end

  assign busy    = busy_q;
  assign done    = done_q;
  assign fail    = fail_q;
  assign bist_en = busy_q;

endmodule
