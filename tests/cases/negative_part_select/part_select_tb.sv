// Negative-base part select harness
module part_select_tb;

  logic [1:0]  bank;
  logic [15:0] field;
  logic [63:0] placed;
  int          wrong;

  part_select dut (
    .bank   (bank),
    .field  (field),
    .placed (placed)
  );

  initial begin
    field = 16'h5A3C;
    wrong = 0;

    // check the field at each bank, the bits around it are don't care
    for (int index = 0; index < 4; index++) begin
      bank = index[1:0];
      #1;
      $display("part_select: bank %0d, bits %0d:%0d read %h, expected %h, word %h",
               index, 16 * index + 15, 16 * index, placed[16*index +: 16], field, placed);
      if (placed[16*index +: 16] !== field) begin
        wrong++;
      end
    end

    if (wrong == 0) begin
      $display("part_select: PASS");
    end else begin
      $display("part_select: FAIL, %0d of 4 banks read wrong", wrong);
    end
    $finish;
  end

endmodule
