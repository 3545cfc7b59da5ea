// Current epoch and the number of keys of each epoch still in flight.
module epoch_tracker #(
  parameter int CONTEXTS = sukhona_pkg::CONTEXTS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic key_issue,     // a key is dispatched with the current epoch
  input  logic swap,          // a swap write is broadcast
  input  logic result_done,   // a lookup result leaves its merge queue
  input  logic result_epoch,
  output logic epoch,
  output logic previous_drained
);

  localparam int COUNT_W = $clog2(sukhona_pkg::WALKERS * CONTEXTS + 1);

  logic [1:0][COUNT_W-1:0] in_flight;
  logic [1:0]              count_up;
  logic [1:0]              count_down;

  assign count_up[0] = key_issue && !epoch;
  assign count_up[1] = key_issue && epoch;
  assign count_down[0] = result_done && !result_epoch;
  assign count_down[1] = result_done && result_epoch;

  assign previous_drained = in_flight[!epoch] == '0;

  // EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (swap) begin
      epoch <= !epoch;
    end
  end

  // IN-FLIGHT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (count_up[e] && !count_down[e]) begin
          in_flight[e] <= in_flight[e] + 1'b1;
        end else if (count_down[e] && !count_up[e]) begin
          in_flight[e] <= in_flight[e] - 1'b1;
        end
      end
    end
  end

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
      assert (!(count_up[0] && !count_down[0] && in_flight[0] == '1));
      assert (!(count_down[0] && !count_up[0] && in_flight[0] == '0));
      assert (!(count_up[1] && !count_down[1] && in_flight[1] == '1));
      assert (!(count_down[1] && !count_up[1] && in_flight[1] == '0));
    end
  end

endmodule
