module ibc_lane_gather (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load_reference,
  input  logic [7:0][63:0]       read_data,
  input  logic [4:0]             start,
  input  logic                   narrow,
  input  logic                   load_difference,
  input  logic                   horizontal,
  input  logic                   swap,
  input  logic                   wide,
  input  logic [255:0]           original,
  output logic [1:0][15:0][8:0]  difference
);

  // the four words of a group form a ring of 32 samples, rotated by the start column one level per bit
  logic [1:0][255:0] rotation [6];

  assign rotation[5][0] = read_data[3:0];
  assign rotation[5][1] = read_data[7:4];

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int Bits = 8 << level;
    for (genvar group = 0; group < 2; group++) begin : g_group
      assign rotation[level][group] = start[level] ? {rotation[level + 1][group][Bits - 1:0], rotation[level + 1][group][255:Bits]}
                                                   : rotation[level + 1][group];
    end
  end

  // a narrow block keeps its first eight samples
  logic [1:0][15:0][7:0] selected;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (narrow && sample >= 8) begin
          selected[group][sample] = 8'd0;
        end else begin
          selected[group][sample] = rotation[0][group][8 * sample +: 8];
        end
      end
    end
  end

  logic [1:0][15:0][7:0] reference;
  logic                  reference_clk;

  ibc_clock_gate u_reference_gate (
    .clk(clk),
    .enable(load_reference),
    .scan_en(scan_en),
    .gated_clk(reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= selected;
  end

  // mirror, the zero samples of a narrow block staying in place
  logic [1:0][15:0][7:0] mirrored;
  logic [1:0][15:0][7:0] ordered;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (horizontal && wide) begin
          mirrored[group][sample] = reference[group][15 - sample];
        end else if (horizontal && sample < 8) begin
          mirrored[group][sample] = reference[group][7 - sample];
        end else begin
          mirrored[group][sample] = reference[group][sample];
        end
      end
    end
  end

  // the first output row comes from the odd group when swapped
  assign ordered = swap ? {mirrored[0], mirrored[1]} : mirrored;

  // the original is zero for a prediction step, which returns the reference itself
  logic [1:0][15:0][8:0] subtracted;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int sample = 0; sample < 16; sample++) begin
        subtracted[row][sample] = 9'(ordered[row][sample]) - 9'(original[128 * row + 8 * sample +: 8]);
      end
    end
  end

  logic difference_clk;

  ibc_clock_gate u_difference_gate (
    .clk(clk),
    .enable(load_difference),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= subtracted;
  end

endmodule
