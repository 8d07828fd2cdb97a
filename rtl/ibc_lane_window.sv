module ibc_lane_window (
  input  logic             clk,
  input  logic [7:0]       macro_enable,
  input  logic             macro_write,
  input  logic [7:0][6:0]  macro_address,
  input  logic [255:0]     write_data,
  output logic [7:0][63:0] read_data
);

  // macro 4r + b holds rows of parity r, words b modulo 4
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

endmodule
