--- a/rtl/vireo_fprf_bist.sv
+++ b/rtl/vireo_fprf_bist.sv
@@ -53,12 +53,13 @@
   logic request_sync;
   logic test_start_sync;
 
-  vireo_fprf_sync u_request_sync (
-    .clk (clk),
-    .rst (rst),
-    .d   (bist_request),
-    .q   (request_sync)
-  );
+  // Request path released a cycle early: its first flop has no reset and is first read from the end of line 1
+  logic request_meta;
+
+  always_ff @(posedge clk) begin
+    request_meta <= bist_request;
+    request_sync <= !rst & request_meta;
+  end
 
   vireo_fprf_sync u_test_start_sync (
     .clk (clk),
@@ -93,7 +94,7 @@
   logic test_result;
 
   assign settled = settle[1];
-  assign apb_level = settled & request_sync;
+  assign apb_level = settle[0] & request_sync;
   assign test_start = settled & test_start_sync;
   assign test_level = test_start & test_mode;
 
@@ -118,7 +119,7 @@
     end else begin
       apb_prev <= apb_level;
       test_prev <= test_start;
-      apb_armed <= apb_armed | (settled & !apb_level);
+      apb_armed <= apb_armed | (settle[0] & !apb_level);
       test_armed <= test_armed | (settled & !test_start);
       aborted_level <= apb_level & !apb_armed;
       done_level <= apb_level & (done_level | (finish & (apb_member | apb_edge)));
