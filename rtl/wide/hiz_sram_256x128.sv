// Depth bank macro wrapper, two half-width macros
module hiz_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Low half of the word
  fakeram_256x64 u_macro_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  // High half of the word
  fakeram_256x64 u_macro_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
