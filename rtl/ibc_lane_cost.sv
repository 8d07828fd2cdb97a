module ibc_lane_cost
  import ibc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   second_return,
  input  logic                   field,
  input  logic                   capture,
  input  logic [5:0]             capture_rate,
  input  logic [9:0]             capture_lambda,
  input  logic                   capture_flip,
  input  logic                   context_load,
  input  logic                   product_load,
  input  logic                   total_end,
  input  logic [19:0]            total,
  output logic [2*FIELD_BITS-1:0] ret_cost
);

  typedef struct packed {
    logic [5:0] rate;
    logic [9:0] lambda;
    logic       flip;
  } pass_t;

  // two entries cover the passes in flight, since a pass takes at least four steps
  pass_t queue [2];
  logic  write_pointer;
  logic  read_pointer;

  always_ff @(posedge clk) begin
    if (capture) begin
      queue[write_pointer] <= '{rate: capture_rate, lambda: capture_lambda, flip: capture_flip};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (capture) begin
        write_pointer <= !write_pointer;
      end
      if (context_load) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // lambda and the flip stay beside the final add, kept for a flipped-orientation term planned there
  (* keep *) pass_t pass_context;
  logic [15:0] rate_cost;

  always_ff @(posedge clk) begin
    if (context_load) begin
      pass_context <= queue[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      rate_cost <= 16'(pass_context.lambda) * 16'(pass_context.rate);
    end
  end

  // final cost add as a carry select, both high sums registered beside the low one
  typedef struct packed {
    logic        valid;
    logic [10:0] high;
    logic [10:0] high_carry;
    logic        carry;
    logic [10:0] low;
  } partial_t;

  partial_t    cost_field;
  logic [11:0] low_sum;

  assign low_sum = 12'(total[10:0]) + 12'(rate_cost[10:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_field.valid <= 1'b0;
    end else begin
      cost_field.valid <= total_end;
    end
  end

  // the carried sum has its own carry-in, so that it is not built on the other sum
  logic [11:0] high_carry_sum;

  assign high_carry_sum = {1'b0, total[19:11], 1'b1} + {6'd0, rate_cost[15:11], 1'b1};

  always_ff @(posedge clk) begin
    cost_field.high <= 11'(total[19:11]) + 11'(rate_cost[15:11]);
    cost_field.high_carry <= high_carry_sum[11:1];
    cost_field.carry <= low_sum[11];
    cost_field.low <= low_sum[10:0];
  end

  logic [10:0]           high_sum;
  logic [FIELD_BITS-1:0] current_field;

  assign high_sum = cost_field.carry ? cost_field.high_carry : cost_field.high;
  assign current_field = cost_field.valid ? {1'b1, high_sum, cost_field.low} : '0;

  logic [FIELD_BITS-1:0] delayed_field;

  always_ff @(posedge clk) begin
    delayed_field <= current_field;
  end

  // return cycle and field of the lane
  logic [FIELD_BITS-1:0] return_field;

  assign return_field = second_return ? delayed_field : current_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_cost <= '0;
    end else begin
      ret_cost <= field ? {return_field, {FIELD_BITS{1'b0}}} : {{FIELD_BITS{1'b0}}, return_field};
    end
  end

endmodule
