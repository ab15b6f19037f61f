--- a/tb/vireo_fprf_tb.sv
+++ b/tb/vireo_fprf_tb.sv
@@ -59,6 +59,7 @@
   // Group as it moves through the model pipeline
   typedef struct packed {
     logic present;
+    logic dispatched;
     logic [1:0] valid;
     logic [1:0][1:0] op;
     logic [1:0][6:0] p0;
@@ -481,7 +482,7 @@
         r = (i == 0) ? s.p0[k] : (i == 1) ? s.p1[k] : s.p2[k];
         s.known[k][i] = s.valid[k] && reads_src(s.op[k], i) && arch_known[r];
         s.value[k][i] = arch[r];
-        if (s.valid[k] && reads_src(s.op[k], i) && !replay_on) begin
+        if (s.valid[k] && reads_src(s.op[k], i) && s.dispatched && !replay_on) begin
           check_dependency(s, k, r);
         end
       end
@@ -569,6 +570,9 @@
     entering = '0;
     if (taken) begin
       entering = make_stage(issue);
+      // A group presented while rst_n is low comes from no dispatch stage, so the issue-distance check leaves it
+      // out. The mark travels with the group, which is judged when it leaves the read stage, a cycle or more later.
+      entering.dispatched = rst_n;
       entering.index = 64'(m_taken);
       entering.first = disp_first;
       entering.stall_mark = disp_stall_mark;
--- a/tb/vireo_fprf_tb_runs.svh
+++ b/tb/vireo_fprf_tb_runs.svh
@@ -1635,6 +1635,114 @@
   // Resets of one domain alone
   //--------------------------------------------------------------------------
 
+  // Through a variable, because the simulator truncates $realtime to whole ns where it is multiplied
+  function automatic longint time_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Core reset inside the BIST handshake, with the request rising in the middle of LINE after the release of
+  // rst_n: line 2 ends as aborted, line 3 starts a normal run. The request rises at the pclk edge that ends the
+  // write's access phase (E3), one pclk period after the edge that opens it (E2). That edge is first moved onto the
+  // middle of a clk cycle by stretching the high phase that E2 starts, and the release is then placed on the clk
+  // edge LINE and a half cycles before it. The high phase after the one that E3 starts is stretched to get the old
+  // pclk phase back. The clock clears a stretch at every falling edge, so each is set while pclk is low.
+  task automatic handshake_reset(input int line);
+    string what;
+    longint pclk_ps;
+    longint clk_ps;
+    longint edge_ps;
+    longint opened_ps;
+    longint rise_ps;
+    longint release_ps;
+    longint shift_ps;
+    longint lowered_ps;
+    longint mark;
+    int n;
+    logic [31:0] status;
+    logic [31:0] fail_bits;
+
+    what = $sformatf("core reset inside the handshake, request in line %0d", line);
+    if (line == 2) step("Core reset inside the handshake, request rising in line 2: aborted");
+    else step("Core reset inside the handshake, request rising in line 3: a normal run");
+    pclk_ps = longint'(pclk_period * 1000.0);
+    bist_window = 1'b1;
+    fork
+      apb_write(ADDR_BIST_CTRL, 32'h1);
+      begin
+        // Setup phase: measure the clk period and move E3
+        @(posedge pclk);
+        opened_ps = time_ps() + pclk_ps;
+        @(posedge clk);
+        edge_ps = time_ps();
+        @(posedge clk);
+        clk_ps = time_ps() - edge_ps;
+        edge_ps += clk_ps;
+        @(negedge pclk);
+        shift_ps = ((edge_ps + clk_ps / 2 - opened_ps - pclk_ps) % clk_ps + clk_ps) % clk_ps;
+        pclk_shift = real'(shift_ps) / 1000.0;
+        rise_ps = opened_ps + pclk_ps + shift_ps;
+        release_ps = rise_ps - line * clk_ps - clk_ps / 2;
+
+        // Access phase: rst_n low from the first clk edge after E2, released at the computed edge
+        @(posedge pclk);
+        if (time_ps() != opened_ps) fail($sformatf("%s: access phase opened at %0d ps, expected %0d ps", what,
+                                                   time_ps(), opened_ps));
+        @(posedge clk);
+        lowered_ps = time_ps();
+        rst_n_request = 1'b0;
+        if (release_ps - lowered_ps < 3 * clk_ps) fail($sformatf("%s: rst_n would be low for less than three cycles",
+                                                                 what));
+        while (time_ps() < release_ps) @(posedge clk);
+        if (time_ps() != release_ps) fail($sformatf("%s: release at %0d ps is not on a clk edge", what, release_ps));
+        rst_n_request = 1'b1;
+
+        // E3, then the old pclk phase
+        @(posedge pclk);
+        if (time_ps() != rise_ps) fail($sformatf("%s: request written at %0d ps, expected %0d ps", what, time_ps(),
+                                                 rise_ps));
+        $display("NOTE %s: rst_n low for %0d cycles of %0d ps, request rising %0d ps into the line", what,
+                 (release_ps - lowered_ps) / clk_ps, clk_ps, time_ps() - release_ps - line * clk_ps);
+        fork
+          begin
+            @(negedge pclk);
+            if (shift_ps > 0) pclk_shift = real'(pclk_ps - shift_ps) / 1000.0;
+          end
+        join_none
+      end
+    join
+
+    if (line == 2) begin
+      // Aborted: done and aborted in BIST_STATUS, and no drain after line 2
+      while (time_ps() < release_ps + 4 * clk_ps) @(posedge clk);
+      if (now_out.stall) fail($sformatf("%s: iss_stall high in line 3", what));
+      mark = stall_count;
+      n = 0;
+      status = '0;
+      while (!status[ST_DONE] && n < 20) begin
+        apb_read(ADDR_BIST_STATUS, status);
+        n++;
+      end
+      if ((status & 32'h1F) != 32'h12) fail($sformatf("%s: BIST_STATUS reads %h, expected done and aborted", what,
+                                                      status));
+      if (stall_count != mark) fail($sformatf("%s: iss_stall rose after the reset", what));
+      bist_window = 1'b0;
+      wait_link();
+      apb_write(ADDR_BIST_CTRL, 32'h0);
+      cycles(40);
+    end else begin
+      // A normal run, as any BIST started from APB
+      wait_stall_low(8, what);
+      wait_stall_high(400, what);
+      model_clear_registers();
+      bist_wait_done(status, fail_bits, what);
+      bist_expect_pass(status, fail_bits, what);
+      bist_release(what);
+      wait_link();
+    end
+  endtask
+
   task automatic run_resets();
     logic [31:0] status;
     logic [31:0] fail_bits;
@@ -1737,22 +1845,8 @@
     apb_write(ADDR_BIST_CTRL, 32'h0);
     cycles(40);
 
-    step("Core reset inside the handshake, before the run");
-    bist_window = 1'b1;
-    fork
-      apb_write(ADDR_BIST_CTRL, 32'h1);
-      begin
-        @(posedge pclk);
-        @(posedge pclk);
-        core_reset(5);
-      end
-    join
-    wait_link();
-    cycles(30);
-    bist_window = 1'b0;
-    cycles(100);
-    apb_write(ADDR_BIST_CTRL, 32'h0);
-    cycles(40);
+    handshake_reset(2);
+    handshake_reset(3);
 
     step("A BIST after the aborted ones passes");
     bist_window = 1'b1;
