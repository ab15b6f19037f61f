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
