// Node and rule writes, node read issue and the memory sweep after reset.
module write_port
  import sukhona_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // REQUEST FROM THE INPUT REGISTER
  input  logic                 accept_node_write,
  input  logic                 accept_node_read,
  input  logic                 accept_rule_write,
  input  logic [9:0]           in_addr,
  input  logic [1:0]           in_word,
  input  logic [127:0]         in_data,
  input  logic [CONTEXT_W-1:0] alloc_index,

  // NODE PORT OPERATION, ONE EDGE AFTER CAPTURE
  output logic                 node_op_valid,
  output logic                 node_op_write,
  output logic                 node_op_both,
  output logic [8:0]           node_op_addr,
  output logic [CONTEXT_W-1:0] node_op_index,
  output logic [1:0]           node_op_word,
  output logic [1:0]           node_op_leaf,     // bit 127 for each deep bank
  output logic [126:0]         node_write_data,

  // RULE PORT OPERATION FOR THE COMING EDGE
  output logic                 rule_op_valid,
  output logic                 rule_op_write,
  output logic [7:0]           rule_op_row,
  output logic [7:0]           rule_op_enable,   // one bit per macro, 2 * deep + wide
  output logic                 rule_write_back,
  output logic [1:0]           merge_new,        // which 128-bit part of the half row is new
  output logic [127:0]         new_rule,

  output logic                 init_done
);

  // An empty slot has source length 63 and all else zero
  localparam logic [127:0] EMPTY_RULE = 128'h0000_0000_0000_0000_fc00_0000_0000_0000;

  // SWEEP
  logic       sweep_active;
  logic [7:0] sweep_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_count <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == 8'd255) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // NODE OPERATION
  always_ff @(posedge clk) begin
    if (reset) begin
      node_op_valid <= 1'b0;
    end else begin
      node_op_valid <= sweep_active | accept_node_write | accept_node_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      node_op_write <= 1'b1;
      node_op_both <= 1'b1;
      node_op_addr <= {1'b0, sweep_count};
      node_op_leaf <= {1'b0, sweep_count == 8'd0};
    end else begin
      node_op_write <= accept_node_write;
      node_op_both <= 1'b0;
      node_op_addr <= in_addr[8:0];
      node_op_leaf <= {2{in_data[127]}};
    end
    node_op_index <= alloc_index;
    node_op_word <= in_word;
  end

  // The data register is cleared during reset, so the sweep writes zeros
  logic node_data_clock;
  logic node_data_load;

  assign node_data_load = reset | accept_node_write;

  clock_gate u_node_data_gate (
    .clk(clk),
    .enable(node_data_load),
    .scan_en(scan_en),
    .gated_clk(node_data_clock)
  );

  always_ff @(posedge node_data_clock) begin
    node_write_data <= reset ? '0 : in_data[126:0];
  end

  // RULE READ-MODIFY-WRITE
  // The half row is read at the edge after capture and written back at the
  // next one, with the merge taken straight from the macro outputs.
  logic       rmw_pending;
  logic [7:0] rmw_row;
  logic [1:0] rmw_slot;
  logic [7:0] read_macro;
  logic [7:0] write_macro;
  logic [7:0] sweep_macros;

  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_pending <= 1'b0;
    end else begin
      rmw_pending <= accept_rule_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_rule_write) begin
      rmw_row <= in_addr[9:2];
      rmw_slot <= in_addr[1:0];
    end
  end

  always_comb begin
    read_macro = '0;
    write_macro = '0;
    sweep_macros = '0;
    read_macro[{in_addr[9:8], in_addr[1]}] = 1'b1;
    write_macro[{rmw_row[7:6], rmw_slot[1]}] = 1'b1;
    sweep_macros[{sweep_count[7:6], 1'b0}] = 1'b1;
    sweep_macros[{sweep_count[7:6], 1'b1}] = 1'b1;
  end

  always_comb begin
    rule_op_valid = sweep_active | accept_rule_write | rmw_pending;
    rule_op_write = sweep_active | rmw_pending;
    rule_write_back = rmw_pending;
    if (sweep_active) begin
      rule_op_row = sweep_count;
      rule_op_enable = sweep_macros;
    end else if (rmw_pending) begin
      rule_op_row = rmw_row;
      rule_op_enable = write_macro;
    end else begin
      rule_op_row = in_addr[9:2];
      rule_op_enable = read_macro;
    end
  end

  // Loaded at the write edge, so it holds through the cycle of the write
  always_ff @(posedge clk) begin
    if (sweep_active) begin
      merge_new <= 2'b11;
    end else begin
      merge_new <= {rmw_slot[0], ~rmw_slot[0]};
    end
  end

  // Loaded with empty slots during reset for the sweep
  logic rule_data_clock;
  logic rule_data_load;

  assign rule_data_load = reset | accept_rule_write;

  clock_gate u_rule_data_gate (
    .clk(clk),
    .enable(rule_data_load),
    .scan_en(scan_en),
    .gated_clk(rule_data_clock)
  );

  always_ff @(posedge rule_data_clock) begin
    new_rule <= reset ? EMPTY_RULE : in_data;
  end

  // ORDER CHECKS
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
      assert (!(accept_rule_write && rmw_pending))
        else $error("rule writes closer than the read-modify-write");
    end
  end

endmodule
