// Seiad-HIZ top level
module hiz
  import hiz_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [PRIM_WIDTH-1:0]  prim_data,

  output logic                   rdo_valid,
  input  logic                   rdo_ready,
  output logic [WORD_WIDTH-1:0]  rdo_data,
  output logic                   rdo_last,

  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset nets
  logic core_rst_n;
  logic apb_reset_n;
  logic core_reset_seen_n;

  // APB to core
  logic              command_request;
  logic [2:0]        command_code;
  logic [5:0]        target_width;
  logic [7:0]        target_height;
  logic [15:0]       clear_depth;
  logic              clear_dir;
  logic              command_ack;
  logic              command_refused;
  logic              contents_valid;
  logic              core_busy;
  logic [5:0][31:0]  snapshot;

  // primitive path
  logic                      accept_hold_next;
  logic                      accepted;
  logic [31:0]               cycle_count;
  logic                      queue_valid;
  logic [PRIM_DIR:0]         queue_data;
  logic [31:0]               queue_time;
  logic                      queue_empty;
  logic                      setup_free;
  logic                      setup_valid;
  logic                      take;
  logic [41:0]               start_sum [3];
  logic [41:0]               start_carry [3];
  logic signed [17:0]        edge_a [3];
  logic signed [17:0]        edge_b [3];
  logic signed [18:0]        step_ab [3];
  logic signed [19:0]        step_2ab [3];
  logic signed [19:0]        step_a2b [3];
  logic [QX_WIDTH-1:0]       qx0;
  logic [QX_WIDTH-1:0]       qx1;
  logic [QY_WIDTH-1:0]       qy0;
  logic [QY_WIDTH-1:0]       qy1;
  logic                      box_empty;
  logic [PRIM_ZY+31:PRIM_ZC] plane;
  logic [DEPTH_WIDTH-1:0]    zmin;
  logic [DEPTH_WIDTH-1:0]    zmax;
  logic                      dir;
  logic [31:0]               accept_time;
  logic                      latency_full;
  logic                      latency_push;
  logic [31:0]               latency_time;
  logic                      walking;
  logic                      raster_idle;

  // quads and commands into the spine
  logic                      quad_valid;
  logic                      quad_issue;
  logic [QX_WIDTH-1:0]       quad_qx;
  logic [QY_WIDTH-1:0]       quad_qy;
  logic [3:0]                quad_full;
  logic [3:0]                quad_touched;
  logic                      quad_first;
  logic [PRIM_ZY+31:PRIM_ZC] quad_plane;
  logic [DEPTH_WIDTH-1:0]    quad_zmin;
  logic [DEPTH_WIDTH-1:0]    quad_zmax;
  logic                      quad_dir;
  logic                      command_valid;
  logic                      command_issue;
  logic [1:0]                command_op;
  logic [QX_WIDTH-1:0]       command_qx;
  logic [QY_WIDTH-1:0]       command_qy;
  logic [3:0]                command_return;
  logic                      command_dir;
  logic [DEPTH_WIDTH-1:0]    command_depth;

  // readout
  logic                      readout_start;
  logic [5:0]                readout_width;
  logic [7:0]                readout_height;
  logic                      read_valid;
  logic [1:0]                read_op;
  logic [QX_WIDTH-1:0]       read_qx;
  logic [QY_WIDTH-1:0]       read_qy;
  logic [3:0]                read_return;
  logic                      read_requests_done;
  logic                      read_finished;

  // slice ports
  logic [3:0]                   slice_rst_n;
  logic [3:0]                   desc_valid;
  logic [3:0][1:0]              desc_op;
  logic [3:0][QX_WIDTH-1:0]     desc_qx;
  logic [3:0][QY_WIDTH-1:0]     desc_qy;
  logic [3:0]                   desc_full;
  logic [3:0]                   desc_touched;
  logic [3:0]                   desc_first;
  logic [3:0]                   desc_dir;
  logic [3:0][PLANE_WIDTH-1:0]  desc_zc;
  logic [3:0][PLANE_WIDTH-1:0]  desc_zx;
  logic [3:0][PLANE_WIDTH-1:0]  desc_zy;
  logic [3:0][DEPTH_WIDTH-1:0]  desc_zmin;
  logic [3:0][DEPTH_WIDTH-1:0]  desc_zmax;
  logic [3:0]                   desc_return;
  logic [3:0]                   slice_credit;
  logic [3:0]                   slice_ready;
  logic [3:0]                   slice_landed_first;
  logic [3:0]                   slice_hit;
  logic [3:0]                   slice_miss;
  logic [3:0]                   slice_cmd_done;
  logic [3:0]                   slice_ret_valid;
  logic [3:0][WORD_WIDTH-1:0]   slice_ret_data;
  logic                         slices_up;
  logic [3:0]                   landed_first;
  logic [3:0]                   hit;
  logic [3:0]                   miss;
  logic [3:0]                   cmd_done;

  // synchronize the resets
  hiz_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  hiz_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_reset_n)
  );

  hiz_reset_sync u_core_reset_apb_sync (
    .clk        (apb_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_seen_n)
  );

  // decode APB accesses
  hiz_apb_regs u_apb_regs (
    .apb_clk           (apb_clk),
    .reset_n           (apb_reset_n),
    .core_reset_seen_n (core_reset_seen_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .command_request   (command_request),
    .command_code      (command_code),
    .target_width      (target_width),
    .target_height     (target_height),
    .clear_depth       (clear_depth),
    .clear_dir         (clear_dir),
    .command_ack       (command_ack),
    .command_refused   (command_refused),
    .core_alive        (slices_up),
    .contents_valid    (contents_valid),
    .core_busy         (core_busy),
    .snapshot          (snapshot),
    .scan_en           (scan_en)
  );

  // run commands and count events
  hiz_core_ctrl u_core_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .command_request    (command_request),
    .command_code       (command_code),
    .target_width       (target_width),
    .target_height      (target_height),
    .clear_depth        (clear_depth),
    .clear_dir          (clear_dir),
    .command_ack        (command_ack),
    .command_refused    (command_refused),
    .contents_valid     (contents_valid),
    .core_busy          (core_busy),
    .snapshot           (snapshot),
    .raster_idle        (raster_idle),
    .accept_hold_next   (accept_hold_next),
    .accepted           (accepted),
    .cycle_count        (cycle_count),
    .latency_push       (latency_push),
    .latency_time       (latency_time),
    .latency_full       (latency_full),
    .command_valid      (command_valid),
    .command_issue      (command_issue),
    .command_op         (command_op),
    .command_qx         (command_qx),
    .command_qy         (command_qy),
    .command_return     (command_return),
    .command_dir        (command_dir),
    .command_depth      (command_depth),
    .quad_issue         (quad_issue),
    .readout_start      (readout_start),
    .readout_width      (readout_width),
    .readout_height     (readout_height),
    .read_valid         (read_valid),
    .read_op            (read_op),
    .read_qx            (read_qx),
    .read_qy            (read_qy),
    .read_return        (read_return),
    .read_requests_done (read_requests_done),
    .read_finished      (read_finished),
    .landed_first       (landed_first),
    .hit                (hit),
    .miss               (miss),
    .cmd_done           (cmd_done),
    .scan_en            (scan_en)
  );

  // accept and queue primitives
  hiz_prim_queue u_prim_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .prim_valid       (prim_valid),
    .prim_ready       (prim_ready),
    .prim_data        (prim_data),
    .accept_hold_next (accept_hold_next),
    .slices_up        (slices_up),
    .cycle_count      (cycle_count),
    .accepted         (accepted),
    .out_valid        (queue_valid),
    .out_data         (queue_data),
    .out_time         (queue_time),
    .setup_free       (setup_free),
    .queue_empty      (queue_empty),
    .scan_en          (scan_en)
  );

  // rasterize into quads
  hiz_raster_setup u_raster_setup (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (queue_valid),
    .in_data     (queue_data),
    .in_time     (queue_time),
    .setup_free  (setup_free),
    .setup_valid (setup_valid),
    .take        (take),
    .start_sum      (start_sum),
    .start_carry    (start_carry),
    .edge_a      (edge_a),
    .edge_b      (edge_b),
    .step_ab        (step_ab),
    .step_2ab       (step_2ab),
    .step_a2b       (step_a2b),
    .qx0         (qx0),
    .qx1         (qx1),
    .qy0         (qy0),
    .qy1         (qy1),
    .box_empty   (box_empty),
    .plane       (plane),
    .zmin        (zmin),
    .zmax        (zmax),
    .dir         (dir),
    .accept_time (accept_time),
    .scan_en     (scan_en)
  );

  hiz_raster_walk u_raster_walk (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .setup_valid  (setup_valid),
    .take         (take),
    .start_sum      (start_sum),
    .start_carry    (start_carry),
    .edge_a       (edge_a),
    .edge_b       (edge_b),
    .step_ab        (step_ab),
    .step_2ab       (step_2ab),
    .step_a2b       (step_a2b),
    .qx0          (qx0),
    .qx1          (qx1),
    .qy0          (qy0),
    .qy1          (qy1),
    .box_empty    (box_empty),
    .plane        (plane),
    .zmin         (zmin),
    .zmax         (zmax),
    .dir          (dir),
    .accept_time  (accept_time),
    .latency_full (latency_full),
    .latency_push (latency_push),
    .latency_time (latency_time),
    .quad_valid   (quad_valid),
    .quad_issue   (quad_issue),
    .quad_qx      (quad_qx),
    .quad_qy      (quad_qy),
    .quad_full    (quad_full),
    .quad_touched (quad_touched),
    .quad_first   (quad_first),
    .quad_plane   (quad_plane),
    .quad_zmin    (quad_zmin),
    .quad_zmax    (quad_zmax),
    .quad_dir     (quad_dir),
    .walking      (walking),
    .scan_en      (scan_en)
  );

  assign raster_idle = queue_empty && !setup_valid && !walking && !quad_valid;

  // hand descriptors to the slices
  hiz_spine u_spine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .quad_valid         (quad_valid),
    .quad_issue         (quad_issue),
    .quad_qx            (quad_qx),
    .quad_qy            (quad_qy),
    .quad_full          (quad_full),
    .quad_touched       (quad_touched),
    .quad_first         (quad_first),
    .quad_plane         (quad_plane),
    .quad_zmin          (quad_zmin),
    .quad_zmax          (quad_zmax),
    .quad_dir           (quad_dir),
    .command_valid      (command_valid),
    .command_issue      (command_issue),
    .command_op         (command_op),
    .command_qx         (command_qx),
    .command_qy         (command_qy),
    .command_return     (command_return),
    .command_dir        (command_dir),
    .command_depth      (command_depth),
    .slice_rst_n        (slice_rst_n),
    .desc_valid         (desc_valid),
    .desc_op            (desc_op),
    .desc_qx            (desc_qx),
    .desc_qy            (desc_qy),
    .desc_full          (desc_full),
    .desc_touched       (desc_touched),
    .desc_first         (desc_first),
    .desc_dir           (desc_dir),
    .desc_zc            (desc_zc),
    .desc_zx            (desc_zx),
    .desc_zy            (desc_zy),
    .desc_zmin          (desc_zmin),
    .desc_zmax          (desc_zmax),
    .desc_return        (desc_return),
    .slice_credit       (slice_credit),
    .slice_ready        (slice_ready),
    .slice_landed_first (slice_landed_first),
    .slice_hit          (slice_hit),
    .slice_miss         (slice_miss),
    .slice_cmd_done     (slice_cmd_done),
    .slices_up          (slices_up),
    .landed_first       (landed_first),
    .hit                (hit),
    .miss               (miss),
    .cmd_done           (cmd_done)
  );

  // stream the readout
  hiz_readout u_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (readout_start),
    .width         (readout_width),
    .height        (readout_height),
    .requests_done (read_requests_done),
    .finished      (read_finished),
    .desc_valid    (read_valid),
    .desc_issue    (command_issue),
    .desc_op       (read_op),
    .desc_qx       (read_qx),
    .desc_qy       (read_qy),
    .desc_return   (read_return),
    .ret_valid     (slice_ret_valid),
    .ret_data      (slice_ret_data),
    .rdo_valid     (rdo_valid),
    .rdo_ready     (rdo_ready),
    .rdo_data      (rdo_data),
    .rdo_last      (rdo_last),
    .scan_en       (scan_en)
  );

  // place the four slices
  hiz_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .slice_index  (2'd0),
    .desc_valid   (desc_valid[0]),
    .desc_op      (desc_op[0]),
    .desc_qx      (desc_qx[0]),
    .desc_qy      (desc_qy[0]),
    .desc_full    (desc_full[0]),
    .desc_touched (desc_touched[0]),
    .desc_first   (desc_first[0]),
    .desc_dir     (desc_dir[0]),
    .desc_zc      (desc_zc[0]),
    .desc_zx      (desc_zx[0]),
    .desc_zy      (desc_zy[0]),
    .desc_zmin    (desc_zmin[0]),
    .desc_zmax    (desc_zmax[0]),
    .desc_return  (desc_return[0]),
    .credit       (slice_credit[0]),
    .ready        (slice_ready[0]),
    .landed_first (slice_landed_first[0]),
    .hit          (slice_hit[0]),
    .miss         (slice_miss[0]),
    .cmd_done     (slice_cmd_done[0]),
    .ret_valid    (slice_ret_valid[0]),
    .ret_data     (slice_ret_data[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  hiz_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .slice_index  (2'd1),
    .desc_valid   (desc_valid[1]),
    .desc_op      (desc_op[1]),
    .desc_qx      (desc_qx[1]),
    .desc_qy      (desc_qy[1]),
    .desc_full    (desc_full[1]),
    .desc_touched (desc_touched[1]),
    .desc_first   (desc_first[1]),
    .desc_dir     (desc_dir[1]),
    .desc_zc      (desc_zc[1]),
    .desc_zx      (desc_zx[1]),
    .desc_zy      (desc_zy[1]),
    .desc_zmin    (desc_zmin[1]),
    .desc_zmax    (desc_zmax[1]),
    .desc_return  (desc_return[1]),
    .credit       (slice_credit[1]),
    .ready        (slice_ready[1]),
    .landed_first (slice_landed_first[1]),
    .hit          (slice_hit[1]),
    .miss         (slice_miss[1]),
    .cmd_done     (slice_cmd_done[1]),
    .ret_valid    (slice_ret_valid[1]),
    .ret_data     (slice_ret_data[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  hiz_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .slice_index  (2'd2),
    .desc_valid   (desc_valid[2]),
    .desc_op      (desc_op[2]),
    .desc_qx      (desc_qx[2]),
    .desc_qy      (desc_qy[2]),
    .desc_full    (desc_full[2]),
    .desc_touched (desc_touched[2]),
    .desc_first   (desc_first[2]),
    .desc_dir     (desc_dir[2]),
    .desc_zc      (desc_zc[2]),
    .desc_zx      (desc_zx[2]),
    .desc_zy      (desc_zy[2]),
    .desc_zmin    (desc_zmin[2]),
    .desc_zmax    (desc_zmax[2]),
    .desc_return  (desc_return[2]),
    .credit       (slice_credit[2]),
    .ready        (slice_ready[2]),
    .landed_first (slice_landed_first[2]),
    .hit          (slice_hit[2]),
    .miss         (slice_miss[2]),
    .cmd_done     (slice_cmd_done[2]),
    .ret_valid    (slice_ret_valid[2]),
    .ret_data     (slice_ret_data[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  hiz_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .slice_index  (2'd3),
    .desc_valid   (desc_valid[3]),
    .desc_op      (desc_op[3]),
    .desc_qx      (desc_qx[3]),
    .desc_qy      (desc_qy[3]),
    .desc_full    (desc_full[3]),
    .desc_touched (desc_touched[3]),
    .desc_first   (desc_first[3]),
    .desc_dir     (desc_dir[3]),
    .desc_zc      (desc_zc[3]),
    .desc_zx      (desc_zx[3]),
    .desc_zy      (desc_zy[3]),
    .desc_zmin    (desc_zmin[3]),
    .desc_zmax    (desc_zmax[3]),
    .desc_return  (desc_return[3]),
    .credit       (slice_credit[3]),
    .ready        (slice_ready[3]),
    .landed_first (slice_landed_first[3]),
    .hit          (slice_hit[3]),
    .miss         (slice_miss[3]),
    .cmd_done     (slice_cmd_done[3]),
    .ret_valid    (slice_ret_valid[3]),
    .ret_data     (slice_ret_data[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Tie the top's own chain outputs low here. The flow stitches those
  // chains after placement.
  assign scan_out[SCAN_CHAINS-1:4*SLICE_SCAN_CHAINS] = '0;

endmodule
