// Rasterizer quad walk
module hiz_raster_walk
  import hiz_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      setup_valid,
  output logic                      take,
  input  logic [41:0]               start_sum [3],
  input  logic [41:0]               start_carry [3],
  input  logic signed [17:0]        edge_a [3],
  input  logic signed [17:0]        edge_b [3],
  input  logic signed [18:0]        step_ab [3],
  input  logic signed [19:0]        step_2ab [3],
  input  logic signed [19:0]        step_a2b [3],
  input  logic [QX_WIDTH-1:0]       qx0,
  input  logic [QX_WIDTH-1:0]       qx1,
  input  logic [QY_WIDTH-1:0]       qy0,
  input  logic [QY_WIDTH-1:0]       qy1,
  input  logic                      box_empty,
  input  logic [PRIM_ZY+31:PRIM_ZC] plane,
  input  logic [DEPTH_WIDTH-1:0]    zmin,
  input  logic [DEPTH_WIDTH-1:0]    zmax,
  input  logic                      dir,
  input  logic [31:0]               accept_time,

  input  logic                      latency_full,
  output logic                      latency_push,
  output logic [31:0]               latency_time,

  output logic                      quad_valid,
  input  logic                      quad_issue,
  output logic [QX_WIDTH-1:0]       quad_qx,
  output logic [QY_WIDTH-1:0]       quad_qy,
  output logic [3:0]                quad_full,
  output logic [3:0]                quad_touched,
  output logic                      quad_first,
  output logic [PRIM_ZY+31:PRIM_ZC] quad_plane,
  output logic [DEPTH_WIDTH-1:0]    quad_zmin,
  output logic [DEPTH_WIDTH-1:0]    quad_zmax,
  output logic                      quad_dir,

  output logic                      walking,

  input  logic                      scan_en
);

  logic                      advance;
  logic                      row_end;
  logic                      last;
  logic [QX_WIDTH-1:0]       qx;
  logic [QY_WIDTH-1:0]       qy;
  logic [QX_WIDTH-1:0]       first_qx;
  logic [QX_WIDTH-1:0]       last_qx;
  logic [QY_WIDTH-1:0]       last_qy;
  logic                      first;
  logic [41:0]               base_sum [3];
  logic [41:0]               base_carry [3];
  logic [41:0]               row_sum [3];
  logic [41:0]               row_carry [3];
  logic signed [17:0]        a [3];
  logic signed [17:0]        b [3];
  logic signed [18:0]        ab [3];
  logic signed [19:0]        two_ab [3];
  logic signed [19:0]        a_two_b [3];
  logic                      payload_clk;
  logic [PRIM_ZY+31:PRIM_ZC] walk_plane;
  logic [DEPTH_WIDTH-1:0]    walk_zmin;
  logic [DEPTH_WIDTH-1:0]    walk_zmax;
  logic                      walk_dir;
  logic [31:0]               walk_time;
  logic [8:0]                corner_in [3];
  logic [3:0]                full;
  logic [3:0]                touched;
  logic                      quad_clk;

  // advance when the output frees
  assign advance = walking && (!quad_valid || quad_issue) && (!first || !latency_full);
  assign row_end = qx == last_qx;
  assign last = row_end && qy == last_qy;
  assign take = setup_valid && (!walking || (advance && last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (take) begin
      walking <= !box_empty;
    end else if (advance && last) begin
      walking <= 1'b0;
    end
  end

  // step through the bounding box
  always_ff @(posedge clk) begin
    if (take) begin
      qx <= qx0;
      qy <= qy0;
      first_qx <= qx0;
      last_qx <= qx1;
      last_qy <= qy1;
      first <= 1'b1;
    end else if (advance) begin
      first <= 1'b0;
      if (row_end) begin
        qx <= first_qx;
        qy <= qy + 1'b1;
      end else begin
        qx <= qx + 1'b1;
      end
    end
  end

  // Step the edge values, 16 pixels a quad. Each value is held as a sum and
  // a carry row, so a step is one row of full adders.
  for (genvar index = 0; index < 3; index++) begin : g_step
    logic [41:0] step_x;
    logic [41:0] step_y;
    logic [41:0] down_sum;
    logic [41:0] down_carry;
    logic [41:0] offset [9];

    assign step_x = {{20{a[index][17]}}, a[index], 4'd0};
    assign step_y = {{20{b[index][17]}}, b[index], 4'd0};

    // step down one row
    assign down_sum = row_sum[index] ^ row_carry[index] ^ step_y;
    assign down_carry = ((row_sum[index] & row_carry[index]) | (row_sum[index] & step_y) | (row_carry[index] & step_y)) << 1;

    always_ff @(posedge clk) begin
      if (take) begin
        base_sum[index] <= start_sum[index];
        base_carry[index] <= start_carry[index];
        row_sum[index] <= start_sum[index];
        row_carry[index] <= start_carry[index];
        a[index] <= edge_a[index];
        b[index] <= edge_b[index];
        ab[index] <= step_ab[index];
        two_ab[index] <= step_2ab[index];
        a_two_b[index] <= step_a2b[index];
      end else if (advance) begin
        if (row_end) begin
          base_sum[index] <= down_sum;
          base_carry[index] <= down_carry;
          row_sum[index] <= down_sum;
          row_carry[index] <= down_carry;
        end else begin
          base_sum[index] <= base_sum[index] ^ base_carry[index] ^ step_x;
          base_carry[index] <= ((base_sum[index] & base_carry[index]) | (base_sum[index] & step_x) | (base_carry[index] & step_x)) << 1;
        end
      end
    end

    // offset the block corners
    assign offset[0] = '0;
    assign offset[1] = {{21{a[index][17]}}, a[index], 3'd0};
    assign offset[2] = {{20{a[index][17]}}, a[index], 4'd0};
    assign offset[3] = {{21{b[index][17]}}, b[index], 3'd0};
    assign offset[4] = {{20{ab[index][18]}}, ab[index], 3'd0};
    assign offset[5] = {{19{two_ab[index][19]}}, two_ab[index], 3'd0};
    assign offset[6] = {{20{b[index][17]}}, b[index], 4'd0};
    assign offset[7] = {{19{a_two_b[index][19]}}, a_two_b[index], 3'd0};
    assign offset[8] = {{19{ab[index][18]}}, ab[index], 4'd0};

    // Test the corners by the sign of each sum. The rows are taken modulo
    // 2^42, which holds every edge value exactly.
    for (genvar corner = 0; corner < 9; corner++) begin : g_corner
      logic signed [41:0] value;

      assign value = base_sum[index] + base_carry[index] + offset[corner];
      assign corner_in[index][corner] = value >= 42'sd0;
    end
  end

  // flag each slice's block
  for (genvar slice = 0; slice < 4; slice++) begin : g_block
    localparam int BX = slice % 2;
    localparam int BY = slice / 2;
    localparam int C00 = 3 * BY + BX;
    localparam int C10 = 3 * BY + BX + 1;
    localparam int C01 = 3 * (BY + 1) + BX;
    localparam int C11 = 3 * (BY + 1) + BX + 1;

    logic [2:0] all_corners;
    logic [2:0] any_corner;

    for (genvar index = 0; index < 3; index++) begin : g_test
      assign all_corners[index] = corner_in[index][C00] && corner_in[index][C10] && corner_in[index][C01] && corner_in[index][C11];
      assign any_corner[index] = corner_in[index][C00] || corner_in[index][C10] || corner_in[index][C01] || corner_in[index][C11];
    end

    assign full[slice] = &all_corners;
    assign touched[slice] = &any_corner;
  end

  // keep the primitive payload
  hiz_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    walk_plane <= plane;
    walk_zmin <= zmin;
    walk_zmax <= zmax;
    walk_dir <= dir;
    walk_time <= accept_time;
  end

  // register the quad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else if (advance) begin
      quad_valid <= 1'b1;
    end else if (quad_issue) begin
      quad_valid <= 1'b0;
    end
  end

  hiz_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_qx <= qx;
    quad_qy <= qy;
    quad_full <= full;
    quad_touched <= touched;
    quad_first <= first;
    quad_plane <= walk_plane;
    quad_zmin <= walk_zmin;
    quad_zmax <= walk_zmax;
    quad_dir <= walk_dir;
  end

  // time the first quad
  assign latency_push = advance && first;
  assign latency_time = walk_time;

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

  // check the walk stays in the box
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) walking |-> qx >= first_qx && qx <= last_qx && qy <= last_qy);

endmodule
