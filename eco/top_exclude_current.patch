Top current-CTU rejection: CTRL bit 1 (exclude_current) in the register file, sampled by the
candidate unit at block start like lambda, rejects references that reach column 0; ID revision 2.

--- a/rtl/ibc_pkg.sv
+++ b/rtl/ibc_pkg.sv
@@ -4,7 +4,7 @@
   localparam int LANES = 8;
 
   localparam logic [15:0] ID_CODE = 16'h1BC0;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [9:0] LAMBDA_RESET = 10'd16;
 
   // broadcast commands
--- a/rtl/ibc_registers.sv
+++ b/rtl/ibc_registers.sv
@@ -31,6 +31,7 @@
   input  logic        overrun_taken,
   input  logic        busy,
   output logic        enable,
+  output logic        exclude_current,
   output logic [9:0]  lambda,
   output logic        phase
 );
@@ -94,12 +95,14 @@
   logic ctrl_write;
   logic lambda_write;
   logic enable_next;
+  logic exclude_next;
   logic [9:0] lambda_next;
   logic overrun_clear;
 
   assign ctrl_write = write_accept && write_address == ADDRESS_CTRL;
   assign lambda_write = write_accept && write_address == ADDRESS_LAMBDA;
   assign enable_next = ctrl_write && s_axi_wstrb[0] ? s_axi_wdata[0] : enable;
+  assign exclude_next = ctrl_write && s_axi_wstrb[0] ? s_axi_wdata[1] : exclude_current;
   assign lambda_next[7:0] = lambda_write && s_axi_wstrb[0] ? s_axi_wdata[7:0] : lambda[7:0];
   assign lambda_next[9:8] = lambda_write && s_axi_wstrb[1] ? s_axi_wdata[9:8] : lambda[9:8];
   assign overrun_clear = write_accept && write_address == ADDRESS_STATUS
@@ -109,10 +112,12 @@
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       enable <= 1'b0;
+      exclude_current <= 1'b0;
       lambda <= LAMBDA_RESET;
       phase <= 1'b0;
     end else begin
       enable <= enable_next;
+      exclude_current <= exclude_next;
       lambda <= lambda_next;
       phase <= !phase;
     end
@@ -195,7 +200,7 @@
     read_error = 1'b0;
     case (read_address)
       ADDRESS_ID: read_value = {ID_CODE, REVISION, 4'd0, 4'(LANES)};
-      ADDRESS_CTRL: read_value = {31'd0, enable_next};
+      ADDRESS_CTRL: read_value = {30'd0, exclude_next, enable_next};
       ADDRESS_LAMBDA: read_value = {22'd0, lambda_next};
       ADDRESS_STATUS: read_value = {30'd0, overrun && !overrun_clear, busy_seen};
       ADDRESS_BLOCKS: read_value = count[0];
--- a/rtl/ibc_candidate.sv
+++ b/rtl/ibc_candidate.sv
@@ -10,6 +10,7 @@
   input  logic [26:0]           cand_data,
   output logic                  cand_ready,
   input  logic                  enable,
+  input  logic                  exclude_current,
   input  logic [9:0]            lambda,
   input  logic                  phase,
   input  logic                  map_update,
@@ -57,6 +58,7 @@
   logic taken;
   logic [26:0] word;
   logic [9:0] word_lambda;
+  logic word_exclude;
 
   assign accept = cand_valid && cand_ready;
 
@@ -71,6 +73,7 @@
   always_ff @(posedge clk) begin
     word <= cand_data;
     word_lambda <= lambda;
+    word_exclude <= exclude_current;
   end
 
   // index of the candidate in the input register, and of the one after it
@@ -152,6 +155,23 @@
     end
   end
 
+  // with exclude_current sampled, a reference must end left of the current CTU (x0 + w <= 0)
+  logic block_exclude;
+  logic exclude;
+  logic signed [9:0] reference_end;
+  logic reject_current;
+
+  assign exclude = index == 3'd0 ? word_exclude : block_exclude;
+  assign reference_end = signed'({4'd0, geometry[2:0], 3'd0}) + 10'(signed'(word[18:11]))
+                       + (geometry[6] ? 10'sd16 : 10'sd8);
+
+  always_ff @(posedge clk) begin
+    if (taken && index == 3'd0) begin
+      block_exclude <= word_exclude;
+    end
+    reject_current <= exclude && reference_end > 10'sd0;
+  end
+
   ibc_map u_map (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -208,7 +228,7 @@
       record_last_index[fill_block] <= index;
     end
     if (checked) begin
-      record_slot_valid[checked_block][checked_index] <= orientation_valid;
+      record_slot_valid[checked_block][checked_index] <= reject_current ? 3'b000 : orientation_valid;
     end
   end
 
--- a/rtl/ibc_search.sv
+++ b/rtl/ibc_search.sv
@@ -93,6 +93,7 @@
   logic axi_bvalid;
   logic axi_rvalid;
   logic enable;
+  logic exclude_current;
   logic [9:0] lambda;
   logic phase;
   logic candidate_taken;
@@ -130,6 +131,7 @@
     .overrun_taken     (overrun),
     .busy              (busy),
     .enable            (enable),
+    .exclude_current   (exclude_current),
     .lambda            (lambda),
     .phase             (phase)
   );
@@ -164,6 +166,7 @@
     .cand_data         (cand_data[26:0]),
     .cand_ready        (cand_ready_register),
     .enable            (enable),
+    .exclude_current   (exclude_current),
     .lambda            (lambda),
     .phase             (phase),
     .map_update        (map_update),
