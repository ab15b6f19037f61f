// Control outputs of the gate-level netlist after reset, simulated in four states from an unknown start
`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CLK_NS = 1.25;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.1;

  // Minimum reset width of either domain, in cycles of its own clock
  localparam int RESET_CYCLES = 3;

  // Cycles of each clock between one step of a run and the next
  localparam int SETTLE_PCLK = 12;
  localparam int CHECK_PCLK = 40;

  `include "vireo_fprf_ports.svh"

  vireo_fprf dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2) pclk = !pclk;
  end

  // Control and status outputs, by clock domain
  localparam int OUTPUTS = 9;
  localparam int CORE_OUTPUTS = 7;
  string names [OUTPUTS] = '{"iss_stall", "l2_credit", "l2_ready", "opd_s0_valid", "opd_s1_valid",
                             "test_bist_done", "test_bist_fail", "apb_pready", "apb_pslverr"};
  logic [OUTPUTS-1:0] outputs;
  assign outputs = {apb_pslverr, apb_pready, test_bist_fail, test_bist_done, opd_s1_valid, opd_s0_valid,
                    l2_ready, l2_credit, iss_stall};

  bit check_core;
  bit check_apb;
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic last_value [OUTPUTS];
  int prdata_checked;
  int prdata_unknown;

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      checked[index]++;
      last_value[index] = outputs[index];
      if ($isunknown(outputs[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  // Outputs are read halfway through each cycle of their own clock
  always @(negedge clk) if (check_core) sample(0, CORE_OUTPUTS - 1);

  always @(negedge pclk) begin
    if (check_apb) begin
      sample(CORE_OUTPUTS, OUTPUTS - 1);
      prdata_checked++;
      if ($isunknown(apb_prdata)) prdata_unknown++;
    end
  end

  // The idle sender raises l2_link_up in the cycle after it sees l2_ready high and drops it after l2_ready falls
  logic ready_seen = 1'b0;
  always @(negedge clk) ready_seen = (l2_ready === 1'b1);
  always @(posedge clk) l2_link_up <= #(DRIVE_NS) ready_seen;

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

  // Power-up from an unknown state. Each domain is checked from the fourth cycle of its own reset (m3), the
  // first in which every output of that domain has a reset value.
  task automatic power_up(bit core, bit apb, bit together);
    rst_n = !core;
    presetn = !apb;
    fork
      if (core) begin
        repeat (RESET_CYCLES) @(posedge clk);
        check_core = 1'b1;
        if (!together) #(DRIVE_NS) rst_n = 1'b1;
      end
      if (apb) begin
        repeat (RESET_CYCLES) @(posedge pclk);
        check_apb = 1'b1;
        if (!together) #(DRIVE_NS) presetn = 1'b1;
      end
    join
    if (together) begin
      #(DRIVE_NS);
      rst_n = 1'b1;
      presetn = 1'b1;
    end
  endtask

  initial begin
    automatic string run = "minimum";
    automatic int failed = 0;

    void'($value$plusargs("reset=%s", run));
    idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    l2_link_up = 1'b0;

    case (run)
      "minimum": begin
        power_up(1'b1, 1'b1, 1'b0);
      end
      "together": begin
        power_up(1'b1, 1'b1, 1'b1);
      end
      "core_alone": begin
        power_up(1'b1, 1'b1, 1'b1);
        repeat (SETTLE_PCLK) @(posedge pclk);
        core_reset(RESET_CYCLES);
      end
      "apb_alone": begin
        power_up(1'b1, 1'b1, 1'b1);
        repeat (SETTLE_PCLK) @(posedge pclk);
        apb_reset(RESET_CYCLES);
      end
      "apb_only": begin
        power_up(1'b0, 1'b1, 1'b0);
      end
      default: begin
        $display("FOUR STATE FAIL: unknown run %s", run);
        $finish;
      end
    endcase
    repeat (CHECK_PCLK) @(posedge pclk);

    $display("NOTE run %s, reset %0d cycles of each clock, checked until %0.1f ns", run, RESET_CYCLES, $realtime);
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic bit domain_checked = index < CORE_OUTPUTS ? check_core : check_apb;
      automatic bit pass = checked[index] > 0 && unknown[index] == 0;
      $display("OUTPUT %s domain %s checked %0d unknown %0d first_unknown_ns %0.3f last %b result %s",
               names[index], index < CORE_OUTPUTS ? "clk" : "pclk", checked[index], unknown[index],
               unknown[index] ? first_unknown[index] : 0.0, last_value[index],
               !domain_checked ? "unchecked" : pass ? "pass" : "FAIL");
      if (domain_checked && !pass) failed++;
    end
    if (check_apb) begin
      $display("INFO apb_prdata, a data bus, read unknown in %0d of %0d pclk cycles", prdata_unknown,
               prdata_checked);
    end
    if (failed == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d outputs", failed);
    $finish;
  end

endmodule
