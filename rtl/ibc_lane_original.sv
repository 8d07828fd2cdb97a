module ibc_lane_original (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] command_data,
  input  logic         load_address,
  input  logic         load_read,
  input  logic         load_bank,
  input  logic         subtract,
  input  logic         wide,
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

  // zero for a prediction step and past the eighth sample of a narrow block
  logic [255:0] masked;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (!subtract || (!wide && sample >= 8)) begin
          masked[128 * row + 8 * sample +: 8] = 8'd0;
        end else begin
          masked[128 * row + 8 * sample +: 8] = read_data[128 * row + 8 * sample +: 8];
        end
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    original <= masked;
  end

endmodule
