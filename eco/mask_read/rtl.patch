--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -37,6 +37,7 @@
   localparam int RESPONSE_DEPTH = 4;
   localparam logic [1:0] RULE_GAP = 2'd3;  // rule-write beats at least four cycles apart
   localparam logic [3:0] OP_WALKER_MASK = 4'd5;
+  localparam logic [3:0] OP_MASK_READ = 4'd6;
 
   // RX REGISTER
   logic            head_valid;
@@ -206,8 +207,22 @@
     end
   end
 
-  assign response_entry = report_pending ? {pending_sequence, response_status, pending_opcode}
-                                         : {sequence_number, response_status, opcode};
+  // A key mask read takes the bad opcode's path and differs only in its
+  // entry: status bit 3, which statuses 0 to 3 never set, marks it, and the
+  // mask rides in the other status and opcode bits for the merge to unpack.
+  logic mask_read;
+
+  assign mask_read = is_unknown && opcode == OP_MASK_READ;
+
+  always_comb begin
+    if (report_pending) begin
+      response_entry = {pending_sequence, response_status, pending_opcode};
+    end else if (mask_read) begin
+      response_entry = {sequence_number, 1'b1, walker_mask[5:3], 1'b0, walker_mask[2:0]};
+    end else begin
+      response_entry = {sequence_number, response_status, opcode};
+    end
+  end
 
   sync_fifo #(
     .WIDTH(16),
--- a/rtl/result_merge.sv
+++ b/rtl/result_merge.sv
@@ -131,7 +131,26 @@
   // OUTPUT WORD
   logic [TX_W-1:0] word;
 
-  assign word = response_valid ? {CONFIG_TAG, response_word, 32'h0} : walker_word;
+  // A response entry with status bit 3 set is a key mask read: it leaves
+  // with status 0, opcode 6 and the mask in data bits 5:0. The select takes
+  // response_valid too, since the empty queue's head can still show an old
+  // entry.
+  localparam logic [3:0] OP_MASK_READ = 4'd6;
+
+  logic mask_read;
+
+  assign mask_read = response_valid && response_word[7];
+
+  always_comb begin
+    if (mask_read) begin
+      word = {CONFIG_TAG, response_word[15:8], STATUS_DONE, OP_MASK_READ, 26'h0, response_word[6:4],
+              response_word[2:0]};
+    end else if (response_valid) begin
+      word = {CONFIG_TAG, response_word, 32'h0};
+    end else begin
+      word = walker_word;
+    end
+  end
 
   // TX REGISTER
   skid_buffer #(
