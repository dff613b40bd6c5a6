module ilrx (a,
    y);
 input a;
 output y;

 NAND2xp5_ASAP7_75t_L nand1 (.A(a),
    .B(a),
    .Y(y));
endmodule
