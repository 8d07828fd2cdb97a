module vt_mix_slvt (a,
    b,
    clk,
    y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2xp5_ASAP7_75t_SL u_0 (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_1 (.A(n1),
    .Y(n2));
 XOR2xp5_ASAP7_75t_SL u_2 (.A(n2),
    .B(a),
    .Y(n3));
 INVx1_ASAP7_75t_R u_3 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R u_4 (.A(n4),
    .Y(n5));
 NOR2xp33_ASAP7_75t_R u_5 (.A(n5),
    .B(b),
    .Y(n6));
 INVx1_ASAP7_75t_L u_6 (.A(n6),
    .Y(n7));
 AND2x2_ASAP7_75t_R u_7 (.A(n7),
    .B(a),
    .Y(n8));
 DFFHQNx1_ASAP7_75t_R u_8 (.CLK(clk),
    .D(n8),
    .QN(n9));
 INVx1_ASAP7_75t_R u_9 (.A(n9),
    .Y(y));
endmodule
