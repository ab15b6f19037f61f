// Scan flush of the gate-level netlist through all 17 chains
`timescale 1ns/1ps

module scan_flush_tb;

  // Traced length, parity and clock of each chain
  `include "chains.svh"

  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 10.0;
  localparam logic [15:0] MARKER = 16'hF0A5;
  localparam int MAX_CYCLES = 4096;

  `include "vireo_fprf_ports.svh"

  vireo_fprf dut (.*);

  // Shift clocks at 100 MHz, pclk 3 ns behind clk
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #3.0;
    forever #(PERIOD_NS / 2) pclk = !pclk;
  end

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // Fill and empty the longest chain twice, after the marker
  localparam int LONGEST = longest_chain();
  localparam int CYCLES = 2 * LONGEST + $bits(MARKER) + 8;

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int shifted [CHAINS];

  // Marker, then a 32-bit LFSR of its own for each chain
  function automatic logic pattern_bit(int chain, int cycle, ref logic [31:0] lfsr);
    if (cycle < $bits(MARKER)) return MARKER[$bits(MARKER) - 1 - cycle];
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // Each chain is driven and sampled on the falling edge of its own clock, halfway between shift edges
  task automatic shift_chain(int chain);
    automatic logic [31:0] lfsr = 32'h1F2E_3D4C ^ (32'h9E37_79B9 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (CHAIN_ON_PCLK[chain]) @(negedge pclk);
      else @(negedge clk);
      seen[chain][cycle] = scan_out[chain];
      sent[chain][cycle] = pattern_bit(chain, cycle, lfsr);
      scan_in[chain] = sent[chain][cycle];
    end
    shifted[chain] = CYCLES;
  endtask

  // Delay and polarity at which the chain's output best repeats its input, found without the trace. Every delay
  // up to the longest chain plus the marker leaves at least the longest chain's length of bits to compare.
  int observed_delay [CHAINS];
  int observed_parity [CHAINS];
  int observed_misses [CHAINS];

  task automatic observe(int chain);
    observed_delay[chain] = -1;
    observed_misses[chain] = MAX_CYCLES;
    for (int delay = 0; delay <= LONGEST + $bits(MARKER); delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        automatic int misses = 0;
        for (int cycle = delay; cycle < CYCLES && misses < observed_misses[chain]; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ parity[0])) misses++;
        end
        if (misses < observed_misses[chain]) begin
          observed_misses[chain] = misses;
          observed_delay[chain] = delay;
          observed_parity[chain] = parity;
        end
      end
    end
  endtask

  initial begin
    automatic int failed = 0;

    idle_inputs();
    rst_n = 1'b1;
    presetn = 1'b1;
    l2_link_up = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    if (CYCLES > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d cycles needed, the bench holds %0d", CYCLES, MAX_CYCLES);
      $finish;
    end
    $display("NOTE %0d shift cycles on each clock, longest chain %0d", CYCLES, LONGEST);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    // Bit n leaves the chain after its length in shift edges, inverted by the chain's parity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int compared = 0;
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int ones = 0;
      automatic bit pass;
      if (CHAIN_TRACED[chain]) begin
        for (int cycle = length; cycle < shifted[chain]; cycle++) begin
          compared++;
          if ($isunknown(seen[chain][cycle])) unknown++;
          else if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ CHAIN_PARITY[chain])) wrong++;
          if (sent[chain][cycle - length] === 1'b1) ones++;
        end
      end
      observe(chain);

      // The compared bits must refill the whole chain with both values, and the observed delay must be the length
      pass = CHAIN_TRACED[chain] && length > 0 && compared > length && wrong == 0 && unknown == 0
             && ones > 0 && ones < compared && observed_misses[chain] == 0 && observed_delay[chain] == length
             && observed_parity[chain] == CHAIN_PARITY[chain];
      $display("CHAIN %0d clock %s length %0d parity %0d compared %0d wrong %0d unknown %0d observed %0d %0d misses %0d result %s",
               chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk", length, CHAIN_PARITY[chain], compared, wrong,
               unknown, observed_delay[chain], observed_parity[chain], observed_misses[chain],
               !CHAIN_TRACED[chain] ? "FAIL untraced" : pass ? "pass" : "FAIL");
      if (!pass) failed++;
    end

    if (failed == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL: %0d chains", failed);
    $finish;
  end

endmodule
