// read with read_verilog -formal, since read_slang has neither a global clock nor anyconst
module formal_clock (
  input  wire       clk,
  output wire [2:0] position
);

  reg seen = 1'b0;

  always @($global_clock) seen <= clk;

  always @* assume (clk != seen);

  // every pass position, one per proof trace
  (* anyconst *) reg [2:0] any_position;

  assign position = any_position;

endmodule
