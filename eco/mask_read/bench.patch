--- a/tb/sukhona_fc_tb.sv
+++ b/tb/sukhona_fc_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [3:0] OP_NODE_READ = 4'd3;
   localparam logic [3:0] OP_RULE_READ = 4'd4;
   localparam logic [3:0] OP_WALKER_MASK = 4'd5;
+  localparam logic [3:0] OP_MASK_READ = 4'd6;
   localparam logic [3:0] STATUS_DONE = 4'd0;
   localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
   localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
@@ -148,7 +149,7 @@
     logic [3:0]  status;
     logic [3:0]  opcode;
     logic [31:0] data;
-    logic        broadcast;   // a write or mask in force, so it leaves ahead of later keys' results
+    logic        broadcast;   // leaves ahead of later keys' results: a write or mask in force, or a mask read
     logic        drains;
     logic        drain_epoch;
     logic [31:0] order;
@@ -220,6 +221,7 @@
   int    other_count;
   int    keys_taken;
   int    masked_keys;
+  int    mask_reads;
   int    last_walker;
   int    last_latency;
   int    misses;
@@ -429,6 +431,9 @@
         expect_response(sequence_number, STATUS_DONE, opcode, '0, 1, 0);
         walker_mask = flit[WALKERS-1:0];
       end
+    end else if (opcode == OP_MASK_READ) begin
+      expect_response(sequence_number, STATUS_DONE, opcode, 32'(walker_mask), 1, 0);
+      mask_reads++;
     end else begin
       expect_response(sequence_number, STATUS_BAD_OPCODE, opcode, '0, 0, 0);
     end
@@ -841,6 +846,12 @@
                             10'($urandom), next_sequence()) | 128'(data));
   endfunction
 
+  // Every header field but the opcode and sequence number, and the data, are ignored on a mask read.
+  function automatic void push_mask_read();
+    push_flit(config_header(OP_MASK_READ, 1'($urandom), 1'($urandom), 1'($urandom), 3'($urandom), 2'($urandom),
+                            10'($urandom), next_sequence()) | 128'({$urandom, $urandom}));
+  endfunction
+
   function automatic logic [WALKERS-1:0] random_mask(logic [WALKERS-1:0] kept_off);
     logic [WALKERS-1:0] mask;
     do begin
@@ -909,9 +920,16 @@
     return key;
   endfunction
 
+  // Opcodes 0 and 7 to 15 are bad.
+  function automatic logic [3:0] bad_opcode();
+    int draw;
+    draw = int'($urandom_range(9, 0));
+    return (draw == 0) ? 4'd0 : 4'(draw + 6);
+  endfunction
+
   function automatic void push_bad_opcode();
-    push_flit(config_header(4'($urandom_range(15, 6)), 1'($urandom), 1'($urandom), 1'($urandom),
-                            3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
+    push_flit(config_header(bad_opcode(), 1'($urandom), 1'($urandom), 1'($urandom), 3'($urandom), 2'($urandom),
+                            10'($urandom), next_sequence()));
   endfunction
 
   // From an idle block, round robin spreads the keys evenly, so every context of every walker is
@@ -1382,7 +1400,7 @@
 
     // Bad opcodes
     for (int opcode = 0; opcode < 16; opcode++) begin
-      if (opcode < 1 || opcode > 5) begin
+      if (opcode < 1 || opcode > 6) begin
         push_flit(config_header(4'(opcode), 1'(opcode), 1'b0, 1'b0, 3'(opcode), 2'(opcode), 10'(opcode * 37),
                                 next_sequence()) | 128'(random_object() & {64'd0, {64{1'b1}}}));
       end
@@ -1531,8 +1549,7 @@
     for (int i = 0; i < 4 * ERROR_KEYS; i++) begin
       push_key(random_key(FIRST_ERROR_KEY, ERROR_KEYS));
       if ($urandom_range(15, 0) == 0) begin
-        push_flit(config_header(4'(6 + $urandom_range(9, 0)), 1'($urandom), 1'($urandom), 1'($urandom),
-                                3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
+        push_bad_opcode();
       end
       if ($urandom_range(15, 0) == 0) begin
         push_flit(config_header(4'd0, 1'($urandom), 1'b1, 1'b1, 3'd0, 2'd0, 10'd0, next_sequence()));
@@ -1694,6 +1711,7 @@
           1: push_write(OP_NODE_WRITE, scratch_node(), random_object(), $urandom_range(3, 0) == 0, 1'b0);
           2: push_write(OP_RULE_WRITE, scratch_rule(), random_object(), 1'b0, $urandom_range(3, 0) == 0);
           3: push_mask(random_mask(kept_off));
+          4: push_mask_read();
           default: push_key(random_key(key_first, key_count));
         endcase
       end
@@ -1850,8 +1868,10 @@
           choice = int'($urandom_range(99, 0));
           object = random_object();
           address = scratch_node();
-          if (choice < 69) begin
+          if (choice < 68) begin
             push_key(random_main_key(0));
+          end else if (choice < 69) begin
+            push_mask_read();
           end else if (choice < 70) begin
             push_mask(($urandom_range(7, 0) == 0) ? '0 : random_mask('0));
           end else if (choice < 80) begin
@@ -1869,8 +1889,7 @@
           end else if (choice < 94) begin
             push_high($urandom_range(1, 0) == 1 ? OP_NODE_WRITE : OP_RULE_WRITE, address, object, next_sequence());
           end else if (choice < 96) begin
-            push_flit(config_header(4'($urandom_range(15, 6)), 1'($urandom), 1'($urandom), 1'($urandom),
-                                    3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
+            push_bad_opcode();
           end else if (choice < 98) begin
             push_read($urandom_range(1, 0) == 1 ? OP_NODE_READ : OP_RULE_READ, int'($urandom_range(7, 6)), 0, 3);
           end else begin
@@ -2360,6 +2379,233 @@
     end
   endtask
 
+  // TEST: KEY MASK READ
+  task automatic test_mask_read();
+    logic [WALKERS-1:0] mask;
+    logic [127:0]       object;
+    logic [3:0]         opcode;
+    int                 address;
+    int                 choice;
+    int                 left;
+    watchdog_limit = edge_count + 40000;
+    tx_ready_percent = 100;
+
+    // After reset
+    push_mask_read();
+    wait_idle();
+    load(SECTION_LOAD_MAIN, TREE_MAIN);
+
+    // Write, then read
+    for (int w = 0; w < WALKERS; w++) begin
+      push_mask(walker_bit(w));
+      push_mask_read();
+      push_key(random_main_key(0));
+      push_mask(ALL_WALKERS ^ walker_bit(w));
+      push_mask_read();
+      push_key(random_main_key(0));
+    end
+    for (int i = 0; i < 8; i++) begin
+      push_mask(random_mask('0));
+      push_mask_read();
+    end
+    push_mask(ALL_WALKERS);
+    push_mask_read();
+    wait_idle();
+
+    // Zero mask, then read
+    push_mask(walker_bit(0) | walker_bit(2) | walker_bit(3) | walker_bit(5));
+    push_mask('0);
+    push_mask_read();
+    push_mask(ALL_WALKERS);
+    push_mask('0);
+    push_mask_read();
+    wait_idle();
+
+    // Read, write and read behind a low tx_ready
+    // The second read sees the new mask while the write's response still waits in the queue.
+    for (int round = 0; round < 4; round++) begin
+      tx_ready_percent = 0;
+      push_mask_read();
+      push_mask(random_mask('0));
+      push_mask_read();
+      wait_cycles(40);
+      if (offer_queue.size() != 0) begin
+        miss("a mask read, a mask write and a mask read were not all taken while tx_ready was low");
+      end
+      tx_ready_percent = (round % 2 == 0) ? 100 : 40;
+      wait_idle();
+    end
+    tx_ready_percent = 100;
+
+    // While the response queue is full
+    // The tx register holds two words and the queue four, so six bad commands fill both. A read
+    // behind them waits at the head, with one flit in the rx register behind it.
+    for (int fill = 4; fill < 8; fill++) begin
+      push_mask(random_mask('0));
+      wait_idle();
+      tx_ready_percent = 0;
+      repeat (fill) begin
+        push_bad_opcode();
+      end
+      push_mask_read();
+      for (int i = 0; i < WALKERS; i++) begin
+        push_key(random_main_key(0));
+      end
+      wait_cycles(100);
+      left = offer_queue.size();
+      if (left != ((fill < 6) ? 0 : fill + WALKERS - 7)) begin
+        miss($sformatf("%0d flits were not taken behind a mask read and %0d bad commands with tx_ready low", left, fill));
+      end
+      tx_ready_percent = 100;
+      wait_idle();
+    end
+
+    // Between the two flits of a write
+    for (int round = 0; round < 2; round++) begin
+      object = random_object();
+      opcode = (round == 0) ? OP_NODE_WRITE : OP_RULE_WRITE;
+      address = (round == 0) ? SCRATCH_NODE + 5 : SCRATCH_RULE + 3;
+      push_low(opcode, address, object, next_sequence());
+      push_key(random_main_key(0));
+      push_mask_read();
+      push_mask(ALL_WALKERS ^ walker_bit(round + 1));
+      push_mask_read();
+      push_key(random_main_key(0));
+      push_high(opcode, address, object, next_sequence());
+      push_mask_read();
+      read_all_words((round == 0) ? OP_NODE_READ : OP_RULE_READ, address);
+      push_mask(ALL_WALKERS);
+      wait_idle();
+    end
+
+    // Pointer left in place
+    for (int w = 0; w < WALKERS; w++) begin
+      step_pointer(w);
+      push_mask_read();
+      push_key(random_main_key(0));
+      push_mask(ALL_WALKERS ^ walker_bit((w + 1) % WALKERS));
+      push_mask_read();
+      push_key(random_main_key(0));
+      push_mask(ALL_WALKERS);
+      wait_idle();
+    end
+    if (!predicting) begin
+      miss("bench fault: the round robin prediction was lost in the mask read test");
+    end
+
+    // Every context taken
+    // With tx_ready low no result leaves its queue, so every context stays taken.
+    tx_ready_percent = 0;
+    for (int i = 0; i < WALKERS * CONTEXTS; i++) begin
+      push_key(random_main_key(0));
+    end
+    push_mask_read();
+    wait_cycles(150);
+    if (offer_queue.size() != 0) begin
+      miss("the mask read behind a key in every context was not taken");
+    end
+    tx_ready_percent = 100;
+    wait_idle();
+
+    // Reads in traffic
+    rx_gap_percent = 10;
+    rx_shuffle = 1'b1;
+    for (int phase = 0; phase < 8; phase++) begin
+      tx_ready_percent = 25 * (1 + phase % 4);
+      repeat (200) begin
+        @(negedge clk);
+        while (offer_queue.size() < 3) begin
+          choice = int'($urandom_range(19, 0));
+          object = random_object();
+          address = scratch_node();
+          if (choice < 11) begin
+            push_key(random_main_key(0));
+          end else if (choice < 14) begin
+            push_mask_read();
+          end else if (choice < 15) begin
+            push_mask(($urandom_range(3, 0) == 0) ? '0 : random_mask('0));
+          end else if (choice < 16) begin
+            push_random_read();
+          end else if (choice < 17) begin
+            push_write(OP_RULE_WRITE, scratch_rule(), object);
+          end else if (choice < 18) begin
+            push_bad_opcode();
+          end else begin
+            push_low(OP_NODE_WRITE, address, object, next_sequence());
+            push_mask_read();
+            push_key(random_main_key(0));
+            push_high(OP_NODE_WRITE, address, object, next_sequence());
+          end
+        end
+      end
+    end
+    tx_ready_percent = 100;
+    rx_gap_percent = 0;
+    rx_shuffle = 1'b0;
+    wait_idle();
+
+    // Stale mask read at the head of the empty queue
+    // The queue's head shows its oldest slot even when the queue is empty, and the slots are not
+    // reset. A mask read with three responses behind it is back at the head once they have left,
+    // so the walker read responses and results that follow must leave as they are. Their data bits
+    // 5:0 differ from the mask that was read.
+    for (int lead = 0; lead < 4; lead++) begin
+      mask = random_mask('0);
+      object = random_object();
+      for (int word = 0; word < 4; word++) begin
+        object[32 * word +: WALKERS] = ~mask;
+      end
+      push_write(OP_NODE_WRITE, SCRATCH_NODE + 6, object);
+      push_mask(mask);
+      repeat (lead) begin
+        push_bad_opcode();
+      end
+      push_mask_read();
+      push_bad_opcode();
+      push_mask('0);
+      push_bad_opcode();
+      wait_idle();
+      read_all_words(OP_NODE_READ, SCRATCH_NODE + 6);
+      for (int i = 0; i < 2 * WALKERS; i++) begin
+        push_key(random_main_key(0));
+      end
+      wait_idle();
+    end
+
+    // Reset with mask reads queued
+    // Their responses are dropped, and the read offered through the reset sees all six walkers.
+    push_mask(walker_bit(2) | walker_bit(5));
+    tx_ready_percent = 0;
+    push_mask_read();
+    push_key(random_main_key(0));
+    push_mask_read();
+    push_mask_read();
+    wait_offered();
+    wait_cycles(30);
+    if (tx_valid !== 1'b1 || responses.size() < 3) begin
+      miss("bench fault: the mask reads' responses were not waiting at the reset");
+    end
+    rst_n = 1'b0;
+    @(negedge clk);
+    push_mask_read();
+    read_all_words(OP_NODE_READ, 0);
+    for (int i = 0; i < WALKERS; i++) begin
+      push_key(random_main_key(0));
+    end
+    tx_ready_percent = 50;
+    repeat (RESET_MIN - 1) @(negedge clk);
+    rst_n = 1'b1;
+    first_accept_edge = -1;
+    wait_ready();
+    @(negedge clk);
+    if (first_accept_edge != rise_edge) begin
+      miss($sformatf("the mask read offered through reset was taken at cycle %0d, rx_ready rose at cycle %0d",
+                     first_accept_edge, rise_edge));
+    end
+    tx_ready_percent = 100;
+    wait_idle();
+    $display("%0d mask reads checked", mask_reads);
+  endtask
 
   // RUN
   task automatic run_test(string name);
@@ -2385,6 +2631,7 @@
       "mask_waits": test_mask_waits();
       "mask_reads": test_mask_reads();
       "mask": test_mask();
+      "mask_read": test_mask_read();
       default: miss($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2437,6 +2684,7 @@
     other_count = 0;
     keys_taken = 0;
     masked_keys = 0;
+    mask_reads = 0;
     misses = 0;
     clear_state();
 
--- a/model/sukhona_ref.py
+++ b/model/sukhona_ref.py
@@ -21,6 +21,7 @@
 OP_NODE_WRITE = 1
 OP_RULE_WRITE = 2
 OP_WALKER_MASK = 5
+OP_MASK_READ = 6
 STATUS_DONE = 0
 STATUS_BAD_ADDRESS = 2
 
@@ -281,6 +282,14 @@
     return config_header(OP_WALKER_MASK, sequence=sequence) | (mask & MASK64)
 
 
+def mask_read_flit(sequence):
+    return config_header(OP_MASK_READ, sequence=sequence)
+
+
+def response_word(sequence, status, opcode, data=0):
+    return (CONFIG_TAG << 48) | (sequence << 40) | (status << 36) | (opcode << 32) | (data & 0xFFFFFFFF)
+
+
 # A key goes to the first enabled walker with a free context at or after the
 # pointer, and the pointer then moves past it. A mask of zero changes nothing.
 class Dispatcher:
@@ -295,6 +304,11 @@
         self.mask = mask
         return STATUS_DONE
 
+    # A mask read returns the mask in force when it is taken, after every
+    # earlier mask write and before any later one.
+    def read_mask(self, sequence):
+        return response_word(sequence, STATUS_DONE, OP_MASK_READ, self.mask)
+
     def dispatch(self, free):
         for step in range(WALKERS):
             walker = (self.pointer + step) % WALKERS
