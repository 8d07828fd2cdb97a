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
  input  logic                   context_load,
  input  logic                   product_load,
  input  logic                   total_end,
  input  logic [19:0]            total,
  output logic [2*FIELD_BITS-1:0] ret_cost
);

  typedef struct packed {
    logic [5:0] rate;
    logic [9:0] lambda;
  } pass_t;

  // two entries cover the passes in flight, since a pass takes at least four steps
  pass_t queue [2];
  logic  write_pointer;
  logic  read_pointer;

  always_ff @(posedge clk) begin
    if (capture) begin
      queue[write_pointer] <= '{rate: capture_rate, lambda: capture_lambda};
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

  pass_t pass_context;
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

  // final cost add
  logic [FIELD_BITS-1:0] cost_field;
  logic [FIELD_BITS-1:0] delayed_field;

  always_ff @(posedge clk) begin
    if (reset || !total_end) begin
      cost_field <= '0;
    end else begin
      cost_field <= {1'b1, COST_BITS'(total) + COST_BITS'(rate_cost)};
    end
  end

  always_ff @(posedge clk) begin
    delayed_field <= cost_field;
  end

  // return cycle and field of the lane
  logic [FIELD_BITS-1:0] return_field;

  assign return_field = second_return ? delayed_field : cost_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_cost <= '0;
    end else begin
      ret_cost <= field ? {return_field, {FIELD_BITS{1'b0}}} : {{FIELD_BITS{1'b0}}, return_field};
    end
  end

endmodule
