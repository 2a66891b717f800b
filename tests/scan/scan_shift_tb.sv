// ======================================================================
// scan_shift_tb.sv
// Scan shift testbench for every chain
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERT come from the chain file
  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 128;
  localparam int HALF_PERIOD  = 5;

  logic              scan_clk = 1'b0;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional clocks stopped, resets released
  rxb dut (
    .clk_n       (1'b0),
    .clk_s       (1'b0),
    .clk_apb     (1'b0),
    .scan_clk    (scan_clk),
    .rst_north_n (1'b1),
    .rst_south_n (1'b1),
    .rst_apb_n   (1'b1),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Patterns
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  initial begin
    logic [31:0] state;
    state = 32'h1234_5678;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // Shift and compare
  int longest;
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int failed;

  initial begin
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    #1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      #1;

      // After cycle + 1 edges a chain of n flops shows the bit shifted in
      // n edges before, inverted once by every SDFH on the way.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle + 1 - CHAIN_LENGTH[chain];
        if (CHAIN_LENGTH[chain] > 0 && bit_index >= 0 && bit_index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ CHAIN_INVERT[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = bit_index;
          end
        end
      end
    end

    // One line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string ports;
      ports = $sformatf("scan_in[%0d] -> scan_out[%0d]", chain, chain);
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("chain %2d  %-28s  absent from the chain file  FAIL", chain, ports);
        failed++;
      end else if (mismatches[chain] > 0 || checked[chain] != PATTERN_BITS) begin
        $display("chain %2d  %-28s  length %4d  %0d of %0d bits wrong, first at bit %0d  FAIL",
                 chain, ports, CHAIN_LENGTH[chain], mismatches[chain], checked[chain], first_bad[chain]);
        failed++;
      end else begin
        $display("chain %2d  %-28s  length %4d  %s  %0d bits  PASS",
                 chain, ports, CHAIN_LENGTH[chain], CHAIN_INVERT[chain] ? "inverting" : "true     ", checked[chain]);
      end
    end

    if (failed > 0) $fatal(1, "scan shift: %0d of %0d chains FAIL", failed, CHAINS);
    $display("scan shift: %0d chains PASS", CHAINS);
    $finish;
  end

endmodule
