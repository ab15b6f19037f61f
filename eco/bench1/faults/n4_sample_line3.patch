--- a/rtl/vireo_fprf_bist.sv
+++ b/rtl/vireo_fprf_bist.sv
@@ -53,9 +53,22 @@
   logic request_sync;
   logic test_start_sync;
 
+  // Request path released a cycle late, so its first flop first samples at the end of line 3
+  logic request_rst;
+  logic request_rst_late;
+  logic [1:0] request_settle;
+
+  assign request_rst = rst | request_rst_late;
+
+  always_ff @(posedge clk) begin
+    request_rst_late <= rst;
+    if (request_rst) request_settle <= '0;
+    else request_settle <= {request_settle[0], 1'b1};
+  end
+
   vireo_fprf_sync u_request_sync (
     .clk (clk),
-    .rst (rst),
+    .rst (request_rst),
     .d   (bist_request),
     .q   (request_sync)
   );
@@ -93,7 +106,7 @@
   logic test_result;
 
   assign settled = settle[1];
-  assign apb_level = settled & request_sync;
+  assign apb_level = request_settle[1] & request_sync;
   assign test_start = settled & test_start_sync;
   assign test_level = test_start & test_mode;
 
@@ -118,7 +131,7 @@
     end else begin
       apb_prev <= apb_level;
       test_prev <= test_start;
-      apb_armed <= apb_armed | (settled & !apb_level);
+      apb_armed <= apb_armed | (request_settle[1] & !apb_level);
       test_armed <= test_armed | (settled & !test_start);
       aborted_level <= apb_level & !apb_armed;
       done_level <= apb_level & (done_level | (finish & (apb_member | apb_edge)));
