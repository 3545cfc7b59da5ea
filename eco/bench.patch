--- a/tb/sukhona_fc_tb.sv
+++ b/tb/sukhona_fc_tb.sv
@@ -12,6 +12,7 @@
   localparam int SWEEP_MAX = 270;
   localparam int RESET_MIN = 8;
   localparam real RATE_MIN = 750.0;    // M lookups/s
+  localparam real RATE_MASKED_MIN = 625.0;
   localparam int RULE_WRITE_GAP = 4;   // cycles between rule writes to one walker
   localparam int RULE_WRITE_HOLD = 4;
 
@@ -27,12 +28,14 @@
   localparam logic [3:0] OP_RULE_WRITE = 4'd2;
   localparam logic [3:0] OP_NODE_READ = 4'd3;
   localparam logic [3:0] OP_RULE_READ = 4'd4;
+  localparam logic [3:0] OP_WALKER_MASK = 4'd5;
   localparam logic [3:0] STATUS_DONE = 4'd0;
   localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
   localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
   localparam logic [3:0] STATUS_ORDER = 4'd3;
   localparam logic [127:0] SWEPT_ROOT = {1'b1, 127'd0};
   localparam logic [127:0] SWEPT_RULE = {64'd0, 6'd63, 58'd0};
+  localparam logic [WALKERS-1:0] ALL_WALKERS = '1;
 
   // GENERATED CASES
   localparam int MAIN_KEYS = 256;
@@ -137,6 +140,7 @@
     logic [2:0]  walker;
     logic        directed;
     logic        watched;
+    logic [WALKERS-1:0] mask;  // walkers enabled when the key was taken
   } lookup_t;
 
   typedef struct packed {
@@ -144,7 +148,7 @@
     logic [3:0]  status;
     logic [3:0]  opcode;
     logic [31:0] data;
-    logic        broadcast;   // a write in force, so it leaves ahead of later keys' results
+    logic        broadcast;   // a write or mask in force, so it leaves ahead of later keys' results
     logic        drains;
     logic        drain_epoch;
     logic [31:0] order;
@@ -180,6 +184,7 @@
   bit           predicting;
   int           pointer;
   int           walker_load [WALKERS];
+  logic [WALKERS-1:0] walker_mask;
 
   // STIMULUS
   item_t offer_queue [$];
@@ -214,6 +219,7 @@
   int    either_count;
   int    other_count;
   int    keys_taken;
+  int    masked_keys;
   int    last_walker;
   int    last_latency;
   int    misses;
@@ -307,6 +313,7 @@
     tree = TREE_SWEPT;
     predicting = 1'b1;
     pointer = 0;
+    walker_mask = ALL_WALKERS;
     for (int w = 0; w < WALKERS; w++) begin
       walker_load[w] = 0;
     end
@@ -415,6 +422,13 @@
         responses[responses.size() - 1].walker = walker;
         walker_load[walker]++;
       end
+    end else if (opcode == OP_WALKER_MASK) begin
+      if (flit[WALKERS-1:0] == '0) begin
+        expect_response(sequence_number, STATUS_BAD_ADDRESS, opcode, '0, 0, 0);
+      end else begin
+        expect_response(sequence_number, STATUS_DONE, opcode, '0, 1, 0);
+        walker_mask = flit[WALKERS-1:0];
+      end
     end else begin
       expect_response(sequence_number, STATUS_BAD_OPCODE, opcode, '0, 0, 0);
     end
@@ -422,6 +436,7 @@
 
   function automatic void take_key(item_t item);
     lookup_t entry;
+    int      chosen;
     if (rx_data[127:112] != next_tag) begin
       miss($sformatf("bench fault: key offered with tag %h, expected %h", rx_data[127:112], next_tag));
     end
@@ -434,16 +449,25 @@
     entry.epoch = epoch;
     entry.order = order_count;
     entry.taken = edge_count;
+    entry.mask = walker_mask;
+    if (walker_mask != ALL_WALKERS) begin
+      masked_keys++;
+    end
 
-    // The pointer is known while its walker surely has a free context.
-    if (predicting && walker_load[pointer] >= CONTEXTS) begin
+    // The key goes to the first enabled walker at or after the pointer. The pointer is known while
+    // that walker surely has a free context.
+    chosen = pointer;
+    while (!walker_mask[chosen]) begin
+      chosen = (chosen + 1) % WALKERS;
+    end
+    if (predicting && walker_load[chosen] >= CONTEXTS) begin
       predicting = 1'b0;
     end
     entry.predicted = predicting;
-    entry.walker = 3'(pointer);
+    entry.walker = 3'(chosen);
     if (predicting) begin
-      walker_load[pointer]++;
-      pointer = (pointer + 1) % WALKERS;
+      walker_load[chosen]++;
+      pointer = (chosen + 1) % WALKERS;
     end
     lookups[int'(next_tag)] = entry;
     keys_taken++;
@@ -508,6 +532,10 @@
     if (word[41:10] != '0) begin
       miss($sformatf("result for tag %h has bits 41:10 = %h, expected zero", tag, word[41:10]));
     end
+    if (word[44:42] < 3'(WALKERS) && !entry.mask[word[44:42]]) begin
+      miss($sformatf("key %0d (tag %h) was taken under walker mask %b and went to walker %0d", entry.key, tag,
+                     entry.mask, word[44:42]));
+    end
     if (entry.predicted) begin
       walker_load[entry.walker]--;
       if (word[44:42] != entry.walker) begin
@@ -525,7 +553,7 @@
     end
     foreach (responses[i]) begin
       if (responses[i].broadcast && responses[i].order < entry.order) begin
-        miss($sformatf("key %0d (tag %h) was taken after write %h, but its result left before the write's response",
+        miss($sformatf("key %0d (tag %h) was taken after command %h, but its result left before the command's response",
                        entry.key, tag, responses[i].sequence_number));
         break;
       end
@@ -804,6 +832,27 @@
     push_flit(config_header(opcode, 1'b0, 1'b0, 1'b0, 3'(walker), 2'(word), 10'(address), next_sequence()));
   endfunction
 
+  // Header fields, flags and data bits 63:6 of a mask write are ignored, so they are drawn at random.
+  function automatic void push_mask(logic [WALKERS-1:0] mask);
+    logic [63:0] data;
+    data = {$urandom, $urandom};
+    data[WALKERS-1:0] = mask;
+    push_flit(config_header(OP_WALKER_MASK, 1'($urandom), 1'($urandom), 1'($urandom), 3'($urandom), 2'($urandom),
+                            10'($urandom), next_sequence()) | 128'(data));
+  endfunction
+
+  function automatic logic [WALKERS-1:0] random_mask(logic [WALKERS-1:0] kept_off);
+    logic [WALKERS-1:0] mask;
+    do begin
+      mask = WALKERS'($urandom) & ~kept_off;
+    end while (mask == '0);
+    return mask;
+  endfunction
+
+  function automatic logic [WALKERS-1:0] walker_bit(int walker);
+    return WALKERS'(1) << walker;
+  endfunction
+
   function automatic int random_key(int first, int count);
     return first + int'($urandom_range(count - 1, 0));
   endfunction
@@ -861,7 +910,7 @@
   endfunction
 
   function automatic void push_bad_opcode();
-    push_flit(config_header(4'($urandom_range(15, 5)), 1'($urandom), 1'($urandom), 1'($urandom),
+    push_flit(config_header(4'($urandom_range(15, 6)), 1'($urandom), 1'($urandom), 1'($urandom),
                             3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
   endfunction
 
@@ -952,6 +1001,8 @@
   endtask
 
   // TEST: WORKLOAD
+  localparam int WORKLOAD_MASKED = 2;
+
   task automatic test_workload();
     int  first_results;
     int  first_edge;
@@ -974,6 +1025,23 @@
       miss($sformatf("sustained rate %0.1f M lookups/s, specified at least %0.1f", rate, RATE_MIN));
     end
     wait_idle();
+
+    // One walker masked
+    push_mask(ALL_WALKERS ^ walker_bit(WORKLOAD_MASKED));
+    keep_keys(400, 0);
+    first_results = results_count;
+    first_edge = edge_count;
+    keep_keys(2400, 0);
+    window = edge_count - first_edge;
+    rate = real'(results_count - first_results) * 1000.0 / real'(window);
+    $display("%0d lookups in %0d cycles with walker %0d masked", results_count - first_results, window,
+             WORKLOAD_MASKED);
+    $display("FIGURE mlookups_per_s_masked %0.1f", rate);
+    if (rate < RATE_MASKED_MIN) begin
+      miss($sformatf("sustained rate %0.1f M lookups/s with one walker masked, specified at least %0.1f", rate,
+                     RATE_MASKED_MIN));
+    end
+    wait_idle();
   endtask
 
   // TEST: LATENCY
@@ -1314,7 +1382,7 @@
 
     // Bad opcodes
     for (int opcode = 0; opcode < 16; opcode++) begin
-      if (opcode < 1 || opcode > 4) begin
+      if (opcode < 1 || opcode > 5) begin
         push_flit(config_header(4'(opcode), 1'(opcode), 1'b0, 1'b0, 3'(opcode), 2'(opcode), 10'(opcode * 37),
                                 next_sequence()) | 128'(random_object() & {64'd0, {64{1'b1}}}));
       end
@@ -1357,6 +1425,38 @@
     end
     wait_idle();
 
+    // Every address bit of every bank
+    // Objects one address bit apart within a bank get different contents and are read back on every
+    // walker, so that a stuck address bit of a macro shows as two objects that read the same.
+    for (int bank = 0; bank < 2; bank++) begin
+      for (int bit_index = -1; bit_index < 8; bit_index++) begin
+        address = 256 * bank + ((bit_index < 0) ? 0 : (1 << bit_index));
+        push_write(OP_NODE_WRITE, address, random_object());
+        for (int w = 0; w < WALKERS; w++) begin
+          push_read(OP_NODE_READ, w, (w + bit_index + 1) % 4, address);
+        end
+      end
+    end
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int bit_index = -1; bit_index < 6; bit_index++) begin
+        for (int slot = 0; slot < 4; slot++) begin
+          address = 4 * (64 * bank + ((bit_index < 0) ? 0 : (1 << bit_index))) + slot;
+          push_write(OP_RULE_WRITE, address, random_object());
+        end
+      end
+    end
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int bit_index = -1; bit_index < 6; bit_index++) begin
+        for (int slot = 0; slot < 4; slot++) begin
+          address = 4 * (64 * bank + ((bit_index < 0) ? 0 : (1 << bit_index))) + slot;
+          for (int w = 0; w < WALKERS; w++) begin
+            push_read(OP_RULE_READ, w, (w + slot) % 4, address);
+          end
+        end
+      end
+    end
+    wait_idle();
+
   endtask
 
   // TEST: BACK-PRESSURE
@@ -1431,7 +1531,7 @@
     for (int i = 0; i < 4 * ERROR_KEYS; i++) begin
       push_key(random_key(FIRST_ERROR_KEY, ERROR_KEYS));
       if ($urandom_range(15, 0) == 0) begin
-        push_flit(config_header(4'(5 + $urandom_range(10, 0)), 1'($urandom), 1'($urandom), 1'($urandom),
+        push_flit(config_header(4'(6 + $urandom_range(9, 0)), 1'($urandom), 1'($urandom), 1'($urandom),
                                 3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
       end
       if ($urandom_range(15, 0) == 0) begin
@@ -1585,7 +1685,7 @@
   endtask
 
   // TEST: RESET
-  task automatic random_traffic(int cycles, int key_first, int key_count);
+  task automatic random_traffic(int cycles, int key_first, int key_count, logic [WALKERS-1:0] kept_off);
     repeat (cycles) begin
       @(negedge clk);
       while (offer_queue.size() < 3) begin
@@ -1593,6 +1693,7 @@
           0: push_random_read();
           1: push_write(OP_NODE_WRITE, scratch_node(), random_object(), $urandom_range(3, 0) == 0, 1'b0);
           2: push_write(OP_RULE_WRITE, scratch_rule(), random_object(), 1'b0, $urandom_range(3, 0) == 0);
+          3: push_mask(random_mask(kept_off));
           default: push_key(random_key(key_first, key_count));
         endcase
       end
@@ -1627,7 +1728,15 @@
   task automatic reset_in_traffic(int length, int round);
     int waited;
     push_bank_objects();
-    random_traffic(50 + int'($urandom_range(300, 0)), FIRST_CONFIG_KEY, CONFIG_KEYS);
+
+    // Walker 0 stays masked up to the first reset, so the first key after it shows the mask set again.
+    if (round == 0) begin
+      push_mask(ALL_WALKERS ^ walker_bit(0));
+    end
+    random_traffic(50 + int'($urandom_range(300, 0)), FIRST_CONFIG_KEY, CONFIG_KEYS, (round == 0) ? walker_bit(0) : '0);
+    if (round == 0 && walker_mask[0]) begin
+      miss("bench fault: walker 0 was not masked at the reset");
+    end
     if (round == 1) begin
       push_low(OP_NODE_WRITE, SCRATCH_NODE + 30, random_object(), next_sequence());
       waited = 0;
@@ -1741,8 +1850,10 @@
           choice = int'($urandom_range(99, 0));
           object = random_object();
           address = scratch_node();
-          if (choice < 70) begin
+          if (choice < 69) begin
             push_key(random_main_key(0));
+          end else if (choice < 70) begin
+            push_mask(($urandom_range(7, 0) == 0) ? '0 : random_mask('0));
           end else if (choice < 80) begin
             push_random_read();
           end else if (choice < 84) begin
@@ -1758,7 +1869,7 @@
           end else if (choice < 94) begin
             push_high($urandom_range(1, 0) == 1 ? OP_NODE_WRITE : OP_RULE_WRITE, address, object, next_sequence());
           end else if (choice < 96) begin
-            push_flit(config_header(4'($urandom_range(15, 5)), 1'($urandom), 1'($urandom), 1'($urandom),
+            push_flit(config_header(4'($urandom_range(15, 6)), 1'($urandom), 1'($urandom), 1'($urandom),
                                     3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
           end else if (choice < 98) begin
             push_read($urandom_range(1, 0) == 1 ? OP_NODE_READ : OP_RULE_READ, int'($urandom_range(7, 6)), 0, 3);
@@ -1985,9 +2096,302 @@
     end
   endtask
 
+  // TEST: MASK WRITES IN TRAFFIC
+  // Keys, reads and two-flit writes surround every mask write, and each key taken after it must go
+  // to a walker that the mask enables.
+  task automatic test_mask_traffic();
+    int                 choice;
+    int                 address;
+    logic [127:0]       object;
+    logic [WALKERS-1:0] mask;
+    tx_ready_percent = 100;
+    load(SECTION_LOAD_MAIN, TREE_MAIN);
+    rx_gap_percent = 10;
+    rx_shuffle = 1'b1;
+    for (int phase = 0; phase < 16; phase++) begin
+      tx_ready_percent = 50 + 25 * (phase % 3);
+      repeat (150) begin
+        @(negedge clk);
+        while (offer_queue.size() < 3) begin
+          choice = int'($urandom_range(19, 0));
+          object = random_object();
+          address = scratch_node();
+          if (choice < 14) begin
+            push_key(random_main_key(0));
+          end else if (choice < 16) begin
+            push_random_read();
+          end else if (choice < 17) begin
+            push_write(OP_NODE_WRITE, address, object);
+          end else if (choice < 18) begin
+            push_write(OP_RULE_WRITE, scratch_rule(), object);
+          end else begin
+            push_low(OP_NODE_WRITE, address, object, next_sequence());
+            push_key(random_main_key(0));
+            push_high(OP_NODE_WRITE, address, object, next_sequence());
+          end
+        end
+      end
+      case (phase % 4)
+        0: mask = ALL_WALKERS ^ walker_bit(phase % WALKERS);
+        1: mask = walker_bit((5 * phase) % WALKERS);
+        2: mask = random_mask('0);
+        default: mask = ALL_WALKERS;
+      endcase
+      push_key(random_main_key(0));
+      push_random_read();
+      push_mask(mask);
+      push_key(random_main_key(0));
+      push_write(OP_RULE_WRITE, scratch_rule(), random_object());
+    end
+    tx_ready_percent = 100;
+    rx_gap_percent = 0;
+    wait_idle();
+    $display("%0d keys were taken under a mask with some walker off", masked_keys);
+  endtask
+
+  // TEST: MASK AND ROUND ROBIN
+  task automatic step_pointer(int walker);
+    while (pointer != walker) begin
+      push_key(random_main_key(0));
+      wait_idle();
+    end
+  endtask
+
+  task automatic test_mask_pointer();
+    int                 left;
+    logic [WALKERS-1:0] mask;
+    tx_ready_percent = 100;
+    load(SECTION_LOAD_MAIN, TREE_MAIN);
+
+    // Pointer on a masked walker
+    for (int w = 0; w < WALKERS; w++) begin
+      step_pointer(w);
+      push_mask(ALL_WALKERS ^ walker_bit(w));
+      for (int i = 0; i < WALKERS + 1; i++) begin
+        push_key(random_main_key(0));
+      end
+      push_mask(ALL_WALKERS);
+      wait_idle();
+      step_pointer((w + 1) % WALKERS);
+      mask = walker_bit(w) | walker_bit((w + 3) % WALKERS);
+      push_mask(mask);
+      for (int i = 0; i < 5; i++) begin
+        push_key(random_main_key(0));
+      end
+      push_mask(ALL_WALKERS);
+      wait_idle();
+    end
+
+    // Zero mask
+    push_mask(ALL_WALKERS ^ walker_bit(0) ^ walker_bit(3));
+    push_mask('0);
+    for (int i = 0; i < 2 * WALKERS; i++) begin
+      push_key(random_main_key(0));
+    end
+    wait_idle();
+    push_mask(ALL_WALKERS);
+    push_mask('0);
+    for (int i = 0; i < 2 * WALKERS; i++) begin
+      push_key(random_main_key(0));
+    end
+    wait_idle();
+    if (!predicting) begin
+      miss("bench fault: the round robin prediction was lost before the end of the test");
+    end
+
+    // Only one enabled walker with a free context
+    // Two bad commands fill the tx register while tx_ready is low, so that no result leaves its
+    // queue and the contexts stay taken. Walker 1 is filled alone, then walker 4 joins it.
+    tx_ready_percent = 0;
+    push_bad_opcode();
+    push_bad_opcode();
+    push_mask(walker_bit(1));
+    for (int i = 0; i < CONTEXTS; i++) begin
+      push_key(random_main_key(0));
+    end
+    push_mask(walker_bit(1) | walker_bit(4));
+    for (int i = 0; i < CONTEXTS + 4; i++) begin
+      push_key(random_main_key(0));
+    end
+    wait_cycles(150);
+    left = offer_queue.size();
+    if (left < 1 || left > 4) begin
+      miss($sformatf("%0d of the keys behind the mask write were not taken, with walker 4 alone enabled and free", left));
+    end
+    tx_ready_percent = 100;
+    wait_idle();
+  endtask
+
+  // TEST: MASK WRITES THAT WAIT
+  localparam int SWAP_MASKED = 2;
+
+  task automatic test_mask_waits();
+    logic [127:0] object;
+    int           left;
+    tx_ready_percent = 100;
+    load(SECTION_LOAD_MAIN, TREE_MAIN);
+
+    // Between the flits of a write
+    for (int round = 0; round < 2; round++) begin
+      object = random_object();
+      if (round == 0) begin
+        push_low(OP_NODE_WRITE, SCRATCH_NODE + 2, object, next_sequence());
+      end else begin
+        push_low(OP_RULE_WRITE, SCRATCH_RULE + 2, object, next_sequence());
+      end
+      for (int i = 0; i < 3; i++) begin
+        push_key(random_main_key(0));
+      end
+      push_mask(ALL_WALKERS ^ walker_bit(3 + round));
+      for (int i = 0; i < 2 * WALKERS; i++) begin
+        push_key(random_main_key(0));
+      end
+      if (round == 0) begin
+        push_high(OP_NODE_WRITE, SCRATCH_NODE + 2, object, next_sequence());
+        read_all_words(OP_NODE_READ, SCRATCH_NODE + 2);
+      end else begin
+        push_high(OP_RULE_WRITE, SCRATCH_RULE + 2, object, next_sequence());
+        read_all_words(OP_RULE_READ, SCRATCH_RULE + 2);
+      end
+      push_mask(ALL_WALKERS);
+      wait_idle();
+    end
+
+    // Behind a swap that waits for keys on the walker being masked
+    tx_ready_percent = 0;
+    for (int i = 0; i < 2 * WALKERS; i++) begin
+      push_key(random_main_key(0));
+    end
+    push_write(OP_NODE_WRITE, SCRATCH_NODE + 3, random_object(), 1'b1, 1'b0);
+    for (int i = 0; i < 2 * WALKERS; i++) begin
+      push_key(random_main_key(0));
+    end
+    push_write(OP_NODE_WRITE, SCRATCH_NODE + 4, random_object(), 1'b1, 1'b0);
+    push_mask(ALL_WALKERS ^ walker_bit(SWAP_MASKED));
+    for (int i = 0; i < 2 * WALKERS; i++) begin
+      push_key(random_main_key(0));
+    end
+    wait_cycles(150);
+    if (offer_queue.size() == 0) begin
+      miss("every flit behind the waiting swap write was taken");
+    end
+    tx_ready_percent = 100;
+    wait_idle();
+    push_mask(ALL_WALKERS);
+    wait_idle();
+
+    // While the response queue is full
+    for (int fill = 4; fill < 8; fill++) begin
+      tx_ready_percent = 0;
+      for (int i = 0; i < fill; i++) begin
+        push_bad_opcode();
+      end
+      push_mask(ALL_WALKERS ^ walker_bit(fill % WALKERS));
+      for (int i = 0; i < WALKERS; i++) begin
+        push_key(random_main_key(0));
+      end
+      wait_cycles(100);
+      left = offer_queue.size();
+      if (fill >= 6 && left == 0) begin
+        miss($sformatf("the mask write behind %0d bad commands was taken while the response queue was full", fill));
+      end
+      tx_ready_percent = 100;
+      wait_idle();
+    end
+    push_mask(ALL_WALKERS);
+    wait_idle();
+  endtask
+
+  // TEST: READS OF MASKED WALKERS
+  task automatic test_mask_reads();
+    tx_ready_percent = 100;
+    load(SECTION_LOAD_MAIN, TREE_MAIN);
+    for (int w = 0; w < WALKERS; w++) begin
+      push_mask(ALL_WALKERS ^ walker_bit(w));
+      for (int i = 0; i < WALKERS; i++) begin
+        push_key(random_main_key(0));
+      end
+      push_read(OP_NODE_READ, w, w % 4, int'($urandom_range(511, 0)));
+      push_read(OP_RULE_READ, w, (w + 1) % 4, int'($urandom_range(1023, 0)));
+      push_write(OP_NODE_WRITE, SCRATCH_NODE + 16 + w, random_object());
+      push_write(OP_RULE_WRITE, SCRATCH_RULE + 44 + w, random_object());
+      push_read(OP_NODE_READ, w, 3 - w % 4, SCRATCH_NODE + 16 + w);
+      wait_idle();
+
+      // Enabled again
+      push_mask(ALL_WALKERS);
+      read_all_words(OP_NODE_READ, SCRATCH_NODE + 16 + w);
+      read_all_words(OP_RULE_READ, SCRATCH_RULE + 44 + w);
+      for (int i = 0; i < 2 * WALKERS; i++) begin
+        push_key(random_main_key(0));
+      end
+      wait_idle();
+    end
+
+    // Reads take every context of a masked walker while keys go to the others
+    push_mask(ALL_WALKERS ^ walker_bit(5));
+    tx_ready_percent = 30;
+    for (int i = 0; i < 3 * CONTEXTS; i++) begin
+      push_read(OP_RULE_READ, 5, i % 4, int'($urandom_range(1023, 0)));
+      push_key(random_main_key(0));
+    end
+    wait_idle();
+    tx_ready_percent = 100;
+    push_mask(ALL_WALKERS);
+    for (int i = 0; i < WALKERS; i++) begin
+      push_read(OP_NODE_READ, i, 0, SCRATCH_NODE + 16 + i);
+    end
+    wait_idle();
+  endtask
+
+  // The mask run takes each of its tests from a fresh reset.
+  task automatic test_mask();
+    for (int part = 0; part < 4; part++) begin
+      if (part > 0) begin
+        reset_block(RESET_MIN);
+        wait_ready();
+      end
+      case (part)
+        0: test_mask_traffic();
+        1: test_mask_pointer();
+        2: test_mask_waits();
+        default: test_mask_reads();
+      endcase
+    end
+  endtask
+
+
   // RUN
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "rebuild": test_rebuild();
+      "config": test_config();
+      "backpressure": test_backpressure();
+      "errors": test_errors();
+      "reset": test_reset();
+      "random": test_random();
+      "compare": test_compare();
+      "rule_port": test_rule_port();
+      "readback_between_writes": test_readback_between_writes();
+      "node_write_ahead": test_node_write_ahead();
+      "write_at_high_flit": test_write_at_high_flit();
+      "leaf_behind_config": test_leaf_behind_config();
+      "context_errors": test_context_errors();
+      "protocol": test_protocol();
+      "mask_traffic": test_mask_traffic();
+      "mask_pointer": test_mask_pointer();
+      "mask_waits": test_mask_waits();
+      "mask_reads": test_mask_reads();
+      "mask": test_mask();
+      default: miss($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     int section;
+    int first;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2032,6 +2436,7 @@
     either_count = 0;
     other_count = 0;
     keys_taken = 0;
+    masked_keys = 0;
     misses = 0;
     clear_state();
 
@@ -2067,25 +2472,18 @@
     wait_ready();
     $display("rx_ready rose %0d cycles after reset", rise_cycles);
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "rebuild": test_rebuild();
-      "config": test_config();
-      "backpressure": test_backpressure();
-      "errors": test_errors();
-      "reset": test_reset();
-      "random": test_random();
-      "compare": test_compare();
-      "rule_port": test_rule_port();
-      "readback_between_writes": test_readback_between_writes();
-      "node_write_ahead": test_node_write_ahead();
-      "write_at_high_flit": test_write_at_high_flit();
-      "leaf_behind_config": test_leaf_behind_config();
-      "context_errors": test_context_errors();
-      "protocol": test_protocol();
-      default: miss($sformatf("unknown test %s", test_name));
-    endcase
+    // A list of tests separated by commas runs each from a fresh reset
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        if (first > 0) begin
+          reset_block(RESET_MIN);
+          wait_ready();
+        end
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
     if (lookups.num() > 0 || responses.size() > 0) begin
       miss($sformatf("%0d lookups and %0d responses never arrived", lookups.num(), responses.size()));
     end
--- a/model/sukhona_ref.py
+++ b/model/sukhona_ref.py
@@ -17,9 +17,16 @@
 VPORT = 5
 FIELD_WIDTHS = (32, 32, 16, 16, 8, 8)
 
-# WRITE OPCODES
+# OPCODES AND STATUS
 OP_NODE_WRITE = 1
 OP_RULE_WRITE = 2
+OP_WALKER_MASK = 5
+STATUS_DONE = 0
+STATUS_BAD_ADDRESS = 2
+
+# DISPATCH
+WALKERS = 6
+ALL_WALKERS = (1 << WALKERS) - 1
 
 
 # KEYS
@@ -270,6 +277,33 @@
     return [low, high]
 
 
+def mask_flit(mask, sequence):
+    return config_header(OP_WALKER_MASK, sequence=sequence) | (mask & MASK64)
+
+
+# A key goes to the first enabled walker with a free context at or after the
+# pointer, and the pointer then moves past it. A mask of zero changes nothing.
+class Dispatcher:
+    def __init__(self):
+        self.pointer = 0
+        self.mask = ALL_WALKERS
+
+    def write_mask(self, data):
+        mask = data & ALL_WALKERS
+        if mask == 0:
+            return STATUS_BAD_ADDRESS
+        self.mask = mask
+        return STATUS_DONE
+
+    def dispatch(self, free):
+        for step in range(WALKERS):
+            walker = (self.pointer + step) % WALKERS
+            if (self.mask >> walker) & 1 and free[walker]:
+                self.pointer = (walker + 1) % WALKERS
+                return walker
+        return None
+
+
 # TREE BUILDING
 
 class Allocator:
