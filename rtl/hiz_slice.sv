// Seiad-HIZ slice partition
module hiz_slice
  import hiz_pkg::*;
#(
  parameter int RESIDENT_WORDS = 13
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   slice_index,

  input  logic                         desc_valid,
  input  logic [1:0]                   desc_op,
  input  logic [QX_WIDTH-1:0]          desc_qx,
  input  logic [QY_WIDTH-1:0]          desc_qy,
  input  logic                         desc_full,
  input  logic                         desc_touched,
  input  logic                         desc_first,
  input  logic                         desc_dir,
  input  logic [PLANE_WIDTH-1:0]       desc_zc,
  input  logic [PLANE_WIDTH-1:0]       desc_zx,
  input  logic [PLANE_WIDTH-1:0]       desc_zy,
  input  logic [DEPTH_WIDTH-1:0]       desc_zmin,
  input  logic [DEPTH_WIDTH-1:0]       desc_zmax,
  input  logic                         desc_return,

  output logic                         credit,
  output logic                         ready,
  output logic                         landed_first,
  output logic                         hit,
  output logic                         miss,
  output logic                         cmd_done,
  output logic                         ret_valid,
  output logic [WORD_WIDTH-1:0]        ret_data,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                   reset;
  logic                   ready_q;
  logic [1:0]             slice_index_q;

  logic                   head_valid;
  logic [1:0]             head_op;
  logic [QX_WIDTH-1:0]    head_qx;
  logic [QY_WIDTH-1:0]    head_qy;
  logic                   head_full;
  logic                   head_touched;
  logic                   head_first;
  logic                   head_dir;
  logic [PLANE_WIDTH-1:0] head_zc;
  logic [PLANE_WIDTH-1:0] head_zx;
  logic [PLANE_WIDTH-1:0] head_zy;
  logic [DEPTH_WIDTH-1:0] head_zmin;
  logic [DEPTH_WIDTH-1:0] head_zmax;
  logic                   head_return;
  logic                   head_update;
  logic [WORD_ADDR_WIDTH-1:0] head_word;

  logic                   consume;
  logic                   clear_start;
  logic                   flush_active;
  logic                   read_issue;
  logic [DEPTH_WIDTH-1:0] clear_depth;
  logic                   clear_dir;

  logic                   update_stall;
  logic                   pipeline_empty;
  logic                   dirty_any;
  logic                   fill_issue;
  logic                   evict_valid;
  logic [WORD_ADDR_WIDTH-1:0] evict_word;
  logic [WORD_WIDTH-1:0]  evict_data;
  logic [2*LANES-1:0]     evict_state;

  logic [WORD_WIDTH-1:0]  fill_data;
  logic [2*LANES-1:0]     fill_state;
  logic                   writeback_full;
  logic                   bank_idle;
  logic                   read_idle;
  logic                   clear_last;

  logic [DEPTH_WIDTH-1:0] depth;

  // reset and strap registers beside the pins
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    slice_index_q <= slice_index;
  end

  always_ff @(posedge clk) begin
    ready_q <= rst_n && !reset;
  end

  assign ready = ready_q;

  // descriptor port
  hiz_slice_port u_port (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_op      (desc_op),
    .desc_qx      (desc_qx),
    .desc_qy      (desc_qy),
    .desc_full    (desc_full),
    .desc_touched (desc_touched),
    .desc_first   (desc_first),
    .desc_dir     (desc_dir),
    .desc_zc      (desc_zc),
    .desc_zx      (desc_zx),
    .desc_zy      (desc_zy),
    .desc_zmin    (desc_zmin),
    .desc_zmax    (desc_zmax),
    .desc_return  (desc_return),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_qx      (head_qx),
    .head_qy      (head_qy),
    .head_full    (head_full),
    .head_touched (head_touched),
    .head_first   (head_first),
    .head_dir     (head_dir),
    .head_zc      (head_zc),
    .head_zx      (head_zx),
    .head_zy      (head_zy),
    .head_zmin    (head_zmin),
    .head_zmax    (head_zmax),
    .head_return  (head_return),
    .consume      (consume),
    .credit       (credit)
  );

  assign head_update = head_valid && head_op == OP_UPDATE;
  assign head_word = {head_qy, head_qx[QX_WIDTH-1:3]};

  // command sequencing
  hiz_slice_ctrl u_ctrl (
    .clk            (clk),
    .reset          (reset),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_dir       (head_dir),
    .head_zmin      (head_zmin),
    .head_return    (head_return),
    .update_stall   (update_stall),
    .pipeline_empty (pipeline_empty),
    .dirty_any      (dirty_any),
    .bank_idle      (bank_idle),
    .read_idle      (read_idle),
    .clear_last     (clear_last),
    .consume        (consume),
    .clear_start    (clear_start),
    .flush_active   (flush_active),
    .read_issue     (read_issue),
    .clear_depth    (clear_depth),
    .clear_dir      (clear_dir),
    .cmd_done       (cmd_done)
  );

  // block depth
  hiz_plane_eval u_plane (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .offered     (head_update),
    .start       (consume && head_update),
    .slice_index (slice_index_q),
    .qx          (head_qx),
    .qy          (head_qy),
    .dir         (head_dir),
    .zc          (head_zc),
    .zx          (head_zx),
    .zy          (head_zy),
    .zmin        (head_zmin),
    .zmax        (head_zmax),
    .depth       (depth)
  );

  // resident words
  hiz_resident_buffer #(
    .RESIDENT_WORDS (RESIDENT_WORDS)
  ) u_resident (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .head_update    (head_update),
    .head_word      (head_word),
    .head_lane      (head_qx[2:0]),
    .head_full      (head_full),
    .head_touched   (head_touched),
    .head_first     (head_first),
    .head_dir       (head_dir),
    .consume        (consume),
    .clear_start    (clear_start),
    .flush_active   (flush_active),
    .clear_depth    (clear_depth),
    .clear_dir      (clear_dir),
    .depth          (depth),
    .fill_data      (fill_data),
    .fill_state     (fill_state),
    .writeback_full (writeback_full),
    .update_stall   (update_stall),
    .pipeline_empty (pipeline_empty),
    .dirty_any      (dirty_any),
    .fill_issue     (fill_issue),
    .evict_valid    (evict_valid),
    .evict_word     (evict_word),
    .evict_data     (evict_data),
    .evict_state    (evict_state),
    .hit            (hit),
    .miss           (miss),
    .landed_first   (landed_first)
  );

  // memories
  hiz_bank_ctrl u_bank (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .head_word      (head_word),
    .fill_issue     (fill_issue),
    .read_issue     (read_issue),
    .evict_valid    (evict_valid),
    .evict_word     (evict_word),
    .evict_data     (evict_data),
    .evict_state    (evict_state),
    .clear_start    (clear_start),
    .clear_dir      (clear_dir),
    .clear_depth    (clear_depth),
    .fill_data      (fill_data),
    .fill_state     (fill_state),
    .writeback_full (writeback_full),
    .bank_idle      (bank_idle),
    .read_idle      (read_idle),
    .clear_last     (clear_last),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data)
  );

  // The flow stitches the scan chains and drives these ports from the last
  // flop of each chain. Until then they are tied low.
  assign scan_out = '0;

endmodule
