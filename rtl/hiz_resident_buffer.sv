// Resident word buffer
module hiz_resident_buffer
  import hiz_pkg::*;
#(
  parameter int RESIDENT_WORDS = 13
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       head_update,
  input  logic [WORD_ADDR_WIDTH-1:0] head_word,
  input  logic [2:0]                 head_lane,
  input  logic                       head_full,
  input  logic                       head_touched,
  input  logic                       head_first,
  input  logic                       head_dir,
  input  logic                       consume,
  input  logic                       clear_start,
  input  logic                       flush_active,
  input  logic [DEPTH_WIDTH-1:0]     clear_depth,
  input  logic                       clear_dir,

  input  logic [DEPTH_WIDTH-1:0]     depth,
  input  logic [WORD_WIDTH-1:0]      fill_data,
  input  logic [2*LANES-1:0]         fill_state,
  input  logic                       writeback_full,

  output logic                       update_stall,
  output logic                       pipeline_empty,
  output logic                       dirty_any,
  output logic                       fill_issue,
  output logic                       evict_valid,
  output logic [WORD_ADDR_WIDTH-1:0] evict_word,
  output logic [WORD_WIDTH-1:0]      evict_data,
  output logic [2*LANES-1:0]         evict_state,

  output logic                       hit,
  output logic                       miss,
  output logic                       landed_first
);

  localparam int ENTRIES = RESIDENT_WORDS;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // entries
  logic [ENTRIES-1:0]                         entry_valid;
  logic [ENTRIES-1:0]                         entry_dirty;
  logic [WORD_ADDR_WIDTH-1:0]                 entry_tag [ENTRIES];
  logic [LANES-1:0][DEPTH_WIDTH-1:0]          entry_depth [ENTRIES];
  logic [LANES-1:0][1:0]                      entry_state [ENTRIES];

  // age order: bit set when the lower-numbered entry of the pair was used
  // less recently than the higher-numbered one
  logic [PAIRS-1:0]                           age;

  // tag compare and allocation
  logic                                       effective;
  logic [ENTRIES-1:0]                         hit_vector;
  logic                                       hit_any;
  logic [ENTRIES-1:0]                         in_flight;
  logic [ENTRIES-1:0]                         victim;
  logic                                       victim_dirty;
  logic                                       take;
  logic                                       allocate;
  logic [ENTRIES-1:0]                         use_vector;
  logic [ENTRIES-1:0]                         flush_pick;
  logic                                       flush_push;
  logic [ENTRIES-1:0]                         evict_select;

  // update pipeline, cycles 7 to 9
  logic                                       stage7_valid;
  logic                                       stage7_first;
  logic                                       stage7_fill;
  logic                                       stage7_full;
  logic                                       stage7_touched;
  logic                                       stage7_dir;
  logic [ENTRIES-1:0]                         stage7_entry;
  logic [LANES-1:0]                           stage7_lane;
  logic                                       stage8_valid;
  logic                                       stage8_first;
  logic                                       stage8_fill;
  logic                                       stage8_full;
  logic                                       stage8_touched;
  logic                                       stage8_dir;
  logic [ENTRIES-1:0]                         stage8_entry;
  logic [LANES-1:0]                           stage8_lane;
  logic                                       stage9_valid;
  logic                                       stage9_first;
  logic                                       stage9_fill;
  logic                                       stage9_full;
  logic                                       stage9_touched;
  logic                                       stage9_dir;
  logic [ENTRIES-1:0]                         stage9_entry;
  logic [LANES-1:0]                           stage9_lane;

  // merge
  logic [DEPTH_WIDTH-1:0]                     never_reject;
  logic                                       clear_nearer;
  logic [DEPTH_WIDTH-1:0]                     cleared_result;
  logic [LANES-1:0]                           fill_nearer;
  logic [ENTRIES-1:0]                         entry_write;
  logic                                       same_dir;

  logic                                       hit_q;
  logic                                       miss_q;
  logic                                       landed_first_q;

  function automatic int pair_index(int low, int high);
    return low * ENTRIES - low * (low + 1) / 2 + (high - low - 1);
  endfunction

  // compare the head word with every tag
  assign effective = head_full || (head_touched && head_dir != clear_dir);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_compare
    assign hit_vector[index] = entry_valid[index] && entry_tag[index] == head_word;
  end

  assign hit_any = |hit_vector;

  // Choose the victim: no update between cycles 7 and 10, clean before
  // dirty, then least recently used. A fill only ever belongs to the
  // allocating update, so an entry with a fill pending is in flight too.
  assign in_flight = stage7_entry | stage8_entry | stage9_entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_victim
    logic [ENTRIES-1:0] beats;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      if (other == index) begin : g_self
        assign beats[other] = 1'b1;
      end else begin : g_pair
        logic older;

        if (index < other) begin : g_low
          assign older = age[pair_index(index, other)];
        end else begin : g_high
          assign older = !age[pair_index(other, index)];
        end

        assign beats[other] = in_flight[other]
                           || (!entry_dirty[index] && entry_dirty[other])
                           || (entry_dirty[index] == entry_dirty[other] && older);
      end
    end

    assign victim[index] = !in_flight[index] && &beats;
  end

  assign victim_dirty = |(victim & entry_dirty);

  assign update_stall = head_update && effective && !hit_any && victim_dirty && writeback_full;

  assign take = consume && head_update;
  assign allocate = take && effective && !hit_any;
  assign fill_issue = allocate;

  always_comb begin
    use_vector = '0;
    if (take && effective) begin
      use_vector = hit_any ? hit_vector : victim;
    end
  end

  // pick the lowest dirty entry while a flush runs
  always_comb begin
    flush_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (entry_dirty[index]) begin
        flush_pick = '0;
        flush_pick[index] = 1'b1;
      end
    end
  end

  assign dirty_any = |entry_dirty;
  assign flush_push = flush_active && dirty_any && !writeback_full;

  // move the victim or the flushed word to the write-back buffer
  assign evict_select = flush_active ? flush_pick : victim;
  assign evict_valid = (allocate && victim_dirty) || flush_push;

  always_comb begin
    evict_word = '0;
    evict_data = '0;
    evict_state = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (evict_select[index]) begin
        evict_word = evict_word | entry_tag[index];
        evict_data = evict_data | entry_depth[index];
        evict_state = evict_state | entry_state[index];
      end
    end
  end

  // tags, valid and dirty bits
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate && victim[index]) begin
          entry_valid[index] <= 1'b1;
          entry_dirty[index] <= 1'b0;
        end else if (flush_push && flush_pick[index]) begin
          entry_dirty[index] <= 1'b0;
        end else if (entry_write[index]) begin
          entry_dirty[index] <= 1'b1;
        end
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_tag
    always_ff @(posedge clk) begin
      if (allocate && victim[index]) begin
        entry_tag[index] <= head_word;
      end
    end
  end

  // make the used entry the most recent
  for (genvar low = 0; low < ENTRIES; low++) begin : g_age_update
    for (genvar high = low + 1; high < ENTRIES; high++) begin : g_pair
      localparam int PAIR = pair_index(low, high);

      always_ff @(posedge clk) begin
        if (reset) begin
          age[PAIR] <= 1'b1;
        end else if (use_vector[high]) begin
          age[PAIR] <= 1'b1;
        end else if (use_vector[low]) begin
          age[PAIR] <= 1'b0;
        end
      end
    end
  end

  // update pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage7_entry <= '0;
      stage8_entry <= '0;
      stage9_entry <= '0;
    end else begin
      stage7_valid <= take;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage7_entry <= use_vector;
      stage8_entry <= stage7_entry;
      stage9_entry <= stage8_entry;
    end
  end

  always_ff @(posedge clk) begin
    stage7_first <= head_first;
    stage7_fill <= allocate;
    stage7_full <= head_full;
    stage7_touched <= head_touched;
    stage7_dir <= head_dir;
    stage7_lane <= LANES'(1) << head_lane;
    stage8_first <= stage7_first;
    stage8_fill <= stage7_fill;
    stage8_full <= stage7_full;
    stage8_touched <= stage7_touched;
    stage8_dir <= stage7_dir;
    stage8_lane <= stage7_lane;
    stage9_first <= stage8_first;
    stage9_fill <= stage8_fill;
    stage9_full <= stage8_full;
    stage9_touched <= stage8_touched;
    stage9_dir <= stage8_dir;
    stage9_lane <= stage8_lane;
  end

  assign pipeline_empty = !stage7_valid && !stage8_valid && !stage9_valid;

  // merge values shared by every entry
  assign same_dir = stage9_dir == clear_dir;
  assign never_reject = clear_dir == DIR_LESS ? 16'hFFFF : 16'h0000;
  assign clear_nearer = clear_dir == DIR_LESS ? depth < clear_depth : depth > clear_depth;
  assign cleared_result = clear_nearer ? depth : clear_depth;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fill_compare
    logic [DEPTH_WIDTH-1:0] stored;

    assign stored = fill_data[DEPTH_WIDTH*lane +: DEPTH_WIDTH];
    assign fill_nearer[lane] = clear_dir == DIR_LESS ? depth < stored : depth > stored;
  end

  // Merge the update of cycle 9 into its entry. Every lane of every entry
  // compares its own depth, so the loop through the entry stays short. The
  // update that allocated an entry merges into the fill data instead. The
  // entry is clocked whenever it is the target, because the compare result
  // comes too late for a gate enable.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_merge
    logic                              target;
    logic                              filling;
    logic [LANES-1:0]                  lane_write;
    logic [LANES-1:0][DEPTH_WIDTH-1:0] depth_next;
    logic [LANES-1:0][1:0]             state_next;
    logic                              entry_clk;
    logic [LANES-1:0][DEPTH_WIDTH-1:0] depth_q;
    logic [LANES-1:0][1:0]             state_q;

    assign target = stage9_valid && stage9_entry[index];
    assign filling = target && stage9_fill;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [DEPTH_WIDTH-1:0] base_depth;
      logic                   base_cleared;
      logic                   base_dir;
      logic                   nearer;
      logic                   disabled;
      logic                   lower;
      logic                   disable_block;

      assign base_depth = filling ? fill_data[DEPTH_WIDTH*lane +: DEPTH_WIDTH] : entry_depth[index][lane];
      assign base_cleared = filling ? fill_state[2*lane] : entry_state[index][lane][0];
      assign base_dir = filling ? fill_state[2*lane+1] : entry_state[index][lane][1];
      assign nearer = filling ? fill_nearer[lane]
                    : clear_dir == DIR_LESS ? depth < entry_depth[index][lane]
                    : depth > entry_depth[index][lane];
      assign disabled = !base_cleared && base_dir != clear_dir;

      assign lower = same_dir && stage9_full && (base_cleared || nearer);
      assign disable_block = !same_dir && stage9_touched;
      assign lane_write[lane] = target && stage9_lane[lane] && !disabled && (lower || disable_block);

      always_comb begin
        depth_next[lane] = base_depth;
        state_next[lane] = {base_dir, base_cleared};
        if (lane_write[lane]) begin
          state_next[lane] = {stage9_dir, 1'b0};
          if (disable_block) begin
            depth_next[lane] = never_reject;
          end else if (base_cleared) begin
            depth_next[lane] = cleared_result;
          end else begin
            depth_next[lane] = depth;
          end
        end
      end
    end

    assign entry_write[index] = |lane_write;

    hiz_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (target),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      depth_q <= depth_next;
      state_q <= state_next;
    end

    assign entry_depth[index] = depth_q;
    assign entry_state[index] = state_q;
  end

  // event outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_q <= 1'b0;
      miss_q <= 1'b0;
      landed_first_q <= 1'b0;
    end else begin
      hit_q <= take && effective && hit_any;
      miss_q <= allocate;
      landed_first_q <= stage9_valid && stage9_first;
    end
  end

  assign hit = hit_q;
  assign miss = miss_q;
  assign landed_first = landed_first_q;

  // Check only after a clock edge that has applied reset. After a random
  // power-up, reset can read low before it has reached this module. The flag
  // is set at the first edge that sees reset asserted and is read as sampled,
  // so that edge is skipped too. Synthesis leaves the initial block out.
  logic reset_seen = 1'b0;

  initial begin
    @(posedge clk iff reset === 1'b1);
    reset_seen = 1'b1;
  end

  // invariants
  hits_one_hot: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    $onehot0(hit_vector));

  victim_found: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    allocate |-> $onehot(victim));

  victim_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
    allocate |-> (victim & in_flight) == '0);

  for (genvar low = 0; low < ENTRIES; low++) begin : g_unique
    for (genvar high = low + 1; high < ENTRIES; high++) begin : g_pair
      tags_unique: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !$sampled(reset_seen))
        !(entry_valid[low] && entry_valid[high] && entry_tag[low] == entry_tag[high]));
    end
  end

endmodule
