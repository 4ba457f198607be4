// Unknown control outputs after reset
`timescale 1ns / 1ps

module reset_unknowns_tb;

  import hiz_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 12;
  localparam int WAIT_LIMIT = 4000;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic                  prim_valid = 1'b0;
  logic                  prim_ready;
  logic [PRIM_WIDTH-1:0] prim_data = '0;
  logic                  rdo_valid;
  logic                  rdo_ready = 1'b0;
  logic [WORD_WIDTH-1:0] rdo_data;
  logic                  rdo_last;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [11:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hiz dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .rdo_valid   (rdo_valid),
    .rdo_ready   (rdo_ready),
    .rdo_data    (rdo_data),
    .rdo_last    (rdo_last),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 apb_clk = ~apb_clk;

  // Read the slices' flow control at their ports, which the RTL and a routed netlist both keep
  wire [3:0] slice_ready = {dut.u_slice3.ready, dut.u_slice2.ready, dut.u_slice1.ready, dut.u_slice0.ready};
  wire [3:0] slice_credit = {dut.u_slice3.credit, dut.u_slice2.credit, dut.u_slice1.credit, dut.u_slice0.credit};
  wire [3:0] slice_ret_valid = {dut.u_slice3.ret_valid, dut.u_slice2.ret_valid, dut.u_slice1.ret_valid,
                                dut.u_slice0.ret_valid};

  // Sample the top's control outputs, and the slices' flow control as the top sees it
  logic checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int problems = 0;
  string phase = "reset";

  task automatic judge(input string name, input bit unknown, input string value);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("reset_unknowns: %t %s is %s in phase %s", $realtime, name, value, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      judge("prim_ready", $isunknown(prim_ready), $sformatf("%b", prim_ready));
      judge("rdo_valid", $isunknown(rdo_valid), $sformatf("%b", rdo_valid));
      judge("rdo_last", $isunknown(rdo_last), $sformatf("%b", rdo_last));
      judge("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      judge("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      judge("slice ready", $isunknown(slice_ready), $sformatf("%b", slice_ready));
      judge("slice credit", $isunknown(slice_credit), $sformatf("%b", slice_credit));
      judge("slice ret_valid", $isunknown(slice_ret_valid), $sformatf("%b", slice_ret_valid));
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic problem(input string message);
    problems++;
    $display("reset_unknowns: %t %s", $realtime, message);
  endtask

  // Run one APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      problem($sformatf("no apb_pready for the access at 0x%03h", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
  endtask

  // Wait until the command handshake and the command itself are done
  task automatic wait_command();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status[STATUS_PENDING] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) && polls < WAIT_LIMIT / 10);
    if (status[STATUS_PENDING] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) begin
      problem($sformatf("command still pending or busy, status %b", status[5:0]));
    end
  endtask

  // Build a primitive of one covered quad, whose edges have zero slopes and a positive offset
  function automatic logic [PRIM_WIDTH-1:0] one_quad(input logic [6:0] qx, input logic [5:0] qy,
                                                     input logic [15:0] depth);
    logic [PRIM_WIDTH-1:0] data;
    data = '0;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      data[edge_index * EDGE_WIDTH + EDGE_C +: EDGE_C_WIDTH] = 40'h00_1000_0000;
    end
    data[PRIM_ZC +: 32] = {depth, 16'h0000};
    data[PRIM_ZMIN +: 16] = 16'h0000;
    data[PRIM_ZMAX +: 16] = 16'hFFFF;
    data[PRIM_QX0 +: 7] = qx;
    data[PRIM_QX1 +: 7] = qx;
    data[PRIM_QY0 +: 6] = qy;
    data[PRIM_QY1 +: 6] = qy;
    data[PRIM_DIR] = DIR_LESS;
    return data;
  endfunction

  task automatic send_primitive(input logic [PRIM_WIDTH-1:0] data);
    int waited;
    @(posedge clk);
    #0.1;
    prim_valid = 1'b1;
    prim_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (prim_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (prim_ready !== 1'b1) begin
      problem("the primitive was never accepted");
    end
    #0.1;
    prim_valid = 1'b0;
  endtask

  task automatic take_readout();
    int waited;
    rdo_ready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(rdo_valid === 1'b1 && rdo_last === 1'b1) && waited < WAIT_LIMIT);
    if (!(rdo_valid === 1'b1 && rdo_last === 1'b1)) begin
      problem("the readout never gave its last beat");
    end
    #0.1;
    rdo_ready = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    bit skip_core_reset;

    $timeformat(-9, 1, " ns", 10);
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset) begin
      $display("reset_unknowns: the core reset is left out of this run");
      rst_n = 1'b1;
    end

    // Apply both resets from an unknown start. The design's assertions are
    // held off until the resets have reached every register, since a
    // disable condition that is still unknown does not disable them.
    $assertoff(0, dut);
    $display("reset_unknowns: both resets held for %0d core cycles", RESET_CYCLES);
    core_cycles(RESET_CYCLES - SETTLE_CYCLES);
    checking = 1'b1;
    $asserton(0, dut);
    core_cycles(SETTLE_CYCLES);
    #0.2;
    apb_rst_n = 1'b1;
    rst_n = 1'b1;

    // Stay idle
    phase = "idle";
    $display("reset_unknowns: resets released, idle");
    core_cycles(100);

    // Read registers
    phase = "registers";
    apb_read(REG_ID, value);
    $display("reset_unknowns: ID reads 0x%08h", value);
    apb_read(REG_STATUS, value);
    $display("reset_unknowns: STATUS reads %b", value[5:0]);

    // Clear the memories' state words
    phase = "clear";
    $display("reset_unknowns: clear");
    apb_write(REG_TARGET, 32'h0001_0001);
    apb_write(REG_COMMAND, {29'd0, CMD_CLEAR});
    wait_command();
    apb_read(REG_STATUS, value);
    $display("reset_unknowns: %t clear done, STATUS reads %b", $realtime, value[5:0]);

    // Update blocks whose depth words were never written
    phase = "updates";
    $display("reset_unknowns: two primitives on unwritten words");
    send_primitive(one_quad(7'd0, 6'd0, 16'h4000));
    send_primitive(one_quad(7'd9, 6'd3, 16'h2000));
    core_cycles(60);
    apb_write(REG_COMMAND, {29'd0, CMD_SNAPSHOT});
    wait_command();
    apb_read(REG_PRIMS, value);
    $display("reset_unknowns: %t PRIMS reads %0d", $realtime, value);

    // Stream one beat out
    phase = "readout";
    $display("reset_unknowns: readout of one beat");
    apb_write(REG_COMMAND, {29'd0, CMD_READ});
    take_readout();
    $display("reset_unknowns: %t last beat 0x%032h", $realtime, rdo_data);
    wait_command();

    // Reset the core alone while a primitive waits
    phase = "core reset";
    $display("reset_unknowns: core reset alone under traffic");
    fork
      send_primitive(one_quad(7'd1, 6'd1, 16'h3000));
      begin
        core_cycles(2);
        rst_n = 1'b0;
        core_cycles(RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    core_cycles(100);

    // Reset APB alone
    phase = "APB reset";
    $display("reset_unknowns: APB reset alone");
    @(posedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    $display("reset_unknowns: %t STATUS reads %b after the APB reset", $realtime, value[5:0]);

    phase = "end";
    core_cycles(20);
    checking = 1'b0;

    $display("FIGURE reset_unknown_samples %0d", unknowns);
    $display("FIGURE reset_checked_cycles %0d", samples);
    if (unknowns == 0 && problems == 0 && samples > 0) begin
      $display("reset_unknowns: PASS, no control output was unknown in %0d core cycles", samples);
    end else begin
      $display("reset_unknowns: FAIL, %0d unknown samples and %0d other problems in %0d core cycles",
               unknowns, problems, samples);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("reset_unknowns: FAIL, the run timed out in phase %s", phase);
    $fatal(1, "time-out");
  end

endmodule
