// Primitive port register and queue
module hiz_prim_queue
  import hiz_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  prim_valid,
  output logic                  prim_ready,
  input  logic [PRIM_WIDTH-1:0] prim_data,

  input  logic                  accept_hold_next,
  input  logic                  slices_up,
  input  logic [31:0]           cycle_count,
  output logic                  accepted,

  output logic                  out_valid,
  output logic [PRIM_DIR:0]     out_data,
  output logic [31:0]           out_time,
  input  logic                  setup_free,
  output logic                  queue_empty,

  input  logic                  scan_en
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_WIDTH = PRIM_DIR + 1 + 32;

  logic                   port_valid;
  logic [ENTRY_WIDTH-1:0] port_entry;
  logic                   port_clk;
  logic                   port_move;
  logic                   bypass;
  logic                   write;
  logic                   pop;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   full;
  logic [ENTRY_WIDTH-1:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0]     entry_clk;
  logic [ENTRY_WIDTH-1:0] head_entry;

  // capture at the port
  hiz_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (prim_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry <= {cycle_count, prim_data[PRIM_DIR:0]};
  end

  assign accepted = prim_valid && prim_ready;
  assign full = count == 3'(ENTRIES);
  assign bypass = count == 3'd0 && setup_free;
  assign port_move = port_valid && (bypass || !full);
  assign write = port_valid && !bypass && !full;
  assign pop = count != 3'd0 && setup_free;

  // track the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (prim_ready) begin
      port_valid <= prim_valid;
    end else if (port_move) begin
      port_valid <= 1'b0;
    end
  end

  // Write the port register into the tail entry whenever it holds a
  // primitive and the queue is not full. The tail only moves for a real
  // write, so a bypassed primitive leaves a harmless copy behind, and the
  // gate enables come straight from registers.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    hiz_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_valid && !full && tail == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= port_entry;
    end

    assign entry_data[index] = stored;
  end

  // move the pointers
  assign count_next = count + {2'd0, write} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (write) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count_next;
    end
  end

  // Ready is registered. A queue with a free entry after this edge takes the
  // port register in the next cycle whatever the setup stage does. Clear it
  // asynchronously, so that no transfer is offered once rst_n falls, even with
  // clk stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= slices_up && !accept_hold_next && count_next != 3'(ENTRIES);
    end
  end

  // offer the oldest primitive
  assign head_entry = entry_data[head];
  assign out_valid = count != 3'd0 || port_valid;
  assign out_data = count != 3'd0 ? head_entry[PRIM_DIR:0] : port_entry[PRIM_DIR:0];
  assign out_time = count != 3'd0 ? head_entry[ENTRY_WIDTH-1:PRIM_DIR+1] : port_entry[ENTRY_WIDTH-1:PRIM_DIR+1];
  assign queue_empty = count == 3'd0 && !port_valid;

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

  // check the queue never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(accepted && port_valid && !port_move));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) count <= 3'(ENTRIES));

endmodule
