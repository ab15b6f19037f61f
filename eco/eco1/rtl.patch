diff -ru a/rtl/vireo_fprf.sv b/rtl/vireo_fprf.sv
--- a/rtl/vireo_fprf.sv
+++ b/rtl/vireo_fprf.sv
@@ -103,6 +103,7 @@
   logic [11:0] bist_fail_bits;
   logic dropped_transfer;
   logic load_lost;
+  logic [1:0] status_clear_request;
 
   vireo_fprf_apb #(
     .LRB_DEPTH (LRB_DEPTH)
@@ -126,9 +127,29 @@
     .bist_fail_bits     (bist_fail_bits),
     .core_in_reset      (rst),
     .dropped_transfer   (dropped_transfer),
-    .load_lost          (load_lost)
+    .load_lost          (load_lost),
+    .status_clear_request (status_clear_request)
   );
 
+  // Sticky status clear into clk
+  // Each rising edge of a request clears its bit for one cycle, and an event in that cycle still sets it. The flops
+  // have no reset, so that neither reset alone makes an edge. A request that arrives in a core reset is used up
+  // there, where the sticky bits are held clear anyway.
+  logic [1:0] clear_meta;
+  logic [1:0] clear_sync;
+  logic [1:0] clear_seen;
+  logic clear_dropped;
+  logic clear_load_lost;
+
+  always_ff @(posedge clk) begin
+    clear_meta <= status_clear_request;
+    clear_sync <= clear_meta;
+    clear_seen <= clear_sync;
+  end
+
+  assign clear_dropped = clear_sync[0] & !clear_seen[0];
+  assign clear_load_lost = clear_sync[1] & !clear_seen[1];
+
   // Override bits into clk
   logic [5:0] cg_override;
 
@@ -227,7 +248,7 @@
   assign lrb_enable = rst | cg_override[1] | lrb_any | accept_ready;
   assign pipe_enable = rst | cg_override[2] | (|r_valid) | skid_full | stages_busy;
   assign write_path_enable = rst | cg_override[3] | (|result_valid);
-  assign table_enable = rst | cg_override[4] | write_pending | table_held | (|r_valid);
+  assign table_enable = rst | cg_override[4] | write_pending | table_held | (|r_valid) | clear_load_lost;
 
   vireo_fprf_cg u_exponent_gate (
     .clk         (clk),
@@ -299,6 +320,7 @@
     .l2_link_up    (l2_link_up),
     .l2_valid      (l2_valid),
     .l2_target     (l2_target),
+    .clear_load_lost (clear_load_lost),
     .blocked       (blocked),
     .blocked_early (blocked_early),
     .blocked_link  (blocked_link),
@@ -384,6 +406,7 @@
     .res_valid        (res_valid),
     .freed            (freed),
     .occupied_settled (occupied_settled),
+    .clear_dropped    (clear_dropped),
     .l2_ready         (l2_ready),
     .l2_credit        (l2_credit),
     .link_ready       (link_ready),
diff -ru a/rtl/vireo_fprf_apb.sv b/rtl/vireo_fprf_apb.sv
--- a/rtl/vireo_fprf_apb.sv
+++ b/rtl/vireo_fprf_apb.sv
@@ -24,10 +24,11 @@
   input  logic [11:0] bist_fail_bits,
   input  logic        core_in_reset,
   input  logic        dropped_transfer,
-  input  logic        load_lost
+  input  logic        load_lost,
+  output logic [1:0]  status_clear_request
 );
 
-  localparam logic [31:0] ID_WORD = {16'h0F52, 8'h01, 8'(LRB_DEPTH)};
+  localparam logic [31:0] ID_WORD = {16'h0F52, 8'h02, 8'(LRB_DEPTH)};
 
   // Address decode
   logic in_block;
@@ -50,6 +51,15 @@
   assign transfer_open = apb_psel & !(apb_penable & apb_pready);
   assign write = apb_psel & apb_penable & apb_pwrite;
 
+  // Sticky status clear
+  // The request is raised at the edge that opens the access phase and stays high until the transfer completes, so
+  // clk acts on it within three of its cycles, before the write ends, and the first read after the write already
+  // sees the cleared bit. Its flops have no reset: a presetn alone must not move the level, since clk takes every
+  // rising edge as a clear.
+  always_ff @(posedge pclk) begin
+    status_clear_request <= {2{transfer_open & apb_pwrite & select[3]}} & apb_pwdata[10:9];
+  end
+
   // Status synchronizers
   logic done_sync;
   logic aborted_sync;
diff -ru a/rtl/vireo_fprf_link.sv b/rtl/vireo_fprf_link.sv
--- a/rtl/vireo_fprf_link.sv
+++ b/rtl/vireo_fprf_link.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]            res_valid,
   input  logic [LRB_DEPTH-1:0]  freed,
   input  logic [LRB_DEPTH-1:0]  occupied_settled,
+  input  logic                  clear_dropped,
   output logic                  l2_ready,
   output logic                  l2_credit,
   output logic                  link_ready,
@@ -106,7 +107,7 @@
       credit_returned <= link_ready & returned;
       was_up <= l2_link_up;
       extra <= link_up & returned & base_any;
-      dropped_transfer <= dropped_transfer | (transfer & !accept) | (run & (|res_valid));
+      dropped_transfer <= (dropped_transfer & !clear_dropped) | (transfer & !accept) | (run & (|res_valid));
       owed <= owed_next;
     end
   end
diff -ru a/rtl/vireo_fprf_pending.sv b/rtl/vireo_fprf_pending.sv
--- a/rtl/vireo_fprf_pending.sv
+++ b/rtl/vireo_fprf_pending.sv
@@ -15,6 +15,7 @@
   input  logic                 l2_link_up,
   input  logic [1:0]           l2_valid,
   input  logic [1:0][6:0]      l2_target,
+  input  logic                 clear_load_lost,
   output logic                 blocked,
   output logic                 blocked_early,
   output logic                 blocked_link,
@@ -107,7 +108,9 @@
   logic table_enable;
   logic table_clk;
 
-  assign table_enable = rst | table_held | has_load;
+  // A clear of load_lost opens the gate for one cycle. With no bit held and no load leaving, the table, set and
+  // arrived flops take the values that they hold already, and link_lost a current one that nothing reads.
+  assign table_enable = rst | table_held | has_load | clear_load_lost;
 
   vireo_fprf_cg u_gate (
     .clk         (clk),
@@ -128,7 +131,7 @@
       set_bits <= set;
       arrived <= {2{accept_ready}} & l2_valid;
       link_lost <= !l2_link_up;
-      load_lost <= load_lost | (!l2_link_up & pending_any);
+      load_lost <= (load_lost & !clear_load_lost) | (!l2_link_up & pending_any);
     end
     arrived_target <= l2_target;
   end
