// Overwrite model of the 64x256 SRAM macro for RTL and netlist simulation.
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [255:0] rd_out;
  input  wire [5:0]   addr_in;
  input  wire         we_in;
  input  wire [255:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [255:0] mem [0:63];

  // An unknown enable, write or address spoils what it may have written
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 256'bx;
    end else begin
      for (int word = 0; word < 64; word++) begin
        mem[word] <= 256'bx;
      end
      rd_out <= 256'bx;
    end
  end

endmodule
