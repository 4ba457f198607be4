// Made-up slice: a two-level clock tree, four flops and one SRAM on its own branch
module hiz_slice (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_leaf0;
  wire clk_leaf1;
  wire clk_sram;
  wire n0;
  wire n1;
  wire n2;

  BUFx4_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_clk_leaf0 (.A(clk_root), .Y(clk_leaf0));
  BUFx2_ASAP7_75t_R u_clk_leaf1 (.A(clk_root), .Y(clk_leaf1));
  BUFx8_ASAP7_75t_R u_clk_sram (.A(clk_root), .Y(clk_sram));
  DFFHQNx1_ASAP7_75t_R u_reg0 (.CLK(clk_leaf0), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R u_reg1 (.CLK(clk_leaf0), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_R u_reg2 (.CLK(clk_leaf1), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R u_reg3 (.CLK(clk_leaf1), .D(n2), .QN(q));
  fakeram_256x128 u_ram (.clk(clk_sram));
endmodule
