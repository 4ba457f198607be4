// APB register file
module hiz_apb_regs
  import hiz_pkg::*;
(
  input  logic              apb_clk,
  input  logic              reset_n,
  input  logic              core_reset_seen_n,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  output logic              command_request,
  output logic [2:0]        command_code,
  output logic [5:0]        target_width,
  output logic [7:0]        target_height,
  output logic [15:0]       clear_depth,
  output logic              clear_dir,

  input  logic              command_ack,
  input  logic              command_refused,
  input  logic              core_alive,
  input  logic              contents_valid,
  input  logic              core_busy,
  input  logic [5:0][31:0]  snapshot,

  input  logic              scan_en
);

  logic       ack_sync;
  logic       alive_sync;
  logic       valid_sync;
  logic       busy_sync;
  logic       core_reset_view;
  logic       core_reset;
  logic       request_open;
  logic       request_next;
  logic       pending;
  logic       dropped;
  logic       refused;
  logic       acknowledge_seen;
  logic       holding_load;
  logic       holding_enable;
  logic       holding_clk;
  logic [5:0][31:0] holding;

  logic       access;
  logic       write_access;
  logic [9:0] word_addr;
  logic       hit_command;
  logic       hit_status;
  logic       hit_target;
  logic       hit_clear;
  logic       code_valid;
  logic       width_valid;
  logic       height_valid;
  logic       refuse;
  logic       write_ok;
  logic [31:0] read_data;
  logic [7:0] revision;

  // Synchronize core status. The acknowledge synchronizer resets to 1, so
  // pending reads 1 after an APB reset until the acknowledge has been seen
  // low, and a stale acknowledge cannot end a new request.
  hiz_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (reset_n),
    .d     (command_ack),
    .q     (ack_sync)
  );

  hiz_sync2 u_alive_sync (
    .clk   (apb_clk),
    .rst_n (reset_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  hiz_sync2 u_valid_sync (
    .clk   (apb_clk),
    .rst_n (reset_n),
    .d     (contents_valid),
    .q     (valid_sync)
  );

  hiz_sync2 u_busy_sync (
    .clk   (apb_clk),
    .rst_n (reset_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // The reset pin itself is watched as well as the alive level, because a
  // core held in reset with clk stopped never clears its own registers.
  // STATUS shows this view at once. The pin's part is set asynchronously, so
  // the refusal, the open request and dropped decide from one registered
  // copy, and a master never sees apb_pslverr disagree with the request.
  assign core_reset_view = !core_reset_seen_n || !alive_sync;

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      core_reset <= 1'b1;
    end else begin
      core_reset <= core_reset_view;
    end
  end

  // decode the access
  assign access = apb_psel && apb_penable;
  assign write_access = access && apb_pwrite;
  assign word_addr = apb_paddr[11:2];
  assign hit_command = word_addr == REG_COMMAND[11:2];
  assign hit_status = word_addr == REG_STATUS[11:2];
  assign hit_target = word_addr == REG_TARGET[11:2];
  assign hit_clear = word_addr == REG_CLEAR[11:2];

  // check the written values
  assign code_valid = apb_pwdata[2:0] >= CMD_CLEAR && apb_pwdata[2:0] <= CMD_SNAPSHOT;
  assign width_valid = apb_pwdata[5:0] != 6'd0 && apb_pwdata[5:0] <= 6'd32;
  assign height_valid = apb_pwdata[23:16] != 8'd0 && apb_pwdata[23:16] <= 8'd128;

  // refuse writes that cannot be taken
  assign pending = request_open || ack_sync;
  always_comb begin
    refuse = 1'b0;
    if (hit_command) begin
      refuse = pending || core_reset || !code_valid;
    end
    if (hit_target) begin
      refuse = pending || !width_valid || !height_valid;
    end
    if (hit_clear) begin
      refuse = pending;
    end
  end

  assign write_ok = write_access && !refuse;
  assign apb_pslverr = write_access && refuse;
  assign apb_pready = reset_n;

  // Raise and drop the request. request_open is the APB side's record of
  // it, from the accepted write until the acknowledge is seen or the
  // registered copy of the core reset drops it.
  assign acknowledge_seen = request_open && ack_sync;

  always_comb begin
    request_next = request_open;
    if (core_reset || acknowledge_seen) begin
      request_next = 1'b0;
    end else if (write_ok && hit_command) begin
      request_next = 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      request_open <= 1'b0;
    end else begin
      request_open <= request_next;
    end
  end

  // The request to the core takes the same next state, and the core-reset
  // synchronizer also clears its flop asynchronously. The core is then shown
  // no request from the fall of rst_n until that synchronizer has released,
  // two apb_clk edges after rst_n rises. By then the registered copy has
  // dropped every request that was open at the fall or taken on the first
  // edge after it, so a command that the core reset drops never reaches the
  // core, however short the reset and however slow apb_clk.
  always_ff @(posedge apb_clk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      command_request <= 1'b0;
    end else if (!reset_n) begin
      command_request <= 1'b0;
    end else begin
      command_request <= request_next;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      command_code <= 3'd0;
    end else if (write_ok && hit_command) begin
      command_code <= apb_pwdata[2:0];
    end
  end

  // hold the configuration
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      target_width <= TARGET_RESET[5:0];
      target_height <= TARGET_RESET[23:16];
    end else if (write_ok && hit_target) begin
      target_width <= apb_pwdata[5:0];
      target_height <= apb_pwdata[23:16];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      clear_depth <= CLEAR_RESET[15:0];
      clear_dir <= CLEAR_RESET[16];
    end else if (write_ok && hit_clear) begin
      clear_depth <= apb_pwdata[15:0];
      clear_dir <= apb_pwdata[16];
    end
  end

  // set and clear sticky status
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
    end else if (core_reset && request_open && !ack_sync) begin
      dropped <= 1'b1;
    end else if (write_ok && hit_status && apb_pwdata[STATUS_DROPPED]) begin
      dropped <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      refused <= 1'b0;
    end else if (acknowledge_seen && command_refused) begin
      refused <= 1'b1;
    end else if (write_ok && hit_status && apb_pwdata[STATUS_REFUSED]) begin
      refused <= 1'b0;
    end
  end

  // Load the holding copies when the acknowledge of a SNAPSHOT is seen. The
  // core wrote its snapshot registers on the cycle after the copy, well
  // before it raised the acknowledge, and leaves them alone until the next
  // request.
  assign holding_load = acknowledge_seen && command_code == CMD_SNAPSHOT;
  assign holding_enable = holding_load || !reset_n;

  hiz_clock_gate u_holding_gate (
    .clk         (apb_clk),
    .enable      (holding_enable),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!reset_n) begin
      holding <= '0;
    end else begin
      holding <= snapshot;
    end
  end

  // tie off the revision
  hiz_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  // select read data
  always_comb begin
    read_data = 32'd0;
    case (word_addr)
      REG_ID[11:2]: begin
        read_data = {ID_VALUE[31:8], revision};
      end
      REG_STATUS[11:2]: begin
        read_data[STATUS_PENDING] = pending;
        read_data[STATUS_CORE_RESET] = core_reset_view;
        read_data[STATUS_VALID] = valid_sync && !core_reset_view;
        read_data[STATUS_BUSY] = busy_sync && !core_reset_view;
        read_data[STATUS_DROPPED] = dropped;
        read_data[STATUS_REFUSED] = refused;
      end
      REG_TARGET[11:2]: begin
        read_data[5:0] = target_width;
        read_data[23:16] = target_height;
      end
      REG_CLEAR[11:2]: begin
        read_data[15:0] = clear_depth;
        read_data[16] = clear_dir;
      end
      REG_PRIMS[11:2]: begin
        read_data = holding[0];
      end
      REG_QUADS[11:2]: begin
        read_data = holding[1];
      end
      REG_HITS[11:2]: begin
        read_data = holding[2];
      end
      REG_MISSES[11:2]: begin
        read_data = holding[3];
      end
      REG_LAT_LAST[11:2]: begin
        read_data = holding[4];
      end
      REG_LAT_MAX[11:2]: begin
        read_data = holding[5];
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

  assign apb_prdata = read_data;

  // Check only after a clock edge that has applied reset. After a random
  // power-up, the synchronized reset can read high at the first edge if the
  // pin was low from the start. The flag is set at the first edge that sees
  // reset asserted and is read as sampled, so that edge is skipped too.
  // Synthesis leaves the initial block out.
  logic reset_seen = 1'b0;

  initial begin
    @(posedge apb_clk iff reset_n === 1'b0);
    reset_seen = 1'b1;
  end

  // check requests only rise while the core is up
  property request_only_when_up;
    @(posedge apb_clk) disable iff (reset_n !== 1'b1 || !$sampled(reset_seen))
      $rose(request_open) |-> $past(!core_reset);
  endproperty
  assert property (request_only_when_up);

  // check the core is shown only an open request, and none while the
  // core-reset synchronizer holds its flop clear
  property request_shown_only_when_open;
    @(posedge apb_clk) disable iff (reset_n !== 1'b1 || !$sampled(reset_seen))
      command_request |-> request_open && core_reset_seen_n;
  endproperty
  assert property (request_shown_only_when_open);

endmodule
