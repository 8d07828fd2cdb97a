Lane flip rate: a flipped orientation's cost gains lambda / 2 rounded up, registered with the
rate product and added in the final cost add of ibc_lane_cost, whose low sum can now carry twice.

--- a/rtl/ibc_lane_cost.sv
+++ b/rtl/ibc_lane_cost.sv
@@ -47,9 +47,10 @@
     end
   end
 
-  // lambda and the flip stay beside the final add, kept for a flipped-orientation term planned there
+  // lambda and the flip stay beside the product, for the flipped orientation's rate
   (* keep *) pass_t pass_context;
   logic [15:0] rate_cost;
+  logic [9:0]  flip_cost;
 
   always_ff @(posedge clk) begin
     if (context_load) begin
@@ -60,6 +61,7 @@
   always_ff @(posedge clk) begin
     if (product_load) begin
       rate_cost <= 16'(pass_context.lambda) * 16'(pass_context.rate);
+      flip_cost <= pass_context.flip ? 10'((11'(pass_context.lambda) + 11'd1) >> 1) : 10'd0;
     end
   end
 
@@ -73,9 +75,17 @@
   } partial_t;
 
   partial_t    cost_field;
-  logic [11:0] low_sum;
-
-  assign low_sum = 12'(total[10:0]) + 12'(rate_cost[10:0]);
+  logic [10:0] low_save;
+  logic [10:0] low_carry;
+  logic [12:0] low_sum;
+
+  // A flipped orientation pays one more bin at lambda / 2, rounded up, registered with the product.
+  // It joins the two low terms in a carry-save step ahead of one carry-propagate add, so the low
+  // sum can carry twice into the high part.
+  assign low_save = total[10:0] ^ rate_cost[10:0] ^ 11'(flip_cost);
+  assign low_carry = (total[10:0] & rate_cost[10:0]) | (total[10:0] & 11'(flip_cost))
+                   | (rate_cost[10:0] & 11'(flip_cost));
+  assign low_sum = 13'(low_save) + {1'b0, low_carry, 1'b0};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -87,6 +97,7 @@
 
   // the carried sum has its own carry-in, so that it is not built on the other sum
   logic [11:0] high_carry_sum;
+  logic        carry_double;
 
   assign high_carry_sum = {1'b0, total[19:11], 1'b1} + {6'd0, rate_cost[15:11], 1'b1};
 
@@ -95,13 +106,22 @@
     cost_field.high_carry <= high_carry_sum[11:1];
     cost_field.carry <= low_sum[11];
     cost_field.low <= low_sum[10:0];
+    carry_double <= low_sum[12];
   end
 
+  // A double carry takes the carried sum plus one. Should that overflow, the cost saturates at all
+  // ones instead of wrapping, although no cost from the ports comes near.
+  logic [11:0]           high_double;
   logic [10:0]           high_sum;
+  logic                  cost_full;
   logic [FIELD_BITS-1:0] current_field;
 
-  assign high_sum = cost_field.carry ? cost_field.high_carry : cost_field.high;
-  assign current_field = cost_field.valid ? {1'b1, high_sum, cost_field.low} : '0;
+  assign high_double = 12'(cost_field.high_carry) + 12'd1;
+  assign high_sum = carry_double ? high_double[10:0]
+                  : cost_field.carry ? cost_field.high_carry : cost_field.high;
+  assign cost_full = carry_double && high_double[11];
+  assign current_field = !cost_field.valid ? '0
+                       : cost_full ? {1'b1, {COST_BITS{1'b1}}} : {1'b1, high_sum, cost_field.low};
 
   logic [FIELD_BITS-1:0] delayed_field;
 
