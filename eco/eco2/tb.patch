--- a/tb/vireo_fprf_tb.sv
+++ b/tb/vireo_fprf_tb.sv
@@ -1643,6 +1643,7 @@
       "bist_test": run_bist_test();
       "apb": run_apb();
       "resets": run_resets();
+      "bist_reset_result": run_bist_reset_result();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("NOTE %0d cycles: %0d groups taken, %0d operand slots, %0d operands checked, %0d unknown",
--- a/tb/vireo_fprf_tb_runs.svh
+++ b/tb/vireo_fprf_tb_runs.svh
@@ -867,9 +867,159 @@
     quiesce();
   endtask
 
+  // Simulation time in ps
+  function automatic longint elapsed_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // pclk edge count and time of the last edge
+  longint pclk_edges;
+  longint pclk_edge_ps;
+
+  initial begin : pclk_edge_log
+    pclk_edges = 0;
+    pclk_edge_ps = 0;
+    forever begin
+      @(posedge pclk);
+      pclk_edges++;
+      pclk_edge_ps = elapsed_ps();
+    end
+  end
+
+  localparam int DONE_EDGE = 3;
+  localparam int DONE_EDGE_READS = 3;
+
+  // A passing BIST from APB, with BIST_STATUS read around its end. The done level rises at the clk edge that
+  // starts the last cycle of iss_stall, the two synchronizer flops take it at the next two pclk edges, and
+  // BIST_STATUS shows done from the third. In silicon the first flop can miss the level and done then shows one
+  // edge later, but the simulator has no metastability, so only the third edge passes here.
+  // From LENGTH_PS, the run length measured in an earlier run, one pclk high phase is stretched so that edge 1
+  // comes a quarter clk cycle after the done level rises or, with AFTER_FALL, after iss_stall falls. Three chained
+  // reads follow, the second opening its access phase at edge 3 (PHASE 0) or edge 2 (PHASE 1), and each is judged
+  // against the edges counted from the run's real end. LENGTH_PS of 0 makes a measuring run.
+  task automatic done_edge_run(input int phase, input logic after_fall, input longint length_ps,
+                               output longint measured_ps);
+    string what;
+    string plan;
+    longint clk_ps;
+    longint pclk_ps;
+    longint rise_ps;
+    longint end_ps;
+    longint level_ps;
+    longint first_edge;
+    longint first_edge_ps;
+    longint edge_plan_ps;
+    longint shift_ps;
+    longint planned;
+    longint access [DONE_EDGE_READS];
+    logic [31:0] seen [DONE_EDGE_READS];
+    logic [31:0] status;
+    logic [31:0] fail_bits;
+    logic [31:0] want;
+    logic error;
+    logic covered;
+    int edge_number;
+
+    if (length_ps == 0) what = "done edge, measuring run";
+    else if (after_fall) what = $sformatf("done edge, pclk edge 1 after iss_stall falls, read phase %0d", phase);
+    else what = $sformatf("done edge, pclk edge 1 before iss_stall falls, read phase %0d", phase);
+    pclk_ps = longint'(pclk_period * 1000.0);
+    @(posedge clk);
+    clk_ps = elapsed_ps();
+    @(posedge clk);
+    clk_ps = elapsed_ps() - clk_ps;
+    rise_ps = -1;
+    end_ps = -1;
+    first_edge = -1;
+    first_edge_ps = -1;
+    level_ps = -1;
+
+    // Run from the clk edge at which iss_stall rises to the one at which it falls
+    fork
+      begin
+        @(posedge iss_stall);
+        rise_ps = elapsed_ps();
+        @(negedge iss_stall);
+        end_ps = elapsed_ps();
+        level_ps = end_ps - clk_ps;
+        first_edge = (pclk_edge_ps > level_ps) ? pclk_edges : pclk_edges + 1;
+        if (pclk_edge_ps == level_ps || pclk_edge_ps == end_ps) begin
+          fail($sformatf("%s: a pclk edge at %0d ps falls on a clk edge at the run's end", what, pclk_edge_ps));
+        end
+        while (pclk_edges < first_edge) @(pclk_edges);
+        first_edge_ps = pclk_edge_ps;
+      end
+    join_none
+
+    bist_window = 1'b1;
+    fork
+      apb_write(ADDR_BIST_CTRL, 32'h1);
+      begin
+        wait_stall_high(400, what);
+        model_clear_registers();
+      end
+    join
+
+    if (length_ps > 0) begin
+      // Stretch of the high phase that the next rising edge starts, set while pclk is low. The edges after that
+      // one come SHIFT_PS later, and one of them on EDGE_PLAN_PS.
+      edge_plan_ps = rise_ps + length_ps - clk_ps + clk_ps / 4 + (after_fall ? clk_ps : 0);
+      @(negedge pclk);
+      shift_ps = ((edge_plan_ps - elapsed_ps() - pclk_ps / 2) % pclk_ps + pclk_ps) % pclk_ps;
+      pclk_shift = real'(shift_ps) / 1000.0;
+      repeat (2) @(pclk_edges);
+
+      planned = pclk_edges + (edge_plan_ps - pclk_edge_ps) / pclk_ps + DONE_EDGE - 1;
+      if (planned - phase - 4 <= pclk_edges) fail($sformatf("%s: the run is too short to place the reads", what));
+      while (pclk_edges < planned - phase - 4) @(pclk_edges);
+      for (int k = 0; k < DONE_EDGE_READS; k++) begin
+        apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, k > 0, 1'b1, status, error);
+        if (error) fail($sformatf("%s: a read of BIST_STATUS gave pslverr", what));
+        access[k] = pclk_edges - 1;
+        seen[k] = status;
+      end
+      apb_psel = 1'b0;
+      apb_pwrite = 1'b0;
+
+      // Edge 1 is the first pclk edge after the done level rose
+      while (first_edge_ps < 0) @(posedge pclk);
+      covered = (first_edge_ps > end_ps) == after_fall;
+      plan = "";
+      for (int k = 0; k < DONE_EDGE_READS; k++) begin
+        edge_number = int'(access[k] - first_edge) + 1;
+        want = (edge_number >= DONE_EDGE) ? 32'h2 : 32'h1;
+        plan = {plan, $sformatf(" %h at edge %0d", seen[k], edge_number)};
+        if ((seen[k] & 32'h1F) !== want) begin
+          fail($sformatf("%s: BIST_STATUS reads %h at pclk edge %0d after the done level rose, expected %h", what,
+                         seen[k], edge_number, want));
+        end
+      end
+      if (!covered || access[1] != first_edge + DONE_EDGE - 1 - phase) begin
+        fail($sformatf("%s: edge 1 %0d ps after the done level, second read at edge %0d (%0d ps run, %0d ps planned)",
+                       what, first_edge_ps - level_ps, access[1] - first_edge + 1, end_ps - rise_ps, length_ps));
+      end
+      $display("NOTE %s: edge 1 %0d ps after the done level rose, BIST_STATUS%s", what, first_edge_ps - level_ps,
+               plan);
+    end
+
+    bist_wait_done(status, fail_bits, what);
+    bist_expect_pass(status, fail_bits, what);
+    while (end_ps < 0) @(posedge clk);
+    if (length_ps == 0) begin
+      $display("NOTE %s: iss_stall high for %0d ps, edge 1 %0d ps after the done level rose", what, end_ps - rise_ps,
+               first_edge_ps - level_ps);
+    end
+    measured_ps = end_ps - rise_ps;
+    bist_release(what);
+  endtask
+
   task automatic run_bist_apb();
     logic [31:0] status;
     logic [31:0] fail_bits;
+    longint length_ps;
+    longint measured_ps;
     bring_up();
     status_expect(32'h0000_071F, 32'h0, "status after reset");
 
@@ -965,6 +1115,17 @@
     cycles(40);
     status_expect(32'h11F, 32'h00A, "refused result once the core has settled");
 
+    step("BIST_STATUS shows done from the third pclk edge after the done level rises");
+    done_edge_run(0, 1'b0, 0, length_ps);
+    for (int after_fall = 0; after_fall < 2; after_fall++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        done_edge_run(phase, after_fall[0], length_ps, measured_ps);
+        if (measured_ps != length_ps) begin
+          fail($sformatf("done edge: iss_stall high for %0d ps, %0d ps in the measuring run", measured_ps, length_ps));
+        end
+      end
+    end
+
     step("Normal traffic after the BIST");
     preload(2, 127);
     random_mix();
@@ -1904,6 +2065,218 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // BIST result across a core reset
+  //--------------------------------------------------------------------------
+
+  localparam int RESULT_RESET_LAST = 40;
+  localparam int RESULT_RESET_LOW = 4;
+  localparam int RESULT_RESET_READS = 30;
+  localparam int RESULT_REFUSAL_TARGET = 84;
+
+  // Back-to-back reads of BIST_STATUS until it shows aborted, each read with done followed by one of BIST_FAIL.
+  // A read with done and without aborted must carry the fail bit, and BIST_FAIL must always agree with it. After a
+  // refused run (REFUSAL) such a read must carry the refused bit instead, and fail and BIST_FAIL stay clear.
+  task automatic result_reads(input string what, input logic refusal, input logic [11:0] faulty, output logic lost,
+                              output string seen);
+    logic [31:0] status;
+    logic [31:0] last;
+    logic [31:0] fail_bits;
+    logic [11:0] want;
+    logic error;
+    int reads;
+
+    lost = 1'b0;
+    seen = "";
+    status = '0;
+    last = '1;
+    reads = 0;
+    while (!status[ST_ABORTED] && reads < RESULT_RESET_READS) begin
+      apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, reads > 0, 1'b1, status, error);
+      reads++;
+      if (error) fail($sformatf("%s: a read of BIST_STATUS gave pslverr", what));
+      if (status != last) seen = {seen, $sformatf(" %h", status)};
+      last = status;
+      if (refusal) begin
+        if (status[ST_DONE] && !status[ST_REFUSED] && !status[ST_ABORTED]) begin
+          fail($sformatf("%s: BIST_STATUS reads %h, done without refused or aborted", what, status));
+          lost = 1'b1;
+        end
+        if (status[ST_FAIL]) fail($sformatf("%s: BIST_STATUS reads %h, fail after a refused run", what, status));
+      end else begin
+        if (status[ST_DONE] && !status[ST_FAIL] && !status[ST_ABORTED]) begin
+          fail($sformatf("%s: BIST_STATUS reads %h, done without fail or aborted", what, status));
+          lost = 1'b1;
+        end
+        if (status[ST_REFUSED]) fail($sformatf("%s: BIST_STATUS reads %h, refused with nothing pending", what, status));
+      end
+      if (status[ST_DONE]) begin
+        apb_transfer(1'b0, ADDR_BIST_FAIL, 32'h0, 1'b1, 1'b1, fail_bits, error);
+        want = (status[ST_FAIL] && !refusal) ? faulty : 12'h000;
+        if (error || fail_bits !== {20'h0, want}) begin
+          fail($sformatf("%s: BIST_FAIL reads %h after BIST_STATUS %h, expected %03h", what, fail_bits, status, want));
+        end
+      end
+    end
+    apb_psel = 1'b0;
+    apb_pwrite = 1'b0;
+    if (!status[ST_ABORTED]) fail($sformatf("%s: BIST_STATUS reads %h after %0d reads, expected aborted", what,
+                                            status, reads));
+  endtask
+
+  // A failing BIST from APB with rst_n low from OFFSET cycles after the run's end. The run ends in cycle E, LENGTH
+  // cycles after iss_stall rose, and the request stays high, so the core reports aborted after the reset.
+  // BIST_STATUS is read from cycle E on. Chained reads see the status registers at every second pclk edge only, so
+  // PHASE 1 starts them one pclk edge later than phase 0, and a wrong status that lasts a single pclk cycle is
+  // seen in one of the two. With REFUSAL a load held by the L2 is pending at the drain, so the BIST is refused
+  // and ends at once. The core reset clears the pending load and the L2 drops it.
+  task automatic result_across_reset(input int offset, input int phase, input logic refusal, input int length,
+                                     input logic [11:0] faulty, output logic lost);
+    string what;
+    string seen;
+    logic stall_before;
+    logic stall_end;
+
+    what = $sformatf("core reset from E+%0d, read phase %0d", offset, phase);
+    if (refusal) begin
+      what = {"refused BIST, ", what};
+      load_and_hold(RESULT_REFUSAL_TARGET);
+    end
+    bist_window = 1'b1;
+    fork
+      apb_write(ADDR_BIST_CTRL, 32'h1);
+      begin
+        wait_stall_high(400, what);
+        model_clear_registers();
+        cycles(length - 1);
+        stall_before = now_out.stall;
+        fork
+          begin
+            for (int n = 0; n < offset + RESULT_RESET_LOW; n++) begin
+              if (n == offset) rst_n_request = 1'b0;
+              cycles(1);
+              if (n == 0) stall_end = now_out.stall;
+            end
+            rst_n_request = 1'b1;
+          end
+          begin
+            repeat (phase) @(posedge pclk);
+            result_reads(what, refusal, faulty, lost, seen);
+          end
+        join
+      end
+    join
+    if (stall_before !== 1'b1 || stall_end !== 1'b0) begin
+      fail($sformatf("%s: iss_stall %b and %b in cycles E-1 and E, expected the run to end in E", what,
+                     stall_before, stall_end));
+    end
+    $display("NOTE %s: BIST_STATUS%s", what, seen);
+
+    bist_window = 1'b0;
+    sender_hold_tgt = -1;
+    wait_link();
+    apb_write(ADDR_BIST_CTRL, 32'h0);
+    cycles(40);
+  endtask
+
+  task automatic run_bist_reset_result();
+    logic [31:0] mask;
+    logic [31:0] status;
+    logic [31:0] fail_bits;
+    logic [11:0] faulty;
+    logic lost;
+    string starts [2];
+    int length;
+    int refusal_length;
+
+    if (!$value$plusargs("stuck_macros=%h", mask) || mask[11:0] == 12'h000 || mask[31:12] != 0) begin
+      fail("the run needs +stuck_macros with a mask of the faulty macros, 001 to FFF");
+      return;
+    end
+    faulty = mask[11:0];
+    bring_up();
+
+    step($sformatf("Failing BIST without a reset: done, fail and BIST_FAIL %03h", faulty));
+    bist_window = 1'b1;
+    length = 0;
+    fork
+      apb_write(ADDR_BIST_CTRL, 32'h1);
+      begin
+        wait_stall_high(400, "failing BIST");
+        model_clear_registers();
+        while (now_out.stall && length < 5000) begin
+          cycles(1);
+          length++;
+        end
+      end
+    join
+    bist_wait_done(status, fail_bits, "failing BIST");
+    if ((status & 32'h11F) !== 32'h006 || fail_bits !== {20'h0, faulty}) begin
+      fail($sformatf("failing BIST: BIST_STATUS %h and BIST_FAIL %h, expected 00000006 and %03h", status, fail_bits,
+                     faulty));
+    end
+    $display("NOTE the BIST holds iss_stall for %0d cycles", length);
+    bist_release("failing BIST");
+
+    step($sformatf("Failing BIST with rst_n low for %0d cycles from every cycle E+0 to E+%0d after the run's end",
+                   RESULT_RESET_LOW, RESULT_RESET_LAST));
+    starts = '{"", ""};
+    for (int offset = 0; offset <= RESULT_RESET_LAST; offset++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        result_across_reset(offset, phase, 1'b0, length, faulty, lost);
+        if (lost) starts[phase] = {starts[phase], $sformatf(" E+%0d", offset)};
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      if (starts[phase] == "") starts[phase] = " none";
+      $display("NOTE reset starts with done read without fail or aborted, read phase %0d:%s", phase, starts[phase]);
+    end
+    quiesce();
+
+    step($sformatf("Refused BIST without a reset: f%0d pending, done and refused, BIST_FAIL 000",
+                   RESULT_REFUSAL_TARGET));
+    load_and_hold(RESULT_REFUSAL_TARGET);
+    bist_window = 1'b1;
+    refusal_length = 0;
+    fork
+      apb_write(ADDR_BIST_CTRL, 32'h1);
+      begin
+        wait_stall_high(400, "refused BIST");
+        model_clear_registers();
+        while (now_out.stall && refusal_length < 5000) begin
+          cycles(1);
+          refusal_length++;
+        end
+      end
+    join
+    bist_wait_done(status, fail_bits, "refused BIST");
+    if ((status & 32'h11F) !== 32'h00A || fail_bits !== 32'h0) begin
+      fail($sformatf("refused BIST: BIST_STATUS %h and BIST_FAIL %h, expected 0000000a and 00000000", status,
+                     fail_bits));
+    end
+    $display("NOTE the refused BIST holds iss_stall for %0d cycles", refusal_length);
+    bist_release("refused BIST");
+    sender_hold_tgt = -1;
+    quiesce();
+
+    step($sformatf("Refused BIST with rst_n low for %0d cycles from every cycle E+0 to E+%0d after its end",
+                   RESULT_RESET_LOW, RESULT_RESET_LAST));
+    starts = '{"", ""};
+    for (int offset = 0; offset <= RESULT_RESET_LAST; offset++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        result_across_reset(offset, phase, 1'b1, refusal_length, faulty, lost);
+        if (lost) starts[phase] = {starts[phase], $sformatf(" E+%0d", offset)};
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      if (starts[phase] == "") starts[phase] = " none";
+      $display("NOTE refused BIST, reset starts with done read without refused or aborted, read phase %0d:%s", phase,
+               starts[phase]);
+    end
+    quiesce();
+    expect_credits_home("BIST result across a core reset");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Directed cases from tests/cases
   //--------------------------------------------------------------------------
 
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -19,6 +19,15 @@
 
   logic [63:0] memory [128];
 
+  // Injected fault
+  // +stuck_macros=MASK holds bit 13 of word 37 at one in every macro whose bit (6 x bank + copy) is set in MASK.
+  // Without it every macro is good.
+  localparam logic [6:0] STUCK_ADDRESS = 7'd37;
+  localparam logic [63:0] STUCK_BIT = 64'h1 << 13;
+
+  logic [11:0] stuck_macros;
+  logic [63:0] stuck_mask;
+
   // Masked write
   always_ff @(posedge wclk) begin
     if (wen_in) begin
@@ -29,7 +38,7 @@
   // A read at the edge of a write to the same word returns the old word, and the output holds while ren_in is low
   always_ff @(posedge rclk) begin
     if (ren_in) begin
-      rdata_out <= memory[raddr_in];
+      rdata_out <= (raddr_in == STUCK_ADDRESS) ? (memory[raddr_in] | stuck_mask) : memory[raddr_in];
     end
   end
 
@@ -51,6 +60,9 @@
       end
     end
     if (bank < 0) $error("macro %s is not one of u_rf_b{0,1}_c{0..5}, so its reads cannot be checked", path);
+    stuck_macros = '0;
+    void'($value$plusargs("stuck_macros=%h", stuck_macros));
+    stuck_mask = (bank >= 0 && stuck_macros[6 * bank + copy]) ? STUCK_BIT : '0;
   end
 
   // One copy per port
