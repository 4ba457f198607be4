// Block depth evaluator
module hiz_plane_eval
  import hiz_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   offered,
  input  logic                   start,
  input  logic [1:0]             slice_index,
  input  logic [QX_WIDTH-1:0]    qx,
  input  logic [QY_WIDTH-1:0]    qy,
  input  logic                   dir,
  input  logic [PLANE_WIDTH-1:0] zc,
  input  logic [PLANE_WIDTH-1:0] zx,
  input  logic [PLANE_WIDTH-1:0] zy,
  input  logic [DEPTH_WIDTH-1:0] zmin,
  input  logic [DEPTH_WIDTH-1:0] zmax,

  output logic [DEPTH_WIDTH-1:0] depth
);

  // 44 bits hold zc + 2048 zx + 1024 zy plus the rounding offset, with sign
  localparam int SUM_WIDTH = 44;
  localparam int FRACTION = 16;
  localparam int INTEGER_WIDTH = SUM_WIDTH - FRACTION;

  logic                          multiply_valid;
  logic                          add_valid;
  logic                          multiply_clk;
  logic                          add_clk;
  logic                          round_clk;

  logic [QX_WIDTH:0]             column;
  logic [QY_WIDTH:0]             row;
  logic signed [PLANE_WIDTH+QX_WIDTH+1:0] product_x;
  logic signed [PLANE_WIDTH+QY_WIDTH+1:0] product_y;

  logic signed [PLANE_WIDTH+QX_WIDTH+1:0] product_x_q;
  logic signed [PLANE_WIDTH+QY_WIDTH+1:0] product_y_q;
  logic signed [PLANE_WIDTH-1:0] step_x_q;
  logic signed [PLANE_WIDTH-1:0] step_y_q;
  logic signed [PLANE_WIDTH-1:0] zc_q;
  logic                          dir_q;
  logic [DEPTH_WIDTH-1:0]        zmin_q;
  logic [DEPTH_WIDTH-1:0]        zmax_q;

  logic signed [SUM_WIDTH-1:0]   sum;
  logic signed [INTEGER_WIDTH-1:0] whole_q;
  logic [DEPTH_WIDTH-1:0]        zmin_add_q;
  logic [DEPTH_WIDTH-1:0]        zmax_add_q;

  logic                          above;
  logic                          below;
  logic [DEPTH_WIDTH-1:0]        depth_q;

  // stage valids for the clock gates
  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      multiply_valid <= start;
      add_valid <= multiply_valid;
    end
  end

  // multiply at the block's first corner
  assign column = {qx, slice_index[0]};
  assign row = {qy, slice_index[1]};
  assign product_x = $signed(zx) * $signed({1'b0, column});
  assign product_y = $signed(zy) * $signed({1'b0, row});

  // load on every update offered, taken or not, to keep the gate enable early
  hiz_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (offered),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    product_x_q <= product_x;
    product_y_q <= product_y;
    step_x_q <= zx[PLANE_WIDTH-1] == dir ? $signed(zx) : '0;
    step_y_q <= zy[PLANE_WIDTH-1] == dir ? $signed(zy) : '0;
    zc_q <= zc;
    dir_q <= dir;
    zmin_q <= zmin;
    zmax_q <= zmax;
  end

  // Add, stepping 8 pixels to the far corner where the plane rises in x or
  // y for less, or falls for greater. 0xFFFF of fraction for less makes the
  // floor round up.
  assign sum = SUM_WIDTH'(zc_q)
             + (SUM_WIDTH'(product_x_q) <<< 3)
             + (SUM_WIDTH'(product_y_q) <<< 3)
             + (SUM_WIDTH'(step_x_q) <<< 3)
             + (SUM_WIDTH'(step_y_q) <<< 3)
             + SUM_WIDTH'({FRACTION{dir_q == DIR_LESS}});

  hiz_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    whole_q <= sum[SUM_WIDTH-1:FRACTION];
    zmin_add_q <= zmin_q;
    zmax_add_q <= zmax_q;
  end

  // clamp to the depth range
  assign above = whole_q > $signed(INTEGER_WIDTH'(zmax_add_q));
  assign below = whole_q < $signed(INTEGER_WIDTH'(zmin_add_q));

  hiz_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (above) begin
      depth_q <= zmax_add_q;
    end else if (below) begin
      depth_q <= zmin_add_q;
    end else begin
      depth_q <= whole_q[DEPTH_WIDTH-1:0];
    end
  end

  assign depth = depth_q;

endmodule
