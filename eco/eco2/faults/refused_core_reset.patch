--- a/rtl/vireo_fprf_bist.sv
+++ b/rtl/vireo_fprf_bist.sv
@@ -225,9 +225,13 @@
     if (rst) begin
       run_refused <= 1'b0;
       run_fail_bits <= '0;
+      refused <= 1'b0;
     end else begin
       run_refused <= run_refused_next;
       run_fail_bits <= run_fail_bits_next;
+      if (apb_member | apb_edge) begin
+        refused <= run_refused_next;
+      end
     end
   end
 
@@ -235,7 +239,6 @@
   // synchronized done rises, and that done can already be crossing when the reset comes.
   always_ff @(posedge gated_clk) begin
     if (!rst & (apb_member | apb_edge)) begin
-      refused <= run_refused_next;
       fail_bits <= run_fail_bits_next;
     end
   end
