// Reset synchronizer
module hiz_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Take the reset pin straight through in test mode so that the tester
  // controls reset directly and these flops can stay off the scan chains.
  // The OR form keeps rst_n off the functional path: stage2 is already low
  // whenever rst_n is low.
  assign rst_sync_n = stage2 | (scan_mode & rst_n);

endmodule
