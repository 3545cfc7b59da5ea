// Wrapper of the 256-word by 64-bit single-port SRAM macro.
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Scan shift must neither read nor write the memory
  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(macro_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
