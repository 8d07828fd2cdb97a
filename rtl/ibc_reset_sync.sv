module ibc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    rst_n <= first_stage;
  end

endmodule
