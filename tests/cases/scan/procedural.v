module ilrx (scan_clk,
    scan_en,
    scan_in,
    scan_out,
    data);
 input scan_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [3:0] data;

 wire in0;
 wire q0;
 wire q1;
 wire q1_n;
 wire q2;
 wire \u_a.q[0] ;
 wire l0;
 wire g1;
 wire [3:0] bus;

 /* chain 0 */
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(in0));
 SDFLx1_ASAP7_75t_R f0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(q0),
    .SE(scan_en),
    .SI(in0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(scan_clk),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 INVx1_ASAP7_75t_R inv1 (.A(q1),
    .Y(q1_n));
 AND2x2_ASAP7_75t_R and1 (.A(q1),
    .B(q1_n),
    .Y(bus[0]));
 SDFHx2_ASAP7_75t_R f2 (.CLK(scan_clk),
    .D(bus[0]),
    .QN(q2),
    .SE(scan_en),
    .SI(q1_n));
 BUFx2_ASAP7_75t_R output1 (.A(q2),
    .Y(scan_out[0]));

 // chain 1
 SDFHx1_ASAP7_75t_R \u_a.q[0]$_DFF_P_  (.CLK(scan_clk),
    .D(1'b1),
    .QN(\u_a.q[0] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R lockup1 (.CLK(scan_clk),
    .D(\u_a.q[0] ),
    .Q(l0));
 SDFHx1_ASAP7_75t_R g1_reg (.CLK(scan_clk),
    .D(l0),
    .QN(g1),
    .SE(scan_en),
    .SI(l0));
 fakeregfile_128x64 macro (.wdata_in({bus[3:1], g1}),
    .wmask_in(4'h0),
    .rdata_out(data));
 assign scan_out[1] = g1;
 always @(posedge scan_clk) ;
endmodule
