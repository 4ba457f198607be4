// Readout sequencer and beat assembly
module hiz_readout
  import hiz_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  input  logic [5:0]                   width,
  input  logic [7:0]                   height,
  output logic                         requests_done,
  output logic                         finished,

  output logic                         desc_valid,
  input  logic                         desc_issue,
  output logic [1:0]                   desc_op,
  output logic [QX_WIDTH-1:0]          desc_qx,
  output logic [QY_WIDTH-1:0]          desc_qy,
  output logic [3:0]                   desc_return,

  input  logic [3:0]                   ret_valid,
  input  logic [3:0][WORD_WIDTH-1:0]   ret_data,

  output logic                         rdo_valid,
  input  logic                         rdo_ready,
  output logic [WORD_WIDTH-1:0]        rdo_data,
  output logic                         rdo_last,

  input  logic                         scan_en
);

  localparam int SLOTS = 4;

  typedef enum logic [1:0] {
    IDLE,
    FLUSH,
    READS
  } state_t;

  state_t                       state;
  logic [3:0]                   last_column;
  logic [6:0]                   last_row;
  logic [3:0]                   issue_column;
  logic [6:0]                   issue_row;
  logic                         issue_last;
  logic                         read_issue;

  logic [1:0]                   alloc;
  logic [1:0]                   head;
  logic [2:0]                   reserved;
  logic                         slot_free;
  logic [SLOTS-1:0]             even_filled;
  logic [SLOTS-1:0]             odd_filled;
  logic [WORD_WIDTH-1:0]        even_word [SLOTS];
  logic [WORD_WIDTH-1:0]        odd_word [SLOTS];

  logic [3:0][SLOTS-1:0][1:0]   index;
  logic [3:0][1:0]              index_head;
  logic [3:0][1:0]              index_tail;
  logic [3:0][2:0]              index_count;
  logic [3:0]                   index_push;
  logic [3:0]                   ret_write;

  logic                         head_ready;
  logic                         load;
  logic                         pop;
  logic [5:0]                   out_beat;
  logic [6:0]                   out_row;
  logic                         half;
  logic                         beat_last_in_row;
  logic [WORD_WIDTH-1:0]        head_even;
  logic [WORD_WIDTH-1:0]        head_odd;
  logic [WORD_WIDTH-1:0]        beat;

  // size the readout
  assign last_column = 4'((width - 6'd1) >> 1);
  assign last_row = 7'(height - 8'd1);

  // send FLUSH, then the READs
  assign slot_free = reserved != 3'(SLOTS);
  assign desc_valid = state == FLUSH || (state == READS && slot_free);
  assign desc_op = state == FLUSH ? OP_FLUSH : OP_READ;
  assign desc_qx = {issue_column, 3'b000};
  assign desc_qy = issue_row[6:1];
  assign desc_return = issue_row[0] ? 4'b1100 : 4'b0011;
  assign read_issue = desc_issue && state == READS;
  assign issue_last = issue_column == last_column && issue_row == last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_column <= 4'd0;
      issue_row <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FLUSH;
            issue_column <= 4'd0;
            issue_row <= 7'd0;
          end
        end
        FLUSH: begin
          if (desc_issue) begin
            state <= READS;
          end
        end
        READS: begin
          if (read_issue) begin
            if (issue_last) begin
              state <= IDLE;
            end else if (issue_column == last_column) begin
              issue_column <= 4'd0;
              issue_row <= issue_row + 7'd1;
            end else begin
              issue_column <= issue_column + 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign requests_done = read_issue && issue_last;

  // Reserve a return slot for every READ before it is sent, because the
  // slices return words without backpressure.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc <= 2'd0;
      head <= 2'd0;
      reserved <= 3'd0;
    end else begin
      if (read_issue) begin
        alloc <= alloc + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      reserved <= reserved + {2'd0, read_issue} - {2'd0, pop};
    end
  end

  // queue slot numbers per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_index
    assign index_push[slice] = read_issue && desc_return[slice];
    assign ret_write[slice] = ret_valid[slice] && index_count[slice] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_head[slice] <= 2'd0;
        index_tail[slice] <= 2'd0;
        index_count[slice] <= 3'd0;
      end else begin
        if (index_push[slice]) begin
          index[slice][index_tail[slice]] <= alloc;
          index_tail[slice] <= index_tail[slice] + 2'd1;
        end
        if (ret_write[slice]) begin
          index_head[slice] <= index_head[slice] + 2'd1;
        end
        index_count[slice] <= index_count[slice] + {2'd0, index_push[slice]} - {2'd0, ret_write[slice]};
      end
    end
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

  // store the returned words
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic even_low;
    logic even_high;
    logic odd_low;
    logic odd_high;
    logic even_clk;
    logic odd_clk;
    logic slot_pop;

    assign even_low = ret_write[0] && index[0][index_head[0]] == 2'(slot);
    assign even_high = ret_write[2] && index[2][index_head[2]] == 2'(slot);
    assign odd_low = ret_write[1] && index[1][index_head[1]] == 2'(slot);
    assign odd_high = ret_write[3] && index[3][index_head[3]] == 2'(slot);
    assign slot_pop = pop && head == 2'(slot);

    hiz_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_low || even_high),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    hiz_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_low || odd_high),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    logic [WORD_WIDTH-1:0] even_stored;
    logic [WORD_WIDTH-1:0] odd_stored;

    always_ff @(posedge even_clk) begin
      even_stored <= even_low ? ret_data[0] : ret_data[2];
    end

    always_ff @(posedge odd_clk) begin
      odd_stored <= odd_low ? ret_data[1] : ret_data[3];
    end

    assign even_word[slot] = even_stored;
    assign odd_word[slot] = odd_stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        even_filled[slot] <= 1'b0;
        odd_filled[slot] <= 1'b0;
      end else begin
        if (even_low || even_high) begin
          even_filled[slot] <= 1'b1;
        end else if (slot_pop) begin
          even_filled[slot] <= 1'b0;
        end
        if (odd_low || odd_high) begin
          odd_filled[slot] <= 1'b1;
        end else if (slot_pop) begin
          odd_filled[slot] <= 1'b0;
        end
      end
    end

    // check each half is written once
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !((even_low || even_high) && even_filled[slot]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !((odd_low || odd_high) && odd_filled[slot]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(even_low && even_high));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(odd_low && odd_high));
  end

  // Interleave the two words of a slot into beats. Beat 2m holds lanes 0 to
  // 3 of both words and beat 2m+1 lanes 4 to 7, even blocks in even places.
  assign head_even = even_word[head];
  assign head_odd = odd_word[head];
  assign half = out_beat[0];

  for (genvar place = 0; place < LANES; place++) begin : g_place
    localparam int LANE = place / 2;

    if (place % 2 == 0) begin : g_even
      assign beat[16 * place +: 16] = half ? head_even[16 * (LANE + 4) +: 16] : head_even[16 * LANE +: 16];
    end else begin : g_odd
      assign beat[16 * place +: 16] = half ? head_odd[16 * (LANE + 4) +: 16] : head_odd[16 * LANE +: 16];
    end
  end

  // register the beat
  assign head_ready = even_filled[head] && odd_filled[head];
  assign load = head_ready && (!rdo_valid || rdo_ready);
  assign beat_last_in_row = out_beat == width - 6'd1;
  assign pop = load && (half || beat_last_in_row);

  // Clear the valid asynchronously, so that no beat is offered once rst_n
  // falls, even with clk stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
    end else if (load) begin
      rdo_valid <= 1'b1;
    end else if (rdo_ready) begin
      rdo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_last <= 1'b0;
      out_beat <= 6'd0;
      out_row <= 7'd0;
    end else begin
      if (load) begin
        rdo_last <= beat_last_in_row && out_row == last_row;
        if (beat_last_in_row) begin
          out_beat <= 6'd0;
          out_row <= out_row == last_row ? 7'd0 : out_row + 7'd1;
        end else begin
          out_beat <= out_beat + 6'd1;
        end
      end else if (rdo_ready) begin
        rdo_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rdo_data <= beat;
    end
  end

  assign finished = rdo_valid && rdo_ready && rdo_last;

  // check the slot bound
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) reserved <= 3'(SLOTS));

endmodule
