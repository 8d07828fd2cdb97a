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

  localparam choice_t NO_CHOICE = '{valid: 1'b0, orient: 2'd0, cost: COST_NONE};

  // least cost among valid choices, ties to the earlier
  function automatic logic [1:0] pick(input logic first_valid, input logic [COST_BITS-1:0] first,
                                      input logic second_valid, input logic [COST_BITS-1:0] second,
                                      input logic third_valid, input logic [COST_BITS-1:0] third);
    if (first_valid && (!second_valid || first <= second) && (!third_valid || first <= third)) begin
      return 2'd0;
    end
    if (second_valid && (!third_valid || second <= third)) begin
      return 2'd1;
    end
    if (third_valid) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic choice_t best(input choice_t first, input choice_t second,
                                   input choice_t third);
    case (pick(first.valid, first.cost, second.valid, second.cost, third.valid, third.cost))
      2'd0: return first;
      2'd1: return second;
      2'd2: return third;
      default: return NO_CHOICE;
    endcase
  endfunction

  function automatic logic [28:0] result_word(input choice_t choice, input logic [2:0] index,
                                              input logic last);
    return {last, index, choice.valid, choice.valid ? choice.orient : ORIENT_PLAIN,
            choice.valid ? choice.cost : COST_NONE};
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

  assign arrival = return_valid[0] && !second_half;
  assign returning = arrival || second_half;
  assign slot_base = {pass, second_half, 2'b00};
  assign field_valid = 4'(slot_valid >> slot_base);

  choice_t field [4];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      field[position].valid = field_valid[position];
      field[position].cost = return_cost[position];
      field[position].orient = 2'((int'(first_orient) + position) % 3);
    end
  end

  // candidate A ends in this half, candidate B starts in it
  choice_t carry;
  choice_t best_a;
  choice_t best_b;
  logic push_a;
  logic push_b;

  always_comb begin
    case (first_orient)
      2'd1: begin
        best_a = best(carry, field[0], field[1]);
        best_b = best(field[2], field[3], NO_CHOICE);
      end
      2'd2: begin
        best_a = best(carry, field[0], NO_CHOICE);
        best_b = best(field[1], field[2], field[3]);
      end
      default: begin
        best_a = best(field[0], field[1], field[2]);
        best_b = best(field[3], NO_CHOICE, NO_CHOICE);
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

  // block winner, one cycle behind, and its descriptor once it is final
  logic stage_push_a;
  logic stage_push_b;
  logic stage_end;
  logic decided;
  logic [2:0] stage_index;
  choice_t stage_a;
  choice_t stage_b;
  logic winner_valid;
  logic [1:0] winner_orient;
  logic [COST_BITS-1:0] winner_cost;
  logic [2:0] winner_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push_a <= 1'b0;
      stage_push_b <= 1'b0;
      stage_end <= 1'b0;
      decided <= 1'b0;
    end else begin
      stage_push_a <= push_a;
      stage_push_b <= push_b;
      stage_end <= second_half && pass == last_pass;
      decided <= stage_end;
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      stage_index <= first_index;
      stage_a <= best_a;
      stage_b <= best_b;
    end
  end

  logic [1:0] update;

  assign update = pick(winner_valid, winner_cost, stage_push_a && stage_a.valid, stage_a.cost,
                       stage_push_b && stage_b.valid, stage_b.cost);

  always_ff @(posedge clk) begin
    if (!rst_n || decided) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= winner_valid || update == 2'd1 || update == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (update == 2'd1) begin
      winner_orient <= stage_a.orient;
      winner_cost <= stage_a.cost;
      winner_index <= stage_index;
    end
    if (update == 2'd2) begin
      winner_orient <= stage_b.orient;
      winner_cost <= stage_b.cost;
      winner_index <= stage_index + 3'd1;
    end
  end

  logic [2:0] winner_position;

  assign winner_position = 3'(3 * int'(winner_index) + int'(winner_orient));
  assign vector_index = winner_index;
  assign block_done = decided;
  assign winner_push = decided && winner_valid;
  assign winner_none = decided && !winner_valid;
  assign winner_descriptor = {winner_orient, vector, geometry, lane_of_position[winner_position]};

  // the lanes mark exactly the slots of the block, and only while it returns
  assert property (@(posedge clk) disable iff (!rst_n)
    !returning || return_valid == 4'((32'hFF_FFFF >> (21 - 3 * int'(last_index))) >> slot_base));
  assert property (@(posedge clk) disable iff (!rst_n)
    returning || return_valid == '0);

endmodule
