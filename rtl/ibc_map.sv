module ibc_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       update,
  input  logic [8:0] update_address,
  input  logic [2:0] bx,
  input  logic [2:0] by,
  input  logic       wide,
  input  logic       tall,
  input  logic [1:0] ctu,
  input  logic       left,
  input  logic [7:0] vx,
  input  logic [6:0] vy,
  output logic [2:0] orientation_valid
);

  // units of 16 columns by one row pair, numbered pair * 4 + column unit
  logic [1:0] held [2];
  logic [127:0] marked [2];

  logic [1:0] write_ctu;
  logic write_half;
  logic [6:0] write_unit;

  assign write_ctu = update_address[8:7];
  assign write_half = write_ctu[0];
  assign write_unit = update_address[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held[0] <= 2'd0;
      held[1] <= 2'd1;
      marked[0] <= '0;
      marked[1] <= '0;
    end else if (update) begin
      held[write_half] <= write_ctu;
      if (held[write_half] != write_ctu) begin
        marked[write_half] <= 128'd1 << write_unit;
      end else begin
        marked[write_half][write_unit] <= 1'b1;
      end
    end
  end

  // reference rectangle
  logic signed [9:0] ref_x0;
  logic signed [8:0] ref_y0;
  logic [4:0] ref_width;
  logic [4:0] ref_height;
  logic ctu_parity;

  assign ref_x0 = signed'({4'd0, bx, 3'd0}) + 10'(signed'(vx));
  assign ref_y0 = signed'({3'd0, by, 3'd0}) + 9'(signed'(vy));
  assign ref_width = wide ? 5'd16 : 5'd8;
  assign ref_height = tall ? 5'd16 : 5'd8;
  assign ctu_parity = ctu[0];

  logic block_inside;
  logic reference_inside;

  assign block_inside = !(wide && bx == 3'd7) && !(tall && by == 3'd7);
  assign reference_inside = ref_x0 >= -10'sd64
                         && ref_x0 + signed'({5'd0, ref_width}) <= 10'sd64
                         && ref_y0 >= 9'sd0
                         && ref_y0 + signed'({4'd0, ref_height}) <= 9'sd64;

  // window columns 0 to 127 hold CTU columns -64 to 63
  logic [6:0] column_first;
  logic [2:0] unit_first;
  logic [2:0] unit_last;
  logic [4:0] pair_first;
  logic [4:0] pair_last;

  assign column_first = 7'(ref_x0 + 10'sd64);
  assign unit_first = column_first[6:4];
  assign unit_last = 3'((column_first + 7'(ref_width) - 7'd1) >> 4);
  assign pair_first = 5'(ref_y0 >>> 1);
  assign pair_last = 5'((6'(ref_y0) + 6'(ref_height) - 6'd1) >> 1);

  logic [7:0] unit_needed;
  logic [31:0] pair_needed;

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      unit_needed[unit] = 3'(unit) >= unit_first && 3'(unit) <= unit_last;
    end
    for (int pair = 0; pair < 32; pair++) begin
      pair_needed[pair] = 5'(pair) >= pair_first && 5'(pair) <= pair_last;
    end
  end

  // units 0 to 3 lie in the CTU to the left, units 4 to 7 in the current one
  logic [1:0] prior_ctu;
  logic prior_held;
  logic current_held;

  assign prior_ctu = ctu - 2'd1;
  assign prior_held = left && held[prior_ctu[0]] == prior_ctu;
  assign current_held = held[ctu_parity] == ctu;

  logic reconstructed;

  always_comb begin
    reconstructed = 1'b1;
    for (int pair = 0; pair < 32; pair++) begin
      for (int unit = 0; unit < 4; unit++) begin
        if (unit_needed[unit] && pair_needed[pair]
            && !(prior_held && marked[prior_ctu[0]][4 * pair + unit])) begin
          reconstructed = 1'b0;
        end
        if (unit_needed[unit + 4] && pair_needed[pair]
            && !(current_held && marked[ctu_parity][4 * pair + unit])) begin
          reconstructed = 1'b0;
        end
      end
    end
  end

  logic readable;

  assign readable = block_inside && reference_inside && reconstructed;
  assign orientation_valid[0] = readable;
  assign orientation_valid[1] = readable && vy == 7'd0;
  assign orientation_valid[2] = readable && vx == 8'd0;

endmodule
