// Plane evaluator read check
module hiz_plane_read_check #(
  parameter int READ_DELAY = 3
) (
  input logic clk,
  input logic reset,
  input logic offered,
  input logic start,
  input logic read_valid
);

  logic [READ_DELAY-1:0] started;
  logic                  reset_seen = 1'b0;
  int                    starts = 0;
  int                    reads = 0;

  initial begin
    $display("plane_read: checker bound in %m, read %0d cycles after start", READ_DELAY);
  end

  // judge nothing before the first reset edge
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Follow each start with a chain that reset clears at the clock edge, as
  // the buffer's stage valids are cleared.
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= '0;
    end else begin
      started <= READ_DELAY'({started, start});
    end
  end

  // count what was judged
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && start === 1'b1) begin
      starts <= starts + 1;
    end
    if (reset_seen && read_valid === 1'b1) begin
      reads <= reads + 1;
    end
  end

  start_offered: assert property (@(posedge clk) reset_seen |-> !start || offered)
    else $error("plane_read: FAIL, %m: start without offered");

  read_after_start: assert property (@(posedge clk) reset_seen |-> read_valid == started[READ_DELAY-1])
    else $error("plane_read: FAIL, %m: stage9_valid is not start delayed by %0d cycles (%b where the start was %b)",
                READ_DELAY, $sampled(read_valid), $sampled(started[READ_DELAY-1]));

  final begin
    $display("plane_read: %m: %0d starts, %0d reads judged", starts, reads);
  end

endmodule

// Take start and offered at the evaluator's pins and the read at the buffer's
// stage valid, in every slice. The bad case sets another delay.
`ifndef PLANE_READ_DELAY
`define PLANE_READ_DELAY 3
`endif

bind hiz_slice hiz_plane_read_check #(
  .READ_DELAY (`PLANE_READ_DELAY)
) u_plane_read_check (
  .clk        (u_plane.clk),
  .reset      (u_plane.reset),
  .offered    (u_plane.offered),
  .start      (u_plane.start),
  .read_valid (u_resident.stage9_valid)
);
