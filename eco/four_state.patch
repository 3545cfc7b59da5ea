--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -8,6 +8,7 @@
   localparam int  CYCLES_AFTER_RISE = 64;
   localparam int  WATCHDOG = 1000;
   localparam int  REPORTS = 4;
+  localparam int  KEYS = 24;
 
   // PORTS
   logic         clk;
@@ -48,6 +49,9 @@
   int          control_faults = 0;
   int          scan_out_faults = 0;
   logic [11:0] unknown_scan_out = '0;
+  bit          keys_started = 0;
+  int          keys_sent = 0;
+  int          results = 0;
 
   always @(posedge clk) edge_count++;
 
@@ -58,7 +62,7 @@
   // scan_out is still reported.
   always @(negedge clk) begin
     if (edge_count >= 1) begin
-      if ($isunknown({rx_ready, tx_valid}) || tx_valid || rise_edge != 0 && !rx_ready) begin
+      if ($isunknown({rx_ready, tx_valid}) || !keys_started && (tx_valid || rise_edge != 0 && !rx_ready)) begin
         if (control_faults < REPORTS) begin
           $display("after edge %0d: rx_ready %b tx_valid %b", edge_count, rx_ready, tx_valid);
         end
@@ -79,6 +83,13 @@
     end
   end
 
+  // Keys after the sweep go through the dispatcher, so that a register of the
+  // dispatch path that no reset reaches shows up at rx_ready or tx_valid.
+  always @(posedge clk) begin
+    if (rx_valid && rx_ready === 1'b1) keys_sent++;
+    if (tx_valid === 1'b1 && tx_ready) results++;
+  end
+
   // STIMULUS
   initial begin
     rst_n = 1'b0;
@@ -94,6 +105,16 @@
     while (rise_edge == 0 && edge_count < WATCHDOG) @(negedge clk);
     repeat (CYCLES_AFTER_RISE) @(negedge clk);
 
+    // KEYS
+    keys_started = 1;
+    while (keys_sent < KEYS && edge_count < 2 * WATCHDOG) begin
+      rx_valid = 1'b1;
+      rx_data = {16'h0001 + 16'(keys_sent), 112'(keys_sent) * 112'h9E37_79B9};
+      @(negedge clk);
+    end
+    rx_valid = 1'b0;
+    while (results < KEYS && edge_count < 3 * WATCHDOG) @(negedge clk);
+
     // VERDICT
     $display("rst_n low at edges 1 to %0d, run to edge %0d", RESET_CYCLES, edge_count);
     if (rise_edge == 0) begin
@@ -106,6 +127,11 @@
         control_faults++;
       end
     end
+    $display("keys sent %0d, results %0d", keys_sent, results);
+    if (keys_sent < KEYS || results < KEYS) begin
+      $display("%0d keys gave %0d results", KEYS, results);
+      control_faults++;
+    end
     $display("judged: rx_ready and tx_valid, unknown or wrong in %0d cycles after edge 1", control_faults);
     $display("not judged: tx_data, which tx_valid qualifies, and scan_out, scan data");
     $display("scan_out unknown in %0d cycles after edge %0d, chains %b", scan_out_faults, 1 + RESET_DEPTH,
