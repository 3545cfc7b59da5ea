// Spine registers between the south logic and the row 3 walkers.
module spine_stage
  import sukhona_pkg::*;
(
  input  logic                   clk,

  // RESET
  input  logic                   reset_in_n,
  output logic                   reset_out_n,

  // DOWNSTREAM BUS
  input  logic [1:0]             req_valid_in,
  input  logic [2:0]             req_kind_in,
  input  logic [9:0]             req_addr_in,
  input  logic [1:0]             req_word_in,
  input  logic                   req_epoch_in,
  input  logic [TAG_W-1:0]       req_tag_in,
  input  logic [RX_W-1:0]        req_data_in,
  output logic [1:0]             req_valid_out,
  output logic [2:0]             req_kind_out,
  output logic [9:0]             req_addr_out,
  output logic [1:0]             req_word_out,
  output logic                   req_epoch_out,
  output logic [TAG_W-1:0]       req_tag_out,
  output logic [RX_W-1:0]        req_data_out,

  // UPSTREAM RESULTS
  input  logic [1:0]             resp_valid_in,
  input  logic [1:0][TX_W-1:0]   resp_data_in,
  input  logic [1:0]             init_done_in,
  output logic [1:0]             resp_valid_out,
  output logic [1:0][TX_W-1:0]   resp_data_out,
  output logic [1:0]             init_done_out
);

  // Valids and the reset need no reset of their own, since the dispatch
  // register and the walkers are cleared a cycle ahead of them.
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
    req_valid_out <= req_valid_in;
    resp_valid_out <= resp_valid_in;
    init_done_out <= init_done_in;
  end

  // DOWNSTREAM PAYLOAD
  always_ff @(posedge clk) begin
    if (req_valid_in != '0) begin
      req_kind_out <= req_kind_in;
      req_addr_out <= req_addr_in;
      req_word_out <= req_word_in;
      req_epoch_out <= req_epoch_in;
      req_tag_out <= req_tag_in;
      req_data_out <= req_data_in;
    end
  end

  // UPSTREAM PAYLOAD
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (resp_valid_in[w]) begin
        resp_data_out[w] <= resp_data_in[w];
      end
    end
  end

endmodule
