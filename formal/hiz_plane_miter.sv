// Plane evaluator against start held high
module hiz_plane_miter
  import hiz_pkg::*;
#(
  parameter int READ_DELAY = 3
) (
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
  input  logic [DEPTH_WIDTH-1:0] zmax
);

  logic [DEPTH_WIDTH-1:0] depth;
  logic [DEPTH_WIDTH-1:0] depth_mutant;
  logic [READ_DELAY-1:0]  read_valid;
  logic                   reset_seen = 1'b0;

  hiz_plane_eval u_plane (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .offered     (offered),
    .start       (start),
    .slice_index (slice_index),
    .qx          (qx),
    .qy          (qy),
    .dir         (dir),
    .zc          (zc),
    .zx          (zx),
    .zy          (zy),
    .zmin        (zmin),
    .zmax        (zmax),
    .depth       (depth)
  );

  hiz_plane_eval u_mutant (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .offered     (offered),
    .start       (1'b1),
    .slice_index (slice_index),
    .qx          (qx),
    .qy          (qy),
    .dir         (dir),
    .zc          (zc),
    .zx          (zx),
    .zy          (zy),
    .zmin        (zmin),
    .zmax        (zmax),
    .depth       (depth_mutant)
  );

  // The slice starts an update only while it is offered (start is consume
  // and head_update, offered is head_update).
  always_comb begin
    assume (!start || offered);
  end

  // judge nothing before the first reset, as the benches do
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Follow the start through the resident buffer's stage valids, which
  // reset clears, as the slice does. The buffer reads depth only while
  // stage9_valid is set.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= READ_DELAY'({read_valid, start});
    end
  end

  // compare where the slice reads
  always_comb begin
    if (reset_seen && read_valid[READ_DELAY-1]) begin
      assert (depth == depth_mutant);
    end
  end

endmodule
