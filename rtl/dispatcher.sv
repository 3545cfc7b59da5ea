// Walker credits, the key round robin and the dispatch register.
module dispatcher
  import sukhona_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ISSUE FROM THE DECODER
  input  logic                   issue_key,
  input  logic                   issue_read,
  input  logic                   issue_write,
  input  logic [2:0]             read_walker,
  input  logic [2:0]             issue_kind,
  input  logic [9:0]             issue_address,
  input  logic [1:0]             issue_word,
  input  logic                   issue_epoch,
  input  logic [TAG_W-1:0]       issue_tag,
  input  logic [RX_W-1:0]        issue_data,
  output logic                   key_credit,     // some walker has a free context
  output logic [WALKERS-1:0]     walker_credit,

  // CREDITS BACK FROM THE MERGE
  input  logic [WALKERS-1:0]     credit_return,

  // DOWNSTREAM BUS
  output logic [WALKERS-1:0]     req_valid,
  output logic [2:0]             req_kind,
  output logic [9:0]             req_addr,
  output logic [1:0]             req_word,
  output logic                   req_epoch,
  output logic [TAG_W-1:0]       req_tag,
  output logic [RX_W-1:0]        req_data
);

  logic [WALKERS-1:0][CREDIT_W-1:0] credit;
  logic [WALKERS-1:0]               key_grant;
  logic [WALKERS-1:0]               credit_take;

  // FREE CONTEXTS
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_credit[w] = credit[w] != '0;
    end
  end

  assign key_credit = walker_credit != '0;

  round_robin_arbiter #(
    .WIDTH(WALKERS)
  ) u_key_arbiter (
    .clk,
    .rst_n,
    .request(walker_credit),
    .advance(issue_key),
    .grant(key_grant)
  );

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      credit_take[w] = (issue_key && key_grant[w]) || (issue_read && read_walker == 3'(w));
    end
  end

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WALKERS; w++) begin
        credit[w] <= CREDIT_W'(CONTEXTS);
      end
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        if (credit_return[w] && !credit_take[w]) begin
          credit[w] <= credit[w] + 1'b1;
        end else if (credit_take[w] && !credit_return[w]) begin
          credit[w] <= credit[w] - 1'b1;
        end
      end
    end
  end

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= credit_take | {WALKERS{issue_write}};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_key || issue_read || issue_write) begin
      req_kind <= issue_kind;
      req_addr <= issue_address;
      req_word <= issue_word;
      req_epoch <= issue_epoch;
      req_tag <= issue_tag;
      req_data <= issue_data;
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
      for (int w = 0; w < WALKERS; w++) begin
        assert (!(credit_return[w] && credit[w] == CREDIT_W'(CONTEXTS)));
        assert (!(credit_take[w] && credit[w] == '0));
      end
    end
  end

endmodule
