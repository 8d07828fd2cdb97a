module ibc_lane_window (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [7:0]       macro_enable,
  input  logic             macro_write,
  input  logic [7:0][6:0]  macro_address,
  input  logic [255:0]     write_data,
  input  logic [1:0]       word,
  input  logic             load,
  output logic [1:0][191:0] rows
);

  // macro 4r + b holds rows of parity r, words b modulo 4
  logic [7:0][63:0] read_data;

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      ibc_sram_128x64 u_sram (
        .clk(clk),
        .enable(macro_enable[4 * group + bank]),
        .write(macro_write),
        .address(macro_address[4 * group + bank]),
        .write_data(write_data[128 * group + 64 * (bank % 2) +: 64]),
        .read_data(read_data[4 * group + bank])
      );
    end
  end

  logic [1:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= word;
  end

  // bank select
  logic [1:0][191:0] selected;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int index = 0; index < 3; index++) begin
        logic [1:0] bank;
        bank = read_word + 2'(index);
        selected[group][64 * index +: 64] = read_data[{group[0], bank}];
      end
    end
  end

  logic rows_clk;

  ibc_clock_gate u_rows_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows <= selected;
  end

endmodule
