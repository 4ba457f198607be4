// Made-up block with too many SLVT cells and hold buffers
module cell_mix (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire a_late;
  wire a_later;
  wire a_latest;
  wire both;
  wire both_n;
  wire q_n;

  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(a_late));
  BUFx2_ASAP7_75t_R hold2 (.A(a_late), .Y(a_later));
  BUFx2_ASAP7_75t_L hold3 (.A(a_later), .Y(a_latest));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a_latest), .B(b), .Y(both_n));
  INVx1_ASAP7_75t_SL u_inv (.A(both_n), .Y(both));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(both), .QN(q_n));
  INVx1_ASAP7_75t_SL u_out (.A(q_n), .Y(y));
endmodule
