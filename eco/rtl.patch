--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -17,6 +17,7 @@
   output logic                   issue_read,
   output logic                   issue_write,
   output logic [2:0]             read_walker,
+  output logic [WALKERS-1:0]     walker_mask,
   output logic [2:0]             issue_kind,
   output logic [9:0]             issue_address,
   output logic [1:0]             issue_word,
@@ -35,6 +36,7 @@
 
   localparam int RESPONSE_DEPTH = 4;
   localparam logic [1:0] RULE_GAP = 2'd3;  // rule-write beats at least four cycles apart
+  localparam logic [3:0] OP_WALKER_MASK = 4'd5;
 
   // RX REGISTER
   logic            head_valid;
@@ -82,6 +84,8 @@
   logic is_key;
   logic is_write;
   logic is_read;
+  logic is_mask;
+  logic mask_zero;
   logic is_unknown;
   logic read_bad;
   logic write_low;
@@ -94,7 +98,9 @@
   assign is_key = head_valid && !head_config;
   assign is_write = head_valid && head_config && (opcode == OP_NODE_WRITE || opcode == OP_RULE_WRITE);
   assign is_read = head_valid && head_config && (opcode == OP_NODE_READ || opcode == OP_RULE_READ);
-  assign is_unknown = head_valid && head_config && !is_write && !is_read;
+  assign is_mask = head_valid && head_config && opcode == OP_WALKER_MASK;
+  assign mask_zero = head[WALKERS-1:0] == '0;
+  assign is_unknown = head_valid && head_config && !is_write && !is_read && !is_mask;
   assign read_bad = is_read && (walker_field > 3'd5 || (opcode == OP_NODE_READ && address[9]));
 
   assign pending_match = pending_valid && pending_opcode == opcode && pending_address == address;
@@ -112,7 +118,7 @@
   logic [1:0] rule_gap_count;
   logic [7:0] credit_by_walker;
 
-  assign response_needed = is_unknown || read_bad || write_stray || write_complete || (write_low && pending_valid);
+  assign response_needed = is_unknown || is_mask || read_bad || write_stray || write_complete || (write_low && pending_valid);
   assign credit_by_walker = {2'b00, walker_credit};
   assign walker_free = credit_by_walker[walker_field];
   assign write_clear = (!(pending_swap || pending_retired) || previous_drained)
@@ -159,6 +165,15 @@
     end
   end
 
+  // WALKER MASK
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walker_mask <= '1;
+    end else if (head_pop && is_mask && !mask_zero) begin
+      walker_mask <= head[WALKERS-1:0];
+    end
+  end
+
   // RULE WRITE SPACING
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -182,9 +197,9 @@
   always_comb begin
     if (is_unknown) begin
       response_status = STATUS_BAD_OPCODE;
-    end else if (read_bad || write_bad) begin
+    end else if (read_bad || write_bad || (is_mask && mask_zero)) begin
       response_status = STATUS_BAD_ADDRESS;
-    end else if (write_good) begin
+    end else if (write_good || is_mask) begin
       response_status = STATUS_DONE;
     end else begin
       response_status = STATUS_ORDER;
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -18,6 +18,7 @@
   input  logic [RX_W-1:0]        issue_data,
   output logic                   key_credit,     // some walker has a free context
   output logic [WALKERS-1:0]     walker_credit,
+  input  logic [WALKERS-1:0]     walker_mask,    // walkers that may take keys
 
   // CREDITS BACK FROM THE MERGE
   input  logic [WALKERS-1:0]     credit_return,
@@ -34,6 +35,7 @@
 
   logic [WALKERS-1:0][CREDIT_W-1:0] credit;
   logic [WALKERS-1:0]               key_grant;
+  logic [WALKERS-1:0]               key_request;
   logic [WALKERS-1:0]               credit_take;
 
   // FREE CONTEXTS
@@ -43,14 +45,16 @@
     end
   end
 
-  assign key_credit = walker_credit != '0;
+  // Keys go only to enabled walkers, while reads keep the plain credits.
+  assign key_request = walker_credit & walker_mask;
+  assign key_credit = key_request != '0;
 
   round_robin_arbiter #(
     .WIDTH(WALKERS)
   ) u_key_arbiter (
     .clk,
     .rst_n,
-    .request(walker_credit),
+    .request(key_request),
     .advance(issue_key),
     .grant(key_grant)
   );
--- a/rtl/sukhona_fc.sv
+++ b/rtl/sukhona_fc.sv
@@ -59,6 +59,7 @@
   // CONFIGURATION DECODER
   logic               key_credit;
   logic [WALKERS-1:0] walker_credit;
+  logic [WALKERS-1:0] walker_mask;
   logic               issue_key;
   logic               issue_read;
   logic               issue_write;
@@ -82,6 +83,7 @@
     .rx_room,
     .key_credit,
     .walker_credit,
+    .walker_mask,
     .issue_key,
     .issue_read,
     .issue_write,
@@ -139,6 +141,7 @@
     .issue_data,
     .key_credit,
     .walker_credit,
+    .walker_mask,
     .credit_return,
     .req_valid,
     .req_kind,
