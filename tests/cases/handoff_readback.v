module ibc_lane (clk, bc_cmd, ret_cost);
  input clk;
  input bc_cmd;
  output ret_cost;

  DFFHQNx1_ASAP7_75t_R bc_cmd_reg (.CLK(clk), .D(bc_cmd), .QN(ret_cost));
endmodule
