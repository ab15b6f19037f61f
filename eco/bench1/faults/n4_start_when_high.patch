--- a/rtl/vireo_fprf_bist.sv
+++ b/rtl/vireo_fprf_bist.sv
@@ -109,7 +109,8 @@
     if (rst) begin
       apb_prev <= 1'b0;
       test_prev <= 1'b0;
-      apb_armed <= 1'b0;
+      // Arming kept through a core reset unless the request is seen high during it
+      apb_armed <= apb_armed & !bist_request;
       test_armed <= 1'b0;
       aborted_level <= 1'b0;
       done_level <= 1'b0;
