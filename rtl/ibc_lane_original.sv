module ibc_lane_original (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] command_data,
  input  logic         load_address,
  input  logic         load_read,
  input  logic         load_bank,
  output logic [255:0] address_data,
  output logic [255:0] original
);

  logic address_clk;
  logic read_clk;
  logic bank_clk;

  ibc_clock_gate u_address_gate (
    .clk(clk),
    .enable(load_address),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  ibc_clock_gate u_read_gate (
    .clk(clk),
    .enable(load_read),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  ibc_clock_gate u_bank_gate (
    .clk(clk),
    .enable(load_bank),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  // write data or original row pair, beside the macro commands
  always_ff @(posedge address_clk) begin
    address_data <= command_data;
  end

  // delay the original to meet its reference
  logic [255:0] read_data;

  always_ff @(posedge read_clk) begin
    read_data <= address_data;
  end

  always_ff @(posedge bank_clk) begin
    original <= read_data;
  end

endmodule
