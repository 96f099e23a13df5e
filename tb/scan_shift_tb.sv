// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Stream of one chain: alternating bits, a walking one, then pseudo-random bits
  // The walking one sits at a different place in each chain, so that two
  // swapped chains cannot pass.
  function automatic logic stream(int chain, int index);
    logic [31:0] hash;
    if (index < 16) return index[0];
    if (index < 48) return (index - 16) == (chain % 32);
    hash = (index * 32'h9E37_79B1) ^ ((chain + 1) * 32'h85EB_CA77);
    hash ^= hash >> 15;
    hash *= 32'h2C1B_3C6D;
    hash ^= hash >> 12;
    return hash[0];
  endfunction

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int failed;
    int flops;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Shift, changing the inputs a quarter period after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, cycle);
      @(posedge shift_clock);
      #(PERIOD / 4);

      // After cycle + 1 edges a chain of LENGTH flops shows input bit cycle + 1 - LENGTH
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = stream(chain, cycle + 1 - LENGTH[chain]) ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle + 1;
          end
        end
      end
    end

    // Report each chain and the total
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      if (mismatches[chain] != 0 || checked[chain] == 0) failed++;
      $display("scan_shift: chain %0d length %0d inverted %0d checked %0d mismatches %0d first %0d %s",
               chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain], first_bad[chain],
               (mismatches[chain] == 0 && checked[chain] > 0) ? "pass" : "FAIL");
    end
    $display("scan_shift: total %0d chains, %0d flops, %0d failed", CHAINS, flops, failed);
    if (failed != 0) $error("scan_shift: %0d chains failed", failed);
    $finish;
  end

endmodule
