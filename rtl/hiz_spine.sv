// Descriptor spine and slice credits
module hiz_spine
  import hiz_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      quad_valid,
  output logic                      quad_issue,
  input  logic [QX_WIDTH-1:0]       quad_qx,
  input  logic [QY_WIDTH-1:0]       quad_qy,
  input  logic [3:0]                quad_full,
  input  logic [3:0]                quad_touched,
  input  logic                      quad_first,
  input  logic [PLANE_WIDTH*3-1:0]  quad_plane,
  input  logic [DEPTH_WIDTH-1:0]    quad_zmin,
  input  logic [DEPTH_WIDTH-1:0]    quad_zmax,
  input  logic                      quad_dir,

  input  logic                      command_valid,
  output logic                      command_issue,
  input  logic [1:0]                command_op,
  input  logic [QX_WIDTH-1:0]       command_qx,
  input  logic [QY_WIDTH-1:0]       command_qy,
  input  logic [3:0]                command_return,
  input  logic                      command_dir,
  input  logic [DEPTH_WIDTH-1:0]    command_depth,

  output logic [3:0]                slice_rst_n,
  output logic [3:0]                desc_valid,
  output logic [3:0][1:0]           desc_op,
  output logic [3:0][QX_WIDTH-1:0]  desc_qx,
  output logic [3:0][QY_WIDTH-1:0]  desc_qy,
  output logic [3:0]                desc_full,
  output logic [3:0]                desc_touched,
  output logic [3:0]                desc_first,
  output logic [3:0]                desc_dir,
  output logic [3:0][PLANE_WIDTH-1:0] desc_zc,
  output logic [3:0][PLANE_WIDTH-1:0] desc_zx,
  output logic [3:0][PLANE_WIDTH-1:0] desc_zy,
  output logic [3:0][DEPTH_WIDTH-1:0] desc_zmin,
  output logic [3:0][DEPTH_WIDTH-1:0] desc_zmax,
  output logic [3:0]                desc_return,

  input  logic [3:0]                slice_credit,
  input  logic [3:0]                slice_ready,
  input  logic [3:0]                slice_landed_first,
  input  logic [3:0]                slice_hit,
  input  logic [3:0]                slice_miss,
  input  logic [3:0]                slice_cmd_done,

  output logic                      slices_up,
  output logic [3:0]                landed_first,
  output logic [3:0]                hit,
  output logic [3:0]                miss,
  output logic [3:0]                cmd_done
);

  localparam int CREDIT_WIDTH = 4;
  localparam int SETTLE_EDGES = 3;

  logic                           issue;
  logic                           can_issue;
  logic [3:0][CREDIT_WIDTH-1:0]   credits;
  logic [3:0][CREDIT_WIDTH-1:0]   credits_next;
  logic [3:0]                     credit;
  logic [3:0]                     ready;
  logic [1:0]                     settle_count;
  logic                           settled;
  logic [3:0]                     armed;
  logic [3:0]                     landed_view;
  logic [3:0]                     hit_view;
  logic [3:0]                     miss_view;
  logic [3:0]                     done_view;
  logic                           reset_stage_n;

  logic                           stage_valid;
  logic [1:0]                     stage_op;
  logic [QX_WIDTH-1:0]            stage_qx;
  logic [QY_WIDTH-1:0]            stage_qy;
  logic [3:0]                     stage_full;
  logic [3:0]                     stage_touched;
  logic [3:0]                     stage_return;
  logic                           stage_first;
  logic                           stage_dir;
  logic [PLANE_WIDTH*3-1:0]       stage_plane;
  logic [DEPTH_WIDTH-1:0]         stage_zmin;
  logic [DEPTH_WIDTH-1:0]         stage_zmax;

  // Issue needs a credit from every slice, because all four take each
  // descriptor. Quads go first, and commands only come once the walk is
  // empty.
  assign issue = can_issue && (quad_valid || command_valid);
  assign quad_issue = can_issue && quad_valid;
  assign command_issue = can_issue && !quad_valid && command_valid;

  // count the credits
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    assign credits_next[slice] = credits[slice] - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit[slice]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !slices_up) begin
      credits <= {4{CREDIT_WIDTH'(SLICE_FIFO_DEPTH)}};
      can_issue <= 1'b0;
    end else begin
      credits <= credits_next;
      can_issue <= credits_next[0] != '0 && credits_next[1] != '0 && credits_next[2] != '0 && credits_next[3] != '0;
    end
  end

  // The slice reset passes three registers after the top's, so the pair
  // registers sample the slices' old status for two edges after the top's
  // reset, however short the reset was. Take a ready seen low as the reset's
  // only from the third edge on, and trust it high only after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'(SETTLE_EDGES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 4'b0000;
    end else if (settled) begin
      armed <= armed | ~ready;
    end
  end

  // Clear the alive level asynchronously, unlike every other flop here. The
  // APB side reads it as the core's reset state, and with clk stopped a
  // synchronous reset would leave it high after rst_n has risen again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slices_up <= 1'b0;
    end else if (&armed && &ready) begin
      slices_up <= 1'b1;
    end
  end

  // Pass on slice events only once the slices are up, so that a pulse from
  // before a reset that the slices had not yet seen is dropped.
  assign landed_first = slices_up ? landed_view : 4'b0000;
  assign hit = slices_up ? hit_view : 4'b0000;
  assign miss = slices_up ? miss_view : 4'b0000;
  assign cmd_done = slices_up ? done_view : 4'b0000;

  // register the first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_op <= OP_UPDATE;
    end else begin
      stage_valid <= issue;
      stage_op <= quad_valid ? OP_UPDATE : command_op;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      stage_qx <= quad_qx;
      stage_qy <= quad_qy;
      stage_full <= quad_full;
      stage_touched <= quad_touched;
      stage_return <= 4'b0000;
      stage_first <= quad_first;
      stage_dir <= quad_dir;
      stage_plane <= quad_plane;
      stage_zmin <= quad_zmin;
      stage_zmax <= quad_zmax;
    end else begin
      stage_qx <= command_qx;
      stage_qy <= command_qy;
      stage_full <= 4'b0000;
      stage_touched <= 4'b0000;
      stage_return <= command_return;
      stage_first <= 1'b0;
      stage_dir <= command_dir;
      stage_plane <= '0;
      stage_zmin <= command_depth;
      stage_zmax <= '0;
    end
  end

  // start the slice reset
  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n;
  end

  // place the second stage by each pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int LOW = 2 * pair;

    logic desc_valid_pair;
    logic [1:0] desc_op_pair;
    logic [QX_WIDTH-1:0] desc_qx_pair;
    logic [QY_WIDTH-1:0] desc_qy_pair;
    logic desc_first_pair;
    logic desc_dir_pair;
    logic [PLANE_WIDTH-1:0] desc_zc_pair;
    logic [PLANE_WIDTH-1:0] desc_zx_pair;
    logic [PLANE_WIDTH-1:0] desc_zy_pair;
    logic [DEPTH_WIDTH-1:0] desc_zmin_pair;
    logic [DEPTH_WIDTH-1:0] desc_zmax_pair;
    logic slice_rst_pair_n;

    hiz_spine_pair u_pair (
      .clk                (clk),
      .rst_n              (rst_n),
      .reset_in_n         (reset_stage_n),
      .in_valid           (stage_valid),
      .in_op              (stage_op),
      .in_qx              (stage_qx),
      .in_qy              (stage_qy),
      .in_full            (stage_full[LOW +: 2]),
      .in_touched         (stage_touched[LOW +: 2]),
      .in_return          (stage_return[LOW +: 2]),
      .in_first           (stage_first),
      .in_dir             (stage_dir),
      .in_plane           (stage_plane),
      .in_zmin            (stage_zmin),
      .in_zmax            (stage_zmax),
      .slice_rst_n        (slice_rst_pair_n),
      .desc_valid         (desc_valid_pair),
      .desc_op            (desc_op_pair),
      .desc_qx            (desc_qx_pair),
      .desc_qy            (desc_qy_pair),
      .desc_full          (desc_full[LOW +: 2]),
      .desc_touched       (desc_touched[LOW +: 2]),
      .desc_return        (desc_return[LOW +: 2]),
      .desc_first         (desc_first_pair),
      .desc_dir           (desc_dir_pair),
      .desc_zc            (desc_zc_pair),
      .desc_zx            (desc_zx_pair),
      .desc_zy            (desc_zy_pair),
      .desc_zmin          (desc_zmin_pair),
      .desc_zmax          (desc_zmax_pair),
      .slice_credit       (slice_credit[LOW +: 2]),
      .slice_ready        (slice_ready[LOW +: 2]),
      .slice_landed_first (slice_landed_first[LOW +: 2]),
      .slice_hit          (slice_hit[LOW +: 2]),
      .slice_miss         (slice_miss[LOW +: 2]),
      .slice_cmd_done     (slice_cmd_done[LOW +: 2]),
      .credit             (credit[LOW +: 2]),
      .ready              (ready[LOW +: 2]),
      .landed_first       (landed_view[LOW +: 2]),
      .hit                (hit_view[LOW +: 2]),
      .miss               (miss_view[LOW +: 2]),
      .cmd_done           (done_view[LOW +: 2])
    );

    // share the broadcast fields
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign slice_rst_n[LOW + side] = slice_rst_pair_n;
      assign desc_valid[LOW + side] = desc_valid_pair;
      assign desc_op[LOW + side] = desc_op_pair;
      assign desc_qx[LOW + side] = desc_qx_pair;
      assign desc_qy[LOW + side] = desc_qy_pair;
      assign desc_first[LOW + side] = desc_first_pair;
      assign desc_dir[LOW + side] = desc_dir_pair;
      assign desc_zc[LOW + side] = desc_zc_pair;
      assign desc_zx[LOW + side] = desc_zx_pair;
      assign desc_zy[LOW + side] = desc_zy_pair;
      assign desc_zmin[LOW + side] = desc_zmin_pair;
      assign desc_zmax[LOW + side] = desc_zmax_pair;
    end
  end

  // Check only after a clock edge that has applied reset. After a random
  // power-up, the synchronized reset can read high at the first edge if the
  // pin was low from the start. The flag is set at the first edge that sees
  // reset asserted and is read as sampled, so that edge is skipped too.
  // Synthesis leaves the initial block out.
  logic reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  // check the credit bounds
  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(issue && credits[slice] == '0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) credits[slice] <= CREDIT_WIDTH'(SLICE_FIFO_DEPTH));
  end

endmodule
