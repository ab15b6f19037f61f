--- a/tb/vireo_fprf_tb.sv
+++ b/tb/vireo_fprf_tb.sv
@@ -1171,8 +1171,8 @@
 
     // Result pipes take FMA operands
     if (rst_n && model_armed) begin
-      if (now_out.valid[0] && now_out.op[0] == OP_FMA) pipe_q0.push_back({64'(cycle + PIPE_DEPTH), now_out.pdst[0]});
-      if (now_out.valid[1] && now_out.op[1] == OP_FMA) pipe_q1.push_back({64'(cycle + PIPE_DEPTH), now_out.pdst[1]});
+      if (now_out.valid[0] && now_out.op[0] == OP_FMA) pipe_q0.push_back({64'(cycle + PIPE_DEPTH + 1), now_out.pdst[0]});
+      if (now_out.valid[1] && now_out.op[1] == OP_FMA) pipe_q1.push_back({64'(cycle + PIPE_DEPTH + 1), now_out.pdst[1]});
       operand_slots += int'(now_out.valid[0]) + int'(now_out.valid[1]);
       results_presented += int'(result[0].valid) + int'(result[1].valid);
     end
--- a/tb/vireo_fprf_tb_runs.svh
+++ b/tb/vireo_fprf_tb_runs.svh
@@ -154,6 +154,18 @@
   // Nothing valid anywhere after the reset, only clocks
   task automatic run_idle();
     bring_up();
+
+    // An FMA to f40 and a read of it seven groups later, the last group presented before rst_n falls
+    preload(40, 41);
+    push_group(fma(40, 41, 41, 41), none());
+    repeat (6) push_group(none(), none());
+    push_group(fma(42, 40, 40, 40), none());
+    wait_directed();
+    rst_n_request = 1'b0;
+    $display("NOTE group %0d is the last presented before rst_n falls", m_taken - 1);
+    cycles(4);
+    rst_n_request = 1'b1;
+    wait_link();
     cycles(100);
     power_window_start();
     cycles(2900);
