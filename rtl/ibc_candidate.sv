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
  input  logic                  phase,
  input  logic                  map_update,
  input  logic [8:0]            map_address,
  input  logic [1:0]            map_strobe,

  output logic                  candidate_taken,
  output logic                  block_taken,
  output logic                  overrun,
  output logic                  blocks_held,

  output logic                  setup_valid,
  output logic [SETUP_BITS-1:0] setup_word,

  output logic                  next_ready,
  output logic [2:0]            next_last_index,
  output logic [1:0]            next_last_pass,
  output logic                  next_tall,
  input  logic                  orig_valid,
  input  logic                  start_armed,

  output logic [23:0]           compare_slot_valid,
  output logic [2:0]            compare_last_index,
  output logic [1:0]            compare_last_pass,
  output logic [8:0]            compare_geometry,
  input  logic [2:0]            compare_index,
  output logic [14:0]           compare_vector,
  input  logic                  compare_done
);

  localparam int BLOCKS = 1 << BLOCK_BITS;

  // the block start is formed here from the port, so that orig_valid, which arrives late, does
  // not reach the block records through the sequencer's read_accept fanout
  logic block_start;

  assign block_start = orig_valid && start_armed;

  function automatic logic [1:0] last_pass_of(input logic [2:0] last_index);
    return 2'((3 * (int'(last_index) + 1) + LANES - 1) / LANES - 1);
  endfunction

  // candidate input register
  logic accept;
  logic taken;
  logic [26:0] word;
  logic [9:0] word_lambda;

  assign accept = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word <= cand_data;
    word_lambda <= lambda;
  end

  // index of the candidate in the input register, and of the one after it
  logic [2:0] index;
  logic [2:0] index_next;
  logic word_ends;
  logic input_ends;
  logic [BLOCK_BITS-1:0] fill_block;
  logic [BLOCK_BITS:0] held;
  logic [BLOCK_BITS:0] held_next;

  assign word_ends = word[26] || index == 3'd7;
  assign index_next = !taken ? index : word_ends ? 3'd0 : index + 3'd1;
  assign input_ends = cand_data[26] || index_next == 3'd7;
  assign held_next = held + (BLOCK_BITS + 1)'(taken && index == 3'd0)
                   - (BLOCK_BITS + 1)'(compare_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      fill_block <= '0;
      held <= '0;
    end else begin
      index <= index_next;
      fill_block <= fill_block + BLOCK_BITS'(taken && word_ends);
      held <= held_next;
    end
  end

  // a block starts only at an edge of axi_clk, where CTRL.enable has held its value for two
  // core cycles. The phase bit differs from its copy in the core cycle after an axi_clk edge.
  logic phase_seen;
  logic start_edge;

  always_ff @(posedge clk) begin
    phase_seen <= phase;
  end

  assign start_edge = phase != phase_seen;

  // only the handshake and the last flag reach the ready from the inputs
  logic ready_after_accept;
  logic ready_without_accept;

  assign ready_after_accept = !input_ends
                           || (enable && start_edge
                               && held_next + (BLOCK_BITS + 1)'(index_next == 3'd0)
                                  < (BLOCK_BITS + 1)'(BLOCKS));
  assign ready_without_accept = index_next != 3'd0
                             || (enable && start_edge && held_next < (BLOCK_BITS + 1)'(BLOCKS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= accept ? ready_after_accept : ready_without_accept;
    end
  end

  // counter events from the input register, one edge after the handshake
  assign candidate_taken = taken;
  assign block_taken = taken && word_ends;
  assign overrun = taken && index == 3'd7 && !word[26];
  assign blocks_held = held != '0 || (taken && index == 3'd0);

  // validity against the map, one cycle after the input register
  logic [10:0] block_geometry;
  logic [10:0] geometry;
  logic [2:0] orientation_valid;
  logic checked;
  logic [2:0] checked_index;
  logic [BLOCK_BITS-1:0] checked_block;

  assign geometry = index == 3'd0 ? word[10:0] : block_geometry;

  always_ff @(posedge clk) begin
    if (taken && index == 3'd0) begin
      block_geometry <= word[10:0];
    end
  end

  ibc_map u_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .update           (map_update),
    .update_address   (map_address),
    .update_strobe    (map_strobe),
    .bx               (geometry[2:0]),
    .by               (geometry[5:3]),
    .wide             (geometry[6]),
    .tall             (geometry[7]),
    .ctu              (geometry[9:8]),
    .left             (geometry[10]),
    .vx               (word[18:11]),
    .vy               (word[25:19]),
    .orientation_valid(orientation_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b0;
    end else begin
      checked <= taken;
    end
  end

  always_ff @(posedge clk) begin
    checked_index <= index;
    checked_block <= fill_block;
  end

  // block records
  logic [14:0] record_vector [BLOCKS][8];
  // the flags of a candidate are one element, written by element index. Yosys reads a
  // part select at a variable base as a shift by a negative amount, which Verilator
  // reverses when it runs the Yosys netlist.
  logic [2:0] record_slot_valid [BLOCKS][8];
  logic [8:0] record_geometry [BLOCKS];
  logic [9:0] record_lambda [BLOCKS];
  logic [2:0] record_last_index [BLOCKS];
  logic [3:0] record_written [BLOCKS];
  logic record_complete [BLOCKS];
  logic [BLOCK_BITS-1:0] setup_block;
  logic [BLOCK_BITS-1:0] compare_block;

  always_ff @(posedge clk) begin
    if (taken) begin
      record_vector[fill_block][index] <= word[25:11];
    end
    if (taken && index == 3'd0) begin
      record_geometry[fill_block] <= word[8:0];
      record_lambda[fill_block] <= word_lambda;
    end
    if (taken && word_ends) begin
      record_last_index[fill_block] <= index;
    end
    if (checked) begin
      record_slot_valid[checked_block][checked_index] <= orientation_valid;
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
      if (taken) begin
        record_written[fill_block] <= {1'b0, index} + 4'd1;
      end
      if (taken && word_ends) begin
        record_complete[fill_block] <= 1'b1;
      end
    end
  end

  // setup words, sent after the start step of the block before, through an output register
  logic [2:0] setup_index;
  logic setup_done;
  logic setup_send;
  logic setup_last;

  assign setup_send = !setup_done && {1'b0, setup_index} < record_written[setup_block];
  assign setup_last = record_complete[setup_block]
                   && setup_index == record_last_index[setup_block];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= setup_send;
    end
  end

  always_ff @(posedge clk) begin
    setup_word <= {record_lambda[setup_block], record_geometry[setup_block],
                   record_vector[setup_block][setup_index], setup_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_block <= '0;
      setup_index <= '0;
      setup_done <= 1'b0;
    end else if (block_start) begin
      setup_block <= setup_block + 1'b1;
      setup_done <= 1'b0;
    end else if (setup_send && setup_last) begin
      setup_index <= '0;
      setup_done <= 1'b1;
    end else if (setup_send) begin
      setup_index <= setup_index + 3'd1;
    end
  end

  assign next_ready = setup_done;
  assign next_last_index = record_last_index[setup_block];
  assign next_last_pass = last_pass_of(record_last_index[setup_block]);
  assign next_tall = record_geometry[setup_block][7];

  // block under compare
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign compare_slot_valid[3 * slot +: 3] = record_slot_valid[compare_block][slot];
  end
  assign compare_last_index = record_last_index[compare_block];
  assign compare_last_pass = last_pass_of(record_last_index[compare_block]);
  assign compare_geometry = record_geometry[compare_block];
  assign compare_vector = record_vector[compare_block][compare_index];

  // The checks start once the reset has been low at two edges in a row. A random start can give
  // the synchronised reset a single low edge, which resets this unit but not the lanes, since they
  // register the reset once more. The flags lose their only loads when synthesis removes the
  // assertions, and their declared values keep them clear from a random start.
  /* verilator lint_off PROCASSINIT */
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !block_start || setup_done);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !compare_done || held != '0);

endmodule
