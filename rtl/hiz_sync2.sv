// Two-flop level synchronizer
module hiz_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
