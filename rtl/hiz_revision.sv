// Metal-programmable revision
module hiz_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // Place both tie cells for every bit, whatever its value, so that a later
  // revision can move a bit to the other cell with a change in metal alone.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high[index])
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low[index])
    );

    if (VALUE[index]) begin : g_one
      assign revision[index] = high[index];
    end else begin : g_zero
      assign revision[index] = low[index];
    end
  end

endmodule
