module cost_stage_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibc_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic capture = 1'b0;
  logic [5:0] capture_rate = '0;
  logic [9:0] capture_lambda = '0;
  logic capture_flip = 1'b0;
  logic context_load = 1'b0;
  logic product_load = 1'b0;
  logic total_end = 1'b0;
  logic [19:0] total = '0;
  logic [2*FIELD_BITS-1:0] ret_cost;

  ibc_lane_cost u_cost (
    .clk           (clk),
    .reset         (reset),
    .second_return (1'b0),
    .field         (1'b0),
    .capture       (capture),
    .capture_rate  (capture_rate),
    .capture_lambda(capture_lambda),
    .capture_flip  (capture_flip),
    .context_load  (context_load),
    .product_load  (product_load),
    .total_end     (total_end),
    .total         (total),
    .ret_cost      (ret_cost)
  );

  always #0.5 clk = !clk;

  localparam longint COST_MAX = (longint'(1) << COST_BITS) - 1;

  int checked = 0;
  int failures = 0;

  function automatic longint expected_cost(longint sum, bit flip, int lambda, int rate);
    longint cost;
    cost = sum + longint'(lambda) * rate + (flip ? (lambda + 1) >> 1 : 0);
    return cost > COST_MAX ? COST_MAX : cost;
  endfunction

  function automatic void judge(string name, longint expected);
    checked++;
    if (ret_cost[FIELD_BITS-1:0] !== {1'b1, COST_BITS'(expected)} || ret_cost[2*FIELD_BITS-1:FIELD_BITS] !== '0) begin
      failures++;
      if (failures <= 10) begin
        $display("COST_STAGE FAIL %s: field 0x%06h, expected valid and cost %0d (0x%06h)", name,
                 ret_cost[FIELD_BITS-1:0], expected, expected);
      end
    end
  endfunction

  // one pass through the stage as the lane drives it: capture, context, product, then the last total
  task automatic pass(longint sum, bit flip, int lambda, int rate);
    @(negedge clk);
    capture = 1'b1;
    capture_rate = 6'(rate);
    capture_lambda = 10'(lambda);
    capture_flip = flip;
    @(negedge clk);
    capture = 1'b0;
    context_load = 1'b1;
    @(negedge clk);
    context_load = 1'b0;
    product_load = 1'b1;
    @(negedge clk);
    product_load = 1'b0;
    total_end = 1'b1;
    total = 20'(sum);
    @(negedge clk);
    total_end = 1'b0;
    @(negedge clk);
    judge($sformatf("total %0d, flip %0d, lambda %0d, rate %0d", sum, flip, lambda, rate),
          expected_cost(sum, flip, lambda, rate));
  endtask

  // the product register forced to its largest value, which no 6-bit rate reaches
  task automatic forced_pass(longint sum, bit flip, int lambda);
    @(negedge clk);
    capture = 1'b1;
    capture_rate = 6'd63;
    capture_lambda = 10'(lambda);
    capture_flip = flip;
    @(negedge clk);
    capture = 1'b0;
    context_load = 1'b1;
    @(negedge clk);
    context_load = 1'b0;
    product_load = 1'b1;
    @(negedge clk);
    product_load = 1'b0;
    force u_cost.rate_cost = 16'hFFFF;
    total_end = 1'b1;
    total = 20'(sum);
    @(negedge clk);
    total_end = 1'b0;
    @(negedge clk);
    judge($sformatf("total %0d, flip %0d, lambda %0d, product forced to 65535", sum, flip, lambda),
          expected_cost(sum + 65535, flip, lambda, 0));
    release u_cost.rate_cost;
  endtask

  // The final registers forced after a pass: valid, high sum, carried high sum, carry, low sum, and
  // the double carry. A double carry on a carried high sum of 2047 overflows the field.
  task automatic forced_field(string name, bit [10:0] high_carry, bit [10:0] low, longint expected);
    @(negedge clk);
    total_end = 1'b1;
    total = '0;
    @(negedge clk);
    total_end = 1'b0;
    force u_cost.cost_field = {1'b1, 11'd0, high_carry, 1'b0, low};
    force u_cost.carry_double = 1'b1;
    @(negedge clk);
    judge(name, expected);
    release u_cost.cost_field;
    release u_cost.carry_double;
  endtask

  int lambdas [10] = '{0, 1, 2, 3, 62, 63, 64, 511, 512, 1023};
  int rates [5] = '{0, 1, 17, 28, 63};
  longint totals [12] = '{0, 1, 2, 32, 2046, 2047, 2048, 4095, 4096, 524287, 1048574, 1048575};
  bit [31:0] state = 32'h1BC0_0208;

  function automatic bit [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // every corner of the operands, the largest sum of the stage's widths among them
    foreach (totals[t]) begin
      foreach (lambdas[l]) begin
        foreach (rates[r]) begin
          pass(totals[t], 1'b0, lambdas[l], rates[r]);
          pass(totals[t], 1'b1, lambdas[l], rates[r]);
        end
      end
    end

    foreach (totals[t]) begin
      foreach (lambdas[l]) begin
        forced_pass(totals[t], 1'b0, lambdas[l]);
        forced_pass(totals[t], 1'b1, lambdas[l]);
      end
    end

    forced_field("double carry to 2^22 - 1", 11'h7FE, 11'h7FF, COST_MAX);
    forced_field("double carry beyond 2^22 - 1", 11'h7FF, 11'h000, COST_MAX);
    forced_field("double carry beyond 2^22 - 1, low sum 2047", 11'h7FF, 11'h7FF, COST_MAX);

    // low sums around the carries out of bit 10, which the flip term can make double
    for (int index = 0; index < 4000; index++) begin
      longint sum;
      int lambda;
      int rate;
      lambda = int'(draw() % 1024);
      rate = int'(draw() % 64);
      sum = longint'(draw() % 1048576);
      if (index % 2 == 0) sum = (sum & ~longint'(2047)) | longint'((4096 - (lambda * rate % 2048) - ((lambda + 1) >> 1) - int'(draw() % 4)) % 2048);
      pass(sum, index % 3 != 0, lambda, rate);
    end

    $display("COST_STAGE %0d passes checked, %0d failed", checked, failures);
    if (failures == 0) $display("COST_STAGE PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("COST_STAGE FAIL watchdog");
    $finish;
  end

endmodule
