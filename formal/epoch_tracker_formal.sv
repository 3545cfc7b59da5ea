// Credit-limited surroundings for the epoch tracker at twelve contexts.
module epoch_tracker_formal (
  input logic clk,
  input logic key_issue,
  input logic read_issue,
  input logic swap,
  input logic key_done,
  input logic done_epoch,
  input logic read_done
);

  localparam int CONTEXTS = 12;
  localparam int CREDITS = sukhona_pkg::WALKERS * CONTEXTS;

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // TRACKER
  logic epoch;
  logic previous_drained;

  epoch_tracker #(
    .CONTEXTS(CONTEXTS)
  ) u_epoch_tracker (
    .clk,
    .rst_n(started),
    .key_issue,
    .swap,
    .result_done(key_done),
    .result_epoch(done_epoch),
    .epoch,
    .previous_drained
  );

  // OUTSTANDING WORK
  // Keys of each epoch and reads that hold a credit. A credit that comes
  // back is free from the next cycle, as in the dispatcher.
  logic [7:0] keys_open [2];
  logic [7:0] reads_open;
  logic [9:0] credits_used;

  assign credits_used = 10'(keys_open[0]) + 10'(keys_open[1]) + 10'(reads_open);

  always_ff @(posedge clk) begin
    if (!started) begin
      keys_open[0] <= '0;
      keys_open[1] <= '0;
      reads_open <= '0;
    end else begin
      keys_open[0] <= keys_open[0] + 8'(key_issue && !epoch) - 8'(key_done && !done_epoch);
      keys_open[1] <= keys_open[1] + 8'(key_issue && epoch) - 8'(key_done && done_epoch);
      reads_open <= reads_open + 8'(read_issue) - 8'(read_done);
    end
  end

  // ENVIRONMENT
  // One dispatch and one merge pop per cycle, a dispatch only with a free
  // credit, a pop only of work in flight. A swap is a write, so no key goes
  // with it. Its wait is left free, which covers more orders.
  always_comb begin
    if (started) begin
      assume (!(key_issue && read_issue));
      assume (!(key_issue && swap));
      assume (!(read_issue && swap));
      assume (!((key_issue || read_issue) && credits_used == 10'(CREDITS)));
      assume (!(key_done && read_done));
      assume (!(key_done && keys_open[done_epoch] == '0));
      assume (!(read_done && reads_open == '0));
    end
  end

  // PROPERTIES
  // The tracker's counts must equal the keys outstanding, which credits
  // bound. The first two lines make the proof inductive.
  always_comb begin
    if (started) begin
      assert (credits_used <= 10'(CREDITS));
      assert (8'(u_epoch_tracker.in_flight[0]) == keys_open[0] && 8'(u_epoch_tracker.in_flight[1]) == keys_open[1]);
      assert (previous_drained == (keys_open[!epoch] == '0));
      cover (keys_open[0] == 8'(CREDITS));
    end
  end

endmodule
