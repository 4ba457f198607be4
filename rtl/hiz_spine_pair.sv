// Spine stage beside one slice pair
module hiz_spine_pair
  import hiz_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_in_n,

  input  logic                      in_valid,
  input  logic [1:0]                in_op,
  input  logic [QX_WIDTH-1:0]       in_qx,
  input  logic [QY_WIDTH-1:0]       in_qy,
  input  logic [1:0]                in_full,
  input  logic [1:0]                in_touched,
  input  logic [1:0]                in_return,
  input  logic                      in_first,
  input  logic                      in_dir,
  input  logic [PLANE_WIDTH*3-1:0]  in_plane,
  input  logic [DEPTH_WIDTH-1:0]    in_zmin,
  input  logic [DEPTH_WIDTH-1:0]    in_zmax,

  output logic                      slice_rst_n,
  output logic                      desc_valid,
  output logic [1:0]                desc_op,
  output logic [QX_WIDTH-1:0]       desc_qx,
  output logic [QY_WIDTH-1:0]       desc_qy,
  output logic [1:0]                desc_full,
  output logic [1:0]                desc_touched,
  output logic [1:0]                desc_return,
  output logic                      desc_first,
  output logic                      desc_dir,
  output logic [PLANE_WIDTH-1:0]    desc_zc,
  output logic [PLANE_WIDTH-1:0]    desc_zx,
  output logic [PLANE_WIDTH-1:0]    desc_zy,
  output logic [DEPTH_WIDTH-1:0]    desc_zmin,
  output logic [DEPTH_WIDTH-1:0]    desc_zmax,

  input  logic [1:0]                slice_credit,
  input  logic [1:0]                slice_ready,
  input  logic [1:0]                slice_landed_first,
  input  logic [1:0]                slice_hit,
  input  logic [1:0]                slice_miss,
  input  logic [1:0]                slice_cmd_done,

  output logic [1:0]                credit,
  output logic [1:0]                ready,
  output logic [1:0]                landed_first,
  output logic [1:0]                hit,
  output logic [1:0]                miss,
  output logic [1:0]                cmd_done
);

  // pass on the slice reset
  always_ff @(posedge clk) begin
    slice_rst_n <= reset_in_n;
  end

  // drive both slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_op <= OP_UPDATE;
    end else begin
      desc_valid <= in_valid;
      desc_op <= in_op;
    end
  end

  always_ff @(posedge clk) begin
    desc_qx <= in_qx;
    desc_qy <= in_qy;
    desc_full <= in_full;
    desc_touched <= in_touched;
    desc_return <= in_return;
    desc_first <= in_first;
    desc_dir <= in_dir;
    desc_zc <= in_plane[0 +: PLANE_WIDTH];
    desc_zx <= in_plane[PLANE_WIDTH +: PLANE_WIDTH];
    desc_zy <= in_plane[2 * PLANE_WIDTH +: PLANE_WIDTH];
    desc_zmin <= in_zmin;
    desc_zmax <= in_zmax;
  end

  // register slice status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'b00;
      ready <= 2'b00;
      landed_first <= 2'b00;
      hit <= 2'b00;
      miss <= 2'b00;
      cmd_done <= 2'b00;
    end else begin
      credit <= slice_credit;
      ready <= slice_ready;
      landed_first <= slice_landed_first;
      hit <= slice_hit;
      miss <= slice_miss;
      cmd_done <= slice_cmd_done;
    end
  end

endmodule
