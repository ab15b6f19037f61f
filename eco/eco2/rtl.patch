--- a/rtl/vireo_fprf_bist.sv
+++ b/rtl/vireo_fprf_bist.sv
@@ -48,6 +48,8 @@
   logic expect_odd;
   logic apb_member;
   logic test_member;
+  logic run_refused;
+  logic run_fail;
 
   // Start synchronizers
   logic request_sync;
@@ -208,11 +210,9 @@
   // an APB result cannot change that result before pclk samples it.
   logic start;
   logic drain_end;
-  logic run_refused;
   logic run_refused_next;
   logic [11:0] run_fail_bits;
   logic [11:0] run_fail_bits_next;
-  logic run_fail;
 
   assign start = (state == IDLE) & (apb_edge | test_edge);
   assign drain_end = (state == DRAIN) & drained & count[0];
@@ -225,15 +225,18 @@
     if (rst) begin
       run_refused <= 1'b0;
       run_fail_bits <= '0;
-      refused <= 1'b0;
-      fail_bits <= '0;
     end else begin
       run_refused <= run_refused_next;
       run_fail_bits <= run_fail_bits_next;
-      if (apb_member | apb_edge) begin
-        refused <= run_refused_next;
-        fail_bits <= run_fail_bits_next;
-      end
+    end
+  end
+
+  // The APB copy of the result holds through a core reset instead of clearing. pclk samples it when the
+  // synchronized done rises, and that done can already be crossing when the reset comes.
+  always_ff @(posedge gated_clk) begin
+    if (!rst & (apb_member | apb_edge)) begin
+      refused <= run_refused_next;
+      fail_bits <= run_fail_bits_next;
     end
   end
 
