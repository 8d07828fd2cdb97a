module ibc_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       update,
  input  logic [8:0] update_address,
  input  logic [1:0] update_strobe,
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

  // units of 8 columns by one row pair, numbered pair * 8 + unit
  logic [1:0] held [2];
  logic [255:0] marked [2];

  // a write reaches the map two edges after its handshake, after the check of a candidate
  // accepted with it has read the map
  logic write_valid;
  logic [8:0] write_address;
  logic [1:0] write_strobe;
  logic [1:0] write_ctu;
  logic write_half;
  logic [255:0] write_units;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      write_address <= update_address;
      write_strobe <= update_strobe;
    end
  end

  assign write_ctu = write_address[8:7];
  assign write_half = write_ctu[0];
  assign write_units = 256'(write_strobe) << {write_address[6:0], 1'b0};

  // a write without strobes leaves the half and its index alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held[0] <= 2'd0;
      held[1] <= 2'd1;
      marked[0] <= '0;
      marked[1] <= '0;
    end else if (write_valid && write_strobe != 2'b00) begin
      held[write_half] <= write_ctu;
      if (held[write_half] != write_ctu) begin
        marked[write_half] <= write_units;
      end else begin
        marked[write_half] <= marked[write_half] | write_units;
      end
    end
  end

  // reference rectangle
  logic signed [9:0] ref_x0;
  logic signed [8:0] ref_y0;
  logic [4:0] ref_width;
  logic [4:0] ref_height;

  assign ref_x0 = signed'({4'd0, bx, 3'd0}) + 10'(signed'(vx));
  assign ref_y0 = signed'({3'd0, by, 3'd0}) + 9'(signed'(vy));
  assign ref_width = wide ? 5'd16 : 5'd8;
  assign ref_height = tall ? 5'd16 : 5'd8;

  logic block_inside;
  logic reference_inside;

  assign block_inside = !(wide && bx == 3'd7) && !(tall && by == 3'd7);
  assign reference_inside = ref_x0 >= -10'sd64
                         && ref_x0 + signed'({5'd0, ref_width}) <= 10'sd64
                         && ref_y0 >= 9'sd0
                         && ref_y0 + signed'({4'd0, ref_height}) <= 9'sd64;

  // window columns 0 to 127 hold CTU columns -64 to 63
  logic [6:0] column_first;
  logic [3:0] unit_first;
  logic [3:0] unit_last;
  logic [4:0] pair_first;
  logic [4:0] pair_last;

  assign column_first = 7'(ref_x0 + 10'sd64);
  assign unit_first = column_first[6:3];
  assign unit_last = 4'((column_first + 7'(ref_width) - 7'd1) >> 3);
  assign pair_first = 5'(ref_y0 >>> 1);
  assign pair_last = 5'((6'(ref_y0) + 6'(ref_height) - 6'd1) >> 1);

  logic [15:0] unit_needed;
  logic [31:0] pair_needed;

  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      unit_needed[unit] = 4'(unit) >= unit_first && 4'(unit) <= unit_last;
    end
    for (int pair = 0; pair < 32; pair++) begin
      pair_needed[pair] = 5'(pair) >= pair_first && 5'(pair) <= pair_last;
    end
  end

  // check register
  logic check_geometry;
  logic check_plain_vy;
  logic check_plain_vx;
  logic [15:0] check_units;
  logic [31:0] check_pairs;
  logic [1:0] check_ctu;
  logic check_left;

  always_ff @(posedge clk) begin
    check_geometry <= block_inside && reference_inside;
    check_plain_vy <= vy == 7'd0;
    check_plain_vx <= vx == 8'd0;
    check_units <= unit_needed;
    check_pairs <= pair_needed;
    check_ctu <= ctu;
    check_left <= left;
  end

  // both halves are checked at once and the CTU index picks one, to keep the index off the
  // wide AND
  logic [1:0] prior_ctu;
  logic prior_held;
  logic current_held;
  logic [1:0] prior_marked;
  logic [1:0] current_marked;

  assign prior_ctu = check_ctu - 2'd1;
  assign prior_held = check_left && held[prior_ctu[0]] == prior_ctu;
  assign current_held = held[check_ctu[0]] == check_ctu;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      prior_marked[half] = 1'b1;
      current_marked[half] = 1'b1;
      for (int pair = 0; pair < 32; pair++) begin
        for (int unit = 0; unit < 8; unit++) begin
          if (check_units[unit] && check_pairs[pair] && !marked[half][8 * pair + unit]) begin
            prior_marked[half] = 1'b0;
          end
          if (check_units[unit + 8] && check_pairs[pair] && !marked[half][8 * pair + unit]) begin
            current_marked[half] = 1'b0;
          end
        end
      end
    end
  end

  logic reconstructed;

  assign reconstructed = (check_units[7:0] == '0 || (prior_held && prior_marked[prior_ctu[0]]))
                      && (check_units[15:8] == '0
                          || (current_held && current_marked[check_ctu[0]]));

  logic readable;

  assign readable = check_geometry && reconstructed;
  assign orientation_valid[0] = readable;
  assign orientation_valid[1] = readable && check_plain_vy;
  assign orientation_valid[2] = readable && check_plain_vx;

endmodule
