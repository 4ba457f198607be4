// SRAM models for simulation

// The kit's behavioural models OR each written word into the old one, so a
// second write to a word keeps the bits of the first. These models store the
// written word. A read returns the word before a write in the same cycle, and
// an unknown address or write enable spoils the whole array, as in the kit.
module hiz_sram_model #(parameter int BITS = 128, parameter int WORDS = 256, parameter int ADDR_BITS = 8) (
  output reg [BITS-1:0]     rd_out,
  input  [ADDR_BITS-1:0]    addr_in,
  input                     we_in,
  input  [BITS-1:0]         wd_in,
  input                     clk,
  input                     ce_in
);
  reg [BITS-1:0] mem [0:WORDS-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < WORDS; word++) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  hiz_sram_model #(.BITS(128)) u_array (.*);
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  hiz_sram_model #(.BITS(64)) u_array (.*);
endmodule
