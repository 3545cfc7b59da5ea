// Sukhona-FC top: rx decode, dispatch, six walkers, epoch tracking and the result merge.
module sukhona_fc
  import sukhona_pkg::*;
(
  input  logic            scan_en,
  input  logic [11:0]     scan_in,
  input  logic            rst_n,
  input  logic            rx_valid,
  input  logic [RX_W-1:0] rx_data,
  output logic            rx_ready,
  input  logic            clk,
  input  logic            tx_ready,
  output logic            tx_valid,
  output logic [TX_W-1:0] tx_data,
  output logic [11:0]     scan_out
);

  // RESET PIPELINE
  // Two registers sample rst_n: one resets the top's units and one gates
  // rx_ready and tx_valid alone, so the ports see a light load. The walkers
  // get the reset one and two registers later, in step with the downstream
  // bus.
  logic reset_south_n;
  logic reset_port_n;
  logic reset_near_n;  // rows 1 and 2
  logic reset_far_n;   // row 3

  always_ff @(posedge clk) begin
    reset_south_n <= rst_n;
    reset_port_n <= rst_n;
    reset_near_n <= reset_south_n;
  end

  // START AFTER THE SWEEP
  logic [WALKERS-1:0] walker_init_done;
  logic [1:0]         init_done_far;
  logic [WALKERS-1:0] init_done;
  logic               running;

  always_ff @(posedge clk) begin
    init_done <= {init_done_far, walker_init_done[3:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_south_n) begin
      running <= 1'b0;
    end else begin
      running <= init_done == '1;
    end
  end

  // PORT HANDSHAKES
  logic rx_room;
  logic merge_tx_valid;

  assign rx_ready = rx_room && running && reset_port_n;
  assign tx_valid = merge_tx_valid && reset_port_n;

  // CONFIGURATION DECODER
  logic               key_credit;
  logic [WALKERS-1:0] walker_credit;
  logic               issue_key;
  logic               issue_read;
  logic               issue_write;
  logic [2:0]         read_walker;
  logic [2:0]         issue_kind;
  logic [9:0]         issue_address;
  logic [1:0]         issue_word;
  logic [TAG_W-1:0]   issue_tag;
  logic [RX_W-1:0]    issue_data;
  logic               previous_drained;
  logic               swap;
  logic               response_valid;
  logic [15:0]        response_word;
  logic               response_pop;

  config_decoder u_config_decoder (
    .clk,
    .rst_n(reset_south_n),
    .rx_take(rx_valid && rx_ready),
    .rx_data,
    .rx_room,
    .key_credit,
    .walker_credit,
    .issue_key,
    .issue_read,
    .issue_write,
    .read_walker,
    .issue_kind,
    .issue_address,
    .issue_word,
    .issue_tag,
    .issue_data,
    .previous_drained,
    .swap,
    .response_valid,
    .response_word,
    .response_pop
  );

  // EPOCH TRACKER
  logic epoch;
  logic result_done;
  logic result_epoch;

  epoch_tracker u_epoch_tracker (
    .clk,
    .rst_n(reset_south_n),
    .key_issue(issue_key),
    .swap,
    .result_done,
    .result_epoch,
    .epoch,
    .previous_drained
  );

  // DISPATCHER
  logic [WALKERS-1:0] credit_return;
  logic [WALKERS-1:0] req_valid;
  logic [2:0]         req_kind;
  logic [9:0]         req_addr;
  logic [1:0]         req_word;
  logic               req_epoch;
  logic [TAG_W-1:0]   req_tag;
  logic [RX_W-1:0]    req_data;

  dispatcher u_dispatcher (
    .clk,
    .rst_n(reset_south_n),
    .issue_key,
    .issue_read,
    .issue_write,
    .read_walker,
    .issue_kind,
    .issue_address,
    .issue_word,
    .issue_epoch(epoch),
    .issue_tag,
    .issue_data,
    .key_credit,
    .walker_credit,
    .credit_return,
    .req_valid,
    .req_kind,
    .req_addr,
    .req_word,
    .req_epoch,
    .req_tag,
    .req_data
  );

  // SPINE STAGE FOR ROW 3
  logic [1:0]                   far_valid;
  logic [2:0]                   far_kind;
  logic [9:0]                   far_addr;
  logic [1:0]                   far_word;
  logic                         far_epoch;
  logic [TAG_W-1:0]             far_tag;
  logic [RX_W-1:0]              far_data;
  logic [WALKERS-1:0]           walker_resp_valid;
  logic [WALKERS-1:0][TX_W-1:0] walker_resp_data;
  logic [WALKERS-1:0]           result_valid;
  logic [WALKERS-1:0][TX_W-1:0] result_data;

  spine_stage u_spine_stage (
    .clk,
    .reset_in_n(reset_near_n),
    .reset_out_n(reset_far_n),
    .req_valid_in(req_valid[5:4]),
    .req_kind_in(req_kind),
    .req_addr_in(req_addr),
    .req_word_in(req_word),
    .req_epoch_in(req_epoch),
    .req_tag_in(req_tag),
    .req_data_in(req_data),
    .req_valid_out(far_valid),
    .req_kind_out(far_kind),
    .req_addr_out(far_addr),
    .req_word_out(far_word),
    .req_epoch_out(far_epoch),
    .req_tag_out(far_tag),
    .req_data_out(far_data),
    .resp_valid_in(walker_resp_valid[5:4]),
    .resp_data_in(walker_resp_data[5:4]),
    .init_done_in(walker_init_done[5:4]),
    .resp_valid_out(result_valid[5:4]),
    .resp_data_out(result_data[5:4]),
    .init_done_out(init_done_far)
  );

  assign result_valid[3:0] = walker_resp_valid[3:0];
  assign result_data[3:0] = walker_resp_data[3:0];

  // RESULT MERGE
  result_merge u_result_merge (
    .clk,
    .rst_n(reset_south_n),
    .result_valid,
    .result_data,
    .response_valid,
    .response_word,
    .response_pop,
    .credit_return,
    .result_done,
    .result_epoch,
    .tx_valid(merge_tx_valid),
    .tx_ready,
    .tx_data
  );

  // WALKERS
  // Walker w carries top chains 2w and 2w+1, each through two of its own
  // chains.
  logic [WALKERS-1:0][3:0] walker_scan_in;
  logic [WALKERS-1:0][3:0] walker_scan_out;

  for (genvar w = 0; w < WALKERS; w++) begin : g_scan
    assign walker_scan_in[w] = {walker_scan_out[w][2], scan_in[2*w+1], walker_scan_out[w][0], scan_in[2*w]};
    assign scan_out[2*w] = walker_scan_out[w][1];
    assign scan_out[2*w+1] = walker_scan_out[w][3];
  end

  // Rows 1 and 2 take the dispatch register directly.
  walker u_walker0 (
    .clk,
    .rst_n(reset_near_n),
    .req_valid(req_valid[0]),
    .req_kind(req_kind),
    .req_addr(req_addr),
    .req_word(req_word),
    .req_epoch(req_epoch),
    .req_tag(req_tag),
    .req_data(req_data),
    .resp_valid(walker_resp_valid[0]),
    .resp_data(walker_resp_data[0]),
    .resp_init_done(walker_init_done[0]),
    .scan_en,
    .scan_in(walker_scan_in[0]),
    .scan_out(walker_scan_out[0])
  );

  walker u_walker1 (
    .clk,
    .rst_n(reset_near_n),
    .req_valid(req_valid[1]),
    .req_kind(req_kind),
    .req_addr(req_addr),
    .req_word(req_word),
    .req_epoch(req_epoch),
    .req_tag(req_tag),
    .req_data(req_data),
    .resp_valid(walker_resp_valid[1]),
    .resp_data(walker_resp_data[1]),
    .resp_init_done(walker_init_done[1]),
    .scan_en,
    .scan_in(walker_scan_in[1]),
    .scan_out(walker_scan_out[1])
  );

  walker u_walker2 (
    .clk,
    .rst_n(reset_near_n),
    .req_valid(req_valid[2]),
    .req_kind(req_kind),
    .req_addr(req_addr),
    .req_word(req_word),
    .req_epoch(req_epoch),
    .req_tag(req_tag),
    .req_data(req_data),
    .resp_valid(walker_resp_valid[2]),
    .resp_data(walker_resp_data[2]),
    .resp_init_done(walker_init_done[2]),
    .scan_en,
    .scan_in(walker_scan_in[2]),
    .scan_out(walker_scan_out[2])
  );

  walker u_walker3 (
    .clk,
    .rst_n(reset_near_n),
    .req_valid(req_valid[3]),
    .req_kind(req_kind),
    .req_addr(req_addr),
    .req_word(req_word),
    .req_epoch(req_epoch),
    .req_tag(req_tag),
    .req_data(req_data),
    .resp_valid(walker_resp_valid[3]),
    .resp_data(walker_resp_data[3]),
    .resp_init_done(walker_init_done[3]),
    .scan_en,
    .scan_in(walker_scan_in[3]),
    .scan_out(walker_scan_out[3])
  );

  // Row 3 takes the spine registers.
  walker u_walker4 (
    .clk,
    .rst_n(reset_far_n),
    .req_valid(far_valid[0]),
    .req_kind(far_kind),
    .req_addr(far_addr),
    .req_word(far_word),
    .req_epoch(far_epoch),
    .req_tag(far_tag),
    .req_data(far_data),
    .resp_valid(walker_resp_valid[4]),
    .resp_data(walker_resp_data[4]),
    .resp_init_done(walker_init_done[4]),
    .scan_en,
    .scan_in(walker_scan_in[4]),
    .scan_out(walker_scan_out[4])
  );

  walker u_walker5 (
    .clk,
    .rst_n(reset_far_n),
    .req_valid(far_valid[1]),
    .req_kind(far_kind),
    .req_addr(far_addr),
    .req_word(far_word),
    .req_epoch(far_epoch),
    .req_tag(far_tag),
    .req_data(far_data),
    .resp_valid(walker_resp_valid[5]),
    .resp_data(walker_resp_data[5]),
    .resp_init_done(walker_init_done[5]),
    .scan_en,
    .scan_in(walker_scan_in[5]),
    .scan_out(walker_scan_out[5])
  );

endmodule
