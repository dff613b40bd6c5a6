module ilrx (a,
    y);
 input a;
 output y;

 wire n1;

 BUFx2_ASAP7_75t_L buffer (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL inverter (.A(n1),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap ();
 BUFx2_ASAP7_75t_R plain (.A(a),
    .Y());
endmodule
