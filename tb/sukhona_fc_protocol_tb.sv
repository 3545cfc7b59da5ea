module sukhona_fc_protocol_tb;

  // FORMATS
  localparam logic [15:0] CONFIG_TAG = 16'hFFFF;
  localparam logic [3:0] OP_NODE_WRITE = 4'd1;
  localparam logic [3:0] OP_RULE_WRITE = 4'd2;
  localparam logic [3:0] OP_NODE_READ = 4'd3;
  localparam logic [3:0] OP_RULE_READ = 4'd4;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [2:0] FIELD_VPORT = 3'd5;
  localparam logic [127:0] SWEPT_RULE = {64'd0, 6'd63, 58'd0};
  localparam int WALKERS = 6;

  // LIMITS
  localparam int LATENCY_BOUND = 43;
  localparam int RESET_EDGES = 10;
  localparam int RISE_LIMIT = 300;
  localparam int WAIT_LIMIT = 400;
  localparam int WATCHDOG_EDGES = 20000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_ready;
  logic         tx_ready = 1'b1;
  logic         tx_valid;
  logic [63:0]  tx_data;

  sukhona_fc dut (
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .rst_n    (rst_n),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .rx_ready (rx_ready),
    .clk      (clk),
    .tx_ready (tx_ready),
    .tx_valid (tx_valid),
    .tx_data  (tx_data),
    .scan_out (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;
  int  edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // MISSES
  int misses = 0;
  int checks = 0;

  function automatic void miss(input string what, input logic [63:0] expected, input logic [63:0] seen);
    misses++;
    $display("MISS at %0.3f ns, edge %0d: %s, expected %h, seen %h", $realtime, edge_count, what, expected, seen);
  endfunction

  always @(posedge clk) begin
    if (edge_count == WATCHDOG_EDGES) begin
      $display("MISS at %0.3f ns: watchdog, the test did not end within %0d edges", $realtime, WATCHDOG_EDGES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // OUTPUT MONITOR
  logic [63:0] results [int];
  int          result_edges [int];
  logic [63:0] responses [int];
  int          response_edges [int];
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (held_valid && !(tx_valid && tx_data == held_data)) begin
      miss($sformatf("tx word changed while stalled, tx_valid %b", tx_valid), held_data, tx_data);
    end
    held_valid <= rst_n && tx_valid && !tx_ready;
    held_data <= tx_data;

    if (tx_valid && tx_ready) begin
      if (tx_data[63:48] == CONFIG_TAG) begin
        if (responses.exists(int'(tx_data[47:40]))) begin
          miss("second response with one sequence number", responses[int'(tx_data[47:40])], tx_data);
        end
        responses[int'(tx_data[47:40])] = tx_data;
        response_edges[int'(tx_data[47:40])] = edge_count;
      end else begin
        if (results.exists(int'(tx_data[63:48]))) begin
          miss("second result with one tag", results[int'(tx_data[63:48])], tx_data);
        end
        results[int'(tx_data[63:48])] = tx_data;
        result_edges[int'(tx_data[63:48])] = edge_count;
      end
    end
  end

  // OBJECT FORMATS
  function automatic logic [127:0] inner(input logic [8:0] base, input logic [2:0] field, input logic [3:0] width, input logic [7:0] ignored);
    return {1'b0, base, field, 5'd0, width, 3'd0, 5'd0, 4'd0, 86'd0, ignored};
  endfunction

  function automatic logic [127:0] leaf(input logic [7:0] row);
    return {1'b1, 119'd0, row};
  endfunction

  function automatic logic [127:0] rule(
    input logic [31:0] source,
    input logic [31:0] destination,
    input logic [5:0]  source_length,
    input logic [5:0]  destination_length,
    input logic [15:0] source_port,
    input logic [15:0] destination_port,
    input logic [7:0]  protocol,
    input logic [7:0]  virtual_port,
    input logic [3:0]  wildcards
  );
    return {source, destination, source_length, destination_length, source_port, destination_port, protocol, virtual_port, wildcards};
  endfunction

  function automatic logic [127:0] any_rule();
    return rule(32'd0, 32'd0, 6'd0, 6'd0, 16'd0, 16'd0, 8'd0, 8'd0, 4'b1111);
  endfunction

  function automatic logic [127:0] command(
    input logic [3:0]  opcode,
    input logic        half,
    input logic        swap,
    input logic [2:0]  walker,
    input logic [1:0]  word,
    input logic [9:0]  address,
    input logic [7:0]  sequence_number,
    input logic [63:0] data
  );
    return {CONFIG_TAG, opcode, half, swap, 1'b0, walker, word, address, 18'd0, sequence_number, data};
  endfunction

  // INPUT DRIVER
  logic [7:0]  next_sequence = 8'd0;
  logic [15:0] next_tag = 16'd1;
  int          keys_sent = 0;
  int          flit_edge = 0;

  // The bench drives the inputs at the falling edge and reads the ports a
  // quarter period later, so neither side of the rising edge races.
  task automatic send(input logic [127:0] flit);
    logic ready;
    int   edge_index;

    rx_valid = 1'b1;
    rx_data = flit;
    do begin
      #(period_ns / 4.0);
      ready = rx_ready;
      edge_index = edge_count;
      @(negedge clk);
    end while (!ready);
    flit_edge = edge_index;
    rx_valid = 1'b0;
  endtask

  task automatic write_low(input logic [3:0] opcode, input logic [9:0] address, input logic [127:0] value, input logic swap, output logic [7:0] sequence_number);
    sequence_number = next_sequence++;
    send(command(opcode, 1'b0, swap, 3'd0, 2'd0, address, sequence_number, value[63:0]));
  endtask

  task automatic write_high(input logic [3:0] opcode, input logic [9:0] address, input logic [127:0] value);
    send(command(opcode, 1'b1, 1'b0, 3'd0, 2'd0, address, next_sequence++, value[127:64]));
  endtask

  task automatic write(input logic [3:0] opcode, input logic [9:0] address, input logic [127:0] value, output logic [7:0] sequence_number);
    write_low(opcode, address, value, 1'b0, sequence_number);
    write_high(opcode, address, value);
  endtask

  task automatic read(input logic [3:0] opcode, input int walker, input int word, input logic [9:0] address, output logic [7:0] sequence_number);
    sequence_number = next_sequence++;
    send(command(opcode, 1'b0, 1'b0, 3'(walker), 2'(word), address, sequence_number, 64'd0));
  endtask

  task automatic lookup(input logic [7:0] virtual_port, output logic [15:0] tag);
    tag = next_tag++;
    send({tag, 32'h0A000001, 32'hC0A80002, 16'd40000, 16'd443, 8'd6, virtual_port});
    keys_sent++;
  endtask

  // EXPECTATIONS
  task automatic expect_response(input logic [7:0] sequence_number, input logic [3:0] opcode, input logic [31:0] data, input string what);
    logic [63:0] expected;
    int          number;

    expected = {CONFIG_TAG, sequence_number, STATUS_DONE, opcode, data};
    number = int'(sequence_number);
    checks++;
    for (int i = 0; i < WAIT_LIMIT && !responses.exists(number); i++) @(negedge clk);
    if (!responses.exists(number)) begin
      miss($sformatf("%s, no response", what), expected, 64'd0);
    end else begin
      if (responses[number] != expected) begin
        miss($sformatf("%s, response taken at edge %0d", what, response_edges[number]), expected, responses[number]);
      end
      responses.delete(number);
    end
  endtask

  task automatic expect_result(input logic [15:0] tag, input logic hit, input logic error, input logic [9:0] index, input logic epoch, input int walker, input string what, output int taken_edge);
    logic [63:0] expected;
    logic [63:0] seen;
    int          number;

    expected = {tag, hit, error, epoch, 3'(walker), 32'd0, index};
    number = int'(tag);
    checks++;
    taken_edge = -1;
    for (int i = 0; i < WAIT_LIMIT && !results.exists(number); i++) @(negedge clk);
    if (!results.exists(number)) begin
      miss($sformatf("%s, no result for tag %0d", what, tag), expected, 64'd0);
    end else begin
      seen = results[number];
      taken_edge = result_edges[number];
      if (walker < 0) begin
        expected[44:42] = seen[44:42];
      end
      if (seen != expected) begin
        miss($sformatf("%s, result taken at edge %0d", what, taken_edge), expected, seen);
      end
      results.delete(number);
    end
  endtask

  task automatic expect_write(input logic [7:0] sequence_number, input logic [3:0] opcode, input string what);
    expect_response(sequence_number, opcode, 32'd0, what);
  endtask

  // RESET AND SWEEP
  task automatic start();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < RISE_LIMIT && !rx_ready; i++) @(negedge clk);
    if (!rx_ready) begin
      miss("rx_ready after the sweep", 64'd1, 64'd0);
    end
  endtask

  task automatic finish_test();
    repeat (100) @(negedge clk);
    foreach (results[tag]) miss($sformatf("unexpected result for tag %0d", tag), 64'd0, results[tag]);
    foreach (responses[number]) miss($sformatf("unexpected response %0d", number), 64'd0, responses[number]);
    $display("%0d words checked", checks);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", misses);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // READ-BACK BETWEEN RULE WRITES
  // Rule 1 of a row is written, then the low flit of a write of rule 0,
  // three reads of rule 0 and the high flit, all back to back, once for
  // each walker. The reads between the flits must see the old rule 0.
  task automatic test_readback_between_writes();
    logic [127:0] old_rule;
    logic [127:0] other_rule;
    logic [127:0] new_rule;
    logic [7:0]   row;
    logic [7:0]   old_sequence;
    logic [7:0]   other_sequence;
    logic [7:0]   new_sequence;
    logic [7:0]   between [3];
    logic [7:0]   after [4];
    logic [7:0]   other_read;

    for (int walker = 0; walker < WALKERS; walker++) begin
      row = 8'(16 + walker);
      old_rule = rule(32'h0A000000 + walker, 32'hC0A80100, 6'd8, 6'd24, 16'd1000, 16'd80, 8'd6, 8'(walker), 4'b0000);
      other_rule = rule(32'h0B000000 + walker, 32'hC0A80300, 6'd8, 6'd24, 16'd3000, 16'd22, 8'd6, 8'd0, 4'b0001);
      new_rule = rule(32'h0A0A0000 + walker, 32'hC0A80200, 6'd16, 6'd24, 16'd2000, 16'd443, 8'd17, 8'(walker + 8), 4'b0101);

      write(OP_RULE_WRITE, {row, 2'd0}, old_rule, old_sequence);
      expect_write(old_sequence, OP_RULE_WRITE, "first write of rule 0");

      write(OP_RULE_WRITE, {row, 2'd1}, other_rule, other_sequence);
      write_low(OP_RULE_WRITE, {row, 2'd0}, new_rule, 1'b0, new_sequence);
      for (int i = 0; i < 3; i++) read(OP_RULE_READ, walker, i, {row, 2'd0}, between[i]);
      write_high(OP_RULE_WRITE, {row, 2'd0}, new_rule);
      for (int i = 0; i < 4; i++) read(OP_RULE_READ, walker, i, {row, 2'd0}, after[i]);
      read(OP_RULE_READ, walker, 0, {row, 2'd1}, other_read);

      expect_write(other_sequence, OP_RULE_WRITE, "write of rule 1");
      expect_write(new_sequence, OP_RULE_WRITE, "second write of rule 0");
      for (int i = 0; i < 3; i++) begin
        expect_response(between[i], OP_RULE_READ, old_rule[32*i +: 32],
                        $sformatf("walker %0d, read %0d of rule 0 word %0d between the flits", walker, i, i));
      end
      for (int i = 0; i < 4; i++) begin
        expect_response(after[i], OP_RULE_READ, new_rule[32*i +: 32],
                        $sformatf("walker %0d, read of rule 0 word %0d after the high flit", walker, i));
      end
      expect_response(other_read, OP_RULE_READ, other_rule[31:0], $sformatf("walker %0d, read of rule 1", walker));
    end
  endtask

  // NODE WRITE AHEAD OF ISSUE
  // Keys walk a chain in every walker while the root is rewritten, and a
  // key sent at once behind the write must take the new root. Root A sends
  // odd virtual ports to an empty row, root B to a row that hits.
  localparam logic [7:0] ROW_CHAIN = 8'd1;
  localparam logic [7:0] ROW_EMPTY = 8'd2;
  localparam logic [7:0] ROW_TARGET = 8'd3;
  localparam logic [9:0] INDEX_CHAIN = {ROW_CHAIN, 2'd0};
  localparam logic [9:0] INDEX_TARGET = {ROW_TARGET, 2'd0};

  task automatic load(input logic [3:0] opcode, input logic [9:0] address, input logic [127:0] value);
    logic [7:0] sequence_number;
    write(opcode, address, value, sequence_number);
    expect_write(sequence_number, opcode, $sformatf("load of address %0d", address));
  endtask

  task automatic test_node_write_ahead();
    logic [127:0] root_a;
    logic [127:0] root_b;
    logic [15:0]  walking [$];
    logic [15:0]  probe;
    logic [15:0]  tag;
    logic [7:0]   root_sequence;
    int           count;
    int           taken_edge;

    root_a = inner(9'd8, FIELD_VPORT, 4'd1, 8'd0);
    root_b = inner(9'd10, FIELD_VPORT, 4'd1, 8'd0);
    load(OP_RULE_WRITE, INDEX_CHAIN, any_rule());
    load(OP_RULE_WRITE, INDEX_TARGET, any_rule());
    for (int node = 20; node < 26; node++) load(OP_NODE_WRITE, 10'(node), inner(9'(node + 1), FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd26, leaf(ROW_CHAIN));
    load(OP_NODE_WRITE, 10'd8, inner(9'd20, FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd10, inner(9'd20, FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd9, leaf(ROW_EMPTY));
    load(OP_NODE_WRITE, 10'd11, leaf(ROW_TARGET));
    load(OP_NODE_WRITE, 10'd0, root_a);

    for (int walker = 0; walker < WALKERS; walker++) begin
      count = 24 + (walker - keys_sent % WALKERS + WALKERS) % WALKERS;
      for (int i = 0; i < count; i++) begin
        lookup(8'd2, tag);
        walking.push_back(tag);
      end
      write(OP_NODE_WRITE, 10'd0, walker % 2 == 0 ? root_b : root_a, root_sequence);
      lookup(8'd1, probe);

      expect_write(root_sequence, OP_NODE_WRITE, "root write under traffic");
      if (walker % 2 == 0) begin
        expect_result(probe, 1'b1, 1'b0, INDEX_TARGET, 1'b0, walker, "key behind the write of root B", taken_edge);
      end else begin
        expect_result(probe, 1'b0, 1'b0, 10'd0, 1'b0, walker, "key behind the write of root A", taken_edge);
      end
      while (walking.size() > 0) begin
        expect_result(walking.pop_front(), 1'b1, 1'b0, INDEX_CHAIN, 1'b0, -1, "key walking the chain", taken_edge);
      end
    end
  endtask

  // WRITE AT THE HIGH FLIT
  // Reads of the root between the two flits of a swap write see the old
  // root in every walker, and reads after the high flit see the new one.
  task automatic test_write_at_high_flit();
    logic [127:0] root_old;
    logic [127:0] root_new;
    logic [7:0]   swap_sequence;
    logic [7:0]   between [WALKERS][2];
    logic [7:0]   after [WALKERS][2];
    logic [15:0]  before_key;
    logic [15:0]  after_key;
    int           taken_edge;

    root_old = inner(9'd1, FIELD_VPORT, 4'd0, 8'h5A);
    root_new = leaf(ROW_TARGET);
    load(OP_RULE_WRITE, INDEX_CHAIN, any_rule());
    load(OP_RULE_WRITE, INDEX_TARGET, any_rule());
    load(OP_NODE_WRITE, 10'd1, leaf(ROW_CHAIN));
    load(OP_NODE_WRITE, 10'd0, root_old);
    lookup(8'd0, before_key);
    expect_result(before_key, 1'b1, 1'b0, INDEX_CHAIN, 1'b0, -1, "key before the swap", taken_edge);

    write_low(OP_NODE_WRITE, 10'd0, root_new, 1'b1, swap_sequence);
    for (int walker = 0; walker < WALKERS; walker++) begin
      read(OP_NODE_READ, walker, 3, 10'd0, between[walker][0]);
      read(OP_NODE_READ, walker, 0, 10'd0, between[walker][1]);
    end
    write_high(OP_NODE_WRITE, 10'd0, root_new);
    for (int walker = 0; walker < WALKERS; walker++) begin
      read(OP_NODE_READ, walker, 3, 10'd0, after[walker][0]);
      read(OP_NODE_READ, walker, 0, 10'd0, after[walker][1]);
    end
    lookup(8'd0, after_key);

    expect_write(swap_sequence, OP_NODE_WRITE, "swap write of the root");
    for (int walker = 0; walker < WALKERS; walker++) begin
      expect_response(between[walker][0], OP_NODE_READ, root_old[127:96], $sformatf("walker %0d, root word 3 between the flits", walker));
      expect_response(between[walker][1], OP_NODE_READ, root_old[31:0], $sformatf("walker %0d, root word 0 between the flits", walker));
      expect_response(after[walker][0], OP_NODE_READ, root_new[127:96], $sformatf("walker %0d, root word 3 after the high flit", walker));
      expect_response(after[walker][1], OP_NODE_READ, root_new[31:0], $sformatf("walker %0d, root word 0 after the high flit", walker));
    end
    expect_result(after_key, 1'b1, 1'b0, INDEX_TARGET, 1'b1, -1, "key after the swap", taken_edge);
  endtask

  // LEAF BEHIND CONFIGURATION TRAFFIC
  // A rule write and two read-backs to one walker fill every four cycles
  // for 100 cycles while a key of that walker waits for the rule port.
  localparam int BUSY_WALKER = 4;
  localparam int BURST_GROUPS = 25;
  localparam logic [7:0] ROW_BUSY = 8'd7;

  task automatic test_leaf_behind_config();
    logic [127:0] image [4];
    logic [127:0] value;
    logic [7:0]   write_sequence [BURST_GROUPS];
    logic [7:0]   read_sequence [BURST_GROUPS][2];
    logic [31:0]  read_expected [BURST_GROUPS][2];
    logic [15:0]  tag;
    logic [15:0]  probe;
    int           slot;
    int           older;
    int           burst_edge;
    int           last_read_edge;
    int           taken_edge;

    load(OP_RULE_WRITE, INDEX_CHAIN, any_rule());
    load(OP_NODE_WRITE, 10'd1, leaf(ROW_CHAIN));
    load(OP_NODE_WRITE, 10'd0, inner(9'd1, FIELD_VPORT, 4'd0, 8'd0));
    while (keys_sent % WALKERS != BUSY_WALKER) begin
      lookup(8'd0, tag);
      expect_result(tag, 1'b1, 1'b0, INDEX_CHAIN, 1'b0, (keys_sent - 1) % WALKERS, "key ahead of the burst", taken_edge);
    end
    for (int i = 0; i < 4; i++) image[i] = SWEPT_RULE;

    lookup(8'd0, probe);
    burst_edge = flit_edge + 1;
    for (int group = 0; group < BURST_GROUPS; group++) begin
      slot = group % 4;
      older = (group + 3) % 4;
      value = rule(32'h0A000000 + group, 32'hC0A80000 + group, 6'd8, 6'd16, 16'(group), 16'(group + 100), 8'd17, 8'(group), 4'(group));
      write(OP_RULE_WRITE, {ROW_BUSY, 2'(slot)}, value, write_sequence[group]);
      image[slot] = value;
      read(OP_RULE_READ, BUSY_WALKER, slot, {ROW_BUSY, 2'(slot)}, read_sequence[group][0]);
      read_expected[group][0] = image[slot][32*slot +: 32];
      read(OP_RULE_READ, BUSY_WALKER, 1, {ROW_BUSY, 2'(older)}, read_sequence[group][1]);
      read_expected[group][1] = image[older][63:32];
    end
    last_read_edge = flit_edge;
    $display("burst of %0d flits taken from edge %0d to edge %0d", 4 * BURST_GROUPS, burst_edge, last_read_edge);

    expect_result(probe, 1'b1, 1'b0, INDEX_CHAIN, 1'b0, BUSY_WALKER, "key behind the burst", taken_edge);
    $display("key taken at edge %0d, its result at edge %0d", burst_edge - 1, taken_edge);
    if (taken_edge >= 0 && taken_edge - 1 - last_read_edge > LATENCY_BOUND) begin
      miss($sformatf("key result after the last read-back at edge %0d, cycles", last_read_edge),
           64'(LATENCY_BOUND), 64'(taken_edge - 1 - last_read_edge));
    end
    for (int group = 0; group < BURST_GROUPS; group++) begin
      expect_write(write_sequence[group], OP_RULE_WRITE, $sformatf("rule write %0d of the burst", group));
      for (int i = 0; i < 2; i++) begin
        expect_response(read_sequence[group][i], OP_RULE_READ, read_expected[group][i],
                        $sformatf("read-back %0d of burst group %0d", i, group));
      end
    end
  endtask

  // ERRORS IN EVERY CONTEXT
  // Keys offered every cycle fill all contexts of every walker, and about
  // half of them end at the depth limit, so that an error sits in each
  // context beside lookups that hit.
  localparam int BUSY_KEYS = 216;

  task automatic test_context_errors();
    logic [15:0] tags [BUSY_KEYS];
    logic [7:0]  ports [BUSY_KEYS];
    int          taken_edge;

    load(OP_RULE_WRITE, INDEX_CHAIN, any_rule());
    for (int node = 20; node < 26; node++) load(OP_NODE_WRITE, 10'(node), inner(9'(node + 1), FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd26, leaf(ROW_CHAIN));
    load(OP_NODE_WRITE, 10'd8, inner(9'd20, FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd9, inner(9'd30, FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd30, inner(9'd30, FIELD_VPORT, 4'd0, 8'd0));
    load(OP_NODE_WRITE, 10'd0, inner(9'd8, FIELD_VPORT, 4'd1, 8'd0));

    for (int i = 0; i < BUSY_KEYS; i++) begin
      ports[i] = 8'($urandom_range(255, 0));
      lookup(ports[i], tags[i]);
    end
    for (int i = 0; i < BUSY_KEYS; i++) begin
      if (ports[i][0]) begin
        expect_result(tags[i], 1'b0, 1'b1, 10'd0, 1'b0, -1, "key at the depth limit", taken_edge);
      end else begin
        expect_result(tags[i], 1'b1, 1'b0, INDEX_CHAIN, 1'b0, -1, "key walking the chain", taken_edge);
      end
    end
  endtask

  // TEST SELECTION
  initial begin
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    start();
    case (test_name)
      "readback_between_writes": test_readback_between_writes();
      "node_write_ahead":        test_node_write_ahead();
      "write_at_high_flit":      test_write_at_high_flit();
      "leaf_behind_config":      test_leaf_behind_config();
      "context_errors":          test_context_errors();
      default:                   miss($sformatf("unknown test '%s'", test_name), 64'd0, 64'd0);
    endcase
    finish_test();
  end

endmodule
