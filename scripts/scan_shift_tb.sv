// Scan chain flush
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CHAINS = 20;
  localparam int FLUSH_BITS = 96;
  localparam int REPORT_LIMIT = 5;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Connect the clocks, resets and scan ports alone, since shift does not read the functional inputs
`ifdef SCAN_TOP
  hiz dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .apb_clk   (apb_clk),
    .apb_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  hiz_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];
  int matched [MAX_CHAINS];
  int mismatched [MAX_CHAINS];
  bit early [MAX_CHAINS];

  // Read the chain table
  task automatic read_table(input string path);
    int handle;
    int bit_index;
    int chain_length;
    int chain_inverted;
    string clock_name;
    int fields;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan: cannot open the chain table %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(handle, "%d %d %d %s\n", bit_index, chain_length, chain_inverted, clock_name);
      if (fields != 4 || bit_index != chain || chain_length < 1) begin
        $fatal(1, "scan: line %0d of %s is not chain %0d", chain + 1, path, chain);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    if ($fscanf(handle, "%d", bit_index) == 1) begin
      $fatal(1, "scan: %s lists more than %0d chains", path, CHAINS);
    end
    $fclose(handle);
  endtask

  initial begin
    string table_path;
    int longest;
    int seed;
    int failures;
    logic expected;

    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan: give the chain table as +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_table(table_path);
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      for (int position = 0; position < length[chain] + FLUSH_BITS; position++) begin
        pattern[chain].push_back($urandom % 2);
      end
    end
    $display("scan: %0d chains, the longest has %0d flops, %0d bits flushed through each", CHAINS, longest, FLUSH_BITS);

    // Drive each bit half a period before the rising edge that shifts it in, and compare the outputs a
    // quarter period after the falling edge. Until a chain's length has passed, its output still shows
    // the flops' unknown start.
    for (int cycle = 0; cycle < longest + FLUSH_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      apb_clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifts;
        shifts = cycle + 1;
        if (shifts < length[chain]) begin
          if (!$isunknown(scan_out[chain]) && !early[chain]) begin
            early[chain] = 1'b1;
            $display("scan: chain %0d gave a known %b after %0d shifts, before its length %0d",
                     chain, scan_out[chain], shifts, length[chain]);
          end
        end else if (shifts < length[chain] + FLUSH_BITS) begin
          expected = pattern[chain][shifts - length[chain]] ^ inverted[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= REPORT_LIMIT) begin
              $display("scan: chain %0d gave %b after %0d shifts, expected %b", chain, scan_out[chain],
                       shifts, expected);
            end
          end
        end
      end
      #(PERIOD / 4);
      if (cycle % 500 == 499) begin
        $display("scan: %0d shifts done", cycle + 1);
      end
    end

    // Judge each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && !early[chain] && matched[chain] == FLUSH_BITS) begin
        $display("scan: pass chain %0d, %0d flops, %0d bits arrived%s", chain, length[chain], matched[chain],
                 inverted[chain] ? " inverted" : "");
      end else begin
        failures++;
        $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits arrived, %0d wrong%s", chain, length[chain],
                 matched[chain], FLUSH_BITS, mismatched[chain], early[chain] ? ", output known too early" : "");
      end
    end
    $display("FIGURE scan_chains_failing %0d", failures);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0) begin
      $display("scan: PASS, %0d chains flushed", CHAINS);
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
      $error("scan chains failed");
    end
    $finish;
  end

endmodule
