// Rasterizer setup
module hiz_raster_setup
  import hiz_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [PRIM_DIR:0]       in_data,
  input  logic [31:0]             in_time,
  output logic                    setup_free,

  output logic                    setup_valid,
  input  logic                    take,
  output logic [41:0]             start_sum [3],
  output logic [41:0]             start_carry [3],
  output logic signed [17:0]      edge_a [3],
  output logic signed [17:0]      edge_b [3],
  output logic signed [18:0]      step_ab [3],
  output logic signed [19:0]      step_2ab [3],
  output logic signed [19:0]      step_a2b [3],
  output logic [QX_WIDTH-1:0]     qx0,
  output logic [QX_WIDTH-1:0]     qx1,
  output logic [QY_WIDTH-1:0]     qy0,
  output logic [QY_WIDTH-1:0]     qy1,
  output logic                    box_empty,
  output logic [PRIM_ZY+31:PRIM_ZC] plane,
  output logic [DEPTH_WIDTH-1:0]  zmin,
  output logic [DEPTH_WIDTH-1:0]  zmax,
  output logic                    dir,
  output logic [31:0]             accept_time,

  input  logic                    scan_en
);

  logic              load;
  logic              triangle_clk;
  logic [PRIM_DIR:0] triangle;

  // load the setup register
  assign setup_free = !setup_valid || take;
  assign load = setup_free && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else if (setup_free) begin
      setup_valid <= in_valid;
    end
  end

  hiz_clock_gate u_triangle_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    triangle <= in_data;
    accept_time <= in_time;
  end

  // unpack the fields
  assign qx0 = triangle[PRIM_QX0 +: QX_WIDTH];
  assign qx1 = triangle[PRIM_QX1 +: QX_WIDTH];
  assign qy0 = triangle[PRIM_QY0 +: QY_WIDTH];
  assign qy1 = triangle[PRIM_QY1 +: QY_WIDTH];
  assign box_empty = qx1 < qx0 || qy1 < qy0;
  assign plane = triangle[PRIM_ZY+31:PRIM_ZC];
  assign zmin = triangle[PRIM_ZMIN +: DEPTH_WIDTH];
  assign zmax = triangle[PRIM_ZMAX +: DEPTH_WIDTH];
  assign dir = triangle[PRIM_DIR];

  // Reduce the rows of the edge sum to two rows by 3:2 counters, without a
  // carry chain. The walk keeps its edge values in this form and only the
  // sign tests at the corners resolve the carries.
  function automatic logic [1:0][41:0] compress(input logic [13:0][41:0] rows);
    logic [13:0][41:0] work;
    logic [13:0][41:0] next;
    int count;
    int groups;
    int place;
    work = rows;
    count = 14;
    for (int level = 0; level < 6; level++) begin
      next = '0;
      groups = count / 3;
      place = 0;
      for (int group = 0; group < 4; group++) begin
        if (group < groups) begin
          next[place] = work[3 * group] ^ work[3 * group + 1] ^ work[3 * group + 2];
          next[place + 1] = ((work[3 * group] & work[3 * group + 1]) | (work[3 * group] & work[3 * group + 2]) | (work[3 * group + 1] & work[3 * group + 2])) << 1;
          place = place + 2;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (3 * groups + rest < count) begin
          next[place] = work[3 * groups + rest];
          place = place + 1;
        end
      end
      work = next;
      count = place;
    end
    return {work[1], work[0]};
  endfunction

  // Edge value at the first quad's top left corner, c + 16 a qx0 + 16 b qy0,
  // as one row of c and a shifted row of a or b for each set bit of qx0 and
  // qy0.
  for (genvar index = 0; index < 3; index++) begin : g_edge
    localparam int BASE = PRIM_EDGE0 + index * EDGE_WIDTH;

    logic signed [17:0]  a;
    logic signed [17:0]  b;
    logic signed [39:0]  c;
    logic [41:0]         a_wide;
    logic [41:0]         b_wide;
    logic [13:0][41:0]   rows;
    logic [1:0][41:0]    start;

    assign a = triangle[BASE + EDGE_A +: EDGE_A_WIDTH];
    assign b = triangle[BASE + EDGE_B +: EDGE_A_WIDTH];
    assign c = triangle[BASE + EDGE_C +: EDGE_C_WIDTH];
    assign a_wide = {{24{a[17]}}, a};
    assign b_wide = {{24{b[17]}}, b};

    for (genvar bit_index = 0; bit_index < QX_WIDTH; bit_index++) begin : g_a_row
      assign rows[bit_index] = qx0[bit_index] ? a_wide << (4 + bit_index) : '0;
    end

    for (genvar bit_index = 0; bit_index < QY_WIDTH; bit_index++) begin : g_b_row
      assign rows[QX_WIDTH + bit_index] = qy0[bit_index] ? b_wide << (4 + bit_index) : '0;
    end

    assign rows[13] = {{2{c[39]}}, c};
    assign start = compress(rows);
    assign start_sum[index] = start[0];
    assign start_carry[index] = start[1];

    // add the mixed corner steps
    assign edge_a[index] = a;
    assign edge_b[index] = b;
    assign step_ab[index] = {a[17], a} + {b[17], b};
    assign step_2ab[index] = {a[17], a, 1'b0} + {{2{b[17]}}, b};
    assign step_a2b[index] = {{2{a[17]}}, a} + {b[17], b, 1'b0};
  end

endmodule
