diff -ru a/tb/netlist/four_state_reset_tb.sv b/tb/netlist/four_state_reset_tb.sv
--- a/tb/netlist/four_state_reset_tb.sv
+++ b/tb/netlist/four_state_reset_tb.sv
@@ -74,6 +74,8 @@
 
   bit check_core;
   bit check_apb;
+  bit released;
+  bit released_once;
   bit core_checked;
   bit apb_checked;
   int pass;
@@ -125,6 +127,76 @@
     end
   end
 
+  // Sticky status bits and the flops of their clear from APB
+  // The clear's flops have no reset. Each flop is read at its QN pin by its instance name in the netlist, and
+  // checked in every cycle of its own clock once the reset pins have been released with its domain checked. The
+  // last entry is bits 10 and 9 of a read of BIST_STATUS after a clear.
+  localparam int REGISTERS = 11;
+  localparam int CORE_REGISTERS = 8;
+  string register_names [REGISTERS] = '{"clear_meta[0]", "clear_meta[1]", "clear_sync[0]", "clear_sync[1]",
+                                        "clear_seen[0]", "clear_seen[1]", "u_link.dropped_transfer",
+                                        "u_pending.load_lost", "u_apb.status_clear_request[0]",
+                                        "u_apb.status_clear_request[1]", "BIST_STATUS[10:9] read"};
+  logic [REGISTERS-2:0] registers;
+  assign registers = {dut.\u_apb.status_clear_request[1]$_DFF_P_ .QN, dut.\u_apb.status_clear_request[0]$_DFF_P_ .QN,
+                      dut.\u_pending.load_lost$_DFF_P_ .QN, dut.\u_link.dropped_transfer$_DFF_P_ .QN,
+                      dut.\clear_seen[1]$_DFF_P_ .QN, dut.\clear_seen[0]$_DFF_P_ .QN,
+                      dut.\clear_sync[1]$_DFF_P_ .QN, dut.\clear_sync[0]$_DFF_P_ .QN,
+                      dut.\clear_meta[1]$_DFF_P_ .QN, dut.\clear_meta[0]$_DFF_P_ .QN};
+  int register_checked [REGISTERS];
+  int register_unknown [REGISTERS];
+  realtime register_first_unknown [REGISTERS];
+  bit status_read_done;
+
+  task automatic sample_register(int index, logic value);
+    register_checked[index]++;
+    if ($isunknown(value)) begin
+      if (register_unknown[index] == 0) register_first_unknown[index] = $realtime;
+      register_unknown[index]++;
+    end
+  endtask
+
+  always @(negedge clk) begin
+    if (check_core && released) begin
+      for (int index = 0; index < CORE_REGISTERS; index++) sample_register(index, registers[index]);
+    end
+  end
+
+  always @(negedge pclk) begin
+    if (check_apb && released) begin
+      for (int index = CORE_REGISTERS; index < REGISTERS - 1; index++) sample_register(index, registers[index]);
+    end
+  end
+
+  // A clear of both sticky bits, then a read of BIST_STATUS chained to it
+  task automatic clear_and_read();
+    @(posedge pclk);
+    #(DRIVE_NS);
+    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = {3'b101, 12'h00C, 32'h0000_0600};
+    @(posedge pclk);
+    #(DRIVE_NS) apb_penable = 1'b1;
+    @(posedge pclk);
+    #(DRIVE_NS);
+    {apb_penable, apb_pwrite, apb_pwdata} = '0;
+    @(posedge pclk);
+    #(DRIVE_NS) apb_penable = 1'b1;
+    @(negedge pclk);
+    if (check_core && check_apb && released) begin
+      status_read_done = 1'b1;
+      sample_register(REGISTERS - 1, ^apb_prdata[10:9]);
+    end
+    @(posedge pclk);
+    #(DRIVE_NS);
+    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
+  endtask
+
+  // Checked cycles after a release, with the clear early among them
+  task automatic check_window();
+    repeat (SETTLE_PCLK) @(posedge pclk);
+    clear_and_read();
+    repeat (CHECK_PCLK - SETTLE_PCLK - 5) @(posedge pclk);
+  endtask
+
   // The idle sender raises l2_link_up in the cycle after it sees l2_ready high and drops it after l2_ready falls
   logic ready_seen = 1'b0;
   always @(negedge clk) ready_seen = (l2_ready === 1'b1);
@@ -199,6 +271,8 @@
     note_order(step);
     presetn = 1'b1;
     rst_n = 1'b1;
+    released = 1'b1;
+    released_once = 1'b1;
   endtask
 
   // Scan load
@@ -258,9 +332,10 @@
       rst_n = 1'b0;
       presetn = 1'b0;
       reset_in_order($sformatf("after_load_%0d", pass), start);
-      repeat (CHECK_PCLK) @(posedge pclk);
+      check_window();
       check_core = 1'b0;
       check_apb = 1'b0;
+      released = 1'b0;
       #(DRIVE_NS);
     end
   endtask
@@ -270,6 +345,7 @@
     automatic int seed = 1;
     automatic bit traced = 1'b1;
     automatic int failed = 0;
+    automatic int registers_failed = 0;
 
     void'($value$plusargs("seed=%d", seed));
     idle_inputs();
@@ -323,6 +399,8 @@
         #(DRIVE_NS);
         if ($realtime < ORDER_NS) #(ORDER_NS - $realtime);
         presetn = 1'b1;
+        released = 1'b1;
+        released_once = 1'b1;
       end
       "after_scan": begin
         for (int chain = 0; chain < CHAINS; chain++) begin
@@ -333,9 +411,10 @@
           $finish;
         end
         reset_in_order("power_up", 0.0);
-        repeat (CHECK_PCLK) @(posedge pclk);
+        check_window();
         check_core = 1'b0;
         check_apb = 1'b0;
+        released = 1'b0;
         #(DRIVE_NS);
         after_scan(seed);
       end
@@ -344,7 +423,7 @@
         $finish;
       end
     endcase
-    if (run != "after_scan") repeat (CHECK_PCLK) @(posedge pclk);
+    if (run != "after_scan") check_window();
 
     $display("NOTE run %s, reset %0d cycles of each clock, checked until %0.1f ns", run, RESET_CYCLES, $realtime);
     for (int index = 0; index < OUTPUTS; index++) begin
@@ -366,8 +445,21 @@
       $display("INFO apb_prdata, a data bus, read unknown in %0d of %0d pclk cycles", prdata_unknown,
                prdata_checked);
     end
-    if (failed == 0) $display("FOUR STATE PASS");
-    else $display("FOUR STATE FAIL: %0d outputs", failed);
+
+    // The report reads the outputs alone, so a failing register shows as a FAIL that contradicts them
+    for (int index = 0; index < REGISTERS; index++) begin
+      automatic bit domain_checked = released_once && (index < CORE_REGISTERS ? core_checked : apb_checked);
+      automatic bit pass_register = register_checked[index] > 0 && register_unknown[index] == 0;
+      if (index == REGISTERS - 1) domain_checked = status_read_done;
+      $display("NOTE run %s register %s domain %s checked %0d unknown %0d first_unknown_ns %0.3f result %s", run,
+               register_names[index], index < CORE_REGISTERS ? "clk" : "pclk", register_checked[index],
+               register_unknown[index], register_unknown[index] ? register_first_unknown[index] : 0.0,
+               !domain_checked ? "unchecked" : pass_register ? "pass" : "FAIL");
+      if (domain_checked && !pass_register) registers_failed++;
+    end
+    if (failed == 0 && registers_failed == 0) $display("FOUR STATE PASS");
+    else if (registers_failed == 0) $display("FOUR STATE FAIL: %0d outputs", failed);
+    else $display("FOUR STATE FAIL: %0d outputs, %0d registers", failed, registers_failed);
     $finish;
   end
 
