// Takes the rx stream in order, pairs write flits and holds the head until it can issue.
module config_decoder
  import sukhona_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RX
  input  logic                   rx_take,        // rx_valid and rx_ready
  input  logic [RX_W-1:0]        rx_data,
  output logic                   rx_room,        // the rx skid register is empty

  // DISPATCHER
  input  logic                   key_credit,
  input  logic [WALKERS-1:0]     walker_credit,
  output logic                   issue_key,
  output logic                   issue_read,
  output logic                   issue_write,
  output logic [2:0]             read_walker,
  output logic [2:0]             issue_kind,
  output logic [9:0]             issue_address,
  output logic [1:0]             issue_word,
  output logic [TAG_W-1:0]       issue_tag,
  output logic [RX_W-1:0]        issue_data,

  // EPOCH TRACKER
  input  logic                   previous_drained,
  output logic                   swap,

  // RESPONSE QUEUE
  output logic                   response_valid,
  output logic [15:0]            response_word,  // sequence, status, opcode
  input  logic                   response_pop
);

  localparam int RESPONSE_DEPTH = 4;
  localparam logic [1:0] RULE_GAP = 2'd3;  // rule-write beats at least four cycles apart

  // RX REGISTER
  logic            head_valid;
  logic [RX_W-1:0] head;
  logic            head_pop;

  skid_buffer #(
    .WIDTH(RX_W)
  ) u_rx_buffer (
    .clk,
    .rst_n,
    .in_valid(rx_take),
    .in_ready(rx_room),
    .in_data(rx_data),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data(head)
  );

  // HEAD FIELDS
  logic       head_config;
  logic [3:0] opcode;
  logic       high_half;
  logic [2:0] walker_field;
  logic [9:0] address;
  logic [7:0] sequence_number;

  assign head_config = head[127:112] == CONFIG_TAG;
  assign opcode = head[111:108];
  assign high_half = head[107];
  assign walker_field = head[104:102];
  assign address = head[99:90];
  assign sequence_number = head[71:64];

  // PENDING LOW FLIT
  logic        pending_valid;
  logic [3:0]  pending_opcode;
  logic [9:0]  pending_address;
  logic [7:0]  pending_sequence;
  logic        pending_swap;
  logic        pending_retired;
  logic [63:0] pending_data;

  // CLASSIFY
  logic is_key;
  logic is_write;
  logic is_read;
  logic is_unknown;
  logic read_bad;
  logic write_low;
  logic write_stray;
  logic write_complete;
  logic write_bad;
  logic write_good;
  logic pending_match;

  assign is_key = head_valid && !head_config;
  assign is_write = head_valid && head_config && (opcode == OP_NODE_WRITE || opcode == OP_RULE_WRITE);
  assign is_read = head_valid && head_config && (opcode == OP_NODE_READ || opcode == OP_RULE_READ);
  assign is_unknown = head_valid && head_config && !is_write && !is_read;
  assign read_bad = is_read && (walker_field > 3'd5 || (opcode == OP_NODE_READ && address[9]));

  assign pending_match = pending_valid && pending_opcode == opcode && pending_address == address;
  assign write_low = is_write && !high_half;
  assign write_stray = is_write && high_half && !pending_match;
  assign write_complete = is_write && high_half && pending_match;
  assign write_bad = write_complete && pending_opcode == OP_NODE_WRITE && pending_address[9];
  assign write_good = write_complete && !write_bad;

  // HOLD CONDITIONS
  logic       response_needed;
  logic       response_full;
  logic       walker_free;
  logic       write_clear;
  logic [1:0] rule_gap_count;
  logic [7:0] credit_by_walker;

  assign response_needed = is_unknown || read_bad || write_stray || write_complete || (write_low && pending_valid);
  assign credit_by_walker = {2'b00, walker_credit};
  assign walker_free = credit_by_walker[walker_field];
  assign write_clear = (!(pending_swap || pending_retired) || previous_drained)
                    && (pending_opcode != OP_RULE_WRITE || rule_gap_count == '0);

  assign head_pop = head_valid
                 && !(response_needed && response_full)
                 && !(is_key && !key_credit)
                 && !(is_read && !read_bad && !walker_free)
                 && !(write_good && !write_clear);

  // ISSUE
  assign issue_key = head_pop && is_key;
  assign issue_read = head_pop && is_read && !read_bad;
  assign issue_write = head_pop && write_good;
  assign swap = issue_write && pending_swap;

  assign read_walker = walker_field;
  assign issue_kind = head_config ? opcode[2:0] : REQ_KEY;
  assign issue_address = address;
  assign issue_word = head[101:100];
  assign issue_tag = head_config ? {4'h0, opcode, sequence_number} : head[127:112];
  assign issue_data = head_config ? {head[63:0], pending_data} : head;

  // PENDING UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (head_pop && write_low) begin
      pending_valid <= 1'b1;
    end else if (head_pop && write_complete) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && write_low) begin
      pending_opcode <= opcode;
      pending_address <= address;
      pending_sequence <= sequence_number;
      pending_swap <= head[106];
      pending_retired <= head[105];
      pending_data <= head[63:0];
    end
  end

  // RULE WRITE SPACING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_gap_count <= '0;
    end else if (issue_write && pending_opcode == OP_RULE_WRITE) begin
      rule_gap_count <= RULE_GAP;
    end else if (rule_gap_count != '0) begin
      rule_gap_count <= rule_gap_count - 1'b1;
    end
  end

  // RESPONSES
  // A low flit that displaces a pending one and a completed write both
  // answer for the pending command.
  logic       report_pending;
  logic [3:0] response_status;
  logic [15:0] response_entry;

  assign report_pending = write_low || write_complete;

  always_comb begin
    if (is_unknown) begin
      response_status = STATUS_BAD_OPCODE;
    end else if (read_bad || write_bad) begin
      response_status = STATUS_BAD_ADDRESS;
    end else if (write_good) begin
      response_status = STATUS_DONE;
    end else begin
      response_status = STATUS_ORDER;
    end
  end

  assign response_entry = report_pending ? {pending_sequence, response_status, pending_opcode}
                                         : {sequence_number, response_status, opcode};

  sync_fifo #(
    .WIDTH(16),
    .DEPTH(RESPONSE_DEPTH)
  ) u_response_queue (
    .clk,
    .rst_n,
    .push(head_pop && response_needed),
    .push_data(response_entry),
    .pop(response_pop),
    .head_valid(response_valid),
    .head_data(response_word),
    .full(response_full)
  );

endmodule
