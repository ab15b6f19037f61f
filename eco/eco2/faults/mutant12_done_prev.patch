--- a/rtl/vireo_fprf_apb.sv
+++ b/rtl/vireo_fprf_apb.sv
@@ -89,7 +89,7 @@
   logic aborted_status;
   logic [11:0] fail_bits_status;
 
-  assign done_rise = done_sync & !done_prev;
+  assign done_rise = done_sync & done_prev;
   assign aborted_rise = aborted_sync & !aborted_prev;
   assign request_rise = write & select[2] & apb_pwdata[0] & !bist_request;
 
