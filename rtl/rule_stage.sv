// Rule port arbiter, rule memory, bank muxes, compares and the result register.
module rule_stage
  import sukhona_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // WRITE PORT OPERATION
  input  logic                     op_valid,
  input  logic                     op_write,
  input  logic [7:0]               op_row,
  input  logic [7:0]               op_enable,
  input  logic [1:0]               merge_new,
  input  logic [127:0]             new_rule,

  // RULE READ IN THE INPUT REGISTER
  input  logic                     read_request,
  input  logic [9:0]               read_addr,
  input  logic [1:0]               read_word,
  input  logic [CONTEXT_W-1:0]     read_index,
  output logic                     read_grant,

  // LEAF OR NODE READ AT THE CUT STAGE
  input  logic                     cut_request,
  input  logic                     cut_node_read,
  input  logic [7:0]               cut_row,
  input  logic [CONTEXT_W-1:0]     cut_index,
  output logic                     cut_grant,

  // CONTEXTS WAITING FOR THE PORT
  input  logic [CONTEXTS-1:0]      pending,
  input  logic [CONTEXTS-1:0]      waiting,
  input  logic [CONTEXTS-1:0]      error,
  input  logic [CONTEXTS-1:0]      node_read,
  input  logic [CONTEXTS-1:0][8:0] next_addr,
  input  logic [CONTEXTS-1:0][1:0] slot,
  input  logic [CONTEXTS-1:0][1:0] word,
  output logic                     rule_grant,
  output logic [CONTEXTS-1:0]      rule_grant_pick,

  // KEY READ PORT
  output logic [CONTEXT_W-1:0]     key_index,
  input  logic [KEY_W-1:0]         key,
  input  logic [TAG_W-1:0]         tag,
  input  logic                     epoch,

  // RESULT
  output logic                     release_valid,
  output logic [CONTEXT_W-1:0]     release_index,
  output logic                     resp_valid,
  output logic [TX_W-1:0]          resp_data
);

  // PORT ARBITER
  // Write port operations first, then rule reads, which must not fall
  // behind a later write, then the leaf at the cut stage, then waiting leaves.
  logic                 any_pending;
  logic                 any_waiting;
  logic [CONTEXTS-1:0]  pending_pick;
  logic [CONTEXTS-1:0]  waiting_pick;
  logic                 take_pending;
  logic                 take_read;
  logic                 take_cut;
  logic                 take_waiting;

  assign any_pending = pending != '0;
  assign any_waiting = waiting != '0;
  assign pending_pick = pending & (~pending + 1'b1);
  assign waiting_pick = waiting & (~waiting + 1'b1);

  assign take_pending = !op_valid && any_pending;
  assign take_read = !op_valid && !any_pending && read_request;
  assign take_cut = !op_valid && !any_pending && !read_request && cut_request;
  assign take_waiting = !op_valid && !any_pending && !read_request && !cut_request && any_waiting;

  assign read_grant = take_read;
  assign cut_grant = take_cut;
  assign rule_grant = take_pending || take_waiting;
  assign rule_grant_pick = take_pending ? pending_pick : waiting_pick;

  // Fields of the picked context
  logic [CONTEXT_W-1:0] pick_index;
  logic [7:0]           pick_row;
  logic [1:0]           pick_slot;
  logic [1:0]           pick_word;
  logic                 pick_error;
  logic                 pick_node_read;

  always_comb begin
    pick_index = '0;
    pick_row = '0;
    pick_slot = '0;
    pick_word = '0;
    pick_error = 1'b0;
    pick_node_read = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_index |= CONTEXT_W'(i) & {CONTEXT_W{rule_grant_pick[i]}};
      pick_row |= next_addr[i][7:0] & {8{rule_grant_pick[i]}};
      pick_slot |= slot[i] & {2{rule_grant_pick[i]}};
      pick_word |= word[i] & {2{rule_grant_pick[i]}};
      pick_error |= error[i] & rule_grant_pick[i];
      pick_node_read |= node_read[i] & rule_grant_pick[i];
    end
  end

  // Next contents of the port register
  logic                 next_lookup;
  logic                 next_rule_read;
  logic                 next_node_read;
  logic                 next_error;
  logic [CONTEXT_W-1:0] next_index;
  logic [7:0]           next_row;
  logic [1:0]           next_slot;
  logic [1:0]           next_word;
  logic [7:0]           next_enable;
  logic [7:0]           row_enable;

  always_comb begin
    next_lookup = 1'b0;
    next_rule_read = 1'b0;
    next_node_read = 1'b0;
    next_error = 1'b0;
    next_index = pick_index;
    next_row = pick_row;
    next_slot = pick_slot;
    next_word = pick_word;
    if (op_valid) begin
      next_row = op_row;
    end else if (take_pending) begin
      next_rule_read = 1'b1;
    end else if (take_read) begin
      next_rule_read = 1'b1;
      next_index = read_index;
      next_row = read_addr[9:2];
      next_slot = read_addr[1:0];
      next_word = read_word;
    end else if (take_cut) begin
      next_lookup = !cut_node_read;
      next_node_read = cut_node_read;
      next_index = cut_index;
      next_row = cut_row;
    end else if (take_waiting) begin
      next_lookup = !pick_node_read && !pick_error;
      next_node_read = pick_node_read;
      next_error = pick_error;
    end
  end

  // Lookups and rule reads read both halves of the addressed deep bank
  always_comb begin
    row_enable = '0;
    row_enable[{next_row[7:6], 1'b0}] = 1'b1;
    row_enable[{next_row[7:6], 1'b1}] = 1'b1;
    if (op_valid) begin
      next_enable = op_enable;
    end else if (next_lookup || next_rule_read) begin
      next_enable = row_enable;
    end else begin
      next_enable = '0;
    end
  end

  // PORT REGISTER
  logic                 port_lookup;
  logic                 port_rule_read;
  logic                 port_node_read;
  logic                 port_error;
  logic [CONTEXT_W-1:0] port_index;
  logic [7:0]           port_row;
  logic [1:0]           port_slot;
  logic [1:0]           port_word;
  logic [7:0]           port_enable;
  logic                 port_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_lookup <= 1'b0;
      port_rule_read <= 1'b0;
      port_node_read <= 1'b0;
      port_error <= 1'b0;
      port_enable <= '0;
      port_write <= 1'b0;
    end else begin
      port_lookup <= next_lookup;
      port_rule_read <= next_rule_read;
      port_node_read <= next_node_read;
      port_error <= next_error;
      port_enable <= next_enable;
      port_write <= op_valid && op_write;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= next_index;
    port_row <= next_row;
    port_slot <= next_slot;
    port_word <= next_word;
  end

  // RULE MEMORY
  // Rules 0 and 1 of a row are in the low half, rules 2 and 3 in the high.
  logic [255:0] read_d0_w0;
  logic [255:0] read_d0_w1;
  logic [255:0] read_d1_w0;
  logic [255:0] read_d1_w1;
  logic [255:0] read_d2_w0;
  logic [255:0] read_d2_w1;
  logic [255:0] read_d3_w0;
  logic [255:0] read_d3_w1;
  logic [255:0] write_low;
  logic [255:0] write_high;

  sram_64x256 u_rule_bank_d0_w0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[0]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_low),
    .read_data(read_d0_w0)
  );

  sram_64x256 u_rule_bank_d0_w1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[1]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_high),
    .read_data(read_d0_w1)
  );

  sram_64x256 u_rule_bank_d1_w0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[2]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_low),
    .read_data(read_d1_w0)
  );

  sram_64x256 u_rule_bank_d1_w1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[3]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_high),
    .read_data(read_d1_w1)
  );

  sram_64x256 u_rule_bank_d2_w0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[4]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_low),
    .read_data(read_d2_w0)
  );

  sram_64x256 u_rule_bank_d2_w1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[5]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_high),
    .read_data(read_d2_w1)
  );

  sram_64x256 u_rule_bank_d3_w0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[6]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_low),
    .read_data(read_d3_w0)
  );

  sram_64x256 u_rule_bank_d3_w1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_enable[7]),
    .write(port_write),
    .addr(port_row[5:0]),
    .write_data(write_high),
    .read_data(read_d3_w1)
  );

  // MEMORY STAGE
  logic                 memory_valid;
  logic                 memory_lookup;
  logic                 memory_rule_read;
  logic                 memory_node_read;
  logic                 memory_error;
  logic [CONTEXT_W-1:0] memory_index;
  logic [7:0]           memory_row;
  logic [1:0]           memory_slot;
  logic [1:0]           memory_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_lookup <= 1'b0;
      memory_rule_read <= 1'b0;
      memory_node_read <= 1'b0;
      memory_error <= 1'b0;
    end else begin
      memory_lookup <= port_lookup;
      memory_rule_read <= port_rule_read;
      memory_node_read <= port_node_read;
      memory_error <= port_error;
    end
  end

  always_ff @(posedge clk) begin
    memory_index <= port_index;
    memory_row <= port_row;
    memory_slot <= port_slot;
    memory_word <= port_word;
  end

  assign memory_valid = memory_lookup || memory_rule_read || memory_node_read || memory_error;
  assign key_index = memory_index;

  // DEEP BANK MUXES
  logic [255:0] bank_low;
  logic [255:0] bank_high;

  always_comb begin
    case (memory_row[7:6])
      2'd0: begin
        bank_low = read_d0_w0;
        bank_high = read_d0_w1;
      end
      2'd1: begin
        bank_low = read_d1_w0;
        bank_high = read_d1_w1;
      end
      2'd2: begin
        bank_low = read_d2_w0;
        bank_high = read_d2_w1;
      end
      default: begin
        bank_low = read_d3_w0;
        bank_high = read_d3_w1;
      end
    endcase
  end

  // WRITE-BACK MERGE
  // In the cycle after the read of a read-modify-write the memory stage still
  // holds its row, so the muxes give the old half row.
  assign write_low[127:0] = merge_new[0] ? new_rule : bank_low[127:0];
  assign write_low[255:128] = merge_new[1] ? new_rule : bank_low[255:128];
  assign write_high[127:0] = merge_new[0] ? new_rule : bank_high[127:0];
  assign write_high[255:128] = merge_new[1] ? new_rule : bank_high[255:128];

  // RULE REGISTER
  logic         rule_load;
  logic         rule_clock_low;
  logic         rule_clock_high;
  logic         key_clock;
  logic [255:0] rule_low;
  logic [255:0] rule_high;
  logic [KEY_W-1:0] rule_key;
  logic [TAG_W-1:0] rule_tag;
  logic         rule_epoch;

  assign rule_load = memory_lookup || memory_rule_read;

  clock_gate u_rule_low_gate (
    .clk(clk),
    .enable(rule_load),
    .scan_en(scan_en),
    .gated_clk(rule_clock_low)
  );

  clock_gate u_rule_high_gate (
    .clk(clk),
    .enable(rule_load),
    .scan_en(scan_en),
    .gated_clk(rule_clock_high)
  );

  clock_gate u_rule_key_gate (
    .clk(clk),
    .enable(memory_valid),
    .scan_en(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge rule_clock_low) begin
    rule_low <= bank_low;
  end

  always_ff @(posedge rule_clock_high) begin
    rule_high <= bank_high;
  end

  always_ff @(posedge key_clock) begin
    rule_key <= key;
    rule_tag <= tag;
    rule_epoch <= epoch;
  end

  logic                 rule_lookup;
  logic                 rule_rule_read;
  logic                 rule_node_read;
  logic                 rule_error;
  logic [CONTEXT_W-1:0] rule_index;
  logic [7:0]           rule_row;
  logic [1:0]           rule_slot;
  logic [1:0]           rule_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      rule_lookup <= 1'b0;
      rule_rule_read <= 1'b0;
      rule_node_read <= 1'b0;
      rule_error <= 1'b0;
    end else begin
      rule_lookup <= memory_lookup;
      rule_rule_read <= memory_rule_read;
      rule_node_read <= memory_node_read;
      rule_error <= memory_error;
    end
  end

  always_ff @(posedge clk) begin
    rule_index <= memory_index;
    rule_row <= memory_row;
    rule_slot <= memory_slot;
    rule_word <= memory_word;
  end

  // COMPARES
  logic [3:0] match;

  rule_compare u_compare_0 (
    .rule(rule_low[127:0]),
    .key(rule_key),
    .match(match[0])
  );

  rule_compare u_compare_1 (
    .rule(rule_low[255:128]),
    .key(rule_key),
    .match(match[1])
  );

  rule_compare u_compare_2 (
    .rule(rule_high[127:0]),
    .key(rule_key),
    .match(match[2])
  );

  rule_compare u_compare_3 (
    .rule(rule_high[255:128]),
    .key(rule_key),
    .match(match[3])
  );

  // PRIORITY PICK
  logic       hit;
  logic [1:0] first;

  assign hit = rule_lookup && match != '0;

  always_comb begin
    if (match[0]) begin
      first = 2'd0;
    end else if (match[1]) begin
      first = 2'd1;
    end else if (match[2]) begin
      first = 2'd2;
    end else begin
      first = 2'd3;
    end
  end

  // READ DATA
  logic [255:0] read_half;
  logic [127:0] read_object;
  logic [31:0]  read_data;

  assign read_half = rule_slot[1] ? rule_high : rule_low;
  assign read_object = read_half[128 * rule_slot[0] +: 128];
  assign read_data = rule_node_read ? rule_key[31:0] : read_object[32 * rule_word +: 32];

  // RESULT REGISTER
  // Bits 43 and 42 of the response are always zero, so they have no register.
  logic         result_valid;
  logic         result_read;
  logic [63:44] result_upper;
  logic [41:0]  result_lower;
  logic [63:44] resp_upper;
  logic [41:0]  resp_lower;

  assign result_valid = rule_lookup || rule_rule_read || rule_node_read || rule_error;
  assign result_read = rule_rule_read || rule_node_read;
  assign result_upper = {rule_tag, hit, rule_error, rule_epoch, result_read};
  assign result_lower[41:32] = hit ? {rule_row, first} : '0;
  assign result_lower[31:0] = result_read ? read_data : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
      resp_upper <= '0;
      resp_lower <= '0;
    end else begin
      resp_valid <= result_valid;
      resp_upper <= result_valid ? result_upper : '0;
      resp_lower <= result_valid ? result_lower : '0;
    end
  end

  assign resp_data = {resp_upper, 2'b00, resp_lower};

  // The context is free from the edge that loads its result
  assign release_valid = result_valid;
  assign release_index = rule_index;

endmodule
