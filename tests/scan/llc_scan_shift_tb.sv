// Shifts pseudo-random patterns through every scan chain of the bank or slice netlist.
`timescale 1ns / 1ps

module llc_scan_shift_tb;

`ifdef SLICE
  localparam int TOP_CHAINS = 36;
  localparam int CHAINS = TOP_CHAINS + 448;
`else
  localparam int TOP_CHAINS = 56;
  localparam int CHAINS = TOP_CHAINS;
`endif
  localparam int BANK_CHAINS = 56;
  localparam int PATTERN_LENGTH = 128;
  localparam int RULE_LENGTH = 300;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_REPORTED = 20;

  logic clock;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;

  // DESIGN
  // Functional inputs are held low and reset is held asserted. The flops are
  // reset synchronously, so with scan_en high neither reaches a flop.
`ifdef SLICE
  // The functional clock keeps running, so a clock mux that let it through
  // in test mode would shift the chains at the wrong rate.
  logic functional_clock = 1'b0;

  always #0.588 functional_clock = ~functional_clock;

  llc_slice dut (
    .clk             (functional_clock),
    .scan_clk        (clock),
    .rst_n           (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (chain_in[TOP_CHAINS-1:0]),
    .scan_out        (chain_out[TOP_CHAINS-1:0]),
    .scan_bank_in    (chain_in[CHAINS-1:TOP_CHAINS]),
    .scan_bank_out   (chain_out[CHAINS-1:TOP_CHAINS]),
    .req_valid       (1'b0),
    .req_header      (64'd0),
    .req_data        (512'd0),
    .req_byte_en     (64'd0),
    .req_credit      (),
    .req_fill_credit (),
    .req_active      (),
    .rsp_valid       (),
    .rsp_header      (),
    .rsp_data        (),
    .rsp_credit      (1'b0),
    .mem_valid       (),
    .mem_header      (),
    .mem_data        (),
    .mem_ready       (1'b0),
    .mem_active      ()
  );
`else
  llc_bank dut (
    .clk             (clock),
    .rst_n           (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (chain_in),
    .scan_out        (chain_out),
    .req_valid       (1'b0),
    .req_header      (64'd0),
    .req_data        (512'd0),
    .req_byte_en     (64'd0),
    .req_credit      (),
    .req_fill_credit (),
    .rsp_notice      (),
    .rsp_grant       (1'b0),
    .rsp_valid       (),
    .rsp_header      (),
    .rsp_data        (),
    .mem_notice      (),
    .mem_notice_pair (),
    .mem_grant       (1'b0),
    .mem_valid       (),
    .mem_header      (),
    .mem_data        (),
    .cfg_guide_0     (8'd0),
    .cfg_guide_1     (8'd0),
    .cfg_stale       (1'b0),
    .cfg_drain       (1'b0),
    .cfg_idle        (),
    .cfg_ready       (),
    .cfg_inject      (10'd0),
    .cfg_inject_arm  (1'b0)
  );
`endif

  // CHAIN TABLE
  // One word per chain from the netlist trace: bit 17 traced, bit 16
  // inverting, bits 15:0 the number of flops.
  logic [17:0] chain_table [CHAINS];
  logic [CHAINS-1:0] in_history [MAX_CYCLES];
  logic [CHAINS-1:0] out_history [MAX_CYCLES + 1];
  logic [15:0] lfsr [CHAINS];

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAINS) begin
      return $sformatf("scan_in[%0d]", chain);
    end
    return $sformatf("u_bank_%0d chain %0d (scan_bank_in[%0d])", (chain - TOP_CHAINS) / BANK_CHAINS,
                     (chain - TOP_CHAINS) % BANK_CHAINS, chain - TOP_CHAINS);
  endfunction

  function automatic bit shifted_copy(int chain, int length, logic inversion, int cycles);
    for (int sample = length; sample <= cycles; sample++) begin
      if (out_history[sample][chain] !== (in_history[sample - length][chain] ^ inversion)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  string table_path;
  int cycles;
  int longest;
  int window;
  int shortest;
  int failures;
  int reported;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("llc_scan_shift: FAIL no +chains= table");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = '0;
    end
    $readmemh(table_path, chain_table);

    // SHIFT LENGTH
    longest = 0;
    shortest = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain][17] === 1'b1) begin
        if (int'(chain_table[chain][15:0]) > longest) begin
          longest = int'(chain_table[chain][15:0]);
        end
        if (int'(chain_table[chain][15:0]) < shortest) begin
          shortest = int'(chain_table[chain][15:0]);
        end
      end
    end
    // The window covers the rule's length at least, so an untraced chain
    // can still be measured.
    window = longest > RULE_LENGTH ? longest : RULE_LENGTH;
    if (window + PATTERN_LENGTH > MAX_CYCLES) begin
      $display("llc_scan_shift: FAIL a chain of %0d flops exceeds the testbench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    cycles = window + PATTERN_LENGTH;

    // PATTERNS
    // A 16-bit Galois LFSR per chain, each from its own seed, so that
    // neighbouring chains never carry the same sequence.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 40503);
      if (lfsr[chain] == 16'd0) begin
        lfsr[chain] = 16'h0001;
      end
    end

    // SHIFT
    clock = 1'b0;
    chain_in = '0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #2;
      out_history[cycle] = chain_out;
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          chain_in[chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
        end
        in_history[cycle] = chain_in;
        #3 clock = 1'b1;
        #5 clock = 1'b0;
      end
    end

    // CHECK
    // Sample s is taken after s rising edges, so a chain of L flops shows
    // the bit driven in cycle s - L.
    failures = 0;
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inversion;
      int rises;
      int falls;
      string fault;

      fault = "";
      length = int'(chain_table[chain][15:0]);
      inversion = chain_table[chain][16];
      if (chain_table[chain][17] !== 1'b1) begin
        fault = "was not traced";
      end else begin
        rises = 0;
        falls = 0;
        for (int cycle = 1; cycle <= cycles - length; cycle++) begin
          if (in_history[cycle][chain] && !in_history[cycle - 1][chain]) rises++;
          if (!in_history[cycle][chain] && in_history[cycle - 1][chain]) falls++;
        end
        if (rises == 0 || falls == 0) begin
          fault = "has a pattern without both edges";
        end else if (!shifted_copy(chain, length, inversion, cycles)) begin
          if (inversion) begin
            fault = $sformatf("does not show its pattern inverted after %0d flops", length);
          end else begin
            fault = $sformatf("does not show its pattern non-inverted after %0d flops", length);
          end
        end
      end

      if (fault != "") begin
        failures++;
        if (reported < MAX_REPORTED) begin
          string seen;
          seen = "no shifted copy of the pattern within the window";
          for (int trial = 0; trial <= cycles - PATTERN_LENGTH; trial++) begin
            if (shifted_copy(chain, trial, 1'b0, cycles)) begin
              seen = $sformatf("it appears non-inverted after %0d flops", trial);
              break;
            end
            if (shifted_copy(chain, trial, 1'b1, cycles)) begin
              seen = $sformatf("it appears inverted after %0d flops", trial);
              break;
            end
          end
          $display("llc_scan_shift: FAIL chain %s %s, %s", chain_name(chain), fault, seen);
          reported++;
        end
      end
    end

    // SUMMARY
    $display("llc_scan_shift: %0d chains, %0d shift cycles, traced length %0d to %0d, %0d failed",
             CHAINS, cycles, shortest, longest, failures);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
