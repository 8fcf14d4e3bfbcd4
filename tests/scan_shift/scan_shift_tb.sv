`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_level.svh"   // CHAINS, CHAIN_LENGTH, LONGEST, written by prepare.py

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  PATTERN_BITS = LONGEST + 64;
  localparam int  SHIFT_CYCLES = LONGEST + PATTERN_BITS;

  logic              core_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;

  scan_shift_dut dut (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERNS
  // Each chain gets its own LFSR seed, so two chains swapped or merged are
  // seen as well as a chain of the wrong length.
  logic [CHAINS-1:0] pattern [PATTERN_BITS];

  initial begin
    logic [15:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h3D7B);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[bit_index][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge. scan_out seen at the falling edge
  // after rising edge j carries the bit that entered at edge j - length + 1,
  // inverted once per SDFH stage because each stage takes its SI from the
  // previous QN.
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];

  initial begin
    int failed_chains;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - CHAIN_LENGTH[chain];
        if (source >= 0 && source < PATTERN_BITS) begin
          logic expected;
          expected = pattern[source][chain] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
      end
      if (cycle < PATTERN_BITS) scan_in = pattern[cycle];
    end

    // REPORT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        string sense;
        sense = CHAIN_LENGTH[chain][0] ? "inverting" : "not inverting";
        $display("PASS chain %0d: length %0d, %s, %0d bits compared", chain, CHAIN_LENGTH[chain], sense,
                 compared[chain]);
      end else begin
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong, first at shift cycle %0d", chain,
                 CHAIN_LENGTH[chain], errors[chain], compared[chain], first_error[chain]);
        failed_chains++;
      end
    end
    $display("RESULT %0d chains passed, %0d failed, %0d shift cycles", CHAINS - failed_chains, failed_chains,
             SHIFT_CYCLES);
    $finish;
  end

endmodule
