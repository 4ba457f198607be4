// Made-up top: a trunk and four branches to the slices, and two top flops
module hiz (clk, d, q);
  input clk;
  input d;
  output q;

  wire trunk;
  wire top_clk_early;
  wire top_clk;
  wire slice_clk0;
  wire slice_clk1;
  wire slice_clk2;
  wire slice_clk3;
  wire launch_q;
  wire back0;

  BUFx4_ASAP7_75t_R u_clk_trunk (.A(clk), .Y(trunk));
  BUFx2_ASAP7_75t_R u_clk_branch0 (.A(trunk), .Y(slice_clk0));
  BUFx2_ASAP7_75t_R u_clk_branch1 (.A(trunk), .Y(slice_clk1));
  BUFx2_ASAP7_75t_R u_clk_branch2 (.A(trunk), .Y(slice_clk2));
  BUFx2_ASAP7_75t_R u_clk_branch3 (.A(trunk), .Y(slice_clk3));
  BUFx2_ASAP7_75t_R u_clk_top (.A(trunk), .Y(top_clk_early));
  HB1xp67_ASAP7_75t_R u_clk_top_delay (.A(top_clk_early), .Y(top_clk));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(top_clk), .D(d), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(top_clk), .D(back0), .QN(q));
  hiz_slice u_slice0 (.clk(slice_clk0), .d(launch_q), .q(back0));
  hiz_slice u_slice1 (.clk(slice_clk1), .d(launch_q), .q());
  hiz_slice u_slice2 (.clk(slice_clk2), .d(launch_q), .q());
  hiz_slice u_slice3 (.clk(slice_clk3), .d(launch_q), .q());
endmodule
