// ============================================================================
// xcheck_unreset_top.sv : top ports with one control output never reset
// ============================================================================
// The reset check must refuse this module: client2_req_ready comes from a
// register that no reset reaches, so it stays unknown. Every other output is
// tied low.
module ischia_tl15 (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out,

  input  logic          client0_req_valid,
  output logic          client0_req_ready,
  input  logic [39:0]   client0_req_addr,
  input  logic [7:0]    client0_req_id,
  output logic          client0_rsp_valid,
  output logic [7:0]    client0_rsp_id,
  output logic [1:0]    client0_rsp_beat,
  output logic [127:0]  client0_rsp_data,

  input  logic          client1_req_valid,
  output logic          client1_req_ready,
  input  logic [39:0]   client1_req_addr,
  input  logic [7:0]    client1_req_id,
  output logic          client1_rsp_valid,
  output logic [7:0]    client1_rsp_id,
  output logic [1:0]    client1_rsp_beat,
  output logic [127:0]  client1_rsp_data,

  input  logic          client2_req_valid,
  output logic          client2_req_ready,
  input  logic [39:0]   client2_req_addr,
  input  logic [7:0]    client2_req_id,
  output logic          client2_rsp_valid,
  output logic [7:0]    client2_rsp_id,
  output logic [1:0]    client2_rsp_beat,
  output logic [127:0]  client2_rsp_data,

  input  logic          client3_req_valid,
  output logic          client3_req_ready,
  input  logic [39:0]   client3_req_addr,
  input  logic [7:0]    client3_req_id,
  output logic          client3_rsp_valid,
  output logic [7:0]    client3_rsp_id,
  output logic [1:0]    client3_rsp_beat,
  output logic [127:0]  client3_rsp_data,

  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [33:0]   l2_req_line,
  output logic [7:0]    l2_req_tag,
  input  logic          l2_fill_valid,
  input  logic [7:0]    l2_fill_tag,
  input  logic [1:0]    l2_fill_beat,
  input  logic [127:0]  l2_fill_data,
  output logic          l2_fill_credit,
  output logic          l2_link_ready,

  input  logic          cfg_in_valid,
  input  logic          cfg_in_reply,
  input  logic          cfg_in_write,
  input  logic          cfg_in_error,
  input  logic [23:0]   cfg_in_addr,
  input  logic [31:0]   cfg_in_data,
  output logic          cfg_out_valid,
  output logic          cfg_out_reply,
  output logic          cfg_out_write,
  output logic          cfg_out_error,
  output logic [23:0]   cfg_out_addr,
  output logic [31:0]   cfg_out_data
);

  logic ready_q;

  always_ff @(posedge core_clk) begin
    ready_q <= ready_q;
  end

  assign client2_req_ready = ready_q;

  assign tdo               = 1'b0;
  assign scan_out          = '0;
  assign client0_req_ready = 1'b0;
  assign client1_req_ready = 1'b0;
  assign client3_req_ready = 1'b0;
  assign client0_rsp_valid = 1'b0;
  assign client1_rsp_valid = 1'b0;
  assign client2_rsp_valid = 1'b0;
  assign client3_rsp_valid = 1'b0;
  assign client0_rsp_id    = '0;
  assign client1_rsp_id    = '0;
  assign client2_rsp_id    = '0;
  assign client3_rsp_id    = '0;
  assign client0_rsp_beat  = '0;
  assign client1_rsp_beat  = '0;
  assign client2_rsp_beat  = '0;
  assign client3_rsp_beat  = '0;
  assign client0_rsp_data  = '0;
  assign client1_rsp_data  = '0;
  assign client2_rsp_data  = '0;
  assign client3_rsp_data  = '0;
  assign l2_req_valid      = 1'b0;
  assign l2_req_line       = '0;
  assign l2_req_tag        = '0;
  assign l2_fill_credit    = 1'b0;
  assign l2_link_ready     = 1'b0;
  assign cfg_out_valid     = 1'b0;
  assign cfg_out_reply     = 1'b0;
  assign cfg_out_write     = 1'b0;
  assign cfg_out_error     = 1'b0;
  assign cfg_out_addr      = '0;
  assign cfg_out_data      = '0;

endmodule
