module ibc_candidate
  import ibc_pkg::*;
#(
  parameter int BLOCK_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cand_valid,
  input  logic [26:0]           cand_data,
  output logic                  cand_ready,
  input  logic                  enable,
  input  logic [9:0]            lambda,
  input  logic                  map_update,
  input  logic [8:0]            map_address,

  output logic                  candidate_accepted,
  output logic                  block_accepted,
  output logic                  overrun,
  output logic                  blocks_held,

  output logic                  setup_valid,
  output logic [SETUP_BITS-1:0] setup_word,

  output logic                  next_ready,
  output logic [2:0]            next_last_index,
  output logic [1:0]            next_last_pass,
  output logic                  next_tall,
  input  logic                  block_start,

  output logic [23:0]           compare_slot_valid,
  output logic [2:0]            compare_last_index,
  output logic [1:0]            compare_last_pass,
  output logic [8:0]            compare_geometry,
  input  logic [2:0]            compare_index,
  output logic [14:0]           compare_vector,
  input  logic                  compare_done
);

  localparam int BLOCKS = 1 << BLOCK_BITS;

  function automatic logic [1:0] last_pass_of(input logic [2:0] last_index);
    return 2'((3 * (int'(last_index) + 1) + LANES - 1) / LANES - 1);
  endfunction

  // acceptance
  logic accept;
  logic ends;
  logic [2:0] index;
  logic [2:0] index_next;
  logic [BLOCK_BITS-1:0] fill_block;
  logic [BLOCK_BITS:0] held;
  logic [BLOCK_BITS:0] held_next;

  assign accept = cand_valid && cand_ready;
  assign ends = cand_data[26] || index == 3'd7;
  assign index_next = !accept ? index : ends ? 3'd0 : index + 3'd1;
  assign held_next = held + (BLOCK_BITS + 1)'(accept && index == 3'd0)
                   - (BLOCK_BITS + 1)'(compare_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      fill_block <= '0;
      held <= '0;
      cand_ready <= 1'b0;
    end else begin
      index <= index_next;
      fill_block <= fill_block + BLOCK_BITS'(accept && ends);
      held <= held_next;
      cand_ready <= index_next != 3'd0 || (enable && held_next < (BLOCK_BITS + 1)'(BLOCKS));
    end
  end

  assign candidate_accepted = accept;
  assign block_accepted = accept && ends;
  assign overrun = accept && index == 3'd7 && !cand_data[26];
  assign blocks_held = held != '0;

  // candidate register
  logic candidate_valid;
  logic candidate_first;
  logic candidate_ends;
  logic [2:0] candidate_index;
  logic [BLOCK_BITS-1:0] candidate_block;
  logic [25:0] candidate_word;
  logic [9:0] candidate_lambda;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      candidate_first <= index == 3'd0;
      candidate_ends <= ends;
      candidate_index <= index;
      candidate_block <= fill_block;
      candidate_word <= cand_data[25:0];
    end
    if (accept && index == 3'd0) begin
      candidate_lambda <= lambda;
    end
  end

  // validity against the map
  logic [10:0] block_geometry;
  logic [10:0] geometry;
  logic [2:0] orientation_valid;

  assign geometry = candidate_first ? candidate_word[10:0] : block_geometry;

  always_ff @(posedge clk) begin
    if (candidate_valid && candidate_first) begin
      block_geometry <= candidate_word[10:0];
    end
  end

  ibc_map u_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .update           (map_update),
    .update_address   (map_address),
    .bx               (geometry[2:0]),
    .by               (geometry[5:3]),
    .wide             (geometry[6]),
    .tall             (geometry[7]),
    .ctu              (geometry[9:8]),
    .left             (geometry[10]),
    .vx               (candidate_word[18:11]),
    .vy               (candidate_word[25:19]),
    .orientation_valid(orientation_valid)
  );

  // block records
  logic [14:0] record_vector [BLOCKS][8];
  logic [23:0] record_slot_valid [BLOCKS];
  logic [8:0] record_geometry [BLOCKS];
  logic [9:0] record_lambda [BLOCKS];
  logic [2:0] record_last_index [BLOCKS];
  logic [3:0] record_written [BLOCKS];
  logic record_complete [BLOCKS];
  logic [BLOCK_BITS-1:0] setup_block;
  logic [BLOCK_BITS-1:0] compare_block;

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      record_vector[candidate_block][candidate_index] <= candidate_word[25:11];
      record_slot_valid[candidate_block][3 * candidate_index +: 3] <= orientation_valid;
    end
    if (candidate_valid && candidate_first) begin
      record_geometry[candidate_block] <= geometry[8:0];
      record_lambda[candidate_block] <= candidate_lambda;
    end
    if (candidate_valid && candidate_ends) begin
      record_last_index[candidate_block] <= candidate_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int block = 0; block < BLOCKS; block++) begin
        record_written[block] <= '0;
        record_complete[block] <= 1'b0;
      end
      compare_block <= '0;
    end else begin
      if (compare_done) begin
        compare_block <= compare_block + 1'b1;
      end
      if (block_start) begin
        record_written[setup_block] <= '0;
        record_complete[setup_block] <= 1'b0;
      end
      if (candidate_valid) begin
        record_written[candidate_block] <= {1'b0, candidate_index} + 4'd1;
      end
      if (candidate_valid && candidate_ends) begin
        record_complete[candidate_block] <= 1'b1;
      end
    end
  end

  // setup words, sent after the start step of the block before
  logic [2:0] setup_index;
  logic setup_done;
  logic setup_last;

  assign setup_valid = !setup_done && {1'b0, setup_index} < record_written[setup_block];
  assign setup_word = {record_lambda[setup_block], record_geometry[setup_block],
                       record_vector[setup_block][setup_index], setup_index};
  assign setup_last = record_complete[setup_block]
                   && setup_index == record_last_index[setup_block];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_block <= '0;
      setup_index <= '0;
      setup_done <= 1'b0;
    end else if (block_start) begin
      setup_block <= setup_block + 1'b1;
      setup_done <= 1'b0;
    end else if (setup_valid && setup_last) begin
      setup_index <= '0;
      setup_done <= 1'b1;
    end else if (setup_valid) begin
      setup_index <= setup_index + 3'd1;
    end
  end

  assign next_ready = setup_done;
  assign next_last_index = record_last_index[setup_block];
  assign next_last_pass = last_pass_of(record_last_index[setup_block]);
  assign next_tall = record_geometry[setup_block][7];

  // block under compare
  assign compare_slot_valid = record_slot_valid[compare_block];
  assign compare_last_index = record_last_index[compare_block];
  assign compare_last_pass = last_pass_of(record_last_index[compare_block]);
  assign compare_geometry = record_geometry[compare_block];
  assign compare_vector = record_vector[compare_block][compare_index];

  assert property (@(posedge clk) disable iff (!rst_n)
    !block_start || setup_done);
  assert property (@(posedge clk) disable iff (!rst_n)
    !compare_done || held != '0);

endmodule
