module ibc_lane_satd (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  gather_read,
  input  logic                  gather_odd,
  input  logic                  gather_first,
  input  logic                  gather_end,
  input  logic [1:0][15:0][8:0] difference,
  output logic                  column_end,
  output logic                  block_end,
  output logic                  total_end,
  output logic [19:0]           total
);

  // row transform, butterflies over each group of four samples
  logic [1:0][3:0][3:0][10:0] row_transform;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int block = 0; block < 4; block++) begin
        logic [3:0][9:0] source;
        logic [3:0][9:0] stage;
        for (int i = 0; i < 4; i++) begin
          source[i] = {difference[row][4 * block + i][8], difference[row][4 * block + i]};
        end
        stage[0] = source[0] + source[1];
        stage[1] = source[0] - source[1];
        stage[2] = source[2] + source[3];
        stage[3] = source[2] - source[3];
        row_transform[row][block][0] = {stage[0][9], stage[0]} + {stage[2][9], stage[2]};
        row_transform[row][block][1] = {stage[1][9], stage[1]} + {stage[3][9], stage[3]};
        row_transform[row][block][2] = {stage[0][9], stage[0]} - {stage[2][9], stage[2]};
        row_transform[row][block][3] = {stage[1][9], stage[1]} - {stage[3][9], stage[3]};
      end
    end
  end

  logic                       row_read;
  logic                       row_odd;
  logic                       row_first;
  logic                       row_end;
  logic [1:0][3:0][3:0][10:0] row_coefficient;
  logic                       row_clk;

  ibc_clock_gate u_row_gate (
    .clk(clk),
    .enable(gather_read),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_coefficient <= row_transform;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_read <= 1'b0;
    end else begin
      row_read <= gather_read;
    end
  end

  always_ff @(posedge clk) begin
    row_odd <= gather_odd;
    row_first <= gather_first;
    row_end <= gather_end;
  end

  // first column butterfly on the step's own row pair, kept as magnitudes
  logic [1:0][3:0][3:0][10:0] vertical_transform;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      for (int column = 0; column < 4; column++) begin
        logic [11:0] upper;
        logic [11:0] lower;
        logic [11:0] sum;
        logic [11:0] delta;
        upper = {row_coefficient[0][block][column][10], row_coefficient[0][block][column]};
        lower = {row_coefficient[1][block][column][10], row_coefficient[1][block][column]};
        sum = upper + lower;
        delta = upper - lower;
        vertical_transform[0][block][column] = sum[11] ? 11'(-sum) : sum[10:0];
        vertical_transform[1][block][column] = delta[11] ? 11'(-delta) : delta[10:0];
      end
    end
  end

  logic                       vertical_read;
  logic                       vertical_odd;
  logic                       vertical_first;
  logic                       vertical_end;
  logic [1:0][3:0][3:0][10:0] vertical_magnitude;
  logic                       vertical_clk;

  ibc_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(row_read),
    .scan_en(scan_en),
    .gated_clk(vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    vertical_magnitude <= vertical_transform;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_read <= 1'b0;
    end else begin
      vertical_read <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    vertical_odd <= row_odd;
    vertical_first <= row_first;
    vertical_end <= row_end;
  end

  // rows 0 and 1 of the sub-blocks wait for rows 2 and 3
  logic [1:0][3:0][3:0][10:0] even_magnitude;
  logic                       even_clk;

  ibc_clock_gate u_even_gate (
    .clk(clk),
    .enable(vertical_read && !vertical_odd),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_magnitude <= vertical_magnitude;
  end

  // |a + c| + |a - c| = 2 max(|a|, |c|) stands for the last butterfly and its magnitudes
  logic [3:0][3:0][11:0] column_half;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      for (int column = 0; column < 4; column++) begin
        logic [1:0][10:0] larger;
        for (int half = 0; half < 2; half++) begin
          if (even_magnitude[half][block][column] > vertical_magnitude[half][block][column]) begin
            larger[half] = even_magnitude[half][block][column];
          end else begin
            larger[half] = vertical_magnitude[half][block][column];
          end
        end
        column_half[block][column] = 12'(larger[0]) + 12'(larger[1]);
      end
    end
  end

  logic                  column_valid;
  logic                  column_first;
  logic                  column_last;
  logic [3:0][3:0][11:0] column_sum;
  logic                  column_clk;

  ibc_clock_gate u_column_gate (
    .clk(clk),
    .enable(vertical_read && vertical_odd),
    .scan_en(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sum <= column_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= vertical_read && vertical_odd;
    end
  end

  always_ff @(posedge clk) begin
    column_first <= vertical_first;
    column_last <= vertical_end;
  end

  // half the sum of each sub-block
  logic [3:0][13:0] block_half;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      block_half[block] = 14'(column_sum[block][0]) + 14'(column_sum[block][1]) + 14'(column_sum[block][2]) + 14'(column_sum[block][3]);
    end
  end

  logic             block_valid;
  logic             block_first;
  logic             block_last;
  logic [3:0][13:0] block_sum;

  always_ff @(posedge clk) begin
    if (column_valid) begin
      block_sum <= block_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_first <= column_first;
    block_last <= column_last;
  end

  // accumulate over the pass
  logic [19:0] base;
  logic [15:0] step_half;

  assign base = block_first ? 20'd0 : total;
  assign step_half = 16'(block_sum[0]) + 16'(block_sum[1]) + 16'(block_sum[2]) + 16'(block_sum[3]);

  always_ff @(posedge clk) begin
    if (block_valid) begin
      total <= base + {3'd0, step_half, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_end <= 1'b0;
    end else begin
      total_end <= block_valid && block_last;
    end
  end

  assign column_end = column_valid && column_last;
  assign block_end = block_valid && block_last;

endmodule
