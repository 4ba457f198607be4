// Negative-base part select
module part_select (
  input  wire [1:0]  bank,
  input  wire [15:0] field,
  output wire [63:0] placed
);

  wire [33:0] offset;
  wire [15:0] source;

  // place the field at 16 times the bank, in the form that Yosys writes
  assign offset = - { bank, 4'h0 };
  assign source = field;
  assign placed = source[$signed(offset) +: 64];

endmodule
