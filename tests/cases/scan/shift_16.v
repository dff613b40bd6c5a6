module ilrx (core_clk,
    sw_clk,
    ring_clk,
    scan_clk,
    core_rst_n,
    sw_rst_n,
    ring_rst_n,
    scan_mode,
    scan_en,
    scan_in,
    scan_out,
    pcs_valid,
    pcs_data,
    pcs_ctrl,
    pcs_crc_err,
    pcs_aligned,
    xoff,
    deq_grant,
    deq_channel,
    deq_ready,
    deq_valid,
    deq_line_channel,
    deq_line,
    deq_data,
    deq_desc_valid,
    deq_desc0,
    deq_desc1,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data);
 input core_clk;
 input sw_clk;
 input ring_clk;
 input scan_clk;
 input core_rst_n;
 input sw_rst_n;
 input ring_rst_n;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input pcs_valid;
 input [511:0] pcs_data;
 input [7:0] pcs_ctrl;
 input [7:0] pcs_crc_err;
 input pcs_aligned;
 output [15:0] xoff;
 input deq_grant;
 input [3:0] deq_channel;
 output [15:0] deq_ready;
 output deq_valid;
 output [3:0] deq_line_channel;
 output [6:0] deq_line;
 output [511:0] deq_data;
 output [1:0] deq_desc_valid;
 output [63:0] deq_desc0;
 output [63:0] deq_desc1;
 input ring_in_valid;
 input [47:0] ring_in_data;
 output ring_out_valid;
 output [47:0] ring_out_data;

 wire clk;
 wire mode_n;
 wire c0_in;
 wire c0_q0;
 wire c0_q1;
 wire c0_q1_n;
 wire c0_q2;
 wire c1_q0;
 wire c1_l0;
 wire c1_q1;
 wire c2_q0;
 wire c3_q0;
 wire c4_q0;
 wire c4_l0;
 wire c5_q0;
 wire c5_l0;
 wire c6_in;
 wire c8_q0;
 wire c9_q0;
 wire c10_q0;
 wire c11_q0;
 wire c12_q0;
 wire c13_q0;
 wire c14_q0;
 wire c15_q0;

 INVx1_ASAP7_75t_R mode_inv (.A(scan_mode),
    .Y(mode_n));
 OA222x2_ASAP7_75t_R clock_mux (.A1(mode_n),
    .A2(scan_clk),
    .B1(scan_mode),
    .B2(core_clk),
    .C1(scan_clk),
    .C2(core_clk),
    .Y(clk));
 BUFx2_ASAP7_75t_R c0_input (.A(scan_in[0]),
    .Y(c0_in));
 SDFLx1_ASAP7_75t_R c0_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c0_q0),
    .SE(scan_en),
    .SI(c0_in));
 SDFHx1_ASAP7_75t_L c0_f1 (.CLK(clk),
    .D(1'b1),
    .QN(c0_q1),
    .SE(scan_en),
    .SI(c0_q0));
 INVx1_ASAP7_75t_L c0_inv (.A(c0_q1),
    .Y(c0_q1_n));
 SDFHx1_ASAP7_75t_R c0_f2 (.CLK(clk),
    .D(1'b0),
    .QN(c0_q2),
    .SE(scan_en),
    .SI(c0_q1_n));
 BUFx2_ASAP7_75t_R c0_output (.A(c0_q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R c1_lockup (.CLK(clk),
    .D(c1_q0),
    .Q(c1_l0));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk),
    .D(1'b0),
    .QN(c1_q1),
    .SE(scan_en),
    .SI(c1_l0));
 SDFLx1_ASAP7_75t_R c2_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFLx1_ASAP7_75t_L c2_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(c2_q0));
 SDFHx1_ASAP7_75t_R c3_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFLx1_ASAP7_75t_R c3_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(c3_q0));
 SDFHx1_ASAP7_75t_R c4_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c4_q0),
    .SE(scan_en),
    .SI(scan_in[4]));
 DHLx1_ASAP7_75t_R c4_latch (.CLK(clk),
    .D(c4_q0),
    .Q(c4_l0));
 SDFHx1_ASAP7_75t_R c4_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(c4_l0));
 SDFLx1_ASAP7_75t_R c5_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c5_q0),
    .SE(scan_en),
    .SI(scan_in[5]));
 DLLx1_ASAP7_75t_L c5_latch (.CLK(clk),
    .D(c5_q0),
    .Q(c5_l0));
 SDFHx1_ASAP7_75t_R c5_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(c5_l0));
 INVx2_ASAP7_75t_R c6_inv (.A(scan_in[6]),
    .Y(c6_in));
 SDFHx1_ASAP7_75t_R c6_f0 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(c6_in));
 SDFHx1_ASAP7_75t_L c7_f0 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R c8_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c8_q0),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R c8_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(c8_q0));
 SDFHx1_ASAP7_75t_L c9_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c9_q0),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R c9_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(c9_q0));
 SDFHx1_ASAP7_75t_R c10_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c10_q0),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R c10_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(c10_q0));
 SDFHx1_ASAP7_75t_L c11_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c11_q0),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R c11_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(c11_q0));
 SDFHx1_ASAP7_75t_R c12_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c12_q0),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R c12_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(c12_q0));
 SDFHx1_ASAP7_75t_L c13_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c13_q0),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R c13_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(c13_q0));
 SDFHx1_ASAP7_75t_R c14_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c14_q0),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R c14_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(c14_q0));
 SDFHx1_ASAP7_75t_L c15_f0 (.CLK(clk),
    .D(1'b0),
    .QN(c15_q0),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R c15_f1 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[15]),
    .SE(scan_en),
    .SI(c15_q0));
 assign scan_out[1] = c1_q1;
endmodule
