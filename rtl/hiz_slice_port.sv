// Slice descriptor port
module hiz_slice_port
  import hiz_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   desc_valid,
  input  logic [1:0]             desc_op,
  input  logic [QX_WIDTH-1:0]    desc_qx,
  input  logic [QY_WIDTH-1:0]    desc_qy,
  input  logic                   desc_full,
  input  logic                   desc_touched,
  input  logic                   desc_first,
  input  logic                   desc_dir,
  input  logic [PLANE_WIDTH-1:0] desc_zc,
  input  logic [PLANE_WIDTH-1:0] desc_zx,
  input  logic [PLANE_WIDTH-1:0] desc_zy,
  input  logic [DEPTH_WIDTH-1:0] desc_zmin,
  input  logic [DEPTH_WIDTH-1:0] desc_zmax,
  input  logic                   desc_return,

  output logic                   head_valid,
  output logic [1:0]             head_op,
  output logic [QX_WIDTH-1:0]    head_qx,
  output logic [QY_WIDTH-1:0]    head_qy,
  output logic                   head_full,
  output logic                   head_touched,
  output logic                   head_first,
  output logic                   head_dir,
  output logic [PLANE_WIDTH-1:0] head_zc,
  output logic [PLANE_WIDTH-1:0] head_zx,
  output logic [PLANE_WIDTH-1:0] head_zy,
  output logic [DEPTH_WIDTH-1:0] head_zmin,
  output logic [DEPTH_WIDTH-1:0] head_zmax,
  output logic                   head_return,
  input  logic                   consume,

  output logic                   credit
);

  localparam int PAYLOAD_WIDTH = 2 + QX_WIDTH + QY_WIDTH + 4 + 3 * PLANE_WIDTH + 2 * DEPTH_WIDTH + 1;
  localparam int POINTER_WIDTH = $clog2(SLICE_FIFO_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic                     input_valid;
  logic [PAYLOAD_WIDTH-1:0] input_payload;
  logic [PAYLOAD_WIDTH-1:0] slot [SLICE_FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     queued;
  logic                     fifo_empty;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic [PAYLOAD_WIDTH-1:0] oldest;
  logic [PAYLOAD_WIDTH-1:0] oldest_next;
  logic                     oldest_load;
  logic                     credit_q;

  // input register beside the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_payload <= {desc_return, desc_zmax, desc_zmin, desc_zy, desc_zx, desc_zc,
                      desc_dir, desc_first, desc_touched, desc_full, desc_qy, desc_qx, desc_op};
  end

  // queue control
  assign fifo_empty = !queued;
  assign bypass = fifo_empty && consume;
  assign push = input_valid && !bypass;
  assign pop = consume && !fifo_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queued <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        queued <= 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        queued <= count != COUNT_WIDTH'(1);
      end
    end
  end

  // Write the next free slot from every valid input register, pushed or
  // not, so that the gate enable does not wait for the consume decision.
  // The credits leave that slot free whenever the input register is valid.
  for (genvar index = 0; index < SLICE_FIFO_DEPTH; index++) begin : g_slot
    logic                     slot_clk;
    logic [PAYLOAD_WIDTH-1:0] payload;

    hiz_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (input_valid && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= input_payload;
    end

    assign slot[index] = payload;
  end

  // Keep a copy of the oldest queued descriptor in its own register, so
  // that the head is a two-way choice and the slot read is off the paths
  // of cycle 7. The copy reloads on every pop and while the queue is empty.
  assign oldest_next = count <= COUNT_WIDTH'(1) ? input_payload : slot[read_pointer + 1'b1];
  assign oldest_load = pop || fifo_empty;

  always_ff @(posedge clk) begin
    if (oldest_load) begin
      oldest <= oldest_next;
    end
  end

  // head of the queue, or the input register when the queue is empty
  assign head_valid = input_valid || !fifo_empty;
  assign head_payload = fifo_empty ? input_payload : oldest;

  assign {head_return, head_zmax, head_zmin, head_zy, head_zx, head_zc,
          head_dir, head_first, head_touched, head_full, head_qy, head_qx, head_op} = head_payload;

  // credit for every descriptor that leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= consume;
    end
  end

  assign credit = credit_q;

  // Check only after a clock edge that has applied reset. After a random
  // power-up, reset can read low before it has reached this module. The flag
  // is set at the first edge that sees reset asserted and is read as sampled,
  // so that edge is skipped too. Synthesis leaves the initial block out.
  logic reset_seen = 1'b0;

  initial begin
    @(posedge clk iff reset === 1'b1);
    reset_seen = 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    push && !pop |-> count != COUNT_WIDTH'(SLICE_FIFO_DEPTH));

  queued_flag: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    queued == (count != '0));

  oldest_copy: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    !fifo_empty |-> oldest == slot[read_pointer]);

  consume_needs_head: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    consume |-> head_valid);

endmodule
