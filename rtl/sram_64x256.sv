// Wrapper of the 64-word by 256-bit single-port SRAM macro.
module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Scan shift must neither read nor write the memory
  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(macro_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
