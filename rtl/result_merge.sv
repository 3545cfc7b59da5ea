// Per-walker result queues and the response queue merged onto the tx register.
module result_merge
  import sukhona_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // WALKER RESULTS
  input  logic [WALKERS-1:0]           result_valid,
  input  logic [WALKERS-1:0][TX_W-1:0] result_data,

  // DECODER RESPONSES
  input  logic                         response_valid,
  input  logic [15:0]                  response_word,  // sequence, status, opcode
  output logic                         response_pop,

  // CREDITS AND EPOCH COUNTS
  output logic [WALKERS-1:0]           credit_return,
  output logic                         result_done,    // a lookup result leaves its queue
  output logic                         result_epoch,

  // TX
  output logic                         tx_valid,
  input  logic                         tx_ready,
  output logic [TX_W-1:0]              tx_data
);

  // Each queue entry keeps only the fields that its kind uses. A read keeps
  // tag bits 11:0 and its data, a lookup keeps the whole tag, hit, error,
  // epoch and rule index, with the upper tag bits in the unused data bits.
  // Every queue formats its own head, so the tx word is chosen only after
  // arbitration.
  localparam int ENTRY_W = 45;
  localparam int ENTRY_READ = 44;
  localparam int ENTRY_EPOCH = 10;

  // WALKER QUEUES
  logic [WALKERS-1:0]              queue_valid;
  logic [WALKERS-1:0][ENTRY_W-1:0] queue_entry;
  logic [WALKERS-1:0][ENTRY_W-1:0] queue_head;
  logic [WALKERS-1:0][TX_W-1:0]    queue_word;
  logic [WALKERS-1:0]              queue_full;
  logic [WALKERS-1:0]              queue_pop;

  for (genvar w = 0; w < WALKERS; w++) begin : g_queue
    logic        is_read;
    logic [16:0] low_bits;

    assign is_read = result_data[w][44];
    assign low_bits = is_read ? result_data[w][16:0]
                              : {result_data[w][63:60], result_data[w][47:45], result_data[w][41:32]};
    assign queue_entry[w] = {is_read, result_data[w][59:48], result_data[w][31:17], low_bits};

    sync_fifo #(
      .WIDTH(ENTRY_W),
      .DEPTH(CONTEXTS)
    ) u_queue (
      .clk,
      .rst_n,
      .push(result_valid[w]),
      .push_data(queue_entry[w]),
      .pop(queue_pop[w]),
      .head_valid(queue_valid[w]),
      .head_data(queue_head[w]),
      .full(queue_full[w])
    );

    assign queue_word[w] = queue_head[w][ENTRY_READ]
      ? {CONFIG_TAG, queue_head[w][39:32], STATUS_DONE, queue_head[w][43:40], queue_head[w][31:0]}
      : {queue_head[w][16:13], queue_head[w][43:32], queue_head[w][12:10], 3'(w), 32'h0, queue_head[w][9:0]};
  end

  // ARBITRATION
  // Decoder responses go ahead of every walker queue, so a write response
  // leaves before any result that reached its queue later. Walkers share
  // the remaining slots round robin.
  logic               tx_room;
  logic [WALKERS-1:0] walker_grant;
  logic               walker_turn;

  assign walker_turn = !response_valid && queue_valid != '0;
  assign response_pop = response_valid && tx_room;
  assign queue_pop = walker_grant & {WALKERS{walker_turn && tx_room}};

  round_robin_arbiter #(
    .WIDTH(WALKERS)
  ) u_merge_arbiter (
    .clk,
    .rst_n,
    .request(queue_valid),
    .advance(walker_turn && tx_room),
    .grant(walker_grant)
  );

  // SELECTED WORD
  logic [TX_W-1:0] walker_word;
  logic            entry_read;
  logic            entry_epoch;

  always_comb begin
    walker_word = '0;
    entry_read = 1'b0;
    entry_epoch = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (walker_grant[w]) begin
        walker_word = walker_word | queue_word[w];
        entry_read = entry_read | queue_head[w][ENTRY_READ];
        entry_epoch = entry_epoch | queue_head[w][ENTRY_EPOCH];
      end
    end
  end

  // RETURNS
  // Credits and epoch counts are given back one edge after the pop, which
  // takes the queue read mux off the counter paths. A late return only
  // delays a dispatch or a swap by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      result_done <= 1'b0;
    end else begin
      credit_return <= queue_pop;
      result_done <= walker_turn && tx_room && !entry_read;
    end
  end

  always_ff @(posedge clk) begin
    result_epoch <= entry_epoch;
  end

  // OUTPUT WORD
  logic [TX_W-1:0] word;

  assign word = response_valid ? {CONFIG_TAG, response_word, 32'h0} : walker_word;

  // TX REGISTER
  skid_buffer #(
    .WIDTH(TX_W)
  ) u_tx_buffer (
    .clk,
    .rst_n,
    .in_valid(response_valid || walker_turn),
    .in_ready(tx_room),
    .in_data(word),
    .out_valid(tx_valid),
    .out_ready(tx_ready),
    .out_data(tx_data)
  );

  // CHECKS
  // The checks wait for the first reset, because from an unknown start the
  // reset register can read inactive before any reset has acted.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int w = 0; w < WALKERS; w++) begin
        assert (!(result_valid[w] && queue_full[w]));
        assert (!(result_valid[w] && result_data[w][43:42] != 2'b00));
      end
    end
  end

endmodule
