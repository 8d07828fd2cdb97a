module ibc_compare
  import ibc_pkg::*;
#(
  parameter int RESULT_DEPTH = 8,
  parameter int RESULT_BITS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [3:0]                return_valid,
  input  logic [3:0][COST_BITS-1:0] return_cost,

  input  logic [23:0]               slot_valid,
  input  logic [2:0]                last_index,
  input  logic [1:0]                last_pass,
  input  logic [8:0]                geometry,
  output logic [2:0]                vector_index,
  input  logic [14:0]               vector,
  output logic                      block_done,

  output logic                      res_valid,
  output logic [31:0]               res_data,
  input  logic                      res_ready,
  output logic                      result_freed,

  output logic                      winner_push,
  output logic [28:0]               winner_descriptor,
  output logic                      winner_none
);

  typedef struct packed {
    logic valid;
    logic [1:0] orient;
    logic [COST_BITS-1:0] cost;
  } choice_t;

  // first cost no greater than second, as a tree of greater and equal flags
  function automatic logic no_greater(input logic [COST_BITS-1:0] first,
                                      input logic [COST_BITS-1:0] second);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < COST_BITS; bit_index++) begin
      greater[bit_index] = first[bit_index] && !second[bit_index];
      equal[bit_index] = first[bit_index] == second[bit_index];
    end
    for (int span = 1; span < 32; span = 2 * span) begin
      for (int low = 0; low < 32; low = low + 2 * span) begin
        greater[low] = greater[low + span] || (equal[low + span] && greater[low]);
        equal[low] = equal[low + span] && equal[low];
      end
    end
    return !greater[0];
  endfunction

  // first goes before second: it is valid and costs no more, or neither is valid
  function automatic logic precedes(input logic first_valid, input logic [COST_BITS-1:0] first_cost,
                                    input logic second_valid,
                                    input logic [COST_BITS-1:0] second_cost);
    return !second_valid || (first_valid && no_greater(first_cost, second_cost));
  endfunction

  // least cost among valid choices, ties to the earlier, from the three orders between them
  function automatic choice_t best(input choice_t first, input choice_t second,
                                   input choice_t third, input logic first_second,
                                   input logic first_third, input logic second_third);
    if (first_second && first_third) begin
      return first;
    end
    if (second_third) begin
      return second;
    end
    return third;
  endfunction

  function automatic logic [28:0] result_word(input choice_t choice, input logic [2:0] index,
                                              input logic last);
    return {last, index, choice.valid, choice.orient, choice.cost};
  endfunction

  // lane serving each pass position
  function automatic logic [2:0] lane_at(input int position);
    logic [2:0] found;
    found = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_position(lane) == position) begin
        found = 3'(lane);
      end
    end
    return found;
  endfunction

  logic [LANES-1:0][2:0] lane_of_position;

  for (genvar position = 0; position < LANES; position++) begin : g_position
    assign lane_of_position[position] = lane_at(position);
  end

  // returning half: a pass starts with position 0, which every pass uses
  logic second_half;
  logic [1:0] pass;
  logic arrival;
  logic returning;
  logic [4:0] slot_base;
  logic [1:0] first_orient;
  logic [2:0] first_index;
  logic [3:0] field_valid;
  logic [3:0] next_field_valid;

  assign arrival = return_valid[0] && !second_half;
  assign returning = arrival || second_half;
  assign slot_base = {pass, second_half, 2'b00};

  // The validity of every half but a block's first is selected one half ahead, which keeps the
  // shift off the compare. The candidate unit holds the block's record until the block is done.
  always_ff @(posedge clk) begin
    if (returning) begin
      next_field_valid <= 4'(slot_valid >> {pass + 2'(second_half), !second_half, 2'b00});
    end
  end

  assign field_valid = pass == 2'd0 && !second_half ? slot_valid[3:0] : next_field_valid;

  // An invalid field carries the result's empty cost and orientation from here on, so that the
  // selection below is the last step before the result buffer.
  choice_t field [4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      field[position].valid = field_valid[position];
      field[position].cost = field_valid[position] ? return_cost[position] : COST_NONE;
      field[position].orient = field_valid[position] ? 2'((int'(first_orient) + position) % 3)
                                                     : ORIENT_PLAIN;
    end
  end

  // orders between the fields and the carried choice, all formed in parallel from the
  // unmasked costs
  choice_t carry;
  logic carry_first;
  logic carry_second;
  logic first_second;
  logic first_third;
  logic second_third;
  logic second_fourth;
  logic third_fourth;

  assign carry_first = precedes(carry.valid, carry.cost, field_valid[0], return_cost[0]);
  assign carry_second = precedes(carry.valid, carry.cost, field_valid[1], return_cost[1]);
  assign first_second = precedes(field_valid[0], return_cost[0], field_valid[1], return_cost[1]);
  assign first_third = precedes(field_valid[0], return_cost[0], field_valid[2], return_cost[2]);
  assign second_third = precedes(field_valid[1], return_cost[1], field_valid[2], return_cost[2]);
  assign second_fourth = precedes(field_valid[1], return_cost[1], field_valid[3], return_cost[3]);
  assign third_fourth = precedes(field_valid[2], return_cost[2], field_valid[3], return_cost[3]);

  // candidate A ends in this half, candidate B starts in it
  choice_t best_a;
  choice_t best_b;
  logic push_a;
  logic push_b;

  always_comb begin
    case (first_orient)
      2'd1: begin
        best_a = best(carry, field[0], field[1], carry_first, carry_second, first_second);
        best_b = third_fourth ? field[2] : field[3];
      end
      2'd2: begin
        best_a = carry_first ? carry : field[0];
        best_b = best(field[1], field[2], field[3], second_third, second_fourth, third_fourth);
      end
      default: begin
        best_a = best(field[0], field[1], field[2], first_second, first_third, second_third);
        best_b = field[3];
      end
    endcase
  end

  assign push_a = returning && first_index <= last_index;
  assign push_b = returning && first_orient == 2'd2 && first_index + 3'd1 <= last_index;

  // each half moves the first slot on by four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      pass <= '0;
      first_index <= '0;
      first_orient <= '0;
    end else if (second_half && pass == last_pass) begin
      second_half <= 1'b0;
      pass <= '0;
      first_index <= '0;
      first_orient <= '0;
    end else if (returning) begin
      second_half <= !second_half;
      pass <= pass + 2'(second_half);
      first_index <= first_index + (first_orient == 2'd2 ? 3'd2 : 3'd1);
      first_orient <= first_orient == 2'd2 ? 2'd0 : first_orient + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      carry <= best_b;
    end
  end

  // results
  logic [RESULT_BITS:0] result_count;
  logic [28:0] result_head;

  ibc_fifo #(
    .WIDTH       (29),
    .DEPTH       (RESULT_DEPTH),
    .POINTER_BITS(RESULT_BITS)
  ) u_results (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push_a),
    .push_data  (result_word(best_a, first_index, first_index == last_index)),
    .push_second(push_b),
    .second_data(result_word(best_b, first_index + 3'd1, first_index + 3'd1 == last_index)),
    .pop        (result_freed),
    .head_data  (result_head),
    .count      (result_count)
  );

  assign result_freed = result_count != '0 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_freed || (res_valid && !res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (result_freed) begin
      res_data <= {3'd0, result_head};
    end
  end

  // block winner, one cycle behind; a stage choice counts only if its result was pushed
  logic stage_end;
  logic decided;
  logic [2:0] stage_index;
  choice_t stage_a;
  choice_t stage_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a.valid <= 1'b0;
      stage_b.valid <= 1'b0;
      stage_end <= 1'b0;
      decided <= 1'b0;
    end else begin
      stage_a.valid <= push_a && best_a.valid;
      stage_b.valid <= push_b && best_b.valid;
      stage_end <= second_half && pass == last_pass;
      decided <= stage_end;
    end
    if (returning) begin
      stage_index <= first_index;
      stage_a.orient <= best_a.orient;
      stage_a.cost <= best_a.cost;
      stage_b.orient <= best_b.orient;
      stage_b.cost <= best_b.cost;
    end
  end

  // the winner is replaced only by a valid stage choice that goes strictly before it
  logic winner_valid;
  logic [1:0] winner_orient;
  logic [COST_BITS-1:0] winner_cost;
  logic [2:0] winner_index;
  logic keep;
  logic take_a;

  assign keep = precedes(winner_valid, winner_cost, stage_a.valid, stage_a.cost)
             && precedes(winner_valid, winner_cost, stage_b.valid, stage_b.cost);
  assign take_a = precedes(stage_a.valid, stage_a.cost, stage_b.valid, stage_b.cost);

  always_ff @(posedge clk) begin
    if (!rst_n || decided) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= winner_valid || !keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!keep) begin
      winner_orient <= take_a ? stage_a.orient : stage_b.orient;
      winner_cost <= take_a ? stage_a.cost : stage_b.cost;
      winner_index <= take_a ? stage_index : stage_index + 3'd1;
    end
  end

  // descriptor once the winner is final
  logic [2:0] winner_position;

  assign winner_position = 3'(3 * int'(winner_index) + int'(winner_orient));
  assign vector_index = winner_index;
  assign block_done = decided;
  assign winner_push = decided && winner_valid;
  assign winner_none = decided && !winner_valid;
  assign winner_descriptor = {winner_orient, vector, geometry, lane_of_position[winner_position]};

  // The checks start once the reset has been low at two edges in a row. A random start can give
  // the synchronised reset a single low edge, which resets this unit but not the lanes, since they
  // register the reset once more. The flags lose their only loads when synthesis removes the
  // assertions, and their declared values keep them clear from a random start.
  /* verilator lint_off PROCASSINIT */
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // the lanes mark exactly the slots of the block, and only while it returns
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !returning || return_valid == 4'((32'hFF_FFFF >> (21 - 3 * int'(last_index))) >> slot_base));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    returning || return_valid == '0);

endmodule
