// Lookup and read contexts of one walker, with their keys and the free list.
module context_store
  import sukhona_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // ALLOCATION
  input  logic                          alloc_key,
  input  logic                          alloc_node_read,
  input  logic                          alloc_rule_read,
  input  logic                          alloc_rule_direct,  // the rule read took the port at once
  input  logic [9:0]                    alloc_addr,
  input  logic [1:0]                    alloc_word,
  input  logic                          alloc_epoch,
  input  logic [TAG_W-1:0]              alloc_tag,
  input  logic [KEY_W-1:0]              alloc_key_data,
  output logic [CONTEXT_W-1:0]          alloc_index,

  // ISSUE
  input  logic                          issue_take,
  input  logic [CONTEXTS-1:0]           issue_pick,
  output logic [CONTEXTS-1:0]           ready,
  output logic [CONTEXTS-1:0]           ready_oldest,       // one-hot, or zero when none is ready
  output logic [CONTEXTS-1:0][8:0]      next_addr,
  output logic [CONTEXTS-1:0][3:0]      depth,

  // CUT RESULT
  input  logic                          cut_valid,
  input  logic [CONTEXT_W-1:0]          cut_index,
  input  logic                          cut_node_read,
  input  logic                          cut_leaf,
  input  logic                          cut_direct,         // the rule port took it at once
  input  logic [7:0]                    cut_row,
  input  logic [31:0]                   cut_word,

  // CUT RESULT OF AN INNER NODE, ONE CYCLE LATER
  input  logic [8:0]                    return_child,
  input  logic [3:0]                    return_depth,
  input  logic                          return_error,

  // RULE PORT
  output logic [CONTEXTS-1:0]           rule_pending,       // rule reads, ahead of leaves
  output logic [CONTEXTS-1:0]           rule_waiting,       // leaves, errors and node reads
  output logic [CONTEXTS-1:0]           error,
  output logic [CONTEXTS-1:0]           node_read,
  output logic [CONTEXTS-1:0][1:0]      slot,
  output logic [CONTEXTS-1:0][1:0]      word,
  input  logic                          rule_grant,
  input  logic [CONTEXTS-1:0]           rule_grant_pick,

  // RELEASE
  input  logic                          release_valid,
  input  logic [CONTEXT_W-1:0]          release_index,

  // KEY READ PORTS
  input  logic [CONTEXT_W-1:0]          node_key_index,
  output logic [KEY_W-1:0]              node_key,
  input  logic [CONTEXT_W-1:0]          rule_key_index,
  output logic [KEY_W-1:0]              rule_key,
  output logic [TAG_W-1:0]              rule_tag,
  output logic                          rule_epoch
);

  typedef enum logic [2:0] {
    FREE,
    READY,         // waiting for the issue scheduler
    NODE_BUSY,     // in the node loop
    RETURNING,     // child address in the return register for one cycle
    RULE_PENDING,  // rule read waiting for the rule port
    RULE_WAIT,     // leaf, error or node read waiting for the rule port
    RULE_BUSY      // in the rule stage until the result register
  } state_t;

  logic [CONTEXTS-1:0] free;
  logic                alloc_any;
  state_t              alloc_state;
  state_t              cut_state;

  assign alloc_any = alloc_key | alloc_node_read | alloc_rule_read;

  // FREE LIST
  always_comb begin
    alloc_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        alloc_index = CONTEXT_W'(i);
      end
    end
  end

  // NEXT STATES
  always_comb begin
    if (alloc_key) begin
      alloc_state = READY;
    end else if (alloc_node_read) begin
      alloc_state = NODE_BUSY;
    end else if (alloc_rule_direct) begin
      alloc_state = RULE_BUSY;
    end else begin
      alloc_state = RULE_PENDING;
    end
  end

  // The child and error of an inner node come a cycle after the cut, so the
  // cut has the whole cycle up to the return register.
  always_comb begin
    if (cut_node_read || cut_leaf) begin
      cut_state = cut_direct ? RULE_BUSY : RULE_WAIT;
    end else begin
      cut_state = RETURNING;
    end
  end

  // CONTEXTS
  logic [CONTEXTS-1:0][KEY_W-1:0] key;
  logic [CONTEXTS-1:0][TAG_W-1:0] tag;
  logic [CONTEXTS-1:0]            epoch;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    state_t            state;
    logic [8:0]        addr_q;
    logic [3:0]        depth_q;
    logic              error_q;
    logic              node_read_q;
    logic [1:0]        slot_q;
    logic [1:0]        word_q;
    logic [KEY_W-1:32] key_high;
    logic [31:0]       key_low;
    logic [TAG_W-1:0]  tag_q;
    logic              epoch_q;
    logic              allocate;
    logic              issue;
    logic              cut;
    logic              grant;
    logic              retire;
    logic              returning;

    assign allocate = alloc_any && alloc_index == CONTEXT_W'(i);
    assign issue = issue_take && issue_pick[i];
    assign cut = cut_valid && cut_index == CONTEXT_W'(i);
    assign grant = rule_grant && rule_grant_pick[i];
    assign retire = release_valid && release_index == CONTEXT_W'(i);
    assign returning = state == RETURNING;

    // Each event finds the context in a different state, so at most one applies
    always_ff @(posedge clk) begin
      if (reset) begin
        state <= FREE;
      end else if (allocate) begin
        state <= alloc_state;
      end else if (issue) begin
        state <= NODE_BUSY;
      end else if (returning) begin
        state <= return_error ? RULE_WAIT : READY;
      end else if (cut) begin
        state <= cut_state;
      end else if (grant) begin
        state <= RULE_BUSY;
      end else if (retire) begin
        state <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        addr_q <= alloc_rule_read ? {1'b0, alloc_addr[9:2]} : '0;
        depth_q <= '0;
        error_q <= 1'b0;
        node_read_q <= alloc_node_read;
        slot_q <= alloc_addr[1:0];
        word_q <= alloc_word;
      end else if (cut && cut_leaf) begin
        addr_q <= {1'b0, cut_row};
      end else if (returning) begin
        addr_q <= return_child;
        depth_q <= return_depth;
        error_q <= return_error;
      end
    end

    assign free[i] = state == FREE;
    assign ready[i] = state == READY || (returning && !return_error);
    assign rule_pending[i] = state == RULE_PENDING;
    assign rule_waiting[i] = state == RULE_WAIT;
    assign next_addr[i] = returning ? return_child : addr_q;
    assign depth[i] = returning ? return_depth : depth_q;
    assign error[i] = error_q;
    assign node_read[i] = node_read_q;
    assign slot[i] = slot_q;
    assign word[i] = word_q;

    // KEY REGISTERS
    // The low 32 bits also take the word of a node read.
    logic high_clock;
    logic low_clock;
    logic low_load;
    logic word_store;

    assign word_store = cut && cut_node_read;
    assign low_load = allocate | word_store;

    clock_gate u_key_high_gate (
      .clk(clk),
      .enable(allocate),
      .scan_en(scan_en),
      .gated_clk(high_clock)
    );

    clock_gate u_key_low_gate (
      .clk(clk),
      .enable(low_load),
      .scan_en(scan_en),
      .gated_clk(low_clock)
    );

    always_ff @(posedge high_clock) begin
      key_high <= alloc_key_data[KEY_W-1:32];
      tag_q <= alloc_tag;
      epoch_q <= alloc_epoch;
    end

    always_ff @(posedge low_clock) begin
      key_low <= word_store ? cut_word : alloc_key_data[31:0];
    end

    assign key[i] = {key_high, key_low};
    assign tag[i] = tag_q;
    assign epoch[i] = epoch_q;
  end

  // AGE ORDER
  // The scheduler takes the oldest ready context. Under round robin the
  // contexts move in step, finish together and leave the node port idle while
  // their credits come back. Bit [i][j] of the upper triangle is set while
  // context i is older than context j.
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_age_row
    for (genvar j = 0; j < CONTEXTS; j++) begin : g_age_column
      if (i < j) begin : g_stored
        logic older_q;

        always_ff @(posedge clk) begin
          if (alloc_any && alloc_index == CONTEXT_W'(j)) begin
            older_q <= 1'b1;
          end else if (alloc_any && alloc_index == CONTEXT_W'(i)) begin
            older_q <= 1'b0;
          end
        end

        assign older[i][j] = older_q;
      end else if (i > j) begin : g_mirrored
        assign older[i][j] = !g_age_row[j].g_age_column[i].g_stored.older_q;
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ready_oldest[i] = ready[i];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (ready[j] && older[j][i]) begin
          ready_oldest[i] = 1'b0;
        end
      end
    end
  end

  // KEY READ PORTS
  always_comb begin
    node_key = '0;
    rule_key = '0;
    rule_tag = '0;
    rule_epoch = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      node_key |= key[i] & {KEY_W{node_key_index == CONTEXT_W'(i)}};
      rule_key |= key[i] & {KEY_W{rule_key_index == CONTEXT_W'(i)}};
      rule_tag |= tag[i] & {TAG_W{rule_key_index == CONTEXT_W'(i)}};
      rule_epoch |= epoch[i] & (rule_key_index == CONTEXT_W'(i));
    end
  end

  // CHECKS
  // The checks wait for the first reset, because from an unknown start the
  // reset register can read inactive before any reset has acted.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!alloc_any || free != '0)
        else $error("request with no free context");
    end
  end

endmodule
