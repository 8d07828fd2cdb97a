module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && open;

endmodule
