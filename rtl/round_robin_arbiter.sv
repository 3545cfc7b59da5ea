// Round-robin choice among requesters, resuming after the last winner.
module round_robin_arbiter #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,  // the grant is taken at this edge
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;  // requesters above the last winner
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] up_to_grant;

  // LOWEST REQUEST AT OR AFTER THE POINTER
  assign masked = request & after_last;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  // POINTER
  // After the highest requester wins, up_to_grant is all ones and the mask
  // clears, which restarts the search at requester 0.
  assign up_to_grant = (grant << 1) - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance) begin
      after_last <= ~up_to_grant;
    end
  end

endmodule
