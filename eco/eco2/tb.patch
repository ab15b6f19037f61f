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
@@ -1904,6 +1904,158 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // BIST result across a core reset
+  //--------------------------------------------------------------------------
+
+  localparam int RESULT_RESET_LAST = 40;
+  localparam int RESULT_RESET_LOW = 4;
+  localparam int RESULT_RESET_READS = 30;
+
+  // Back-to-back reads of BIST_STATUS until it shows aborted, each read with done followed by one of BIST_FAIL.
+  // A read with done and without aborted must carry the fail bit, and BIST_FAIL must always agree with it.
+  task automatic result_reads(input string what, input logic [11:0] faulty, output logic lost, output string seen);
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
+      if (status[ST_DONE] && !status[ST_FAIL] && !status[ST_ABORTED]) begin
+        fail($sformatf("%s: BIST_STATUS reads %h, done without fail or aborted", what, status));
+        lost = 1'b1;
+      end
+      if (status[ST_REFUSED]) fail($sformatf("%s: BIST_STATUS reads %h, refused with nothing pending", what, status));
+      if (status[ST_DONE]) begin
+        apb_transfer(1'b0, ADDR_BIST_FAIL, 32'h0, 1'b1, 1'b1, fail_bits, error);
+        want = status[ST_FAIL] ? faulty : 12'h000;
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
+  // seen in one of the two.
+  task automatic result_across_reset(input int offset, input int phase, input int length, input logic [11:0] faulty,
+                                     output logic lost);
+    string what;
+    string seen;
+    logic stall_before;
+    logic stall_end;
+
+    what = $sformatf("core reset from E+%0d, read phase %0d", offset, phase);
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
+            result_reads(what, faulty, lost, seen);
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
+        result_across_reset(offset, phase, length, faulty, lost);
+        if (lost) starts[phase] = {starts[phase], $sformatf(" E+%0d", offset)};
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      if (starts[phase] == "") starts[phase] = " none";
+      $display("NOTE reset starts with done read without fail or aborted, read phase %0d:%s", phase, starts[phase]);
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
