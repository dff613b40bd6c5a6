module ilrx_readback (core_clk, core_rst_n, deq_grant, deq_valid, pcs_aligned, pcs_valid, ring_clk,
    ring_in_valid, ring_out_valid, ring_rst_n, scan_clk, scan_en, scan_mode, sw_clk, sw_rst_n,
    deq_channel, deq_data, deq_desc0, deq_desc1, deq_desc_valid, deq_line, deq_line_channel,
    deq_ready, pcs_crc_err, pcs_ctrl, pcs_data, ring_in_data, ring_out_data, scan_in, scan_out,
    xoff);
  input core_clk;
  input core_rst_n;
  input deq_grant;
  output deq_valid;
  input pcs_aligned;
  input pcs_valid;
  input ring_clk;
  input ring_in_valid;
  output ring_out_valid;
  input ring_rst_n;
  input scan_clk;
  input scan_en;
  input scan_mode;
  input sw_clk;
  input sw_rst_n;
  input [3:0] deq_channel;
  output [511:0] deq_data;
  output [63:0] deq_desc0;
  output [63:0] deq_desc1;
  output [1:0] deq_desc_valid;
  output [6:0] deq_line;
  output [3:0] deq_line_channel;
  output [15:0] deq_ready;
  input [7:0] pcs_crc_err;
  input [7:0] pcs_ctrl;
  input [511:0] pcs_data;
  input [47:0] ring_in_data;
  output [47:0] ring_out_data;
  input [15:0] scan_in;
  output [15:0] scan_out;
  output [15:0] xoff;

  ilrx u_block (.core_clk(core_clk), .core_rst_n(core_rst_n), .deq_grant(deq_grant),
    .deq_valid(deq_valid), .pcs_aligned(pcs_aligned), .pcs_valid(pcs_valid), .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid), .ring_out_valid(ring_out_valid), .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode), .sw_clk(sw_clk),
    .sw_rst_n(sw_rst_n), .deq_channel(deq_channel), .deq_data(deq_data), .deq_desc0(deq_desc0),
    .deq_desc1(deq_desc1), .deq_desc_valid(deq_desc_valid), .deq_line(deq_line),
    .deq_line_channel(deq_line_channel), .deq_ready(deq_ready), .pcs_crc_err(pcs_crc_err),
    .pcs_ctrl(pcs_ctrl), .pcs_data(pcs_data), .ring_in_data(ring_in_data),
    .ring_out_data(ring_out_data), .scan_in(scan_in), .scan_out(scan_out), .xoff(xoff));
endmodule
