// Core command control and event counters
module hiz_core_ctrl
  import hiz_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      command_request,
  input  logic [2:0]                command_code,
  input  logic [5:0]                target_width,
  input  logic [7:0]                target_height,
  input  logic [15:0]               clear_depth,
  input  logic                      clear_dir,
  output logic                      command_ack,
  output logic                      command_refused,
  output logic                      contents_valid,
  output logic                      core_busy,
  output logic [5:0][31:0]          snapshot,

  input  logic                      raster_idle,
  output logic                      accept_hold_next,
  input  logic                      accepted,
  output logic [31:0]               cycle_count,

  input  logic                      latency_push,
  input  logic [31:0]               latency_time,
  output logic                      latency_full,

  output logic                      command_valid,
  input  logic                      command_issue,
  output logic [1:0]                command_op,
  output logic [QX_WIDTH-1:0]       command_qx,
  output logic [QY_WIDTH-1:0]       command_qy,
  output logic [3:0]                command_return,
  output logic                      command_dir,
  output logic [DEPTH_WIDTH-1:0]    command_depth,
  input  logic                      quad_issue,

  output logic                      readout_start,
  output logic [5:0]                readout_width,
  output logic [7:0]                readout_height,
  input  logic                      read_valid,
  input  logic [1:0]                read_op,
  input  logic [QX_WIDTH-1:0]       read_qx,
  input  logic [QY_WIDTH-1:0]       read_qy,
  input  logic [3:0]                read_return,
  input  logic                      read_requests_done,
  input  logic                      read_finished,

  input  logic [3:0]                landed_first,
  input  logic [3:0]                hit,
  input  logic [3:0]                miss,
  input  logic [3:0]                cmd_done,

  input  logic                      scan_en
);

  // Copy the command a fixed time after the request is seen, then watch the
  // request for longer than the synchronizer can lag. An APB reset that
  // changed the copied registers is then always seen before the acknowledge.
  localparam int COPY_DELAY = 2;
  localparam int CHECK_CYCLES = 4;
  localparam int LATENCY_ENTRIES = 16;
  localparam int LANDED_DELAY = 2;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DELAY,
    CHECK,
    ACKED
  } handshake_t;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_DRAIN,
    RUN_READ,
    RUN_WAIT
  } run_t;

  logic                  request_sync;
  handshake_t            handshake;
  logic [1:0]            wait_count;
  logic                  ahead_now;
  logic                  copy_now;
  logic                  ack_now;
  logic                  discard_now;
  logic [2:0]            code;
  logic [2:0]            code_ahead;
  logic                  code_holds;
  logic                  hold;
  logic                  hold_release;
  run_t                  run;
  logic                  read_requesting;
  logic                  own_valid;
  logic                  clear_or_flush_issue;
  logic [3:0][1:0]       outstanding;
  logic                  outstanding_zero;
  logic                  snapshot_restart;
  logic                  snapshot_clk;

  logic [31:0]           prims;
  logic [31:0]           quads;
  logic [31:0]           hits;
  logic [31:0]           misses;
  logic [31:0]           latency_last;
  logic [31:0]           latency_max;
  logic [2:0]            hit_sum;
  logic                  accepted_seen;
  logic [2:0]            miss_sum;

  logic [31:0]           latency_fifo [LATENCY_ENTRIES];
  logic [3:0]            latency_head;
  logic [3:0]            latency_tail;
  logic [4:0]            latency_count;
  logic [3:0][4:0]       landed_pending;
  logic [3:0]            landed_seen;
  logic                  latency_pop;
  logic                  measured_valid;
  logic [31:0]           measured;

  // Synchronize the request. The synchronizer resets to 1, so the low that
  // ends WAIT_LOW after a core reset is one sampled after the reset. The APB
  // side clears the request as rst_n falls and shows the core no request
  // that the reset dropped.
  hiz_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_request),
    .q     (request_sync)
  );

  // step the handshake
  assign ahead_now = handshake == DELAY && request_sync && wait_count == 2'(COPY_DELAY - 2);
  assign copy_now = handshake == DELAY && request_sync && wait_count == 2'(COPY_DELAY - 1);
  assign ack_now = handshake == CHECK && request_sync && wait_count == 2'(CHECK_CYCLES - 1);
  assign discard_now = handshake == CHECK && !request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= WAIT_LOW;
      wait_count <= 2'd0;
      command_ack <= 1'b0;
    end else begin
      case (handshake)
        WAIT_LOW: begin
          if (!request_sync) begin
            handshake <= IDLE;
          end
        end
        IDLE: begin
          wait_count <= 2'd0;
          if (request_sync && run == RUN_IDLE) begin
            handshake <= DELAY;
          end
        end
        DELAY: begin
          if (!request_sync) begin
            handshake <= IDLE;
          end else if (copy_now) begin
            handshake <= CHECK;
            wait_count <= 2'd0;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        CHECK: begin
          if (!request_sync) begin
            handshake <= IDLE;
          end else if (ack_now) begin
            handshake <= ACKED;
            command_ack <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        ACKED: begin
          if (!request_sync) begin
            handshake <= IDLE;
            command_ack <= 1'b0;
          end
        end
        default: begin
          handshake <= WAIT_LOW;
        end
      endcase
    end
  end

  // copy the command and configuration
  always_ff @(posedge clk) begin
    if (copy_now) begin
      code <= command_code;
      readout_width <= target_width;
      readout_height <= target_height;
      command_depth <= clear_depth;
      command_dir <= clear_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_refused <= 1'b0;
    end else if (copy_now) begin
      command_refused <= command_code == CMD_READ && !contents_valid;
    end
  end

  // Copy the code once more one edge ahead of the copy, so that the hold
  // that starts at the copy is decided from a register of this domain. An
  // APB reset that changes the code between the two copies drops the
  // request, and the check window then discards the command and the hold.
  always_ff @(posedge clk) begin
    if (ahead_now) begin
      code_ahead <= command_code;
    end
  end

  // Stop taking primitives from the copy until the command's descriptors
  // are in the channel. SNAPSHOT has none and a refused READ sends none.
  assign code_holds = code_ahead != CMD_SNAPSHOT && !(code_ahead == CMD_READ && !contents_valid);

  always_comb begin
    hold_release = discard_now;
    if (run == RUN_DRAIN && code != CMD_READ && command_issue) begin
      hold_release = 1'b1;
    end
    if (read_requests_done) begin
      hold_release = 1'b1;
    end
  end

  assign accept_hold_next = (copy_now && code_holds) || (hold && !hold_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= accept_hold_next;
    end
  end

  // run the acknowledged command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= RUN_IDLE;
      contents_valid <= 1'b0;
      read_requesting <= 1'b0;
    end else begin
      case (run)
        RUN_IDLE: begin
          if (ack_now && code != CMD_SNAPSHOT && !command_refused) begin
            run <= RUN_DRAIN;
          end
        end
        RUN_DRAIN: begin
          if (code == CMD_READ) begin
            if (raster_idle) begin
              run <= RUN_READ;
              read_requesting <= 1'b1;
            end
          end else if (command_issue) begin
            run <= RUN_WAIT;
          end
        end
        RUN_READ: begin
          if (read_requests_done) begin
            read_requesting <= 1'b0;
          end
          if (read_finished) begin
            run <= RUN_WAIT;
          end
        end
        RUN_WAIT: begin
          if (outstanding_zero) begin
            run <= RUN_IDLE;
            if (code == CMD_CLEAR) begin
              contents_valid <= 1'b1;
            end
          end
        end
        default: begin
          run <= RUN_IDLE;
        end
      endcase
    end
  end

  // Register the busy level, because it crosses to the APB domain and a
  // decode of the run state could glitch into the synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= run != RUN_IDLE;
    end
  end
  assign readout_start = run == RUN_DRAIN && code == CMD_READ && raster_idle;

  // merge command descriptors
  assign own_valid = run == RUN_DRAIN && code != CMD_READ && raster_idle;
  assign command_valid = own_valid || read_valid;
  assign command_op = own_valid ? (code == CMD_CLEAR ? OP_CLEAR : OP_FLUSH) : read_op;
  assign command_qx = own_valid ? '0 : read_qx;
  assign command_qy = own_valid ? '0 : read_qy;
  assign command_return = own_valid ? 4'b0000 : read_return;

  // track unfinished clears and flushes
  assign clear_or_flush_issue = command_issue && (command_op == OP_CLEAR || command_op == OP_FLUSH);

  for (genvar slice = 0; slice < 4; slice++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[slice] <= 2'd0;
      end else begin
        outstanding[slice] <= outstanding[slice] + {1'b0, clear_or_flush_issue} - {1'b0, cmd_done[slice]};
      end
    end
  end

  assign outstanding_zero = outstanding == '0;

  // sum slice events
  assign hit_sum = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};
  assign miss_sum = {2'd0, miss[0]} + {2'd0, miss[1]} + {2'd0, miss[2]} + {2'd0, miss[3]};

  // The acceptance comes late from the port, so it is counted a cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 1'b0;
    end else begin
      accepted_seen <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      prims <= 32'd0;
      quads <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      prims <= prims + {31'd0, accepted_seen};
      quads <= quads + {31'd0, quad_issue};
      hits <= hits + {29'd0, hit_sum};
      misses <= misses + {29'd0, miss_sum};
    end
  end

  // queue acceptance times
  assign latency_full = latency_count == 5'(LATENCY_ENTRIES);

  for (genvar slice = 0; slice < 4; slice++) begin : g_landed
    assign landed_seen[slice] = landed_pending[slice] != 5'd0 || landed_first[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed_pending[slice] <= 5'd0;
      end else begin
        landed_pending[slice] <= landed_pending[slice] + {4'd0, landed_first[slice]} - {4'd0, latency_pop};
      end
    end
  end

  assign latency_pop = &landed_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_head <= 4'd0;
      latency_tail <= 4'd0;
      latency_count <= 5'd0;
    end else begin
      if (latency_push) begin
        latency_tail <= latency_tail + 4'd1;
      end
      if (latency_pop) begin
        latency_head <= latency_head + 4'd1;
      end
      latency_count <= latency_count + {4'd0, latency_push} - {4'd0, latency_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (latency_push) begin
      latency_fifo[latency_tail] <= latency_time;
    end
  end

  // The status of the last slice to land reaches this logic two cycles
  // after its landing edge, one in the slice output and one beside the pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measured_valid <= 1'b0;
    end else begin
      measured_valid <= latency_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (latency_pop) begin
      measured <= cycle_count - latency_fifo[latency_head] - 32'(LANDED_DELAY);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_last <= 32'd0;
    end else if (measured_valid) begin
      latency_last <= measured;
    end
  end

  // Restart the window of the greatest latency on the cycle after a
  // SNAPSHOT copy. A latency measured on that cycle is the first of the new
  // window, and one measured on the copy's own cycle is the last of the old.
  always_ff @(posedge clk) begin
    if (!rst_n || (snapshot_restart && !measured_valid)) begin
      latency_max <= 32'd0;
    end else if (measured_valid && (snapshot_restart || measured > latency_max)) begin
      latency_max <= measured;
    end
  end

  // Decide the restart from the core's own copy of the code, on the first
  // cycle of CHECK. The APB side's code can be cleared by an APB reset at any
  // time, and one decision here keeps the 32 bits and the holding copies
  // together.
  assign snapshot_restart = handshake == CHECK && wait_count == 2'd0 && code == CMD_SNAPSHOT;

  // load snapshots with the restart
  hiz_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_restart),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot[0] <= prims;
    snapshot[1] <= quads;
    snapshot[2] <= hits;
    snapshot[3] <= misses;
    snapshot[4] <= latency_last;
    snapshot[5] <= latency_max;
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

  // check one command at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) ack_now |-> run == RUN_IDLE);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) copy_now |-> run == RUN_IDLE);

  // check no update splits a readout
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) read_requesting |-> !quad_issue);

  // check the latency queue bounds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(latency_push && latency_full));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) latency_pop |-> latency_count != 5'd0);

  // check the window restarts once, on the cycle after a SNAPSHOT copy
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) snapshot_restart |=> latency_max == $past(measured_valid ? measured : 32'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) snapshot_restart |-> $past(copy_now && command_code == CMD_SNAPSHOT));

  // check a command only runs when both copies of its code agree
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) ack_now |-> code == code_ahead);

  // check completions match requests
  for (genvar slice = 0; slice < 4; slice++) begin : g_done_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) cmd_done[slice] |-> outstanding[slice] != 2'd0);
  end

endmodule
