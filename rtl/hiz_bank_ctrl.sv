// Depth and state memory controller
module hiz_bank_ctrl
  import hiz_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic [WORD_ADDR_WIDTH-1:0] head_word,
  input  logic                       fill_issue,
  input  logic                       read_issue,
  input  logic                       evict_valid,
  input  logic [WORD_ADDR_WIDTH-1:0] evict_word,
  input  logic [WORD_WIDTH-1:0]      evict_data,
  input  logic [2*LANES-1:0]         evict_state,
  input  logic                       clear_start,
  input  logic                       clear_dir,
  input  logic [DEPTH_WIDTH-1:0]     clear_depth,

  output logic [WORD_WIDTH-1:0]      fill_data,
  output logic [2*LANES-1:0]         fill_state,
  output logic                       writeback_full,
  output logic                       bank_idle,
  output logic                       read_idle,
  output logic                       clear_last,
  output logic                       ret_valid,
  output logic [WORD_WIDTH-1:0]      ret_data
);

  localparam int SLOTS = 2;
  localparam int STATE_BITS = 2 * LANES;

  // head address
  logic [ROW_ADDR_WIDTH-1:0]   head_row;
  logic [1:0]                  head_bank;

  // write-back slots, a queue of two
  logic [SLOTS-1:0]            slot_valid;
  logic [WORD_ADDR_WIDTH-1:0]  slot_word [SLOTS];
  logic [WORD_WIDTH-1:0]       slot_data [SLOTS];
  logic [STATE_BITS-1:0]       slot_state [SLOTS];
  logic                        write_slot;
  logic                        read_slot;
  logic [SLOTS-1:0]            slot_match;
  logic                        slot_hit;
  logic                        hit_slot;

  // oldest slot in service
  logic                        oldest_valid;
  logic [ROW_ADDR_WIDTH-1:0]   oldest_row;
  logic [1:0]                  oldest_bank;
  logic                        depth_done;
  logic                        state_read_done;
  logic                        state_ready;
  logic                        depth_issue;
  logic                        state_read_issue;
  logic                        state_write_wait;
  logic                        state_write_issue;
  logic                        retire;
  logic                        merge_pending;
  logic                        merge_now;
  logic [STATE_WIDTH-1:0]      merged_state;
  logic                        merged_clk;

  // fill and readout reads
  logic                        fill_from_memory;
  logic                        read1_valid;
  logic                        read1_from_slot;
  logic                        read1_slot;
  logic                        read1_return;
  logic [1:0]                  read1_bank;
  logic                        read2_valid;
  logic                        read2_from_slot;
  logic                        read2_slot;
  logic                        read2_return;
  logic [1:0]                  read2_bank;
  logic                        read3_return;
  logic                        read_data_clk;
  logic [WORD_WIDTH-1:0]       read_data;
  logic [STATE_BITS-1:0]       read_state;

  // clear
  logic                        clear_busy;
  logic [ROW_ADDR_WIDTH-1:0]   clear_row;

  // macros and the registers that drive them
  logic                        state_free;
  logic                        state_ce;
  logic                        state_we;
  logic [ROW_ADDR_WIDTH-1:0]   state_addr;
  logic [STATE_WIDTH-1:0]      state_wdata;
  logic [STATE_WIDTH-1:0]      state_rdata;
  logic                        state_wdata_clk;
  logic [WORD_WIDTH-1:0]       bank_rdata [BANKS];

  logic                        ret_valid_q;
  logic [WORD_WIDTH-1:0]       ret_data_q;
  logic                        ret_clk;

  assign head_row = head_word[WORD_ADDR_WIDTH-1:2];
  assign head_bank = head_word[1:0];

  // Serve a fill from the queued write-back of its word. Both slots can hold
  // one word, but at this buffer size no fill sees both (specification,
  // "Two copies of one word"), which one_copy_at_fill asserts.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign slot_match[slot] = slot_valid[slot] && slot_word[slot] == head_word;
  end

  assign slot_hit = |slot_match;
  assign hit_slot = slot_match[1];
  assign fill_from_memory = fill_issue && !slot_hit;

  // A slot that a fill reads stays closed to a new write-back until the
  // fill has taken its word, even if it retires in the meantime.
  assign writeback_full = slot_valid[write_slot]
                       || (read1_valid && read1_from_slot && read1_slot == write_slot);

  // write-back queue
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (evict_valid) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (retire) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // Load the next slot whenever it is free, so that the gate enable does
  // not wait for the eviction decision.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                       slot_clk;
    logic [WORD_ADDR_WIDTH-1:0] word_q;
    logic [WORD_WIDTH-1:0]      data_q;
    logic [STATE_BITS-1:0]      state_q;

    hiz_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (!writeback_full && write_slot == slot),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= evict_word;
      data_q <= evict_data;
      state_q <= evict_state;
    end

    assign slot_word[slot] = word_q;
    assign slot_data[slot] = data_q;
    assign slot_state[slot] = state_q;
  end

  // Write back the oldest slot: its depth word, and its state bits by a
  // read-modify-write of the state word. Only the oldest slot runs, so the
  // read-modify-writes of one state word never overlap. Fills go first.
  assign oldest_valid = slot_valid[read_slot];
  assign oldest_row = slot_word[read_slot][WORD_ADDR_WIDTH-1:2];
  assign oldest_bank = slot_word[read_slot][1:0];

  assign state_free = !fill_from_memory && !read_issue && !clear_busy;
  assign depth_issue = oldest_valid && !depth_done
                    && !(fill_from_memory && head_bank == oldest_bank);
  assign state_read_issue = oldest_valid && !state_read_done && state_free;
  assign state_write_wait = oldest_valid && state_ready;
  assign state_write_issue = state_write_wait && state_free;

  // Retire the slot when its state write issues. Its depth write issues no
  // later than its state read, so it is done by then (depth_before_state_write).
  assign retire = state_write_issue;

  always_ff @(posedge clk) begin
    if (reset || retire) begin
      depth_done <= 1'b0;
      state_read_done <= 1'b0;
      state_ready <= 1'b0;
    end else begin
      if (depth_issue) begin
        depth_done <= 1'b1;
      end
      if (state_read_issue) begin
        state_read_done <= 1'b1;
      end
      if (merge_now) begin
        state_ready <= 1'b1;
      end
    end
  end

  // merge the slot's state bits into the state word as the macro returns it
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_pending <= 1'b0;
      merge_now <= 1'b0;
    end else begin
      merge_pending <= state_read_issue;
      merge_now <= merge_pending;
    end
  end

  hiz_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (merge_now),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  // Write each bank's field with a constant slice. Yosys turns a slice at a
  // variable base into a part select with a negative base, which Verilator
  // 5.046 misreads.
  always_ff @(posedge merged_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (oldest_bank == bank) begin
        merged_state[STATE_BITS*bank +: STATE_BITS] <= slot_state[read_slot];
      end else begin
        merged_state[STATE_BITS*bank +: STATE_BITS] <= state_rdata[STATE_BITS*bank +: STATE_BITS];
      end
    end
  end

  // clear every state word, one a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_busy <= !clear_last;
      clear_row <= clear_row + 1'b1;
    end
  end

  assign clear_last = clear_busy && clear_row == '1;

  // state macro port
  always_ff @(posedge clk) begin
    if (reset) begin
      state_ce <= 1'b0;
      state_we <= 1'b0;
    end else begin
      state_ce <= fill_from_memory || read_issue || clear_busy
               || state_write_issue || state_read_issue;
      state_we <= clear_busy || state_write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_from_memory || read_issue) begin
      state_addr <= head_row;
    end else if (clear_busy) begin
      state_addr <= clear_row;
    end else if (state_write_issue || state_read_issue) begin
      state_addr <= oldest_row;
    end
  end

  hiz_clock_gate u_state_wdata_gate (
    .clk         (clk),
    .enable      (clear_busy || state_write_wait),
    .test_enable (scan_en),
    .gated_clk   (state_wdata_clk)
  );

  always_ff @(posedge state_wdata_clk) begin
    if (clear_busy) begin
      state_wdata <= {LANES * BANKS{clear_dir, 1'b1}};
    end else begin
      state_wdata <= merged_state;
    end
  end

  hiz_sram_256x64 u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // depth banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                      read_here;
    logic                      write_wait;
    logic                      write_here;
    logic                      bank_ce;
    logic                      bank_we;
    logic [ROW_ADDR_WIDTH-1:0] bank_addr;
    logic [WORD_WIDTH-1:0]     bank_wdata;
    logic                      wdata_clk;

    assign read_here = (fill_from_memory || read_issue) && head_bank == bank;
    assign write_wait = oldest_valid && !depth_done && oldest_bank == bank;
    assign write_here = depth_issue && oldest_bank == bank;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
      end else begin
        bank_ce <= read_here || write_here;
        bank_we <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        bank_addr <= head_row;
      end else if (write_here) begin
        bank_addr <= oldest_row;
      end
    end

    hiz_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_wait),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      bank_wdata <= slot_data[read_slot];
    end

    hiz_sram_256x128 u_depth (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // fill and readout read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read1_return <= 1'b0;
      read2_return <= 1'b0;
      read3_return <= 1'b0;
    end else begin
      read1_valid <= fill_issue || read_issue;
      read2_valid <= read1_valid;
      read1_return <= read_issue;
      read2_return <= read1_return;
      read3_return <= read2_return;
    end
  end

  always_ff @(posedge clk) begin
    read1_from_slot <= slot_hit;
    read1_slot <= hit_slot;
    read1_bank <= head_bank;
    read2_from_slot <= read1_from_slot;
    read2_slot <= read1_slot;
    read2_bank <= read1_bank;
  end

  // register the word and its state bits beside the macros
  hiz_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read2_valid),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read2_from_slot) begin
      read_data <= slot_data[read2_slot];
      read_state <= slot_state[read2_slot];
    end else begin
      read_data <= bank_rdata[read2_bank];
      read_state <= state_rdata[STATE_BITS*read2_bank +: STATE_BITS];
    end
  end

  assign fill_data = read_data;
  assign fill_state = read_state;

  // return the word with cleared blocks at the clear depth
  hiz_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read3_return),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_state[2*lane]) begin
        ret_data_q[DEPTH_WIDTH*lane +: DEPTH_WIDTH] <= clear_depth;
      end else begin
        ret_data_q[DEPTH_WIDTH*lane +: DEPTH_WIDTH] <= read_data[DEPTH_WIDTH*lane +: DEPTH_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= read3_return;
    end
  end

  assign ret_valid = ret_valid_q;
  assign ret_data = ret_data_q;

  assign bank_idle = slot_valid == '0 && !clear_busy;
  assign read_idle = !read1_return && !read2_return && !read3_return;

  // Check only after a clock edge that has applied reset. After a random
  // power-up, reset can read low before it has reached this module. The flag
  // is set at the first edge that sees reset asserted and is read as sampled,
  // so that edge is skipped too. Synthesis leaves the initial block out.
  logic reset_seen = 1'b0;

  initial begin
    @(posedge clk iff reset === 1'b1);
    reset_seen = 1'b1;
  end

  no_slot_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    evict_valid |-> !writeback_full);

  fill_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    !(fill_issue && (read_issue || clear_busy)));

  one_copy_at_fill: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    fill_issue |-> !(&slot_match));

  depth_before_state_write: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    state_write_issue |-> (depth_done || depth_issue));

endmodule
