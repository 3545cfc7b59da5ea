// Issue scheduler, node memory, bank mux, node register and cut stage.
module node_loop
  import sukhona_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // WRITE PORT OPERATION
  input  logic                     node_op_valid,
  input  logic                     node_op_write,
  input  logic                     node_op_both,
  input  logic [8:0]               node_op_addr,
  input  logic [CONTEXT_W-1:0]     node_op_index,
  input  logic [1:0]               node_op_word,
  input  logic [1:0]               node_op_leaf,
  input  logic [126:0]             node_write_data,

  // CONTEXTS
  input  logic [CONTEXTS-1:0]      ready,
  input  logic [CONTEXTS-1:0]      ready_oldest,
  input  logic [CONTEXTS-1:0][8:0] next_addr,
  input  logic [CONTEXTS-1:0][3:0] depth,
  output logic                     issue_take,
  output logic [CONTEXTS-1:0]      issue_pick,
  output logic [CONTEXT_W-1:0]     key_index,
  input  logic [KEY_W-1:0]         key,

  // CUT RESULT
  output logic                     cut_valid,
  output logic [CONTEXT_W-1:0]     cut_index,
  output logic                     cut_node_read,
  output logic                     cut_leaf,
  output logic [7:0]               cut_row,
  output logic [31:0]              cut_word,

  // RETURN REGISTER
  output logic [8:0]               return_child,
  output logic [3:0]               return_depth,
  output logic                     return_error
);

  // ISSUE SCHEDULER
  logic [CONTEXT_W-1:0] pick_index;
  logic [8:0]           pick_addr;
  logic [3:0]           pick_depth;
  logic                 any_ready;

  assign issue_pick = ready_oldest;
  assign any_ready = ready != '0;

  // Node operations take the slot, and the picked context stays ready
  assign issue_take = any_ready && !node_op_valid;

  always_comb begin
    pick_index = '0;
    pick_addr = '0;
    pick_depth = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_index |= CONTEXT_W'(i) & {CONTEXT_W{issue_pick[i]}};
      pick_addr |= next_addr[i] & {9{issue_pick[i]}};
      pick_depth |= depth[i] & {4{issue_pick[i]}};
    end
  end

  // ISSUE REGISTER
  logic                 issue_valid;
  logic [CONTEXT_W-1:0] issue_index;
  logic [8:0]           issue_addr;
  logic [3:0]           issue_depth;
  logic                 issue_readback;
  logic [1:0]           issue_word;
  logic [1:0]           bank_enable;
  logic                 bank_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else if (node_op_valid) begin
      issue_valid <= !node_op_write;
      bank_enable[0] <= node_op_both || !node_op_addr[8];
      bank_enable[1] <= node_op_both || node_op_addr[8];
      bank_write <= node_op_write;
    end else begin
      issue_valid <= any_ready;
      bank_enable[0] <= any_ready && !pick_addr[8];
      bank_enable[1] <= any_ready && pick_addr[8];
      bank_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_op_valid) begin
      issue_index <= node_op_index;
      issue_addr <= node_op_addr;
      issue_depth <= '0;
      issue_readback <= 1'b1;
    end else begin
      issue_index <= pick_index;
      issue_addr <= pick_addr;
      issue_depth <= pick_depth;
      issue_readback <= 1'b0;
    end
    issue_word <= node_op_word;
  end

  // Bit 127 of each deep bank is apart, because the sweep writes a leaf
  // into node 0 and zero into node 256 in the same cycle.
  logic         write_clock;
  logic         write_load;
  logic [126:0] bank_data;
  logic [1:0]   bank_leaf;

  assign write_load = node_op_valid && node_op_write;

  clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    bank_data <= node_write_data;
    bank_leaf <= node_op_leaf;
  end

  // NODE MEMORY
  logic [63:0] read_d0_w0;
  logic [63:0] read_d0_w1;
  logic [63:0] read_d1_w0;
  logic [63:0] read_d1_w1;

  sram_256x64 u_node_bank_d0_w0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write),
    .addr(issue_addr[7:0]),
    .write_data(bank_data[63:0]),
    .read_data(read_d0_w0)
  );

  sram_256x64 u_node_bank_d0_w1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write),
    .addr(issue_addr[7:0]),
    .write_data({bank_leaf[0], bank_data[126:64]}),
    .read_data(read_d0_w1)
  );

  sram_256x64 u_node_bank_d1_w0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write),
    .addr(issue_addr[7:0]),
    .write_data(bank_data[63:0]),
    .read_data(read_d1_w0)
  );

  sram_256x64 u_node_bank_d1_w1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write),
    .addr(issue_addr[7:0]),
    .write_data({bank_leaf[1], bank_data[126:64]}),
    .read_data(read_d1_w1)
  );

  // MEMORY STAGE
  logic                 memory_valid;
  logic [CONTEXT_W-1:0] memory_index;
  logic                 memory_bank;
  logic [3:0]           memory_depth;
  logic                 memory_readback;
  logic [1:0]           memory_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_index <= issue_index;
    memory_bank <= issue_addr[8];
    memory_depth <= issue_depth;
    memory_readback <= issue_readback;
    memory_word <= issue_word;
  end

  assign key_index = memory_index;

  // NODE REGISTER
  // The key is read from the context beside the node, so the cut has the
  // whole cycle.
  logic                 node_valid;
  logic [127:0]         node;
  logic [KEY_W-1:0]     node_key;
  logic [CONTEXT_W-1:0] node_index;
  logic [3:0]           node_depth;
  logic                 node_readback;
  logic [1:0]           node_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    node <= memory_bank ? {read_d1_w1, read_d1_w0} : {read_d0_w1, read_d0_w0};
    node_key <= key;
    node_index <= memory_index;
    node_depth <= memory_depth;
    node_readback <= memory_readback;
    node_word <= memory_word;
  end

  // CUT
  logic       leaf;
  logic       error;
  logic [8:0] child;

  cut_unit u_cut_unit (
    .node(node[127:94]),
    .key(node_key),
    .depth(node_depth),
    .leaf(leaf),
    .child(child),
    .error(error)
  );

  assign cut_valid = node_valid;
  assign cut_index = node_index;
  assign cut_node_read = node_readback;
  assign cut_row = node[7:0];
  assign cut_leaf = leaf && !node_readback;
  assign cut_word = node[32 * node_word +: 32];

  // Only the context that the cut left returning reads it, in the next cycle
  always_ff @(posedge clk) begin
    return_child <= child;
    return_depth <= node_depth + 1'b1;
    return_error <= error;
  end

endmodule
