module ibc_lane_gather (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic                   subtract,
  input  logic [1:0][191:0]      rows,
  input  logic [255:0]           original,
  input  logic [2:0]             offset,
  input  logic                   horizontal,
  input  logic                   swap,
  input  logic                   wide,
  output logic [1:0][15:0][8:0]  difference
);

  logic [1:0][15:0][7:0] shifted;
  logic [1:0][15:0][7:0] mirrored;
  logic [1:0][15:0][7:0] ordered;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int sample = 0; sample < 16; sample++) begin
        shifted[group][sample] = rows[group][8 * (int'(offset) + sample) +: 8];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (!horizontal) begin
          mirrored[group][sample] = shifted[group][sample];
        end else if (wide) begin
          mirrored[group][sample] = shifted[group][15 - sample];
        end else begin
          mirrored[group][sample] = shifted[group][7 - (sample % 8)];
        end
      end
    end
  end

  // the first output row comes from the odd group when swapped
  assign ordered = swap ? {mirrored[0], mirrored[1]} : mirrored;

  // a prediction step subtracts nothing and returns the reference itself
  logic [1:0][15:0][8:0] subtracted;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (!wide && sample >= 8) begin
          subtracted[row][sample] = 9'd0;
        end else if (subtract) begin
          subtracted[row][sample] = 9'(ordered[row][sample]) - 9'(original[128 * row + 8 * sample +: 8]);
        end else begin
          subtracted[row][sample] = 9'(ordered[row][sample]);
        end
      end
    end
  end

  logic difference_clk;

  ibc_clock_gate u_difference_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= subtracted;
  end

endmodule
