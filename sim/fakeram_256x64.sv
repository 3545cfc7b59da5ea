// Overwrite model of the 256x64 SRAM macro for RTL and netlist simulation.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [63:0] rd_out;
  input  wire [7:0]  addr_in;
  input  wire        we_in;
  input  wire [63:0] wd_in;
  input  wire        clk;
  input  wire        ce_in;

  reg [63:0] mem [0:255];

  // An unknown enable, write or address spoils what it may have written
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 64'bx;
      end
      rd_out <= 64'bx;
    end
  end

endmodule
