// Control outputs of the gate-level netlist after reset, simulated in four states from an unknown start
`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CLK_NS = 1.25;
  localparam real PCLK_NS = 10.0;
  localparam real DRIVE_NS = 0.1;
  localparam int CLK_PER_PCLK = 8;

  // Minimum reset width of either domain, in cycles of its own clock
  localparam int RESET_CYCLES = 3;
  localparam real ORDER_NS = RESET_CYCLES * PCLK_NS;

  // Cycles of each clock between one step of a run and the next
  localparam int SETTLE_PCLK = 12;
  localparam int CHECK_PCLK = 40;

  // Traced length and clock of each scan chain
  `include "chains.svh"
  localparam int CHAINS = 17;

  `include "vireo_fprf_ports.svh"

  vireo_fprf dut (.*);

  function automatic string run_name();
    string name = "power_up_minimum";
    void'($value$plusargs("reset=%s", name));
    return name;
  endfunction

  // Clock phases
  // In the runs at the minimum widths the third pclk edge of each reset falls DRIVE_NS before both pins rise,
  // three pclk periods after they fell, and the first clk edge follows the release by 10 ps. The core then
  // samples the APB registers as soon after their reset as the order allows. The other runs keep their
  // earlier phases.
  function automatic realtime first_rise(bit apb);
    if (run_name() inside {"power_up_minimum", "after_scan"}) return apb ? PCLK_NS - DRIVE_NS : 0.01;
    return apb ? PCLK_NS / 2 + 0.37 : CLK_NS / 2;
  endfunction

  initial begin
    clk = 1'b0;
    #(first_rise(1'b0));
    forever begin
      clk = 1'b1;
      #(CLK_NS / 2);
      clk = 1'b0;
      #(CLK_NS / 2);
    end
  end

  initial begin
    pclk = 1'b0;
    #(first_rise(1'b1));
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2);
      pclk = 1'b0;
      #(PCLK_NS / 2);
    end
  end

  // Control and status outputs, by clock domain
  localparam int OUTPUTS = 9;
  localparam int CORE_OUTPUTS = 7;
  localparam int MAX_SAMPLES = 1024;
  string names [OUTPUTS] = '{"iss_stall", "l2_credit", "l2_ready", "opd_s0_valid", "opd_s1_valid",
                             "test_bist_done", "test_bist_fail", "apb_pready", "apb_pslverr"};
  logic [OUTPUTS-1:0] outputs;
  assign outputs = {apb_pslverr, apb_pready, test_bist_fail, test_bist_done, opd_s1_valid, opd_s0_valid,
                    l2_ready, l2_credit, iss_stall};

  bit check_core;
  bit check_apb;
  bit core_checked;
  bit apb_checked;
  int pass;
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic last_value [OUTPUTS];
  int prdata_checked;
  int prdata_unknown;

  // Samples of each pass, so that the two scan loads (passes 1 and 2) can be compared cycle by cycle
  logic samples [3][OUTPUTS][MAX_SAMPLES];
  int sampled [3][OUTPUTS];
  int differs [OUTPUTS];
  realtime first_differs [OUTPUTS];

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      checked[index]++;
      last_value[index] = outputs[index];
      if ($isunknown(outputs[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
      if (sampled[pass][index] < MAX_SAMPLES) samples[pass][index][sampled[pass][index]] = outputs[index];
      if (pass == 2 && sampled[2][index] < sampled[1][index]
          && samples[2][index][sampled[2][index]] !== samples[1][index][sampled[2][index]]) begin
        if (differs[index] == 0) first_differs[index] = $realtime;
        differs[index]++;
      end
      sampled[pass][index]++;
    end
  endtask

  // Outputs are read halfway through each cycle of their own clock
  always @(negedge clk) begin
    if (check_core) begin
      core_checked = 1'b1;
      sample(0, CORE_OUTPUTS - 1);
    end
  end

  always @(negedge pclk) begin
    if (check_apb) begin
      apb_checked = 1'b1;
      sample(CORE_OUTPUTS, OUTPUTS - 1);
      prdata_checked++;
      if ($isunknown(apb_prdata)) prdata_unknown++;
    end
  end

  // The idle sender raises l2_link_up in the cycle after it sees l2_ready high and drops it after l2_ready falls
  logic ready_seen = 1'b0;
  always @(negedge clk) ready_seen = (l2_ready === 1'b1);
  always @(posedge clk) l2_link_up <= #(DRIVE_NS) ready_seen;

  // Power-up order
  realtime rst_n_fell = 0.0;
  realtime presetn_fell = 0.0;
  realtime presetn_rose = 0.0;
  int presetn_low_edges = 0;
  realtime presetn_low_edge = 0.0;
  always @(negedge rst_n) rst_n_fell = $realtime;
  always @(negedge presetn) begin
    presetn_fell = $realtime;
    presetn_low_edges = 0;
  end
  always @(posedge presetn) presetn_rose = $realtime;
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      presetn_low_edges++;
      presetn_low_edge = $realtime;
    end
  end

  // Called just before a release of rst_n while the APB registers may be undefined, after power-up or a scan
  // load
  task automatic note_order(string step);
    automatic realtime low_ns = (presetn === 1'b0 ? $realtime : presetn_rose) - presetn_fell;
    automatic bit kept = presetn_fell <= rst_n_fell && low_ns >= ORDER_NS - 0.0005
                         && presetn_low_edges >= RESET_CYCLES;
    $display("ORDER %s rst_n_fell_ns %0.3f presetn_fell_ns %0.3f rst_n_release_ns %0.3f bound_ns %0.3f presetn_low_ns %0.3f presetn_low_edges %0d last_low_edge_ns %0.3f result %s",
             step, rst_n_fell, presetn_fell, $realtime, presetn_fell + ORDER_NS, low_ns, presetn_low_edges,
             presetn_low_edge, kept ? "kept" : "broken");
    fork
      begin
        @(posedge clk);
        $display("RELEASE %s first_clk_edge_ns %0.3f", step, $realtime);
      end
    join_none
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(DRIVE_NS) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_NS) rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(DRIVE_NS) presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(DRIVE_NS) presetn = 1'b1;
  endtask

  // Both pins fall together at start, presetn is held for three pclk edges and at least three pclk periods,
  // and rst_n rises with it. Each domain is checked from the fourth cycle of its own reset (m3), the first in
  // which every output of that domain has a reset value.
  task automatic reset_in_order(string step, realtime start);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        check_core = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        check_apb = 1'b1;
      end
    join
    #(DRIVE_NS);
    if ($realtime < start + ORDER_NS) #(start + ORDER_NS - $realtime);
    note_order(step);
    presetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // Scan load
  // Every chain shifts pseudo-random bits for a whole number of pclk periods, enough for the longest chain on
  // either clock. The second load shifts the complement of the first, so every flop holds both values once.
  function automatic int load_pclk_cycles();
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int needed = CHAIN_ON_PCLK[chain] ? CHAIN_LENGTH[chain]
                                                 : (CHAIN_LENGTH[chain] + CLK_PER_PCLK - 1) / CLK_PER_PCLK;
      if (needed > cycles) cycles = needed;
    end
    return cycles + 1;
  endfunction

  localparam int LOAD_PCLK = load_pclk_cycles();

  task automatic load_chain(int chain, int seed, bit complement);
    automatic logic [31:0] state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1)) ^ seed;
    automatic int cycles = CHAIN_ON_PCLK[chain] ? LOAD_PCLK : LOAD_PCLK * CLK_PER_PCLK;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (CHAIN_ON_PCLK[chain]) @(negedge pclk);
      else @(negedge clk);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in[chain] = state[0] ^ complement;
    end
  endtask

  // A load starts DRIVE_NS after a pclk edge and ends on one, so that both loads put the same edges of each
  // clock under the same bits
  task automatic scan_load(int seed, bit complement);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        load_chain(index, seed, complement);
      join_none
    end
    wait fork;
    @(posedge pclk);
    #(DRIVE_NS);
    $display("LOAD %0d seed %0d complement %0d pclk_cycles %0d outputs %b prdata_known %0d at_ns %0.3f",
             pass, seed, complement, LOAD_PCLK, outputs, !$isunknown(apb_prdata), $realtime);
  endtask

  task automatic after_scan(int seed);
    for (pass = 1; pass <= 2; pass++) begin
      automatic realtime start;
      scan_load(seed, pass == 2);
      start = $realtime;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      rst_n = 1'b0;
      presetn = 1'b0;
      reset_in_order($sformatf("after_load_%0d", pass), start);
      repeat (CHECK_PCLK) @(posedge pclk);
      check_core = 1'b0;
      check_apb = 1'b0;
      #(DRIVE_NS);
    end
  endtask

  initial begin
    automatic string run = run_name();
    automatic int seed = 1;
    automatic bit traced = 1'b1;
    automatic int failed = 0;

    void'($value$plusargs("seed=%d", seed));
    idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    l2_link_up = 1'b0;
    pass = 0;

    // Power-up, both pins low from the start
    rst_n = run == "apb_only";
    presetn = 1'b0;
    case (run)
      "power_up_minimum", "together": begin
        reset_in_order("power_up", 0.0);
      end
      "power_up_core_first": begin
        // The first minimum-width sequence, which breaks the power-up order and stays as the record of what
        // happens then. Each pin rises DRIVE_NS after the third edge of its own clock, so rst_n rises at
        // 3.225 ns, long before presetn has acted at 25.37 ns.
        fork
          begin
            repeat (RESET_CYCLES) @(posedge clk);
            check_core = 1'b1;
            #(DRIVE_NS);
            note_order("power_up");
            rst_n = 1'b1;
          end
          begin
            repeat (RESET_CYCLES) @(posedge pclk);
            check_apb = 1'b1;
            #(DRIVE_NS) presetn = 1'b1;
          end
        join
      end
      "core_alone": begin
        reset_in_order("power_up", 0.0);
        repeat (SETTLE_PCLK) @(posedge pclk);
        core_reset(RESET_CYCLES);
      end
      "apb_alone": begin
        reset_in_order("power_up", 0.0);
        repeat (SETTLE_PCLK) @(posedge pclk);
        apb_reset(RESET_CYCLES);
      end
      "apb_only": begin
        // The core is never reset and stays unchecked
        $display("ORDER power_up rst_n held high");
        repeat (RESET_CYCLES) @(posedge pclk);
        check_apb = 1'b1;
        #(DRIVE_NS);
        if ($realtime < ORDER_NS) #(ORDER_NS - $realtime);
        presetn = 1'b1;
      end
      "after_scan": begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!CHAIN_TRACED[chain] || CHAIN_LENGTH[chain] < 1) traced = 1'b0;
        end
        if (!traced) begin
          $display("FOUR STATE FAIL: a chain is untraced, so the length of a scan load is unknown");
          $finish;
        end
        reset_in_order("power_up", 0.0);
        repeat (CHECK_PCLK) @(posedge pclk);
        check_core = 1'b0;
        check_apb = 1'b0;
        #(DRIVE_NS);
        after_scan(seed);
      end
      default: begin
        $display("FOUR STATE FAIL: unknown run %s", run);
        $finish;
      end
    endcase
    if (run != "after_scan") repeat (CHECK_PCLK) @(posedge pclk);

    $display("NOTE run %s, reset %0d cycles of each clock, checked until %0.1f ns", run, RESET_CYCLES, $realtime);
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic bit domain_checked = index < CORE_OUTPUTS ? core_checked : apb_checked;
      automatic bit pass_output = checked[index] > 0 && unknown[index] == 0 && differs[index] == 0;

      // Both loads of the scan run must have been checked for the same number of cycles
      if (run == "after_scan" && (sampled[1][index] != sampled[2][index] || sampled[1][index] > MAX_SAMPLES)) begin
        pass_output = 1'b0;
      end
      $display("OUTPUT %s domain %s checked %0d unknown %0d first_unknown_ns %0.3f differs %0d first_differs_ns %0.3f last %b result %s",
               names[index], index < CORE_OUTPUTS ? "clk" : "pclk", checked[index], unknown[index],
               unknown[index] ? first_unknown[index] : 0.0, differs[index],
               differs[index] ? first_differs[index] : 0.0, last_value[index],
               !domain_checked ? "unchecked" : pass_output ? "pass" : "FAIL");
      if (domain_checked && !pass_output) failed++;
    end
    if (apb_checked) begin
      $display("INFO apb_prdata, a data bus, read unknown in %0d of %0d pclk cycles", prdata_unknown,
               prdata_checked);
    end
    if (failed == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d outputs", failed);
    $finish;
  end

endmodule
