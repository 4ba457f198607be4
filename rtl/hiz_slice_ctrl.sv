// Slice command sequencer
module hiz_slice_ctrl
  import hiz_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   head_valid,
  input  logic [1:0]             head_op,
  input  logic                   head_dir,
  input  logic [DEPTH_WIDTH-1:0] head_zmin,
  input  logic                   head_return,

  input  logic                   update_stall,
  input  logic                   pipeline_empty,
  input  logic                   dirty_any,
  input  logic                   bank_idle,
  input  logic                   read_idle,
  input  logic                   clear_last,

  output logic                   consume,
  output logic                   clear_start,
  output logic                   flush_active,
  output logic                   read_issue,
  output logic [DEPTH_WIDTH-1:0] clear_depth,
  output logic                   clear_dir,
  output logic                   cmd_done
);

  logic                   is_update;
  logic                   is_clear;
  logic                   is_flush;
  logic                   is_read;
  logic                   quiet;
  logic [DEPTH_WIDTH-1:0] clear_depth_q;
  logic                   clear_dir_q;
  logic                   cmd_done_q;

  assign is_update = head_valid && head_op == OP_UPDATE;
  assign is_clear = head_valid && head_op == OP_CLEAR;
  assign is_flush = head_valid && head_op == OP_FLUSH;
  assign is_read = head_valid && head_op == OP_READ;

  // every update ahead has landed, and no fill, write-back, clear or read is open
  assign quiet = pipeline_empty && bank_idle;

  // a clear also waits for earlier reads to return, as they substitute the
  // clear depth on their way out
  assign clear_start = is_clear && quiet && read_idle;
  assign flush_active = is_flush && pipeline_empty;
  assign read_issue = is_read && quiet && head_return;

  always_comb begin
    consume = 1'b0;
    if (is_update) begin
      consume = !update_stall;
    end else if (is_clear) begin
      consume = clear_last;
    end else if (is_flush) begin
      consume = quiet && !dirty_any;
    end else if (is_read) begin
      consume = quiet;
    end
  end

  // slice copy of the last clear
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_depth_q <= 16'hFFFF;
      clear_dir_q <= DIR_LESS;
    end else if (clear_start) begin
      clear_depth_q <= head_zmin;
      clear_dir_q <= head_dir;
    end
  end

  assign clear_depth = clear_depth_q;
  assign clear_dir = clear_dir_q;

  // command completion
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_done_q <= 1'b0;
    end else begin
      cmd_done_q <= consume && (is_clear || is_flush);
    end
  end

  assign cmd_done = cmd_done_q;

endmodule
