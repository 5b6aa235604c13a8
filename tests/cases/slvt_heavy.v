module slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n2),
    .QN(n3));
 BUFx2_ASAP7_75t_SL u_out (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
