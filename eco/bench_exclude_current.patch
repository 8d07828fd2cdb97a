Model and testbench for CTRL.exclude_current: a block samples the bit with lambda, its references must end left of column 0 while the bit is set, and ID reads revision 2. Adds the runs eco_exclude and eco_registers.

--- a/model/ibc_model_pkg.sv
+++ b/model/ibc_model_pkg.sv
@@ -2,7 +2,7 @@
 
   // identification and reset values
   localparam int LANES = 8;
-  localparam logic [31:0] ID_VALUE = 32'h1BC0_0108;
+  localparam logic [31:0] ID_VALUE = 32'h1BC0_0208;
   localparam logic [9:0] LAMBDA_RESET = 10'd16;
   localparam logic [21:0] COST_NONE = '1;
 
@@ -226,13 +226,15 @@
     int width;
     int height;
     bit [9:0] lambda;
+    bit exclude;
     bit valid [8][3];
     block_t reference [8][3];
     block_t original;
 
-    function new(int serial, candidate_t first, bit [9:0] lambda);
+    function new(int serial, candidate_t first, bit [9:0] lambda, bit exclude = 1'b0);
       this.serial = serial;
       this.lambda = lambda;
+      this.exclude = exclude;
       count = 0;
       x = 8 * first.bx;
       y = 8 * first.by;
@@ -271,7 +273,8 @@
       x0 = x + vx;
       y0 = y + vy;
       contained = x + width <= 64 && y + height <= 64
-            && x0 >= -64 && x0 + width <= 64 && y0 >= 0 && y0 + height <= 64;
+            && x0 >= -64 && x0 + width <= 64 && y0 >= 0 && y0 + height <= 64
+            && !(exclude && x0 + width > 0);
       ready = contained && window.area_reconstructed(word[0].ctu, word[0].left, x0, y0, width, height);
       valid[count][ORIENT_PLAIN] = ready;
       valid[count][ORIENT_HORIZONTAL] = ready && vy == 0;
--- a/tb/ibc_search_tb.sv
+++ b/tb/ibc_search_tb.sv
@@ -225,8 +225,10 @@
 
   // register shadows and counters
   bit shadow_enable;
+  bit shadow_exclude;
   bit [9:0] shadow_lambda;
   bit settle_enable;
+  bit settle_exclude;
   bit [9:0] settle_lambda;
   int axi_settle_edges;
   int unsigned counter_value [4];
@@ -391,6 +393,7 @@
       if (axi_settle_edges > 0) begin
         if (!settle_enable) fail("first candidate of a block accepted while CTRL.enable is clear");
         if (settle_lambda != LAMBDA_RESET) fail("bench: a block started while LAMBDA was being reset");
+        if (settle_exclude) fail("bench: a block started while CTRL.exclude_current was being reset");
       end else if (!shadow_enable) begin
         fail("first candidate of a block accepted while CTRL.enable is clear");
       end
@@ -398,7 +401,7 @@
       last_start_edge = cycle;
       assembling_stimulus = cand_blocks[0];
       serial = assembling_stimulus.serial;
-      assembling = new(serial, candidate, shadow_lambda);
+      assembling = new(serial, candidate, shadow_lambda, shadow_exclude);
       modelled[serial] = assembling;
       flight.push_back(assembling_stimulus);
       results_left[serial] = assembling_stimulus.count;
@@ -571,7 +574,10 @@
     axi_write_accepts++;
     axi_last_write_edge = cycle;
     expected_bresp = index <= REG_WRITES ? RESP_OKAY : RESP_SLVERR;
-    if (index == REG_CTRL && s_axi_wstrb[0]) shadow_enable = s_axi_wdata[0];
+    if (index == REG_CTRL && s_axi_wstrb[0]) begin
+      shadow_enable = s_axi_wdata[0];
+      shadow_exclude = s_axi_wdata[1];
+    end
     if (index == REG_LAMBDA) begin
       if (s_axi_wstrb[0]) shadow_lambda[7:0] = s_axi_wdata[7:0];
       if (s_axi_wstrb[1]) shadow_lambda[9:8] = s_axi_wdata[9:8];
@@ -599,7 +605,7 @@
     expected_rdata = '0;
     case (index)
       REG_ID: expected_rdata = ID_VALUE;
-      REG_CTRL: expected_rdata = {31'd0, shadow_enable};
+      REG_CTRL: expected_rdata = {30'd0, shadow_exclude, shadow_enable};
       REG_LAMBDA: expected_rdata = {22'd0, shadow_lambda};
       REG_STATUS: begin
         expected_read_kind = 2;
@@ -819,10 +825,12 @@
     axi_epoch++;
     if (axi_settle_edges == 0) begin
       settle_enable = shadow_enable;
+      settle_exclude = shadow_exclude;
       settle_lambda = shadow_lambda;
     end
     axi_settle_edges = AXI_SETTLE_CYCLES;
     shadow_enable = 1'b0;
+    shadow_exclude = 1'b0;
     shadow_lambda = LAMBDA_RESET;
     write_outstanding = 1'b0;
     read_outstanding = 1'b0;
@@ -987,8 +995,10 @@
     for (int orient = 0; orient < 3; orient++) orient_wins[orient] = 0;
     overruns_seen = 0;
     shadow_enable = 1'b0;
+    shadow_exclude = 1'b0;
     shadow_lambda = LAMBDA_RESET;
     settle_enable = 1'b0;
+    settle_exclude = 1'b0;
     settle_lambda = LAMBDA_RESET;
     axi_settle_edges = 0;
     for (int index = 0; index < 4; index++) begin
@@ -2769,11 +2779,11 @@
 
     $display("CASE register writes and strobes");
     axi_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
-    axi_expect(ADDRESS_CTRL, 32'h1);
+    axi_expect(ADDRESS_CTRL, 32'h3);
     axi_write(ADDRESS_CTRL, 32'h0, 4'b0000);
-    axi_expect(ADDRESS_CTRL, 32'h1);
+    axi_expect(ADDRESS_CTRL, 32'h3);
     axi_write(ADDRESS_CTRL, 32'h0, 4'b1110);
-    axi_expect(ADDRESS_CTRL, 32'h1);
+    axi_expect(ADDRESS_CTRL, 32'h3);
     axi_write(ADDRESS_CTRL, 32'hFFFF_FF00, 4'b0001);
     axi_expect(ADDRESS_CTRL, 32'h0);
     axi_write(ADDRESS_LAMBDA, 32'hFFFF_FFFF);
@@ -3240,7 +3250,10 @@
             choose_original(block, 50, 8);
             queue_block(block);
           end
-          1: set_lambda(source.below(1024));
+          1: begin
+            set_lambda(source.below(1024));
+            set_control(1'b1, source.chance(40));
+          end
           2: read_counters();
           3: axi_write(ADDRESS_STATUS, 32'h2);
           4: begin
@@ -3254,6 +3267,239 @@
     end
   endtask
 
+  task automatic set_control(bit enable, bit exclude);
+    axi_write(ADDRESS_CTRL, {30'd0, exclude, enable});
+  endtask
+
+  // verdicts of the rules in "Reference window" and "ECO revision", for a window written whole
+  function automatic bit [2:0] edge_verdict(stimulus_block block, int index, bit exclude);
+    candidate_t candidate;
+    int vx;
+    int vy;
+    int x0;
+    int y0;
+    bit valid;
+    candidate = block.word[index];
+    vx = candidate.vx;
+    vy = candidate.vy;
+    x0 = block.x() + vx;
+    y0 = block.y() + vy;
+    valid = block.x() + block.width() <= 64 && block.y() + block.height() <= 64
+         && x0 >= -64 && x0 + block.width() <= 64 && y0 >= 0 && y0 + block.height() <= 64
+         && (x0 >= 0 || block.left)
+         && (!exclude || x0 + block.width() <= 0);
+    return {valid && vx == 0, valid && vy == 0, valid};
+  endfunction
+
+  function automatic void expect_verdicts(stimulus_block block, bit exclude);
+    bit [2:0] verdict;
+    if (modelled[block.serial].exclude != exclude) begin
+      fail($sformatf("bench: block %0d took exclude_current %0d, the case expects %0d", block.serial,
+                     modelled[block.serial].exclude, exclude));
+    end
+    for (int index = 0; index < block.count; index++) begin
+      verdict = edge_verdict(block, index, exclude);
+      if (verdict != {modelled[block.serial].valid[index][2], modelled[block.serial].valid[index][1],
+                      modelled[block.serial].valid[index][0]}) begin
+        fail($sformatf("bench: block %0d candidate %0d judged %0d%0d%0d by the model, the case expects %0d%0d%0d%s",
+                       block.serial, index, modelled[block.serial].valid[index][0],
+                       modelled[block.serial].valid[index][1], modelled[block.serial].valid[index][2],
+                       verdict[0], verdict[1], verdict[2], describe_block(block.serial, index)));
+      end
+    end
+  endfunction
+
+  // candidates of a block at (8*bx, 16) around column 0 of CTU 1, whose left neighbour is CTU 0
+  function automatic stimulus_block edge_block(int bx, int size, bit left, int copied);
+    stimulus_block block;
+    bit wide;
+    bit tall;
+    int width;
+    // bits of an int argument go through local bits, since Verilator passes size[0] on whole
+    wide = size[0];
+    tall = size[1];
+    block = new(bx, 2, wide, tall, 2'd1, left);
+    width = block.width();
+    block.add_at(-width, block.y());
+    block.add_at(1 - width, block.y());
+    block.add_at(-width, 40);
+    block.add_at(-width / 2, 8);
+    block.add_at(0, 0);
+    block.add_at(-64, 0);
+    block.add(0, 8);
+    block.add_at(-width - 8, block.y());
+    copy_candidate(block, copied, ORIENT_HORIZONTAL, 2);
+    return block;
+  endfunction
+
+  // references in the current CTU only, all valid while exclude_current is clear
+  function automatic stimulus_block current_block(int count);
+    stimulus_block block;
+    block = new(source.below(7), source.below(7), 1'b1, 1'b1, 2'd1, 1'b1);
+    for (int index = 0; index < count; index++) block.add_at(source.between(0, 48), source.between(0, 48));
+    choose_original(block, 80, 4);
+    return block;
+  endfunction
+
+  task automatic test_eco_exclude();
+    stimulus_block block;
+    stimulus_block first;
+    stimulus_block second;
+    stimulus_block blocks[$];
+    longint write_edge;
+    longint first_start;
+    bit done;
+    bit old;
+
+    enable_engine();
+    queue_ctu(2'd0);
+    queue_ctu(2'd1);
+    wait_writes();
+
+    $display("CASE exclude_current: references ending at columns -1 and 0, across and inside the current CTU");
+    for (int exclude = 0; exclude < 2; exclude++) begin
+      set_control(1'b1, exclude[0]);
+      blocks.delete();
+      for (int size = 0; size < 4; size++) begin
+        for (int bx = 0; bx < 7; bx += 3) begin
+          block = edge_block(bx, size, 1'b1, exclude == 0 ? 0 : 1);
+          queue_block(block);
+          blocks.push_back(block);
+        end
+      end
+      drain();
+      foreach (blocks[index]) expect_verdicts(blocks[index], exclude[0]);
+    end
+
+    $display("CASE exclude_current with left clear");
+    for (int exclude = 0; exclude < 2; exclude++) begin
+      set_control(1'b1, exclude[0]);
+      block = edge_block(3, 3, 1'b0, 4);
+      queue_block(block);
+      drain();
+      expect_verdicts(block, exclude[0]);
+    end
+
+    $display("CASE exclude_current written while a block's candidates are in flight");
+    for (int round = 0; round < 2; round++) begin
+      drain();
+      old = round[0];
+      set_control(1'b1, old);
+      cand_gap = 85;
+      first = current_block(8);
+      second = current_block(4);
+      queue_block(first);
+      queue_block(second);
+      while (!(cand_blocks.size() > 0 && cand_blocks[0] == first && cand_position >= 2)) @(negedge clk);
+      first_start = last_start_edge;
+      set_control(1'b1, !old);
+      write_edge = axi_last_write_edge;
+      if (!(cand_blocks.size() > 0 && cand_blocks[0] == first)) fail("bench: the first block's candidates ended before the CTRL write");
+      wait_candidates();
+      cand_gap = 0;
+      drain();
+      $display("NOTE CTRL written at edge %0d, block %0d started at edge %0d, block %0d at edge %0d", write_edge,
+               first.serial, first_start, second.serial, last_start_edge);
+      if (!(first_start < write_edge && write_edge < last_start_edge)) fail("bench: the CTRL write did not fall between the two blocks' starts");
+      expect_verdicts(first, old);
+      expect_verdicts(second, !old);
+    end
+
+    // the candidate is first offered for edge 2 + shift, the write is accepted at edge 4
+    $display("CASE exclude_current written at the edge of a block's first candidate");
+    for (int shift = 0; shift < 6; shift++) begin
+      drain();
+      old = shift % 2 == 0;
+      set_control(1'b1, old);
+      cand_pause = 1'b1;
+      block = current_block(2);
+      queue_block(block);
+      axi_align();
+      done = 1'b0;
+      fork
+        begin
+          set_control(1'b1, !old);
+          done = 1'b1;
+        end
+      join_none
+      #((shift * period_ps + period_ps / 10) * 1ps);
+      cand_pause = 1'b0;
+      while (!done) @(negedge clk);
+      write_edge = axi_last_write_edge;
+      drain();
+      $display("NOTE CTRL.exclude_current %0d written at edge %0d, block started at edge %0d", !old, write_edge,
+               last_start_edge);
+      expect_verdicts(block, last_start_edge > write_edge ? !old : old);
+    end
+    set_control(1'b1, 1'b0);
+  endtask
+
+  // a block that reads CTU 1 and its left neighbour, judged with the bit as the registers hold it
+  task automatic exclusion_probe(bit exclude);
+    stimulus_block block;
+    block = edge_block(2, 0, 1'b1, source.below(8));
+    queue_block(block);
+    drain();
+    expect_verdicts(block, exclude);
+  endtask
+
+  task automatic test_eco_registers();
+    bit [31:0] data;
+
+    $display("CASE ECO identification and CTRL.exclude_current read back");
+    axi_expect(ADDRESS_ID, 32'h1BC0_0208);
+    axi_expect(ADDRESS_CTRL, {30'd0, shadow_exclude, shadow_enable});
+    axi_write(ADDRESS_CTRL, 32'h0);
+    axi_expect(ADDRESS_CTRL, 32'h0);
+    axi_write(ADDRESS_CTRL, 32'h2);
+    axi_expect(ADDRESS_CTRL, 32'h2);
+    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFD, 4'b1110);
+    axi_expect(ADDRESS_CTRL, 32'h2);
+    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'b0001);
+    axi_expect(ADDRESS_CTRL, 32'h3);
+    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFD);
+    axi_expect(ADDRESS_CTRL, 32'h1);
+    axi_write(ADDRESS_CTRL, 32'h0000_0006);
+    axi_expect(ADDRESS_CTRL, 32'h2);
+    axi_write_read(ADDRESS_CTRL, 32'h3, ADDRESS_CTRL, data);
+    if (data != 32'h3) fail($sformatf("read offered with a write of CTRL returned 0x%08h", data));
+
+    $display("CASE CTRL.exclude_current kept by rst_n alone");
+    queue_ctu(2'd0);
+    queue_ctu(2'd1);
+    wait_writes();
+    exclusion_probe(1'b1);
+    core_reset(8, source.between(1, period_ps - 1), 1'b0);
+    axi_expect(ADDRESS_CTRL, 32'h3);
+    axi_expect(ADDRESS_ID, 32'h1BC0_0208);
+    queue_ctu(2'd0);
+    queue_ctu(2'd1);
+    wait_writes();
+    exclusion_probe(1'b1);
+
+    $display("CASE CTRL.exclude_current cleared by axi_rst_n");
+    axi_reset_now(4, 1'b1);
+    axi_expect(ADDRESS_CTRL, 32'h0);
+    axi_expect(ADDRESS_ID, 32'h1BC0_0208);
+    enable_engine();
+    axi_expect(ADDRESS_CTRL, 32'h1);
+    exclusion_probe(1'b0);
+
+    $display("CASE both resets together");
+    set_control(1'b1, 1'b1);
+    fork
+      core_reset_now(8, 1'b0);
+      axi_reset_now(4, 1'b0);
+    join
+    axi_expect(ADDRESS_CTRL, 32'h0);
+    axi_expect(ADDRESS_ID, 32'h1BC0_0208);
+    enable_engine();
+    queue_ctu(2'd0);
+    queue_ctu(2'd1);
+    wait_writes();
+    exclusion_probe(1'b0);
+  endtask
+
   function automatic int test_code(string name);
     int code;
     code = 0;
@@ -3288,6 +3534,8 @@
       "latency": test_latency();
       "workload": test_workload();
       "random": test_random();
+      "eco_exclude": test_eco_exclude();
+      "eco_registers": test_eco_registers();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
