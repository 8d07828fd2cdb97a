Model and testbench for the flip rate: a flipped orientation costs (lambda + 1) >> 1 more, and the cost saturates at 2^22 - 1. Adds the run eco_flip, and eco, which runs the three ECO cases in one. Applies after bench_exclude_current.patch.

--- a/model/ibc_model_pkg.sv
+++ b/model/ibc_model_pkg.sv
@@ -300,9 +300,13 @@
       end
     endfunction
 
+    // a flip is priced as one bin at half of lambda, rounded up, and the sum saturates
     function int cost(int index, int orient);
-      return satd(original, reference[index][orient], width, height)
-           + int'(lambda) * (rate(word[index].vx) + rate(word[index].vy));
+      int sum;
+      sum = satd(original, reference[index][orient], width, height)
+          + int'(lambda) * (rate(word[index].vx) + rate(word[index].vy));
+      if (orient != ORIENT_PLAIN) sum += (int'(lambda) + 1) >> 1;
+      return sum > int'(COST_NONE) ? int'(COST_NONE) : sum;
     endfunction
 
     function bit [31:0] result(int index);
--- a/tb/ibc_search_tb.sv
+++ b/tb/ibc_search_tb.sv
@@ -1597,6 +1597,17 @@
     block.add(candidate, scratch);
     for (int pair = 0; pair < 4; pair++) block.set_pair(pair, {32{8'd10}});
     if (block.result(0) != 32'h1100_0160) fail($sformatf("model: result 0x%08h, expected 0x11000160", block.result(0)));
+    // the mirrored reference is flat too, so the flip costs SATD 192 and rate 9 + 1 as plain does, plus the flip
+    if (block.cost(0, ORIENT_HORIZONTAL) != 192 + 160 + 8) begin
+      fail($sformatf("model: horizontal cost %0d, expected 360", block.cost(0, ORIENT_HORIZONTAL)));
+    end
+    block.lambda = 10'd1023;
+    if (block.cost(0, ORIENT_HORIZONTAL) != 192 + 10230 + 512 || block.cost(0, ORIENT_PLAIN) != 192 + 10230) begin
+      fail("model: costs at lambda 1023");
+    end
+    block.lambda = 10'd1;
+    if (block.cost(0, ORIENT_HORIZONTAL) != 192 + 10 + 1) fail("model: horizontal cost at lambda 1");
+    block.lambda = 10'd16;
     if (!block.valid[0][1] || block.valid[0][2]) fail("model: flip validity of vector (-8, 0)");
     if (block.prediction(3) != {64'd0, {8{8'd7}}, 64'd0, {8{8'd7}}}) begin
       fail("model: prediction of an 8-wide block");
@@ -3500,6 +3511,153 @@
     exclusion_probe(1'b0);
   endtask
 
+  // row pairs of one CTU as the test lays them out, [pair][column unit]
+  bit [255:0] crafted [32][4];
+
+  function automatic void craft_random();
+    foreach (crafted[pair, unit]) crafted[pair][unit] = source.row_pair();
+  endfunction
+
+  function automatic void craft_sample(int x, int y, int value);
+    crafted[y / 2][x / 16][128 * (y % 2) + 8 * (x % 16) +: 8] = value[7:0];
+  endfunction
+
+  function automatic int crafted_sample(int x, int y);
+    return int'(crafted[y / 2][x / 16][128 * (y % 2) + 8 * (x % 16) +: 8]);
+  endfunction
+
+  function automatic void queue_crafted(bit [1:0] ctu);
+    foreach (crafted[pair, unit]) queue_write(ctu, pair, unit, crafted[pair][unit]);
+  endfunction
+
+  // a sign pattern whose 4x4 Hadamard transform has the largest absolute sum, 64
+  localparam bit [15:0] SATD_PATTERN = 16'b1111_1100_1010_1001;
+
+  // prediction samples of the largest SATD, 16 * 64 * 255: 255 where the pattern bit is set, 0 elsewhere
+  function automatic int extreme_prediction(int column, int row);
+    return SATD_PATTERN[4 * (row % 4) + column % 4] ? 255 : 0;
+  endfunction
+
+  // the model's result for one candidate against the figures that the case was built for
+  function automatic void expect_result(int serial, int index, int orient, int cost);
+    bit [31:0] word;
+    word = modelled[serial].result(index);
+    if (word[24] !== 1'b1 || int'(word[23:22]) != orient || int'(word[21:0]) != cost) begin
+      fail($sformatf("bench: block %0d candidate %0d modelled as orientation %0d cost %0d, the case expects %0d and %0d",
+                     serial, index, word[23:22], word[21:0], orient, cost));
+    end
+  endfunction
+
+  function automatic int flip_term(int lambda);
+    return (lambda + 1) >> 1;
+  endfunction
+
+  task automatic test_eco_flip();
+    stimulus_block block;
+    stimulus_block exact_horizontal;
+    stimulus_block exact_vertical;
+    stimulus_block exact_plain;
+    stimulus_block near_horizontal;
+    stimulus_block near_vertical;
+    block_t samples;
+    int lambdas [4];
+    int lambda;
+    int value;
+    int near_orient;
+
+    enable_engine();
+
+    // CTU 0, left of CTU 1: columns 0 to 15 of rows 32 to 47 hold the largest-SATD reference
+    craft_random();
+    for (int row = 0; row < 16; row++) begin
+      for (int column = 0; column < 16; column++) craft_sample(column, 32 + row, extreme_prediction(column, row));
+    end
+    queue_crafted(2'd0);
+
+    // CTU 1: columns 16 to 31 of rows 0 to 15 mirror left to right, and columns 32 to 47 of rows 16 to 31
+    // top to bottom, each with one sample raised by 1, so that a flip differs from plain by SATD 32
+    craft_random();
+    for (int row = 0; row < 16; row++) begin
+      for (int column = 0; column < 8; column++) begin
+        value = crafted_sample(16 + column, row) % 254 + 1;
+        craft_sample(16 + column, row, value);
+        craft_sample(31 - column, row, value);
+      end
+    end
+    craft_sample(18, 2, crafted_sample(18, 2) + 1);
+    for (int row = 0; row < 8; row++) begin
+      for (int column = 0; column < 16; column++) begin
+        value = crafted_sample(32 + column, 16 + row) % 254 + 1;
+        craft_sample(32 + column, 16 + row, value);
+        craft_sample(32 + column, 31 - row, value);
+      end
+    end
+    craft_sample(37, 17, crafted_sample(37, 17) + 1);
+    queue_crafted(2'd1);
+    wait_writes();
+
+    lambdas = '{0, 1, 63, 1023};
+    foreach (lambdas[step]) begin
+      lambda = lambdas[step];
+      $display("CASE flip rate at lambda %0d: exact flips, a plain control and flips within SATD 32 of plain", lambda);
+      set_lambda(lambda);
+
+      // the original is the horizontal flip of (0, 0), vector (-48, 0), beside a plain candidate
+      exact_horizontal = new(6, 0, 1'b1, 1'b1, 2'd1, 1'b1);
+      exact_horizontal.add_at(0, 0);
+      exact_horizontal.add_at(16, 16);
+      copy_candidate(exact_horizontal, 0, ORIENT_HORIZONTAL, 0);
+      queue_block(exact_horizontal);
+
+      // vertical flip of (0, 0), vector (0, -32)
+      exact_vertical = new(0, 4, 1'b1, 1'b1, 2'd1, 1'b1);
+      exact_vertical.add_at(0, 0);
+      exact_vertical.add_at(16, 16);
+      copy_candidate(exact_vertical, 0, ORIENT_VERTICAL, 0);
+      queue_block(exact_vertical);
+
+      // plain copy of (0, 0), vector (-48, -48), which has no flip
+      exact_plain = new(6, 6, 1'b1, 1'b1, 2'd1, 1'b1);
+      exact_plain.add_at(0, 0);
+      exact_plain.add_at(16, 16);
+      copy_candidate(exact_plain, 0, ORIENT_PLAIN, 0);
+      queue_block(exact_plain);
+
+      // mirrored areas: the flip has SATD 0 and plain SATD 32
+      near_horizontal = new(6, 0, 1'b1, 1'b1, 2'd1, 1'b1);
+      near_horizontal.add_at(16, 0);
+      copy_candidate(near_horizontal, 0, ORIENT_HORIZONTAL, 0);
+      queue_block(near_horizontal);
+      near_vertical = new(4, 0, 1'b1, 1'b1, 2'd1, 1'b1);
+      near_vertical.add_at(32, 16);
+      copy_candidate(near_vertical, 0, ORIENT_VERTICAL, 0);
+      queue_block(near_vertical);
+      drain();
+
+      expect_result(exact_horizontal.serial, 0, ORIENT_HORIZONTAL, lambda * (rate(-48) + rate(0)) + flip_term(lambda));
+      expect_result(exact_vertical.serial, 0, ORIENT_VERTICAL, lambda * (rate(0) + rate(-32)) + flip_term(lambda));
+      expect_result(exact_plain.serial, 0, ORIENT_PLAIN, lambda * (rate(-48) + rate(-48)));
+      near_orient = flip_term(lambda) < 32 ? ORIENT_HORIZONTAL : ORIENT_PLAIN;
+      expect_result(near_horizontal.serial, 0, near_orient,
+                    lambda * (rate(-32) + rate(0)) + (near_orient == ORIENT_PLAIN ? 32 : flip_term(lambda)));
+      near_orient = flip_term(lambda) < 32 ? ORIENT_VERTICAL : ORIENT_PLAIN;
+      expect_result(near_vertical.serial, 0, near_orient,
+                    lambda * (rate(0) + rate(16)) + (near_orient == ORIENT_PLAIN ? 32 : flip_term(lambda)));
+    end
+
+    // the largest SATD, 16 * 64 * 255, at the largest rate of a valid vector, 15 + 13 bins
+    $display("CASE largest cost from the ports: 16x16 at (0, 0) from (-64, 32), lambda 1023");
+    block = new(0, 0, 1'b1, 1'b1, 2'd1, 1'b1);
+    block.add(-64, 32);
+    foreach (samples[row, column]) samples[row][column] = 8'(255 - extreme_prediction(column, row));
+    for (int pair = 0; pair < 8; pair++) block.original[pair] = pack_pair(samples, pair);
+    queue_block(block);
+    drain();
+    expect_result(block.serial, 0, ORIENT_PLAIN, 16 * 64 * 255 + 1023 * 28);
+    $display("NOTE largest cost %0d", 16 * 64 * 255 + 1023 * 28);
+    set_lambda(16);
+  endtask
+
   function automatic int test_code(string name);
     int code;
     code = 0;
@@ -3523,6 +3681,14 @@
     cycles(6);
 
     case (test_name)
+      "eco_flip": test_eco_flip();
+      "eco": begin
+        test_eco_flip();
+        core_reset(8, period_ps / 3, 1'b0);
+        test_eco_exclude();
+        core_reset(8, period_ps / 3, 1'b0);
+        test_eco_registers();
+      end
       "basic": test_basic();
       "review": test_review();
       "writes": test_writes();
