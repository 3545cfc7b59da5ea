module sukhona_fc_tb;

  // SPECIFIED FIGURES
  localparam int WALKERS = 6;
  localparam int CONTEXTS = sukhona_pkg::CONTEXTS;
  localparam int LATENCY_NEAR = 40;
  localparam int LATENCY_FAR = 42;
  localparam int LATENCY_BOUND = 43;
  localparam int NODE_LOOP = 4;
  localparam int SHORT_DEPTH = 4;
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_MAX = 270;
  localparam int RESET_MIN = 8;
  localparam real RATE_MIN = 750.0;    // M lookups/s
  localparam int RULE_WRITE_GAP = 4;   // cycles between rule writes to one walker
  localparam int RULE_WRITE_HOLD = 4;

  // RULE READ TIMING
  // Cycles from the take of a rule read to its response, with the rx register empty, no wait for the
  // rule port and an idle output, as the release RTL gives them.
  localparam int READ_LATENCY_NEAR = 9;
  localparam int READ_LATENCY_FAR = 11;

  // FORMATS
  localparam logic [15:0] CONFIG_TAG = 16'hFFFF;
  localparam logic [3:0] OP_NODE_WRITE = 4'd1;
  localparam logic [3:0] OP_RULE_WRITE = 4'd2;
  localparam logic [3:0] OP_NODE_READ = 4'd3;
  localparam logic [3:0] OP_RULE_READ = 4'd4;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_ORDER = 4'd3;
  localparam logic [127:0] SWEPT_ROOT = {1'b1, 127'd0};
  localparam logic [127:0] SWEPT_RULE = {64'd0, 6'd63, 58'd0};

  // GENERATED CASES
  localparam int MAIN_KEYS = 256;
  localparam int FIRST_ERROR_KEY = 256;
  localparam int ERROR_KEYS = 64;
  localparam int FIRST_CONFIG_KEY = 320;
  localparam int CONFIG_KEYS = 16;
  localparam int FIRST_PREFIX_KEY = 336;
  localparam int PREFIX_KEYS = 1104;
  localparam int KEYS = 1440;
  localparam int KEY_ROW_SIX = FIRST_CONFIG_KEY;
  localparam int KEY_ROW_SEVEN = FIRST_CONFIG_KEY + 1;
  localparam int KEY_ROW_SEVEN_REWRITTEN = FIRST_CONFIG_KEY + 2;
  localparam int CLASS_THROUGH_X = 1;
  localparam int CLASS_THROUGH_Y = 2;
  localparam int CLASS_RULE_FIVE = 4;
  localparam int CLASS_DEPTH_LIMIT = 8;
  localparam int FLIT_LINES = 2560;
  localparam int SCRATCH_NODE = 480;
  localparam int SCRATCH_NODES = 32;
  localparam int SCRATCH_RULE = 960;
  localparam int SCRATCH_RULES = 64;
  localparam int HOLD_RULE = SCRATCH_RULE + 40;
  localparam int HOLD_FLITS_BEHIND = 6;

  localparam int TREE_SWEPT = 0;
  localparam int TREE_MAIN = 1;
  localparam int TREE_REBUILT = 2;
  localparam int TREE_REBUILT_TWICE = 3;
  localparam int TREE_SHORT = 4;
  localparam int TREE_ERRORS = 5;
  localparam int TREE_CONFIG_A = 6;
  localparam int TREE_CONFIG_B = 7;
  localparam int TREE_CONFIG_C = 8;
  localparam int TREE_PREFIX = 9;

  localparam int SECTION_LOAD_MAIN = 0;
  localparam int SECTION_REBUILD_SUBTREE = 1;
  localparam int SECTION_REBUILD_SWAP = 2;
  localparam int SECTION_REBUILD_RETIRED = 3;
  localparam int SECTION_SECOND_SUBTREE = 4;
  localparam int SECTION_SECOND_SWAP = 5;
  localparam int SECTION_SECOND_RETIRED = 6;
  localparam int SECTION_LOAD_SHORT = 7;
  localparam int SECTION_LOAD_ERRORS = 8;
  localparam int SECTION_LOAD_CONFIG_A = 9;
  localparam int SECTION_LOAD_CONFIG_B = 10;
  localparam int SECTION_LOAD_CONFIG_C = 11;
  localparam int SECTION_LOAD_PREFIX = 12;
  localparam int SECTIONS = 13;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_ready;
  logic         tx_ready;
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

  // RECORDS
  typedef enum logic [1:0] {ITEM_KEY, ITEM_FLIT, ITEM_TREE} item_kind_t;

  typedef struct packed {
    item_kind_t   kind;
    logic [15:0]  key;
    logic [127:0] flit;
    logic [3:0]   tree;
    logic         either;   // keys in flight may also give the new tree's result
    logic         directed; // a key of a directed test, in flit[111:0], with its own expected result
    logic [11:0]  expected;
    logic         watched;
  } item_t;

  typedef struct packed {
    logic [15:0] key;
    logic [11:0] expected;
    logic        has_other;
    logic [11:0] other;
    logic        epoch;
    logic [31:0] order;
    logic [31:0] taken;
    logic        predicted;   // the round robin pointer was known at dispatch
    logic [2:0]  walker;
    logic        directed;
    logic        watched;
  } lookup_t;

  typedef struct packed {
    logic [7:0]  sequence_number;
    logic [3:0]  status;
    logic [3:0]  opcode;
    logic [31:0] data;
    logic        broadcast;   // a write in force, so it leaves ahead of later keys' results
    logic        drains;
    logic        drain_epoch;
    logic [31:0] order;
    logic        loads;       // a read that holds a context of its walker
    logic [2:0]  walker;
    logic [31:0] due;         // edge after which a rule read must not meet an idle output
  } response_t;

  // CASE TABLES
  logic [119:0] key_table [KEYS];
  logic [119:0] result_table [KEYS];
  logic [127:0] flit_table [FLIT_LINES];
  int           section_start [SECTIONS];
  int           section_end [SECTIONS];

  // MODEL OF THE BLOCK AS SEEN AT THE PORTS
  logic [127:0] node_image [512];
  logic [127:0] rule_image [1024];
  logic         pending_valid;
  logic [3:0]   pending_opcode;
  logic [9:0]   pending_address;
  logic [7:0]   pending_sequence;
  logic         pending_swap;
  logic         pending_retired;
  logic [63:0]  pending_low;
  logic         epoch;
  int           tree;
  int           order_count;
  logic [15:0]  next_tag;
  logic [7:0]   command_sequence;
  lookup_t      lookups [int];
  response_t    responses [$];
  bit           predicting;
  int           pointer;
  int           walker_load [WALKERS];

  // STIMULUS
  item_t offer_queue [$];
  item_t offered;
  bit    offer_active;
  bit    offer_taken;
  int    tx_ready_percent;
  int    rx_gap_percent;
  bit    rx_shuffle;

  // OBSERVATIONS
  string test_name;
  int    seed;
  real   period_ns;
  int    edge_count;
  int    watchdog_limit;
  bit    started;
  bit    in_reset;
  bit    reset_window;
  bit    previous_reset;
  int    release_edge;
  int    rise_edge;
  int    rise_cycles;
  int    first_accept_edge;
  bit    reset_rx_valid;
  bit    reset_tx_valid;
  bit    reset_tx_taken;
  bit    hold_valid;
  logic [63:0] hold_data;
  int    results_count;
  int    responses_count;
  int    either_count;
  int    other_count;
  int    keys_taken;
  int    last_walker;
  int    last_latency;
  int    misses;
  int    last_flit_edge;
  int    watched_edge;
  int    watched_walker;
  int    reset_edges;
  int    hold_from;       // flits taken before rx stalls are counted
  int    hold_to;         // flits taken when the count stops
  int    hold_cycles;
  int    response_edges [int];
  int    take_edges [2];

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // REPORTING
  function automatic void finish_bench();
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", misses, test_name);
    end
    $finish;
  endfunction

  function automatic void miss(string text);
    misses++;
    $display("MISS test %s cycle %0d: %s", test_name, edge_count, text);
    if (misses >= 20) begin
      finish_bench();
    end
  endfunction

  function automatic string result_text(logic [11:0] code);
    return $sformatf("hit %0d error %0d index %0d", code[11], code[10], code[9:0]);
  endfunction

  // CASE ACCESS
  function automatic logic [11:0] expected_result(int key, int version);
    return result_table[key][12 * version +: 12];
  endfunction

  function automatic int key_class(int key);
    return int'(key_table[key][119:112]);
  endfunction

  function automatic logic [127:0] config_header(logic [3:0] opcode, logic half, logic swap,
                                                 logic retired, logic [2:0] walker, logic [1:0] word,
                                                 logic [9:0] address, logic [7:0] sequence_number);
    logic [127:0] flit;
    flit = '0;
    flit[127:112] = CONFIG_TAG;
    flit[111:108] = opcode;
    flit[107] = half;
    flit[106] = swap;
    flit[105] = retired;
    flit[104:102] = walker;
    flit[101:100] = word;
    flit[99:90] = address;
    flit[71:64] = sequence_number;
    return flit;
  endfunction

  function automatic logic [127:0] item_flit(item_t item);
    if (item.kind == ITEM_KEY && item.directed) begin
      return {next_tag, item.flit[111:0]};
    end else if (item.kind == ITEM_KEY) begin
      return {next_tag, key_table[int'(item.key)][111:0]};
    end
    return item.flit;
  endfunction

  function automatic logic [127:0] random_object();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // MODEL STATE
  function automatic void clear_state();
    lookups.delete();
    responses.delete();
    pending_valid = 1'b0;
    epoch = 1'b0;
    tree = TREE_SWEPT;
    predicting = 1'b1;
    pointer = 0;
    for (int w = 0; w < WALKERS; w++) begin
      walker_load[w] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      node_image[i] = (i == 0) ? SWEPT_ROOT : '0;
    end
    for (int i = 0; i < 1024; i++) begin
      rule_image[i] = SWEPT_RULE;
    end
  endfunction

  function automatic void advance_tag();
    do begin
      next_tag = next_tag + 16'd1;
    end while (next_tag == CONFIG_TAG || lookups.exists(int'(next_tag)));
  endfunction

  function automatic void set_tree(int version, bit either);
    tree = version;
    if (either) begin
      foreach (lookups[tag]) begin
        if (lookups[tag].directed) begin
          continue;
        end
        either_count++;
        lookups[tag].has_other = 1'b1;
        lookups[tag].other = expected_result(int'(lookups[tag].key), version);
      end
    end
  endfunction

  function automatic void expect_response(logic [7:0] sequence_number, logic [3:0] status,
                                          logic [3:0] opcode, logic [31:0] data,
                                          bit broadcast, bit drains);
    response_t response;
    response.sequence_number = sequence_number;
    response.status = status;
    response.opcode = opcode;
    response.data = data;
    response.broadcast = broadcast;
    response.drains = drains;
    response.drain_epoch = !epoch;
    response.order = order_count;
    response.loads = 1'b0;
    response.walker = '0;
    response.due = '0;
    responses.push_back(response);
  endfunction

  // CONFIGURATION DECODER, IN INPUT ORDER
  function automatic void decode_flit(logic [127:0] flit);
    logic [3:0]   opcode;
    logic [9:0]   address;
    logic [7:0]   sequence_number;
    logic [2:0]   walker;
    logic [1:0]   word;
    logic [127:0] object;
    opcode = flit[111:108];
    address = flit[99:90];
    sequence_number = flit[71:64];
    walker = flit[104:102];
    word = flit[101:100];

    if (opcode == OP_NODE_WRITE || opcode == OP_RULE_WRITE) begin
      if (!flit[107]) begin
        if (pending_valid) begin
          expect_response(pending_sequence, STATUS_ORDER, pending_opcode, '0, 0, 0);
        end
        pending_valid = 1'b1;
        pending_opcode = opcode;
        pending_address = address;
        pending_sequence = sequence_number;
        pending_swap = flit[106];
        pending_retired = flit[105];
        pending_low = flit[63:0];
      end else if (!pending_valid || opcode != pending_opcode || address != pending_address) begin
        expect_response(sequence_number, STATUS_ORDER, opcode, '0, 0, 0);
      end else begin
        pending_valid = 1'b0;
        if (opcode == OP_NODE_WRITE && address[9]) begin
          expect_response(pending_sequence, STATUS_BAD_ADDRESS, opcode, '0, 0, 0);
        end else begin
          object = {flit[63:0], pending_low};
          expect_response(pending_sequence, STATUS_DONE, opcode, '0, 1, pending_swap || pending_retired);
          if (opcode == OP_NODE_WRITE) begin
            node_image[address[8:0]] = object;
          end else begin
            rule_image[address] = object;
          end
          if (pending_swap) begin
            epoch = !epoch;
          end
        end
      end
    end else if (opcode == OP_NODE_READ || opcode == OP_RULE_READ) begin
      if (walker >= 3'(WALKERS) || (opcode == OP_NODE_READ && address[9])) begin
        expect_response(sequence_number, STATUS_BAD_ADDRESS, opcode, '0, 0, 0);
      end else begin
        object = (opcode == OP_NODE_READ) ? node_image[address[8:0]] : rule_image[address];
        expect_response(sequence_number, STATUS_DONE, opcode, object[32 * word +: 32], 0, 0);
      end
      // A read of a bad address is counted against its walker too, which can only stop the
      // prediction early.
      if (walker < 3'(WALKERS)) begin
        responses[responses.size() - 1].loads = 1'b1;
        responses[responses.size() - 1].walker = walker;
        walker_load[walker]++;
      end
    end else begin
      expect_response(sequence_number, STATUS_BAD_OPCODE, opcode, '0, 0, 0);
    end
  endfunction

  function automatic void take_key(item_t item);
    lookup_t entry;
    if (rx_data[127:112] != next_tag) begin
      miss($sformatf("bench fault: key offered with tag %h, expected %h", rx_data[127:112], next_tag));
    end
    entry.key = item.key;
    entry.expected = item.directed ? item.expected : expected_result(int'(item.key), tree);
    entry.directed = item.directed;
    entry.watched = item.watched;
    entry.has_other = 1'b0;
    entry.other = '0;
    entry.epoch = epoch;
    entry.order = order_count;
    entry.taken = edge_count;

    // The pointer is known while its walker surely has a free context.
    if (predicting && walker_load[pointer] >= CONTEXTS) begin
      predicting = 1'b0;
    end
    entry.predicted = predicting;
    entry.walker = 3'(pointer);
    if (predicting) begin
      walker_load[pointer]++;
      pointer = (pointer + 1) % WALKERS;
    end
    lookups[int'(next_tag)] = entry;
    keys_taken++;
    advance_tag();
  endfunction

  // A flit taken at edge t+2, after takes at t and t+1, shows that the flit of edge t left the rx
  // register at t+1. A rule read among them is then timed from t.
  function automatic void time_rule_read(int order, int taken);
    foreach (responses[i]) begin
      if (int'(responses[i].order) == order && responses[i].loads && responses[i].opcode == OP_RULE_READ
          && responses[i].status == STATUS_DONE) begin
        responses[i].due = 32'(taken + ((responses[i].walker < 3'd4) ? READ_LATENCY_NEAR : READ_LATENCY_FAR) + 1);
      end
    end
  endfunction

  function automatic void take_flit();
    if (!offer_active) begin
      miss("a flit was taken while rx_valid was low");
      return;
    end
    if (offer_queue.size() > 0 && offer_queue[0] == offered) begin
      void'(offer_queue.pop_front());
    end
    offer_active = 1'b0;
    offer_taken = 1'b1;
    order_count++;
    if (take_edges[0] == edge_count - 1 && take_edges[1] == edge_count - 2) begin
      time_rule_read(order_count - 2, edge_count - 2);
    end
    take_edges[1] = take_edges[0];
    take_edges[0] = edge_count;
    last_flit_edge = edge_count;
    if (first_accept_edge < 0) begin
      first_accept_edge = edge_count;
    end
    if (offered.kind == ITEM_KEY) begin
      take_key(offered);
    end else begin
      decode_flit(offered.flit);
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void take_result(logic [63:0] word);
    int          tag;
    lookup_t     entry;
    logic [11:0] seen;
    string       other;
    tag = int'(word[63:48]);
    if (!lookups.exists(tag)) begin
      miss($sformatf("result %h carries tag %h, which is not in flight (lost, duplicated or invented)", word, word[63:48]));
      return;
    end
    entry = lookups[tag];
    lookups.delete(tag);
    seen = {word[47], word[46], word[9:0]};
    if (word[44:42] >= 3'(WALKERS)) begin
      miss($sformatf("result for tag %h names walker %0d", tag, word[44:42]));
    end
    if (word[41:10] != '0) begin
      miss($sformatf("result for tag %h has bits 41:10 = %h, expected zero", tag, word[41:10]));
    end
    if (entry.predicted) begin
      walker_load[entry.walker]--;
      if (word[44:42] != entry.walker) begin
        miss($sformatf("key %0d (tag %h) went to walker %0d, round robin gives walker %0d", entry.key, tag,
                       word[44:42], entry.walker));
      end
    end
    if (word[45] != entry.epoch) begin
      miss($sformatf("result for tag %h (key %0d) has epoch %0d, expected %0d", tag, entry.key, word[45], entry.epoch));
    end
    if (seen != entry.expected && !(entry.has_other && seen == entry.other)) begin
      other = entry.has_other ? $sformatf(" or %s", result_text(entry.other)) : "";
      miss($sformatf("key %0d (tag %h, walker %0d): %s, expected %s%s", entry.key, tag, word[44:42],
                     result_text(seen), result_text(entry.expected), other));
    end
    foreach (responses[i]) begin
      if (responses[i].broadcast && responses[i].order < entry.order) begin
        miss($sformatf("key %0d (tag %h) was taken after write %h, but its result left before the write's response",
                       entry.key, tag, responses[i].sequence_number));
        break;
      end
    end
    if (entry.has_other && seen == entry.other && seen != entry.expected) begin
      other_count++;
    end
    if (entry.watched) begin
      watched_edge = edge_count;
      watched_walker = int'(word[44:42]);
    end
    if (test_name == "rebuild" && (key_class(int'(entry.key)) & CLASS_RULE_FIVE) != 0) begin
      $display("key %0d, which hits rule 5 in the first tree: %s, epoch %0d", entry.key, result_text(seen), word[45]);
    end
    results_count++;
    last_walker = int'(word[44:42]);
    last_latency = edge_count - int'(entry.taken) - 1;
  endfunction

  function automatic void take_response(logic [63:0] word);
    int found;
    int overtaken;
    response_t response;
    found = -1;
    foreach (responses[i]) begin
      if (found < 0 && responses[i].sequence_number == word[47:40] && responses[i].status == word[39:36]
          && responses[i].opcode == word[35:32] && responses[i].data == word[31:0]) begin
        found = i;
      end
    end
    if (found < 0) begin
      miss($sformatf("response %h (sequence %h, status %0d, opcode %0d, data %h) matches no command in flight",
                     word, word[47:40], word[39:36], word[35:32], word[31:0]));
      foreach (responses[i]) begin
        if (responses[i].sequence_number == word[47:40]) begin
          $display("  expected for sequence %h: status %0d, opcode %0d, data %h", responses[i].sequence_number,
                   responses[i].status, responses[i].opcode, responses[i].data);
        end
      end
      return;
    end
    response = responses[found];
    responses.delete(found);

    // Reads of one walker are granted in order unless one waits two cycles or more
    overtaken = -1;
    if (response.loads && response.opcode == OP_RULE_READ) begin
      foreach (responses[i]) begin
        if (overtaken < 0 && responses[i].loads && responses[i].opcode == OP_RULE_READ
            && responses[i].walker == response.walker && responses[i].order < response.order) begin
          overtaken = i;
        end
      end
    end
    rule_read_order : assert (overtaken < 0)
      else miss($sformatf("rule read %h of walker %0d left ahead of rule read %h, which waited more than one cycle for the rule port",
                          response.sequence_number, response.walker, responses[overtaken].sequence_number));

    response_edges[int'(word[47:40])] = edge_count;
    if (response.loads) begin
      walker_load[response.walker]--;
    end
    if (response.drains) begin
      foreach (lookups[tag]) begin
        if (lookups[tag].epoch == response.drain_epoch && lookups[tag].order < response.order) begin
          miss($sformatf("response of the swap or retired write %h left before the result of key %0d (tag %h, epoch %0d)",
                         response.sequence_number, lookups[tag].key, tag, response.drain_epoch));
          break;
        end
      end
    end
    responses_count++;
  endfunction

  function automatic void check_ports();
    if (started) begin
      if ($isunknown(rx_ready) || $isunknown(tx_valid)) begin
        miss($sformatf("rx_ready %b or tx_valid %b is unknown", rx_ready, tx_valid));
      end else if (tx_valid && $isunknown(tx_data)) begin
        miss($sformatf("tx_data %h has unknown bits while tx_valid is high", tx_data));
      end
    end
    if (reset_window) begin
      if (tx_valid !== 1'b0) begin
        miss("tx_valid is high during reset or the sweep after it");
      end
      if (in_reset && rx_ready !== 1'b0) begin
        miss("rx_ready is high while rst_n is low");
      end
    end
    if (hold_valid && !previous_reset) begin
      if (tx_valid !== 1'b1) begin
        miss($sformatf("tx_valid fell without a transfer, word %h", hold_data));
      end else if (tx_data !== hold_data) begin
        miss($sformatf("tx_data changed from %h to %h before its transfer", hold_data, tx_data));
      end
    end
  endfunction

  // A rule read waits at most one cycle for the rule port, because rule writes reach a walker at most
  // one every four cycles and the low flit of the next write leaves a cycle free of reads. Once a timed
  // read is due, its response is in the result queues, so the output must stay valid until it leaves.
  // A later read of the same walker that leaves first is caught in take_response.
  function automatic void check_rule_reads();
    foreach (responses[i]) begin
      if (responses[i].due != '0 && edge_count >= int'(responses[i].due)) begin
        rule_read_wait : assert (tx_valid === 1'b1)
          else begin
            miss($sformatf("rule read %h of walker %0d waited more than one cycle for the rule port",
                           responses[i].sequence_number, responses[i].walker));
            responses[i].due = '0;
          end
      end
    end
  endfunction

  // The block need not clear within a reset shorter than the specified minimum, so the bench
  // must never apply one.
  function automatic void track_reset();
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (!in_reset) begin
        reset_edges = 1;
        reset_rx_valid = rx_valid;
        reset_tx_valid = (tx_valid === 1'b1);
        reset_tx_taken = (tx_valid === 1'b1) && tx_ready;
        in_reset = 1'b1;
        reset_window = 1'b1;
        started = 1'b1;
        clear_state();
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
      assert (reset_edges >= RESET_MIN)
        else $error("bench fault: rst_n was low for %0d edges, the minimum is %0d", reset_edges, RESET_MIN);
    end else if (reset_window && rx_ready === 1'b1) begin
      reset_window = 1'b0;
      rise_edge = edge_count;
      rise_cycles = edge_count - release_edge - 1;
      if (rise_cycles < SWEEP_MIN || rise_cycles > SWEEP_MAX) begin
        miss($sformatf("rx_ready rose %0d cycles after reset, expected %0d to %0d", rise_cycles, SWEEP_MIN, SWEEP_MAX));
      end
    end
  endfunction

  // MONITOR
  always @(posedge clk) begin
    edge_count++;
    check_ports();
    check_rule_reads();
    if (started && tx_valid === 1'b1 && tx_ready === 1'b1) begin
      if (tx_data[63:48] == CONFIG_TAG) begin
        take_response(tx_data);
      end else begin
        take_result(tx_data);
      end
    end
    if (order_count >= hold_from && order_count < hold_to && rx_valid === 1'b1 && rx_ready !== 1'b1) begin
      hold_cycles++;
    end
    if (started && rx_valid === 1'b1 && rx_ready === 1'b1) begin
      take_flit();
    end
    track_reset();
    hold_valid = (tx_valid === 1'b1) && (tx_ready !== 1'b1);
    hold_data = tx_data;
    previous_reset = (rst_n === 1'b0);
    if (edge_count > watchdog_limit) begin
      miss($sformatf("watchdog: the test had not ended after %0d cycles", watchdog_limit));
      finish_bench();
    end
  end

  tx_word_held : assert property (@(posedge clk) disable iff (!rst_n || !started)
                                  tx_valid && !tx_ready |=> tx_valid && $stable(tx_data));

  // DRIVER
  // The driver acts an eighth of a period after the falling edge, so that it always sees what the
  // test pushed at that edge.
  always @(negedge clk) begin
    item_t swapped;
    #(period_ns / 8.0);
    while (offer_queue.size() > 0 && offer_queue[0].kind == ITEM_TREE) begin
      set_tree(int'(offer_queue[0].tree), offer_queue[0].either);
      void'(offer_queue.pop_front());
    end

    // A key that was offered and not taken is sometimes replaced by the next one.
    if (rx_shuffle && offer_active && !offer_taken && offer_queue.size() > 1
        && offer_queue[0].kind == ITEM_KEY && offer_queue[1].kind == ITEM_KEY && $urandom_range(1, 0) == 1) begin
      swapped = offer_queue[0];
      offer_queue[0] = offer_queue[1];
      offer_queue[1] = swapped;
    end
    offer_taken = 1'b0;

    if (offer_queue.size() > 0 && $urandom_range(99, 0) >= rx_gap_percent) begin
      offered = offer_queue[0];
      offer_active = 1'b1;
      rx_valid = 1'b1;
      rx_data = item_flit(offered);
    end else begin
      offer_active = 1'b0;
      rx_valid = 1'b0;
      rx_data = random_object();
    end
    tx_ready = started && $urandom_range(99, 0) < tx_ready_percent;
  end

  // STIMULUS HELPERS
  function automatic logic [7:0] next_sequence();
    command_sequence = command_sequence + 8'd1;
    return command_sequence;
  endfunction

  function automatic void push_item(item_kind_t kind, int key, logic [127:0] flit, int version, bit either);
    item_t item;
    item.kind = kind;
    item.key = 16'(key);
    item.flit = flit;
    item.tree = 4'(version);
    item.either = either;
    item.directed = 1'b0;
    item.expected = '0;
    item.watched = 1'b0;
    offer_queue.push_back(item);
  endfunction

  function automatic void push_directed_key(logic [111:0] key, logic [11:0] expected, bit watched = 0);
    push_item(ITEM_KEY, 0, 128'(key), 0, 0);
    offer_queue[$].directed = 1'b1;
    offer_queue[$].expected = expected;
    offer_queue[$].watched = watched;
  endfunction

  function automatic void push_key(int key);
    push_item(ITEM_KEY, key, '0, 0, 0);
  endfunction

  function automatic void push_flit(logic [127:0] flit);
    push_item(ITEM_FLIT, 0, flit, 0, 0);
  endfunction

  function automatic void push_tree(int version, bit either);
    push_item(ITEM_TREE, 0, '0, version, either);
  endfunction

  function automatic void push_section(int section);
    for (int i = section_start[section]; i < section_end[section]; i++) begin
      push_flit(flit_table[i]);
    end
  endfunction

  function automatic void push_low(logic [3:0] opcode, int address, logic [127:0] object,
                                   logic [7:0] sequence_number, bit swap = 0, bit retired = 0);
    push_flit(config_header(opcode, 1'b0, swap, retired, 3'd0, 2'd0, 10'(address), sequence_number)
              | 128'(object[63:0]));
  endfunction

  function automatic void push_high(logic [3:0] opcode, int address, logic [127:0] object,
                                    logic [7:0] sequence_number, bit swap = 0, bit retired = 0);
    push_flit(config_header(opcode, 1'b1, swap, retired, 3'd0, 2'd0, 10'(address), sequence_number)
              | 128'(object[127:64]));
  endfunction

  function automatic void push_write(logic [3:0] opcode, int address, logic [127:0] object,
                                     bit swap = 0, bit retired = 0);
    logic [7:0] number;
    number = next_sequence();
    push_low(opcode, address, object, number, swap, retired);
    push_high(opcode, address, object, number ^ 8'h5A);
  endfunction

  function automatic void push_read(logic [3:0] opcode, int walker, int word, int address);
    push_flit(config_header(opcode, 1'b0, 1'b0, 1'b0, 3'(walker), 2'(word), 10'(address), next_sequence()));
  endfunction

  function automatic int random_key(int first, int count);
    return first + int'($urandom_range(count - 1, 0));
  endfunction

  function automatic int random_main_key(int wanted_class);
    int key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = random_key(0, MAIN_KEYS);
      if ((key_class(key) & wanted_class) == wanted_class) begin
        return key;
      end
    end
    return key;
  endfunction

  function automatic int key_of_class(int wanted_class);
    for (int key = 0; key < MAIN_KEYS; key++) begin
      if ((key_class(key) & wanted_class) != 0) begin
        return key;
      end
    end
    return 0;
  endfunction

  function automatic void push_random_read();
    int kind;
    kind = int'($urandom_range(3, 0));
    if (kind < 2) begin
      push_read(OP_NODE_READ, int'($urandom_range(5, 0)), int'($urandom_range(3, 0)), int'($urandom_range(511, 0)));
    end else begin
      push_read(OP_RULE_READ, int'($urandom_range(5, 0)), int'($urandom_range(3, 0)), int'($urandom_range(1023, 0)));
    end
  endfunction

  function automatic int error_key();
    int key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = random_key(FIRST_ERROR_KEY, ERROR_KEYS);
      if (expected_result(key, TREE_ERRORS) & 12'h400) begin
        return key;
      end
    end
    return key;
  endfunction

  function automatic int long_walk_key();
    int key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = random_key(FIRST_ERROR_KEY, ERROR_KEYS);
      if ((key_class(key) & CLASS_DEPTH_LIMIT) != 0) begin
        return key;
      end
    end
    return key;
  endfunction

  function automatic void push_bad_opcode();
    push_flit(config_header(4'($urandom_range(15, 5)), 1'($urandom), 1'($urandom), 1'($urandom),
                            3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
  endfunction

  // From an idle block, round robin spreads the keys evenly, so every context of every walker is
  // taken, and reads wait among long walks while more keys are allocated behind them.
  task automatic fill_walkers(bit errors);
    for (int i = 0; i < WALKERS * (CONTEXTS - 4); i++) begin
      push_key(errors ? error_key() : random_main_key(0));
    end
    for (int w = 0; w < WALKERS; w++) begin
      push_read(OP_NODE_READ, w, int'($urandom_range(3, 0)), int'($urandom_range(511, 0)));
      push_read(OP_RULE_READ, w, int'($urandom_range(3, 0)), int'($urandom_range(1023, 0)));
    end
    for (int i = 0; i < 2 * WALKERS; i++) begin
      push_key(errors ? error_key() : random_main_key(0));
    end
    wait_idle();
  endtask

  function automatic int scratch_node();
    return SCRATCH_NODE + int'($urandom_range(SCRATCH_NODES - 1, 0));
  endfunction

  function automatic int scratch_rule();
    return SCRATCH_RULE + int'($urandom_range(SCRATCH_RULES - 1, 0));
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 5000);
    int waited;
    waited = 0;
    while (offer_queue.size() > 0 || lookups.num() > 0 || responses.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        miss($sformatf("no progress for %0d cycles: %0d flits to offer, %0d lookups and %0d responses outstanding",
                       limit, offer_queue.size(), lookups.num(), responses.size()));
        foreach (lookups[tag]) begin
          $display("  lookup tag %h key %0d taken at cycle %0d", tag, lookups[tag].key, lookups[tag].taken);
        end
        foreach (responses[i]) begin
          $display("  response sequence %h status %0d opcode %0d", responses[i].sequence_number,
                   responses[i].status, responses[i].opcode);
        end
        finish_bench();
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (in_reset || reset_window) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        miss("rx_ready did not rise after reset");
        finish_bench();
      end
    end
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic load(int section, int version);
    push_section(section);
    push_tree(version, 1'b0);
    wait_idle();
  endtask

  task automatic keep_keys(int cycles, int wanted_class, int depth = 4);
    repeat (cycles) begin
      @(negedge clk);
      while (offer_queue.size() < depth) begin
        push_key(random_main_key(wanted_class));
      end
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int  first_results;
    int  first_edge;
    int  window;
    real rate;
    load(SECTION_LOAD_MAIN, TREE_MAIN);
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    keep_keys(400, 0);
    first_results = results_count;
    first_edge = edge_count;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    keep_keys(2400, 0);
    window = edge_count - first_edge;
    rate = real'(results_count - first_results) * 1000.0 / real'(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("%0d lookups in %0d cycles", results_count - first_results, window);
    $display("FIGURE mlookups_per_s %0.1f", rate);
    if (rate < RATE_MIN) begin
      miss($sformatf("sustained rate %0.1f M lookups/s, specified at least %0.1f", rate, RATE_MIN));
    end
    wait_idle();
  endtask

  // TEST: LATENCY
  task automatic single_lookup(int key, int expected_walker, output int walker, output int latency);
    push_key(key);
    wait_idle();
    wait_cycles(4);
    walker = last_walker;
    latency = last_latency;
    if (walker != expected_walker) begin
      miss($sformatf("idle key %0d went to walker %0d, round robin expects %0d", key, walker, expected_walker));
    end
  endtask

  task automatic test_latency();
    int deep [WALKERS];
    int shallow [WALKERS];
    int walker;
    int latency;
    int worst;
    int loop;
    int specified;
    load(SECTION_LOAD_MAIN, TREE_MAIN);
    tx_ready_percent = 100;
    for (int i = 0; i < 2 * WALKERS; i++) begin
      single_lookup(random_main_key(0), i % WALKERS, walker, latency);
      if (i >= WALKERS && latency != deep[walker]) begin
        miss($sformatf("walker %0d took %0d cycles, then %0d, on the same idle tree", walker, deep[walker], latency));
      end
      deep[walker] = latency;
      if (i == 2) begin
        push_read(OP_NODE_READ, 4, 1, 0);
        wait_idle();
      end
    end
    load(SECTION_LOAD_SHORT, TREE_SHORT);
    for (int i = 0; i < WALKERS; i++) begin
      single_lookup(random_main_key(0), i, walker, latency);
      shallow[walker] = latency;
    end

    worst = 0;
    loop = 0;
    for (int w = 0; w < WALKERS; w++) begin
      specified = (w < 4) ? LATENCY_NEAR : LATENCY_FAR;
      $display("walker %0d: %0d cycles eight deep, %0d cycles four deep", w, deep[w], shallow[w]);
      if (deep[w] != specified || deep[w] > LATENCY_BOUND) begin
        miss($sformatf("walker %0d idle latency %0d cycles, specified %0d (bound %0d)", w, deep[w], specified, LATENCY_BOUND));
      end
      if (deep[w] - shallow[w] != NODE_LOOP * (8 - SHORT_DEPTH)) begin
        miss($sformatf("walker %0d: %0d cycles eight deep and %0d four deep, so the node loop is not %0d cycles",
                       w, deep[w], shallow[w], NODE_LOOP));
      end
      worst = (deep[w] > worst) ? deep[w] : worst;
      loop = (deep[w] - shallow[w] > loop) ? deep[w] - shallow[w] : loop;
    end
    $display("FIGURE lookup_latency_cycles %0d", worst);
    $display("FIGURE node_loop_cycles %0.2f", real'(loop) / real'(8 - SHORT_DEPTH));
  endtask

  // TEST: REBUILD
  task automatic push_section_with_keys(int section, int wanted_class, int percent);
    for (int i = section_start[section]; i < section_end[section]; i++) begin
      push_flit(flit_table[i]);
      if (int'($urandom_range(99, 0)) < percent) begin
        push_key(random_main_key(wanted_class));
      end
    end
  endtask

  task automatic test_rebuild();
    load(SECTION_LOAD_MAIN, TREE_MAIN);

    // New subtree under traffic
    tx_ready_percent = 70;
    rx_shuffle = 1'b1;
    push_section_with_keys(SECTION_REBUILD_SUBTREE, CLASS_THROUGH_X, 50);
    wait_idle();

    // Swap with every context busy
    tx_ready_percent = 0;
    rx_shuffle = 1'b0;
    wait_cycles(4);
    push_read(OP_NODE_READ, 2, 3, 5);
    push_key(key_of_class(CLASS_RULE_FIVE));
    for (int i = 0; i < WALKERS * CONTEXTS - 2; i++) begin
      push_key(random_main_key(CLASS_THROUGH_X));
    end
    push_section(SECTION_REBUILD_SWAP);
    push_tree(TREE_REBUILT, 1'b1);
    push_section(SECTION_REBUILD_RETIRED);
    for (int i = 0; i < 40; i++) begin
      push_key(random_main_key(CLASS_THROUGH_X));
    end
    wait_cycles(200);
    if (epoch != 1'b1) begin
      miss("the swap write was not taken while tx_ready was low, with no key of the previous epoch in flight");
    end
    tx_ready_percent = 100;
    wait_idle();

    // Second rebuild
    tx_ready_percent = 60;
    rx_shuffle = 1'b1;
    push_section_with_keys(SECTION_SECOND_SUBTREE, CLASS_THROUGH_Y, 50);
    for (int i = 0; i < 30; i++) begin
      push_key(random_main_key(CLASS_THROUGH_Y));
    end
    push_section(SECTION_SECOND_SWAP);
    push_tree(TREE_REBUILT_TWICE, 1'b1);
    push_read(OP_NODE_READ, 5, 0, 3);
    push_section_with_keys(SECTION_SECOND_RETIRED, CLASS_THROUGH_Y, 60);
    push_read(OP_RULE_READ, 1, 1, 5);
    for (int i = 0; i < 100; i++) begin
      push_key(random_main_key(0));
    end
    wait_idle();
    if (epoch != 1'b0) begin
      miss("bench fault: the epoch did not return to 0 after the second swap");
    end
    $display("%0d keys were in flight at a swap, and %0d of them gave the new tree's result", either_count, other_count);
  endtask

  // TEST: CONFIGURATION
  task automatic read_all_words(logic [3:0] opcode, int address);
    for (int w = 0; w < WALKERS; w++) begin
      for (int word = 0; word < 4; word++) begin
        push_read(opcode, w, word, address);
      end
    end
  endtask

  // Stalls at rx are counted from the taking of the first write's high flit to the taking of the
  // last flit behind the second write. The rx register absorbs one cycle of the hold unless a write
  // to another row ahead of the pair has filled it. The responses leave as the writes are broadcast.
  task automatic rule_write_pair(int first_slot, int second_slot, bit read_behind, bit write_ahead,
                                 output int hold, output int gap);
    logic [7:0] first;
    logic [7:0] second;
    wait_idle();
    hold_from = order_count + (write_ahead ? 4 : 2);
    hold_to = order_count + (write_ahead ? 8 : 6) + HOLD_FLITS_BEHIND;
    hold_cycles = 0;
    if (write_ahead) begin
      push_write(OP_RULE_WRITE, HOLD_RULE + 4 + first_slot, random_object());
    end
    push_write(OP_RULE_WRITE, HOLD_RULE + first_slot, random_object());
    first = command_sequence;
    push_write(OP_RULE_WRITE, HOLD_RULE + second_slot, random_object());
    second = command_sequence;
    for (int i = 0; i < HOLD_FLITS_BEHIND; i++) begin
      if (read_behind) begin
        push_read(OP_RULE_READ, i % WALKERS, (first_slot + i) % 4, HOLD_RULE + (i + 1) % 4);
      end else begin
        push_key(FIRST_CONFIG_KEY + i);
      end
    end
    wait_idle();
    hold = hold_cycles;
    gap = response_edges[int'(second)] - response_edges[int'(first)];
    hold_to = 0;
  endtask

  task automatic test_config();
    logic [127:0] object;
    logic [7:0]   first;
    logic [7:0]   second;
    int           address;
    int           hold;
    int           gap;
    int           hold_most;
    int           gap_least;
    tx_ready_percent = 100;

    // Swept contents
    read_all_words(OP_NODE_READ, 0);
    read_all_words(OP_NODE_READ, 300);
    read_all_words(OP_RULE_READ, 0);
    read_all_words(OP_RULE_READ, 1023);
    for (int node = 0; node < 512; node++) begin
      push_read(OP_NODE_READ, node % WALKERS, (node / WALKERS) % 4, node);
    end
    for (int rule = 0; rule < 1024; rule++) begin
      push_read(OP_RULE_READ, rule % WALKERS, (rule / WALKERS) % 4, rule);
    end
    wait_idle();

    // Key right behind eight rule writes
    push_section(SECTION_LOAD_CONFIG_A);
    push_tree(TREE_CONFIG_A, 1'b0);
    push_key(KEY_ROW_SIX);
    for (int key = FIRST_CONFIG_KEY; key < FIRST_CONFIG_KEY + CONFIG_KEYS; key++) begin
      push_key(key);
    end
    wait_idle();

    // Root rewritten under a key
    push_key(KEY_ROW_SIX);
    push_key(KEY_ROW_SEVEN);
    push_section(SECTION_LOAD_CONFIG_B);
    push_tree(TREE_CONFIG_B, 1'b1);
    push_key(KEY_ROW_SEVEN);
    push_key(KEY_ROW_SIX);
    wait_idle();
    read_all_words(OP_NODE_READ, 0);
    wait_idle();

    // One row written back to back
    push_section(SECTION_LOAD_CONFIG_C);
    push_tree(TREE_CONFIG_C, 1'b0);
    push_key(KEY_ROW_SEVEN_REWRITTEN);
    for (int key = FIRST_CONFIG_KEY; key < FIRST_CONFIG_KEY + CONFIG_KEYS; key++) begin
      push_key(key);
    end
    wait_idle();
    for (int slot = 0; slot < 4; slot++) begin
      read_all_words(OP_RULE_READ, 28 + slot);
    end
    wait_idle();

    // Input hold between two rule writes of one row
    hold_most = 0;
    gap_least = 1000;
    for (int pair = 0; pair < 8; pair++) begin
      rule_write_pair(pair % 4, (pair * 3 + pair / 4) % 4, pair % 2 == 1, pair >= 4, hold, gap);
      $display("rule writes to slots %0d and %0d: second held %0d cycles at rx, responses %0d cycles apart",
               pair % 4, (pair * 3 + pair / 4) % 4, hold, gap);
      hold_most = (hold > hold_most) ? hold : hold_most;
      gap_least = (gap < gap_least) ? gap : gap_least;
    end
    for (int slot = 0; slot < 8; slot++) begin
      read_all_words(OP_RULE_READ, HOLD_RULE + slot);
    end
    wait_idle();
    $display("FIGURE rule_write_hold_cycles %0d", hold_most);
    $display("FIGURE rule_write_gap_cycles %0d", gap_least);
    if (hold_most > RULE_WRITE_HOLD) begin
      miss($sformatf("the input held the second of two rule writes for %0d cycles, at most %0d specified",
                     hold_most, RULE_WRITE_HOLD));
    end
    if (gap_least < RULE_WRITE_GAP) begin
      miss($sformatf("two rule writes were broadcast %0d cycles apart, at least %0d specified", gap_least,
                     RULE_WRITE_GAP));
    end

    // Read-back on every walker
    push_write(OP_NODE_WRITE, SCRATCH_NODE, random_object());
    read_all_words(OP_NODE_READ, SCRATCH_NODE);
    push_write(OP_RULE_WRITE, SCRATCH_RULE + 1, random_object());
    read_all_words(OP_RULE_READ, SCRATCH_RULE + 1);
    wait_idle();

    // Read right behind each write
    for (int w = 0; w < WALKERS; w++) begin
      push_write(OP_RULE_WRITE, SCRATCH_RULE + 4 + w, random_object());
      push_read(OP_RULE_READ, w, w % 4, SCRATCH_RULE + 4 + w);
      push_write(OP_NODE_WRITE, SCRATCH_NODE + 1 + w, random_object());
      push_read(OP_NODE_READ, w, 3 - w % 4, SCRATCH_NODE + 1 + w);
    end
    for (int slot = 0; slot < 4; slot++) begin
      push_write(OP_RULE_WRITE, SCRATCH_RULE + 12 + slot, random_object());
    end
    for (int slot = 0; slot < 4; slot++) begin
      push_read(OP_RULE_READ, slot, 3 - slot, SCRATCH_RULE + 12 + slot);
    end
    wait_idle();

    // Leaf rewritten as inner node
    push_write(OP_NODE_WRITE, SCRATCH_NODE + 8, '1);
    object = '0;
    object[126:118] = 9'h0F3;
    push_write(OP_NODE_WRITE, SCRATCH_NODE + 8, object);
    read_all_words(OP_NODE_READ, SCRATCH_NODE + 8);
    wait_idle();

    // Reads and writes of one object
    push_read(OP_NODE_READ, 3, 2, SCRATCH_NODE + 9);
    push_write(OP_NODE_WRITE, SCRATCH_NODE + 9, random_object());
    push_write(OP_NODE_WRITE, SCRATCH_NODE + 9, random_object());
    read_all_words(OP_NODE_READ, SCRATCH_NODE + 9);
    push_read(OP_RULE_READ, 0, 0, SCRATCH_RULE + 20);
    push_write(OP_RULE_WRITE, SCRATCH_RULE + 20, random_object());
    push_write(OP_RULE_WRITE, SCRATCH_RULE + 20, random_object());
    push_read(OP_RULE_READ, 5, 3, SCRATCH_RULE + 20);
    wait_idle();

    // High flit alone
    push_high(OP_NODE_WRITE, SCRATCH_NODE + 10, random_object(), next_sequence());
    read_all_words(OP_NODE_READ, SCRATCH_NODE + 10);
    wait_idle();

    // Mismatched high flits
    object = random_object();
    first = next_sequence();
    push_low(OP_NODE_WRITE, SCRATCH_NODE + 11, object, first);
    push_high(OP_RULE_WRITE, SCRATCH_NODE + 11, object, next_sequence());
    push_high(OP_NODE_WRITE, SCRATCH_NODE + 12, object, next_sequence());
    push_high(OP_NODE_WRITE, SCRATCH_NODE + 11, object, next_sequence());
    read_all_words(OP_NODE_READ, SCRATCH_NODE + 11);
    read_all_words(OP_NODE_READ, SCRATCH_NODE + 12);
    wait_idle();

    // Second low flit
    first = next_sequence();
    second = next_sequence();
    push_low(OP_RULE_WRITE, SCRATCH_RULE + 24, random_object(), first);
    object = random_object();
    push_low(OP_RULE_WRITE, SCRATCH_RULE + 25, object, second);
    push_high(OP_RULE_WRITE, SCRATCH_RULE + 25, object, first);
    push_read(OP_RULE_READ, 2, 0, SCRATCH_RULE + 24);
    read_all_words(OP_RULE_READ, SCRATCH_RULE + 25);
    wait_idle();

    // Traffic between write flits
    object = random_object();
    first = next_sequence();
    push_low(OP_NODE_WRITE, SCRATCH_NODE + 13, object, first);
    push_key(KEY_ROW_SEVEN_REWRITTEN);
    push_read(OP_NODE_READ, 1, 0, SCRATCH_NODE + 13);
    push_key(FIRST_CONFIG_KEY + 5);
    push_flit(config_header(4'd9, 1'b0, 1'b0, 1'b0, 3'd0, 2'd0, 10'(SCRATCH_NODE + 13), next_sequence()));
    push_key(FIRST_CONFIG_KEY + 6);
    push_high(OP_NODE_WRITE, SCRATCH_NODE + 13, object, next_sequence());
    read_all_words(OP_NODE_READ, SCRATCH_NODE + 13);
    wait_idle();

    // Flags of the low flit
    push_low(OP_NODE_WRITE, SCRATCH_NODE + 14, '0, next_sequence());
    push_high(OP_NODE_WRITE, SCRATCH_NODE + 14, '0, next_sequence(), 1'b1, 1'b1);
    push_key(KEY_ROW_SIX);
    push_write(OP_NODE_WRITE, SCRATCH_NODE + 15, random_object(), 1'b1, 1'b0);
    push_key(KEY_ROW_SIX);
    push_write(OP_RULE_WRITE, SCRATCH_RULE + 26, random_object(), 1'b0, 1'b1);
    push_key(KEY_ROW_SEVEN);
    push_write(OP_RULE_WRITE, SCRATCH_RULE + 27, random_object(), 1'b1, 1'b1);
    push_key(KEY_ROW_SEVEN_REWRITTEN);
    wait_idle();

    // Bad opcodes
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode < 1 || opcode > 4) begin
        push_flit(config_header(4'(opcode), 1'(opcode), 1'b0, 1'b0, 3'(opcode), 2'(opcode), 10'(opcode * 37),
                                next_sequence()) | 128'(random_object() & {64'd0, {64{1'b1}}}));
      end
    end
    push_key(KEY_ROW_SEVEN_REWRITTEN);
    wait_idle();

    // Bad walker and address
    push_read(OP_NODE_READ, 6, 0, 0);
    push_read(OP_RULE_READ, 7, 1, 28);
    push_read(OP_NODE_READ, 0, 3, 512);
    push_read(OP_NODE_READ, 5, 3, 512 + 'h0F3);
    push_write(OP_NODE_WRITE, 512, random_object());
    push_write(OP_NODE_WRITE, 512 + 'h0F3, random_object());
    push_key(KEY_ROW_SEVEN_REWRITTEN);
    read_all_words(OP_NODE_READ, 0);
    read_all_words(OP_NODE_READ, 'h0F3);
    wait_idle();

    // Half rows rewritten slot by slot
    for (int pattern = 0; pattern < 2; pattern++) begin
      address = SCRATCH_RULE + 28 + 4 * pattern;
      object = pattern ? '1 : '0;
      for (int slot = 0; slot < 4; slot++) begin
        push_write(OP_RULE_WRITE, address + slot, object);
      end
      for (int slot = 0; slot < 4; slot++) begin
        push_write(OP_RULE_WRITE, address + slot, ~object);
        for (int other = 0; other < 4; other++) begin
          read_all_words(OP_RULE_READ, address + other);
        end
      end
      wait_idle();
    end

    // Reads on every walker
    for (int i = 0; i < 3 * WALKERS * CONTEXTS; i++) begin
      address = int'($urandom_range(1023, 0));
      push_read(OP_RULE_READ, i % WALKERS, int'($urandom_range(3, 0)), address);
    end
    wait_idle();

  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    tx_ready_percent = 50;
    load(SECTION_LOAD_MAIN, TREE_MAIN);
    tx_ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      fill_walkers(1'b0);
    end
    tx_ready_percent = 50;
    rx_gap_percent = 10;
    rx_shuffle = 1'b1;
    repeat (1500) begin
      @(negedge clk);
      while (offer_queue.size() < 3) begin
        if ($urandom_range(19, 0) == 0) begin
          push_random_read();
        end else if ($urandom_range(29, 0) == 0) begin
          push_write(OP_NODE_WRITE, scratch_node(), random_object());
        end else begin
          push_key(random_main_key(0));
        end
      end
    end

    // Long stalls
    rx_gap_percent = 0;
    tx_ready_percent = 0;
    keep_keys(300, 0);
    tx_ready_percent = 100;
    keep_keys(200, 0);
    tx_ready_percent = 0;
    keep_keys(150, 0);

    // Rule writes under full traffic
    tx_ready_percent = 100;
    repeat (600) begin
      @(negedge clk);
      while (offer_queue.size() < 4) begin
        if ($urandom_range(5, 0) == 0) begin
          push_write(OP_RULE_WRITE, scratch_rule(), random_object());
        end else begin
          push_key(random_main_key(0));
        end
      end
    end
    for (int percent = 5; percent <= 95; percent += 30) begin
      tx_ready_percent = percent;
      rx_gap_percent = 100 - percent;
      keep_keys(300, 0);
    end
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    wait_idle();
    $display("%0d lookups and %0d responses checked", results_count, responses_count);
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int address;
    tx_ready_percent = 100;
    load(SECTION_LOAD_ERRORS, TREE_ERRORS);
    for (int key = FIRST_ERROR_KEY; key < FIRST_ERROR_KEY + ERROR_KEYS; key++) begin
      push_key(key);
    end
    wait_idle();

    tx_ready_percent = 60;
    rx_gap_percent = 20;
    rx_shuffle = 1'b1;
    for (int i = 0; i < 4 * ERROR_KEYS; i++) begin
      push_key(random_key(FIRST_ERROR_KEY, ERROR_KEYS));
      if ($urandom_range(15, 0) == 0) begin
        push_flit(config_header(4'(5 + $urandom_range(10, 0)), 1'($urandom), 1'($urandom), 1'($urandom),
                                3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
      end
      if ($urandom_range(15, 0) == 0) begin
        push_flit(config_header(4'd0, 1'($urandom), 1'b1, 1'b1, 3'd0, 2'd0, 10'd0, next_sequence()));
      end
    end
    read_all_words(OP_NODE_READ, 302);
    wait_idle();

    // Reads behind long walks
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    rx_shuffle = 1'b0;
    for (int round = 0; round < 6; round++) begin
      fill_walkers(1'b1);
    end

    // Every context ends in an error, in each epoch
    for (int round = 0; round < 2; round++) begin
      push_write(OP_RULE_WRITE, SCRATCH_RULE + 40 + round, random_object(), 1'b1, 1'b0);
      tx_ready_percent = 0;
      for (int i = 0; i < WALKERS * CONTEXTS + 8; i++) begin
        push_key(error_key());
      end
      wait_cycles(400);
      tx_ready_percent = 100;
      for (int i = 0; i < 3 * WALKERS * CONTEXTS; i++) begin
        push_key(random_key(FIRST_ERROR_KEY, ERROR_KEYS));
      end
      wait_idle();
    end

    // Rule reads close behind rule writes, above busy contexts
    for (int busy = 0; busy < CONTEXTS; busy++) begin
      for (int gap = 0; gap < 3; gap++) begin
        for (int i = 0; i < WALKERS * busy; i++) begin
          push_key(long_walk_key());
        end
        for (int w = 0; w < WALKERS; w++) begin
          push_write(OP_RULE_WRITE, scratch_rule(), random_object());
          repeat (gap) begin
            push_bad_opcode();
          end
          address = 4 * int'($urandom_range(9, 2)) + int'($urandom_range(3, 0));
          push_read(OP_RULE_READ, w, int'($urandom_range(3, 0)), address);
        end
        wait_idle();
      end
    end
  endtask

  // TEST: RULE PORT CONTENTION
  function automatic int clean_error_tree_key();
    int key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = random_key(FIRST_ERROR_KEY, ERROR_KEYS);
      if (expected_result(key, TREE_ERRORS)[10] == 1'b0) begin
        return key;
      end
    end
    return key;
  endfunction

  task automatic wait_offered();
    while (offer_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic test_rule_port();
    int row;
    int slot;
    int word;
    int choice;
    watchdog_limit = 400000;
    tx_ready_percent = 100;
    load(SECTION_LOAD_ERRORS, TREE_ERRORS);
    for (int i = 0; i < SCRATCH_RULES; i++) begin
      push_write(OP_RULE_WRITE, SCRATCH_RULE + i, random_object());
    end
    wait_idle();

    // Three rule reads to one walker behind a rule write
    // Long walks and a low tx_ready keep up to nine contexts of each walker taken, so over the rounds
    // the reads wait for the port in every context. Each read names another word and slot than the
    // one before it. The write's response and the bad opcodes fit the decoder's response queue.
    for (int busy = 0; busy < CONTEXTS - 2; busy++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int w = 0; w < WALKERS; w++) begin
          tx_ready_percent = 0;
          for (int i = 0; i < WALKERS * busy; i++) begin
            push_key(long_walk_key());
          end
          push_write(OP_RULE_WRITE, scratch_rule(), random_object());
          repeat (gap) begin
            push_bad_opcode();
          end
          row = SCRATCH_RULE / 4 + int'($urandom_range(SCRATCH_RULES / 4 - 1, 0));
          slot = int'($urandom_range(3, 0));
          word = int'($urandom_range(3, 0));
          for (int i = 0; i < 3; i++) begin
            push_read(OP_RULE_READ, w, (word + i) % 4, 4 * row + (slot + i) % 4);
          end
          wait_offered();
          wait_cycles(100);
          tx_ready_percent = 100;
          wait_idle();
        end
      end
    end

    // Leaves that wait for the port after every context ended in an error
    for (int round = 0; round < 24; round++) begin
      tx_ready_percent = 0;
      for (int i = 0; i < WALKERS * CONTEXTS; i++) begin
        push_key(error_key());
      end
      wait_offered();
      wait_cycles(100);
      tx_ready_percent = 100;
      wait_idle();
      for (int i = 0; i < 200; i++) begin
        choice = int'($urandom_range(9, 0));
        if (choice < 6) begin
          push_key(clean_error_tree_key());
        end else if (choice < 8) begin
          push_read(OP_RULE_READ, int'($urandom_range(5, 0)), int'($urandom_range(3, 0)),
                    int'($urandom_range(1023, 0)));
        end else begin
          push_write(OP_RULE_WRITE, scratch_rule(), random_object());
        end
      end
      wait_idle();
    end
  endtask

  // TEST: PREFIX COMPARE
  // Every context walks the inner nodes above 255 while the first keys wait for tx_ready.
  task automatic test_compare();
    tx_ready_percent = 100;
    load(SECTION_LOAD_PREFIX, TREE_PREFIX);
    tx_ready_percent = 0;
    for (int key = FIRST_PREFIX_KEY; key < FIRST_PREFIX_KEY + PREFIX_KEYS; key++) begin
      push_key(key);
    end
    wait_cycles(200);
    tx_ready_percent = 80;
    rx_gap_percent = 10;
    rx_shuffle = 1'b1;
    wait_idle(8000);
  endtask

  // TEST: RESET
  task automatic random_traffic(int cycles, int key_first, int key_count);
    repeat (cycles) begin
      @(negedge clk);
      while (offer_queue.size() < 3) begin
        case ($urandom_range(19, 0))
          0: push_random_read();
          1: push_write(OP_NODE_WRITE, scratch_node(), random_object(), $urandom_range(3, 0) == 0, 1'b0);
          2: push_write(OP_RULE_WRITE, scratch_rule(), random_object(), 1'b0, $urandom_range(3, 0) == 0);
          default: push_key(random_key(key_first, key_count));
        endcase
      end
      if ($urandom_range(49, 0) == 0) begin
        tx_ready_percent = int'($urandom_range(4, 0)) * 25;
      end
    end
  endtask

  // One node in each deep bank and one rule in each deep bank and half, none of them on the tree
  localparam int BANK_NODES [2] = '{100, 300};
  localparam int BANK_RULES [6] = '{20, 161, 282, 543, 803, 920};

  task automatic push_bank_objects();
    foreach (BANK_NODES[i]) begin
      push_write(OP_NODE_WRITE, BANK_NODES[i], random_object());
    end
    foreach (BANK_RULES[i]) begin
      push_write(OP_RULE_WRITE, BANK_RULES[i], random_object());
    end
  endtask

  task automatic read_bank_objects();
    foreach (BANK_NODES[i]) begin
      read_all_words(OP_NODE_READ, BANK_NODES[i]);
    end
    foreach (BANK_RULES[i]) begin
      read_all_words(OP_RULE_READ, BANK_RULES[i]);
    end
  endtask

  task automatic reset_in_traffic(int length, int round);
    int waited;
    push_bank_objects();
    random_traffic(50 + int'($urandom_range(300, 0)), FIRST_CONFIG_KEY, CONFIG_KEYS);
    if (round == 1) begin
      push_low(OP_NODE_WRITE, SCRATCH_NODE + 30, random_object(), next_sequence());
      waited = 0;
      while (!pending_valid && waited < 400) begin
        @(negedge clk);
        waited++;
      end
    end

    // Word waiting at reset
    rx_gap_percent = 0;
    tx_ready_percent = 0;
    waited = 0;
    while (!(tx_valid === 1'b1 && offer_queue.size() > 2) && waited < 400) begin
      @(negedge clk);
      while (offer_queue.size() < 4) begin
        if ($urandom_range(2, 0) == 0) begin
          push_random_read();
        end else begin
          push_key(random_key(FIRST_CONFIG_KEY, CONFIG_KEYS));
        end
      end
      waited++;
    end
    if (round == 2) begin
      tx_ready_percent = 100;
    end
    rst_n = 1'b0;
    @(negedge clk);
    if (!reset_rx_valid || !reset_tx_valid) begin
      miss("bench fault: reset did not meet rx_valid and tx_valid both high");
    end
    if (round == 2 && !reset_tx_taken) begin
      miss("bench fault: no word was taken at the first edge of reset");
    end

    // First access after reset
    offer_queue.delete();
    case (round)
      0: push_key(KEY_ROW_SIX);
      1: push_high(OP_NODE_WRITE, SCRATCH_NODE + 30, random_object(), next_sequence());
      2: push_read(OP_RULE_READ, 5, 1, 27);
      default: push_write(OP_NODE_WRITE, 0, {1'b1, 119'd0, 8'd7});
    endcase
    tx_ready_percent = 50;
    repeat (length - 1) @(negedge clk);
    rst_n = 1'b1;
    first_accept_edge = -1;
    wait_ready();
    @(negedge clk);
    if (first_accept_edge != rise_edge) begin
      miss($sformatf("the flit offered through reset was taken at cycle %0d, rx_ready rose at cycle %0d",
                     first_accept_edge, rise_edge));
    end
    tx_ready_percent = 100;
    wait_idle();
    if (round == 0 && last_walker != 0) begin
      miss($sformatf("first key after reset went to walker %0d, expected walker 0", last_walker));
    end
  endtask

  task automatic test_reset();
    tx_ready_percent = 60;
    load(SECTION_LOAD_CONFIG_A, TREE_CONFIG_A);
    for (int round = 0; round < 4; round++) begin
      reset_in_traffic(round == 0 ? RESET_MIN : RESET_MIN + int'($urandom_range(40, 1)), round);
      $display("reset %0d: rx_ready rose %0d cycles after reset", round, rise_cycles);

      // Tree gone until reloaded
      for (int key = FIRST_CONFIG_KEY; key < FIRST_CONFIG_KEY + CONFIG_KEYS; key++) begin
        push_key(key);
      end
      push_key(random_key(0, MAIN_KEYS));
      read_bank_objects();
      wait_idle();
      load(SECTION_LOAD_CONFIG_A, TREE_CONFIG_A);
      for (int key = FIRST_CONFIG_KEY; key < FIRST_CONFIG_KEY + CONFIG_KEYS; key++) begin
        push_key(key);
      end
      wait_idle();
    end

    // Reset during the sweep
    reset_block(RESET_MIN);
    wait_cycles(40 + int'($urandom_range(150, 0)));
    if (!reset_window) begin
      miss("bench fault: the sweep had already ended");
    end
    reset_block(RESET_MIN);
    wait_ready();
    $display("reset in the sweep: rx_ready rose %0d cycles after reset", rise_cycles);
    push_key(KEY_ROW_SIX);
    read_all_words(OP_RULE_READ, 27);
    wait_idle();
  endtask

  // TEST: RANDOM MIX
  task automatic test_random();
    int choice;
    int address;
    logic [127:0] object;
    tx_ready_percent = 40;
    load(SECTION_LOAD_MAIN, TREE_MAIN);
    rx_gap_percent = 10;
    rx_shuffle = 1'b1;
    for (int phase = 0; phase < 12; phase++) begin
      tx_ready_percent = int'($urandom_range(4, 0)) * 25;
      repeat (250) begin
        @(negedge clk);
        while (offer_queue.size() < 3) begin
          choice = int'($urandom_range(99, 0));
          object = random_object();
          address = scratch_node();
          if (choice < 70) begin
            push_key(random_main_key(0));
          end else if (choice < 80) begin
            push_random_read();
          end else if (choice < 84) begin
            push_write(OP_NODE_WRITE, address, object, $urandom_range(4, 0) == 0, $urandom_range(4, 0) == 0);
          end else if (choice < 88) begin
            push_write(OP_RULE_WRITE, scratch_rule(), object, $urandom_range(4, 0) == 0, $urandom_range(4, 0) == 0);
          end else if (choice < 90) begin
            push_low(OP_NODE_WRITE, address, object, next_sequence());
            push_key(random_main_key(0));
            push_high(OP_NODE_WRITE, address, object, next_sequence());
          end else if (choice < 92) begin
            push_low(OP_RULE_WRITE, scratch_rule(), object, next_sequence(), 1'($urandom));
          end else if (choice < 94) begin
            push_high($urandom_range(1, 0) == 1 ? OP_NODE_WRITE : OP_RULE_WRITE, address, object, next_sequence());
          end else if (choice < 96) begin
            push_flit(config_header(4'($urandom_range(15, 5)), 1'($urandom), 1'($urandom), 1'($urandom),
                                    3'($urandom), 2'($urandom), 10'($urandom), next_sequence()));
          end else if (choice < 98) begin
            push_read($urandom_range(1, 0) == 1 ? OP_NODE_READ : OP_RULE_READ, int'($urandom_range(7, 6)), 0, 3);
          end else begin
            push_read(OP_NODE_READ, int'($urandom_range(5, 0)), 1, 512 + int'($urandom_range(511, 0)));
            push_write(OP_NODE_WRITE, 512 + address, object);
          end
        end
      end
    end
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    wait_idle();
    $display("%0d lookups and %0d responses checked", results_count, responses_count);
  endtask

  // DIRECTED TREES
  localparam logic [2:0] FIELD_VPORT = 3'd5;
  localparam logic [7:0] ROW_CHAIN = 8'd1;
  localparam logic [7:0] ROW_EMPTY = 8'd2;
  localparam logic [7:0] ROW_TARGET = 8'd3;
  localparam logic [7:0] ROW_BUSY = 8'd7;
  localparam logic [11:0] HIT_CHAIN = {2'b10, ROW_CHAIN, 2'd0};
  localparam logic [11:0] HIT_TARGET = {2'b10, ROW_TARGET, 2'd0};
  localparam logic [11:0] RESULT_MISS = 12'h000;
  localparam logic [11:0] DEPTH_ERROR = 12'h400;
  localparam int BUSY_WALKER = 4;
  localparam int BURST_GROUPS = 25;
  localparam int BUSY_KEYS = 216;

  function automatic logic [127:0] inner_node(logic [8:0] base, logic [3:0] width, logic [7:0] ignored);
    return {1'b0, base, FIELD_VPORT, 5'd0, width, 3'd0, 5'd0, 4'd0, 86'd0, ignored};
  endfunction

  function automatic logic [127:0] leaf_node(logic [7:0] row);
    return {1'b1, 119'd0, row};
  endfunction

  function automatic logic [127:0] rule_object(logic [31:0] source, logic [31:0] destination,
                                               logic [5:0] source_length, logic [5:0] destination_length,
                                               logic [15:0] source_port, logic [15:0] destination_port,
                                               logic [7:0] protocol, logic [7:0] virtual_port, logic [3:0] wildcards);
    return {source, destination, source_length, destination_length, source_port, destination_port, protocol,
            virtual_port, wildcards};
  endfunction

  function automatic logic [127:0] any_rule();
    return rule_object(32'd0, 32'd0, 6'd0, 6'd0, 16'd0, 16'd0, 8'd0, 8'd0, 4'b1111);
  endfunction

  function automatic logic [111:0] directed_key(logic [7:0] virtual_port);
    return {32'h0A000001, 32'hC0A80002, 16'd40000, 16'd443, 8'd6, virtual_port};
  endfunction

  // Nodes 20 to 26 form a chain to the leaf of row 1, entered from nodes 8 and 10.
  task automatic load_chain();
    push_write(OP_RULE_WRITE, 4 * ROW_CHAIN, any_rule());
    for (int node = 20; node < 26; node++) begin
      push_write(OP_NODE_WRITE, node, inner_node(9'(node + 1), 4'd0, 8'd0));
    end
    push_write(OP_NODE_WRITE, 26, leaf_node(ROW_CHAIN));
    push_write(OP_NODE_WRITE, 8, inner_node(9'd20, 4'd0, 8'd0));
    push_write(OP_NODE_WRITE, 10, inner_node(9'd20, 4'd0, 8'd0));
    wait_idle();
  endtask

  // TEST: READ-BACK BETWEEN RULE WRITES
  // Reads of rule 0 between the flits of its second write come right behind a write of rule 1 of
  // the same row, and must see the old rule 0.
  task automatic test_readback_between_writes();
    logic [127:0] new_rule;
    int           first;
    for (int w = 0; w < WALKERS; w++) begin
      first = 4 * (16 + w);
      push_write(OP_RULE_WRITE, first, rule_object(32'h0A000000 + w, 32'hC0A80100, 6'd8, 6'd24, 16'd1000, 16'd80,
                                                    8'd6, 8'(w), 4'b0000));
      wait_idle();
      push_write(OP_RULE_WRITE, first + 1, rule_object(32'h0B000000 + w, 32'hC0A80300, 6'd8, 6'd24, 16'd3000,
                                                        16'd22, 8'd6, 8'd0, 4'b0001));
      new_rule = rule_object(32'h0A0A0000 + w, 32'hC0A80200, 6'd16, 6'd24, 16'd2000, 16'd443, 8'd17, 8'(w + 8),
                             4'b0101);
      push_low(OP_RULE_WRITE, first, new_rule, next_sequence());
      for (int word = 0; word < 3; word++) begin
        push_read(OP_RULE_READ, w, word, first);
      end
      push_high(OP_RULE_WRITE, first, new_rule, next_sequence());
      for (int word = 0; word < 4; word++) begin
        push_read(OP_RULE_READ, w, word, first);
      end
      push_read(OP_RULE_READ, w, 0, first + 1);
      wait_idle();
    end
  endtask

  // TEST: NODE WRITE AHEAD OF ISSUE
  // Keys walk the chain in every walker while the root is rewritten, and the key right behind the
  // write must take the new root. Root A sends odd virtual ports to an empty row, root B to row 3.
  task automatic test_node_write_ahead();
    logic [127:0] root_a;
    logic [127:0] root_b;
    int           count;
    root_a = inner_node(9'd8, 4'd1, 8'd0);
    root_b = inner_node(9'd10, 4'd1, 8'd0);
    push_write(OP_RULE_WRITE, 4 * ROW_TARGET, any_rule());
    push_write(OP_NODE_WRITE, 9, leaf_node(ROW_EMPTY));
    push_write(OP_NODE_WRITE, 11, leaf_node(ROW_TARGET));
    load_chain();
    push_write(OP_NODE_WRITE, 0, root_a);
    wait_idle();
    for (int w = 0; w < WALKERS; w++) begin
      count = 24 + (w - pointer + WALKERS) % WALKERS;
      for (int i = 0; i < count; i++) begin
        push_directed_key(directed_key(8'd2), HIT_CHAIN);
      end
      push_write(OP_NODE_WRITE, 0, (w % 2 == 0) ? root_b : root_a);
      push_directed_key(directed_key(8'd1), (w % 2 == 0) ? HIT_TARGET : RESULT_MISS, 1'b1);
      wait_idle();
      if (watched_walker != w) begin
        miss($sformatf("the key behind root write %0d went to walker %0d", w, watched_walker));
      end
    end
  endtask

  // TEST: WRITE AT THE HIGH FLIT
  // Reads of the root between the two flits of a swap write see the old root in every walker.
  task automatic test_write_at_high_flit();
    logic [127:0] root_new;
    logic [7:0]   number;
    root_new = leaf_node(ROW_TARGET);
    push_write(OP_RULE_WRITE, 4 * ROW_CHAIN, any_rule());
    push_write(OP_RULE_WRITE, 4 * ROW_TARGET, any_rule());
    push_write(OP_NODE_WRITE, 1, leaf_node(ROW_CHAIN));
    push_write(OP_NODE_WRITE, 0, inner_node(9'd1, 4'd0, 8'h5A));
    push_directed_key(directed_key(8'd0), HIT_CHAIN);
    wait_idle();
    number = next_sequence();
    push_low(OP_NODE_WRITE, 0, root_new, number, 1'b1, 1'b0);
    for (int w = 0; w < WALKERS; w++) begin
      push_read(OP_NODE_READ, w, 3, 0);
      push_read(OP_NODE_READ, w, 0, 0);
    end
    push_high(OP_NODE_WRITE, 0, root_new, number);
    for (int w = 0; w < WALKERS; w++) begin
      push_read(OP_NODE_READ, w, 3, 0);
      push_read(OP_NODE_READ, w, 0, 0);
    end
    push_directed_key(directed_key(8'd0), HIT_TARGET);
    wait_idle();
    if (epoch != 1'b1) begin
      miss("bench fault: the swap write did not change the epoch");
    end
  endtask

  // TEST: LEAF BEHIND CONFIGURATION TRAFFIC
  // A rule write and two read-backs to one walker fill every four cycles for 100 cycles while a key
  // of that walker waits for the rule port.
  task automatic test_leaf_behind_config();
    int slot;
    int waited;
    int burst_end;
    push_write(OP_RULE_WRITE, 4 * ROW_CHAIN, any_rule());
    push_write(OP_NODE_WRITE, 1, leaf_node(ROW_CHAIN));
    push_write(OP_NODE_WRITE, 0, inner_node(9'd1, 4'd0, 8'd0));
    wait_idle();
    while (pointer != BUSY_WALKER) begin
      push_directed_key(directed_key(8'd0), HIT_CHAIN);
      wait_idle();
    end

    watched_edge = -1;
    push_directed_key(directed_key(8'd0), HIT_CHAIN, 1'b1);
    for (int group = 0; group < BURST_GROUPS; group++) begin
      slot = group % 4;
      push_write(OP_RULE_WRITE, 4 * ROW_BUSY + slot,
                 rule_object(32'h0A000000 + group, 32'hC0A80000 + group, 6'd8, 6'd16, 16'(group), 16'(group + 100),
                             8'd17, 8'(group), 4'(group)));
      push_read(OP_RULE_READ, BUSY_WALKER, slot, 4 * ROW_BUSY + slot);
      push_read(OP_RULE_READ, BUSY_WALKER, 1, 4 * ROW_BUSY + (group + 3) % 4);
    end
    wait_offered();
    burst_end = last_flit_edge;
    wait_idle();
    waited = watched_edge - 1 - burst_end;
    $display("key behind the burst: result %0d cycles after the burst's last flit, walker %0d", waited, watched_walker);
    if (watched_walker != BUSY_WALKER) begin
      miss($sformatf("the key behind the burst went to walker %0d", watched_walker));
    end
    if (watched_edge < 0 || waited > LATENCY_BOUND) begin
      miss($sformatf("the key behind the burst took %0d cycles after the burst, at most %0d specified", waited,
                     LATENCY_BOUND));
    end
  endtask

  // TEST: ERRORS IN EVERY CONTEXT
  // Keys offered every cycle fill every context, and about half of them end at the depth limit.
  task automatic test_context_errors();
    logic [7:0] virtual_port;
    load_chain();
    push_write(OP_NODE_WRITE, 9, inner_node(9'd30, 4'd0, 8'd0));
    push_write(OP_NODE_WRITE, 30, inner_node(9'd30, 4'd0, 8'd0));
    push_write(OP_NODE_WRITE, 0, inner_node(9'd8, 4'd1, 8'd0));
    wait_idle();
    for (int i = 0; i < BUSY_KEYS; i++) begin
      virtual_port = 8'($urandom_range(255, 0));
      push_directed_key(directed_key(virtual_port), virtual_port[0] ? DEPTH_ERROR : HIT_CHAIN);
    end
    wait_idle();
  endtask

  // The protocol run takes each directed test from a fresh reset.
  task automatic test_protocol();
    for (int part = 0; part < 5; part++) begin
      if (part > 0) begin
        reset_block(RESET_MIN);
        wait_ready();
      end
      case (part)
        0: test_readback_between_writes();
        1: test_node_write_ahead();
        2: test_write_at_high_flit();
        3: test_leaf_behind_config();
        default: test_context_errors();
      endcase
    end
  endtask

  // RUN
  initial begin
    int section;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    tx_ready = 1'b0;
    tx_ready_percent = 100;
    rx_gap_percent = 0;
    rx_shuffle = 1'b0;
    offer_active = 1'b0;
    offer_taken = 1'b0;
    next_tag = 16'd0;
    command_sequence = 8'd0;
    order_count = 0;
    edge_count = 0;
    watchdog_limit = 30000;
    started = 1'b0;
    last_flit_edge = 0;
    watched_edge = -1;
    watched_walker = -1;
    reset_edges = 0;
    hold_from = 0;
    hold_to = 0;
    hold_cycles = 0;
    in_reset = 1'b0;
    reset_window = 1'b0;
    previous_reset = 1'b1;
    hold_valid = 1'b0;
    hold_data = '0;
    first_accept_edge = -1;
    take_edges = '{-10, -10};
    results_count = 0;
    responses_count = 0;
    either_count = 0;
    other_count = 0;
    keys_taken = 0;
    misses = 0;
    clear_state();

    for (int i = 0; i < FLIT_LINES; i++) begin
      flit_table[i] = '1;
    end
    $readmemh("tests/cases/keys.hex", key_table);
    $readmemh("tests/cases/results.hex", result_table);
    $readmemh("tests/cases/flits.hex", flit_table);
    section = 0;
    section_start[0] = 0;
    for (int i = 0; i < FLIT_LINES && section < SECTIONS; i++) begin
      if (flit_table[i] == '1) begin
        section_end[section] = i;
        section++;
        if (section < SECTIONS) begin
          section_start[section] = i + 1;
        end
      end
    end
    for (int s = 0; s < section; s++) begin
      if (section_end[s] <= section_start[s]) begin
        section = 0;
      end
    end
    if (section != SECTIONS || $isunknown(key_table[KEYS - 1]) || key_table[KEYS - 1] == '0
        || $isunknown(result_table[KEYS - 1])) begin
      miss("the generated cases in tests/cases are missing or incomplete");
      finish_bench();
    end

    reset_block(RESET_MIN + 2);
    wait_ready();
    $display("rx_ready rose %0d cycles after reset", rise_cycles);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "rebuild": test_rebuild();
      "config": test_config();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "reset": test_reset();
      "random": test_random();
      "compare": test_compare();
      "rule_port": test_rule_port();
      "readback_between_writes": test_readback_between_writes();
      "node_write_ahead": test_node_write_ahead();
      "write_at_high_flit": test_write_at_high_flit();
      "leaf_behind_config": test_leaf_behind_config();
      "context_errors": test_context_errors();
      "protocol": test_protocol();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    if (lookups.num() > 0 || responses.size() > 0) begin
      miss($sformatf("%0d lookups and %0d responses never arrived", lookups.num(), responses.size()));
    end
    $display("%0d keys taken, %0d results and %0d responses checked", keys_taken, results_count, responses_count);
    finish_bench();
  end

endmodule
