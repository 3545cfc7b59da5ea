// Walker partition: one copy of the tree, walked for up to CONTEXTS lookups at a time.
module walker
  import sukhona_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_valid,
  input  logic [2:0]        req_kind,
  input  logic [9:0]        req_addr,
  input  logic [1:0]        req_word,
  input  logic              req_epoch,
  input  logic [TAG_W-1:0]  req_tag,
  input  logic [RX_W-1:0]   req_data,
  output logic              resp_valid,
  output logic [TX_W-1:0]   resp_data,
  output logic              resp_init_done,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // INPUT REGISTER
  logic             reset_n;
  logic             in_valid;
  logic [2:0]       in_kind;
  logic [9:0]       in_addr;
  logic [1:0]       in_word;
  logic             in_epoch;
  logic [TAG_W-1:0] in_tag;
  logic [RX_W-1:0]  in_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    in_valid <= req_valid;
    in_kind <= req_kind;
    in_addr <= req_addr;
    in_word <= req_word;
    in_epoch <= req_epoch;
    in_tag <= req_tag;
    in_data <= req_data;
  end

  // Scan flops are stitched after placement
  assign scan_out = '0;

  // REQUEST DECODE
  logic reset;
  logic init_done;
  logic accept;
  logic accept_key;
  logic accept_node_write;
  logic accept_rule_write;
  logic accept_node_read;
  logic accept_rule_read;

  // The reset overrides every register that a request could load, so only
  // the end of the sweep gates the requests
  assign reset = !reset_n;
  assign accept = in_valid && init_done;
  assign accept_key = accept && in_kind == REQ_KEY;
  assign accept_node_write = accept && in_kind == REQ_NODE_WRITE;
  assign accept_rule_write = accept && in_kind == REQ_RULE_WRITE;
  assign accept_node_read = accept && in_kind == REQ_NODE_READ;
  assign accept_rule_read = accept && in_kind == REQ_RULE_READ;

  assign resp_init_done = init_done;

  // WRITE PORT
  logic [CONTEXT_W-1:0] alloc_index;
  logic                 node_op_valid;
  logic                 node_op_write;
  logic                 node_op_both;
  logic [8:0]           node_op_addr;
  logic [CONTEXT_W-1:0] node_op_index;
  logic [1:0]           node_op_word;
  logic [1:0]           node_op_leaf;
  logic [126:0]         node_write_data;
  logic                 rule_op_valid;
  logic                 rule_op_write;
  logic [7:0]           rule_op_row;
  logic [7:0]           rule_op_enable;
  logic                 rule_write_back;
  logic [1:0]           merge_new;
  logic [127:0]         new_rule;

  write_port u_write_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .accept_node_write(accept_node_write),
    .accept_node_read(accept_node_read),
    .accept_rule_write(accept_rule_write),
    .in_addr(in_addr),
    .in_word(in_word),
    .in_data(in_data),
    .alloc_index(alloc_index),
    .node_op_valid(node_op_valid),
    .node_op_write(node_op_write),
    .node_op_both(node_op_both),
    .node_op_addr(node_op_addr),
    .node_op_index(node_op_index),
    .node_op_word(node_op_word),
    .node_op_leaf(node_op_leaf),
    .node_write_data(node_write_data),
    .rule_op_valid(rule_op_valid),
    .rule_op_write(rule_op_write),
    .rule_op_row(rule_op_row),
    .rule_op_enable(rule_op_enable),
    .rule_write_back(rule_write_back),
    .merge_new(merge_new),
    .new_rule(new_rule),
    .init_done(init_done)
  );

  // CONTEXT STORE
  logic                      read_grant;
  logic                      issue_take;
  logic [CONTEXTS-1:0]       issue_pick;
  logic [CONTEXTS-1:0]       ready;
  logic [CONTEXTS-1:0]       ready_oldest;
  logic [CONTEXTS-1:0][8:0]  next_addr;
  logic [CONTEXTS-1:0][3:0]  depth;
  logic                      cut_valid;
  logic [CONTEXT_W-1:0]      cut_index;
  logic                      cut_node_read;
  logic                      cut_leaf;
  logic                      cut_grant;
  logic [7:0]                cut_row;
  logic [31:0]               cut_word;
  logic [8:0]                return_child;
  logic [3:0]                return_depth;
  logic                      return_error;
  logic [CONTEXTS-1:0]       rule_pending;
  logic [CONTEXTS-1:0]       rule_waiting;
  logic [CONTEXTS-1:0]       context_error;
  logic [CONTEXTS-1:0]       context_node_read;
  logic [CONTEXTS-1:0][1:0]  context_slot;
  logic [CONTEXTS-1:0][1:0]  context_word;
  logic                      rule_grant;
  logic [CONTEXTS-1:0]       rule_grant_pick;
  logic                      release_valid;
  logic [CONTEXT_W-1:0]      release_index;
  logic [CONTEXT_W-1:0]      node_key_index;
  logic [KEY_W-1:0]          node_key;
  logic [CONTEXT_W-1:0]      rule_key_index;
  logic [KEY_W-1:0]          rule_key;
  logic [TAG_W-1:0]          rule_tag;
  logic                      rule_epoch;

  context_store u_context_store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .alloc_key(accept_key),
    .alloc_node_read(accept_node_read),
    .alloc_rule_read(accept_rule_read),
    .alloc_rule_direct(read_grant),
    .alloc_addr(in_addr),
    .alloc_word(in_word),
    .alloc_epoch(in_epoch),
    .alloc_tag(in_tag),
    .alloc_key_data(in_data[KEY_W-1:0]),
    .alloc_index(alloc_index),
    .issue_take(issue_take),
    .issue_pick(issue_pick),
    .ready(ready),
    .ready_oldest(ready_oldest),
    .next_addr(next_addr),
    .depth(depth),
    .cut_valid(cut_valid),
    .cut_index(cut_index),
    .cut_node_read(cut_node_read),
    .cut_leaf(cut_leaf),
    .cut_direct(cut_grant),
    .cut_row(cut_row),
    .cut_word(cut_word),
    .return_child(return_child),
    .return_depth(return_depth),
    .return_error(return_error),
    .rule_pending(rule_pending),
    .rule_waiting(rule_waiting),
    .error(context_error),
    .node_read(context_node_read),
    .slot(context_slot),
    .word(context_word),
    .rule_grant(rule_grant),
    .rule_grant_pick(rule_grant_pick),
    .release_valid(release_valid),
    .release_index(release_index),
    .node_key_index(node_key_index),
    .node_key(node_key),
    .rule_key_index(rule_key_index),
    .rule_key(rule_key),
    .rule_tag(rule_tag),
    .rule_epoch(rule_epoch)
  );

  // NODE LOOP
  node_loop u_node_loop (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .node_op_valid(node_op_valid),
    .node_op_write(node_op_write),
    .node_op_both(node_op_both),
    .node_op_addr(node_op_addr),
    .node_op_index(node_op_index),
    .node_op_word(node_op_word),
    .node_op_leaf(node_op_leaf),
    .node_write_data(node_write_data),
    .ready(ready),
    .ready_oldest(ready_oldest),
    .next_addr(next_addr),
    .depth(depth),
    .issue_take(issue_take),
    .issue_pick(issue_pick),
    .key_index(node_key_index),
    .key(node_key),
    .cut_valid(cut_valid),
    .cut_index(cut_index),
    .cut_node_read(cut_node_read),
    .cut_leaf(cut_leaf),
    .cut_row(cut_row),
    .cut_word(cut_word),
    .return_child(return_child),
    .return_depth(return_depth),
    .return_error(return_error)
  );

  // RULE STAGE
  logic cut_request;

  assign cut_request = cut_valid && (cut_leaf || cut_node_read);

  rule_stage u_rule_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .op_valid(rule_op_valid),
    .op_write(rule_op_write),
    .op_row(rule_op_row),
    .op_enable(rule_op_enable),
    .merge_new(merge_new),
    .new_rule(new_rule),
    .read_request(accept_rule_read),
    .read_addr(in_addr),
    .read_word(in_word),
    .read_index(alloc_index),
    .read_grant(read_grant),
    .cut_request(cut_request),
    .cut_node_read(cut_node_read),
    .cut_row(cut_row),
    .cut_index(cut_index),
    .cut_grant(cut_grant),
    .pending(rule_pending),
    .waiting(rule_waiting),
    .error(context_error),
    .node_read(context_node_read),
    .next_addr(next_addr),
    .slot(context_slot),
    .word(context_word),
    .rule_grant(rule_grant),
    .rule_grant_pick(rule_grant_pick),
    .key_index(rule_key_index),
    .key(rule_key),
    .tag(rule_tag),
    .epoch(rule_epoch),
    .release_valid(release_valid),
    .release_index(release_index),
    .resp_valid(resp_valid),
    .resp_data(resp_data)
  );

  // ORDER CHECKS
  // A rule read still waiting at a write-back came in before that write, and
  // would now see it.
  // The checks wait for the first reset, because from an unknown start the
  // reset register can read inactive before any reset has acted.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(rule_write_back && rule_pending != '0))
        else $error("rule read overtaken by a later rule write");
    end
  end

endmodule
