diff -ru a/model/vireo_fprf_model.py b/model/vireo_fprf_model.py
--- a/model/vireo_fprf_model.py
+++ b/model/vireo_fprf_model.py
@@ -195,7 +195,12 @@
 
 
 class FprfModel:
-    """Steps once per clk cycle: read outputs(), then call step() with that cycle's inputs."""
+    """Steps once per clk cycle: read outputs(), then call step() with that cycle's inputs.
+
+    A clear of the sticky status bits from APB goes to step() of the clk cycle in which it acts, as bits 10:9 of
+    the BIST_STATUS write, so bit 0 clears dropped transfer and bit 1 load lost. Events of that cycle still set
+    the bits.
+    """
 
     def __init__(self, lrb_depth=8):
         self.lrb_depth = lrb_depth
@@ -310,8 +315,12 @@
                 chosen.append(other[0])
         return chosen
 
-    def step(self, inputs, rst_n=1):
+    def step(self, inputs, rst_n=1, clear=0):
         rst = self.in_reset()
+        if clear & 1:
+            self.dropped_transfer = False
+        if clear & 2:
+            self.load_lost = False
         link_up = self.link_up(inputs) and not rst
         blocked = self.blocked(inputs)
         taken = not self.port_flags()[0]
@@ -352,7 +361,7 @@
         # Transfer acceptance
         any_half = inputs["l2_h0_valid"] or inputs["l2_h1_valid"]
         accepted = bool(any_half and link_up)
-        if any_half and not accepted:
+        if any_half and not accepted and not rst:
             self.dropped_transfer = True
         if accepted and len(self.lrb) >= self.lrb_depth:
             raise ProtocolError(f"cycle {self.cycle}: transfer with no free LRB entry")
@@ -462,6 +471,8 @@
                     if half.live and not is_constant(half.target):
                         self.known[half.target] = False
             self._reset_control()
+            self.dropped_transfer = False
+            self.load_lost = False
             self.iss_stall = 1
             self.l2_ready = 0
             self.l2_credit = 0
