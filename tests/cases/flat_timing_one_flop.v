module one_flop (clk, d, q);
  input clk, d;
  output q;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(q));
endmodule
