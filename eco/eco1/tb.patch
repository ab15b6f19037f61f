diff -ru a/tb/vireo_fprf_tb.sv b/tb/vireo_fprf_tb.sv
--- a/tb/vireo_fprf_tb.sv
+++ b/tb/vireo_fprf_tb.sv
@@ -212,6 +212,7 @@
   logic checks_on;
   logic replay_on;
   int max_latency;
+  logic [7:0] id_revision;
 
   // Dispatch knobs
   logic knob_issue;
@@ -280,6 +281,8 @@
   logic bist_drop;
   logic drop_seen;
   logic load_lost_seen;
+  logic [1:0] clear_now;
+  realtime clear_opened;
 
   // Observed outputs
   outputs_t now_out;
@@ -520,6 +523,11 @@
     logic [6:0] t;
     logic down_last;
 
+    // A clear of the sticky bits acts before the events of its own cycle
+    if (clear_now[0]) drop_seen = 1'b0;
+    if (clear_now[1]) load_lost_seen = 1'b0;
+    clear_now = '0;
+
     in_reset = !model_rst_d2;
     model_rst_d2 = model_rst_d1;
     model_rst_d1 = rst_n;
@@ -1223,6 +1231,9 @@
     checks_on = 1'b1;
     replay_on = 1'b0;
     max_latency = 0;
+    // +id_revision=01 runs the bench against release 1.0
+    id_revision = 8'h02;
+    void'($value$plusargs("id_revision=%h", id_revision));
     rst_n = 1'b0;
     presetn = 1'b0;
     issue = '0;
@@ -1294,6 +1305,8 @@
     bist_drop = 1'b0;
     drop_seen = 1'b0;
     load_lost_seen = 1'b0;
+    clear_now = '0;
+    clear_opened = 0;
     now_out = '0;
     prev_out = '0;
     prev_hold_ok = 1'b0;
@@ -1425,6 +1438,32 @@
     end
   end
 
+  // Sticky status clears
+  // A write of BIST_STATUS with bit 9 or 10 set clears in the clk cycle that starts at the second clk edge after
+  // the pclk edge that opens its access phase. The pclk edges of this bench never meet a clk edge, so the first
+  // synchronizer flop never misses one.
+  task automatic clear_timer(input logic [1:0] bits);
+    repeat (2) @(posedge clk);
+    clear_now |= bits;
+  endtask
+
+  initial begin : status_clear_monitor
+    forever begin
+      @(posedge pclk);
+      if (apb_psel && !apb_penable && apb_pwrite && apb_paddr[11:2] == ADDR_BIST_STATUS[11:2] &&
+          apb_pwdata[10:9] != 2'b00) begin
+        clear_opened = $realtime;
+        fork
+          clear_timer(apb_pwdata[10:9]);
+        join_none
+      end
+    end
+  end
+
+  function automatic logic [31:0] id_word();
+    return {16'h0F52, id_revision, 8'(depth)};
+  endfunction
+
   //--------------------------------------------------------------------------
   // Sequencing helpers
   //--------------------------------------------------------------------------
@@ -1461,7 +1500,7 @@
     presetn = 1'b1;
     apb_read(ADDR_ID, id);
     depth = int'(id[7:0]);
-    if (id[31:16] !== 16'h0F52 || id[15:8] !== 8'h01 || depth < 4 || depth > 10) begin
+    if (id[31:16] !== 16'h0F52 || id[15:8] !== id_revision || depth < 4 || depth > 10) begin
       fail($sformatf("ID register reads %h", id));
       depth = 8;
     end
diff -ru a/tb/vireo_fprf_tb_runs.svh b/tb/vireo_fprf_tb_runs.svh
--- a/tb/vireo_fprf_tb_runs.svh
+++ b/tb/vireo_fprf_tb_runs.svh
@@ -1246,14 +1246,14 @@
     apb_write(ADDR_CG, 32'h15);
     apb_expect(ADDR_CG, 32'h3F, 32'h15, "CG_OVERRIDE");
     apb_write(ADDR_ID, 32'h0);
-    apb_expect(ADDR_ID, 32'hFFFF_FFFF, {16'h0F52, 8'h01, 8'(depth)}, "ID after a write");
+    apb_expect(ADDR_ID, 32'hFFFF_FFFF, id_word(), "ID after a write");
     apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
     status_expect(32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a write");
     apb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
     apb_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");
 
     step("Low address bits are ignored");
-    apb_expect(ADDR_ID | 12'h3, 32'hFFFF_FFFF, {16'h0F52, 8'h01, 8'(depth)}, "ID at a byte address");
+    apb_expect(ADDR_ID | 12'h3, 32'hFFFF_FFFF, id_word(), "ID at a byte address");
     apb_write(ADDR_CG | 12'h2, 32'h2A);
     apb_expect(ADDR_CG, 32'h3F, 32'h2A, "CG_OVERRIDE written at a byte address");
 
@@ -1293,7 +1293,7 @@
     apb_transfer(1'b0, ADDR_CG, 32'h0, 1'b1, 1'b1, rdata, error);
     if (rdata[5:0] !== 6'h2A || error) fail($sformatf("chained read of CG_OVERRIDE gave %h, pslverr %b", rdata, error));
     apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1, 1'b1, rdata, error);
-    if (rdata !== {16'h0F52, 8'h01, 8'(depth)} || error) fail($sformatf("chained read of ID gave %h", rdata));
+    if (rdata !== id_word() || error) fail($sformatf("chained read of ID gave %h", rdata));
     apb_transfer(1'b1, ADDR_CG, 32'h15, 1'b1, 1'b1, rdata, error);
     apb_transfer(1'b0, 12'h018, 32'h0, 1'b1, 1'b1, rdata, error);
     if (rdata !== 32'h0 || !error) fail($sformatf("chained unmapped read gave %h, pslverr %b", rdata, error));
@@ -1311,7 +1311,7 @@
     apb_write(ADDR_CG, 32'h15);
     presetn_hold(1'b1, ADDR_CG, 32'h3F, 1'b0, 32'h0);
     apb_expect(ADDR_CG, 32'hFFFF_FFFF, 32'h3F, "CG_OVERRIDE after a write held across presetn");
-    presetn_hold(1'b0, ADDR_ID, 32'h0, 1'b0, {16'h0F52, 8'h01, 8'(depth)});
+    presetn_hold(1'b0, ADDR_ID, 32'h0, 1'b0, id_word());
     presetn_hold(1'b0, 12'h014, 32'h0, 1'b1, 32'h0);
     presetn_hold(1'b1, 12'h030, 32'h3F, 1'b1, 32'h0);
     presetn_hold(1'b0, ADDR_CG, 32'h0, 1'b0, 32'h0);
@@ -1334,6 +1334,12 @@
     toggle_overrides(10);
     quiesce();
     expect_credits_home("apb");
+    sticky_clears();
+    quiesce();
+    expect_credits_home("sticky bits");
+    status_fields_kept();
+    quiesce();
+    expect_credits_home("BIST_STATUS written with every field set");
     n = 0;
     repeat (8) begin
       @(negedge pclk);
@@ -1343,6 +1349,289 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Sticky status bits cleared from APB
+  //--------------------------------------------------------------------------
+
+  localparam logic [31:0] CLEAR_DROPPED = 32'h0000_0200;
+  localparam logic [31:0] CLEAR_LOST = 32'h0000_0400;
+  localparam logic [31:0] CLEAR_BOTH = 32'h0000_0600;
+  localparam int DROP = 0;
+  localparam int LOST = 1;
+
+  function automatic void sticky_check(input logic [31:0] status, input logic want_drop, input logic want_lost,
+                                       input string what);
+    if (status[ST_DROPPED] !== want_drop || status[ST_LOAD_LOST] !== want_lost) begin
+      fail($sformatf("%s: dropped transfer %b and load lost %b, expected %b and %b", what, status[ST_DROPPED],
+                     status[ST_LOAD_LOST], want_drop, want_lost));
+    end
+  endfunction
+
+  // The model must agree with each step, so that the later checks against it stay right
+  task automatic sticky_read(input logic want_drop, input logic want_lost, input string what);
+    logic [31:0] status;
+    apb_read(ADDR_BIST_STATUS, status);
+    sticky_check(status, want_drop, want_lost, what);
+    if (drop_seen !== want_drop || load_lost_seen !== want_lost) begin
+      fail($sformatf("%s: the model holds %b and %b", what, drop_seen, load_lost_seen));
+    end
+  endtask
+
+  // Events of each bit, presented in the cycle that starts at the clk edge of the call
+  // A dropped transfer needs the link down, and a lost load a register pending with the link up.
+  function automatic void present_event(input int kind);
+    if (kind == DROP) begin
+      sender_direct = '0;
+      sender_direct[0] = {1'b1, 7'd40, random82()};
+      sender_rogue = 1'b1;
+    end else begin
+      sender_reset = 1'b1;
+    end
+  endfunction
+
+  task automatic link_down();
+    @(posedge clk);
+    sender_reset = 1'b1;
+    cycles(3);
+  endtask
+
+  task automatic link_restore();
+    @(posedge clk);
+    sender_reset = 1'b0;
+    sender_hold_tgt = -1;
+    wait_link();
+  endtask
+
+  task automatic drop_transfer();
+    link_down();
+    @(posedge clk);
+    present_event(DROP);
+    cycles(3);
+    link_restore();
+  endtask
+
+  task automatic lose_load(input int target);
+    load_and_hold(target);
+    @(posedge clk);
+    present_event(LOST);
+    cycles(3);
+    link_restore();
+  endtask
+
+  // Clear timing
+  // A write that is not chained opens its access phase one pclk period after the next pclk edge, and its clear
+  // acts in the cycle that starts at the second clk edge after that. Called with that write, this waits for the
+  // next pclk edge and then for the clk edge OFFSET cycles from the clear's own.
+  task automatic wait_clear_cycle(input int offset, output realtime opened);
+    realtime first;
+    int edges;
+    @(posedge pclk);
+    opened = $realtime + pclk_period;
+    @(posedge clk);
+    first = $realtime;
+    edges = 0;
+    while (first + edges * clk_period <= opened) edges++;
+    edges = edges + 1 + offset;
+    if (edges < 0) fail($sformatf("a cycle %0d from a clear is out of reach", offset));
+    repeat (edges) @(posedge clk);
+  endtask
+
+  // ENDED is the clk edge that ends the event's cycle
+  task automatic event_near_clear(input int kind, input int offset, output realtime opened, output realtime ended);
+    wait_clear_cycle(offset, opened);
+    present_event(kind);
+    ended = $realtime + clk_period;
+  endtask
+
+  task automatic clear_around(input logic [31:0] bits, input int kind, input int offset);
+    realtime opened;
+    realtime ended;
+    fork
+      apb_write(ADDR_BIST_STATUS, bits);
+      event_near_clear(kind, offset, opened, ended);
+    join
+    if (clear_opened != opened) fail($sformatf("a clear opened its access phase at %0.3f ns, expected %0.3f ns",
+                                               clear_opened, opened));
+  endtask
+
+  // Chained reads from a clear
+  // Read n of the chain samples the core at the pclk edge that opens its setup phase, so it shows the event
+  // exactly when the event's cycle ended before that edge.
+  task automatic reads_after_clear(input logic with_event, input int offset);
+    logic [31:0] rdata;
+    logic error;
+    logic want;
+    realtime setup_edge;
+    realtime opened;
+    realtime ended;
+    ended = 1.0e9;
+    fork
+      begin
+        apb_transfer(1'b1, ADDR_BIST_STATUS, CLEAR_DROPPED, 1'b0, 1'b1, rdata, error);
+        for (int n = 1; n <= 4; n++) begin
+          setup_edge = $realtime - 1.0;
+          apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, 1'b1, n < 4, rdata, error);
+          want = with_event && ended < setup_edge;
+          if (error || rdata[ST_DROPPED] !== want) begin
+            fail($sformatf("read %0d after a clear (event %0d, offset %0d): dropped transfer %b, expected %b", n,
+                           with_event, offset, rdata[ST_DROPPED], want));
+          end
+        end
+      end
+      if (with_event) event_near_clear(DROP, offset, opened, ended);
+    join
+  endtask
+
+  task automatic sticky_clears();
+    logic [31:0] status;
+    logic [31:0] rdata;
+    logic error;
+    realtime opened;
+    int offsets [5];
+
+    step("Sticky bits: a second lost load after a clear");
+    apb_write(ADDR_CG, 32'h0);
+    apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+    sticky_read(1'b0, 1'b0, "both bits cleared");
+    lose_load(70);
+    sticky_read(1'b0, 1'b1, "first lost load");
+    apb_write(ADDR_BIST_STATUS, CLEAR_LOST);
+    sticky_read(1'b0, 1'b0, "lost load cleared");
+    lose_load(71);
+    sticky_read(1'b0, 1'b1, "second lost load");
+
+    step("Sticky bits: writes of 0 and of one bit alone");
+    drop_transfer();
+    sticky_read(1'b1, 1'b1, "both bits set");
+    apb_write(ADDR_BIST_STATUS, 32'h0);
+    sticky_read(1'b1, 1'b1, "after a write of 0");
+    apb_write(ADDR_BIST_STATUS, ~CLEAR_BOTH);
+    apb_read(ADDR_BIST_STATUS, status);
+    sticky_check(status, 1'b1, 1'b1, "after a write of every other bit");
+    if ((status & ~CLEAR_BOTH) !== 32'h0) fail($sformatf("a write of every other bit left BIST_STATUS %h", status));
+    apb_write(ADDR_BIST_STATUS, CLEAR_DROPPED);
+    sticky_read(1'b0, 1'b1, "after a clear of bit 9 alone");
+    drop_transfer();
+    sticky_read(1'b1, 1'b1, "transfer dropped again");
+    apb_write(ADDR_BIST_STATUS, CLEAR_LOST);
+    sticky_read(1'b1, 1'b0, "after a clear of bit 10 alone");
+
+    step("Sticky bits: a dropped transfer in the cycles around the clear's own");
+    link_down();
+    for (int offset = -3; offset <= 2; offset++) begin
+      clear_around(CLEAR_DROPPED, DROP, offset);
+      sticky_read(offset >= 0, 1'b0, $sformatf("transfer dropped %0d cycles from the clear", offset));
+    end
+    link_restore();
+
+    step("Sticky bits: a lost load in the cycles around the clear's own");
+    for (int offset = -2; offset <= 1; offset++) begin
+      load_and_hold(74 + offset);
+      clear_around(CLEAR_LOST, LOST, offset);
+      link_restore();
+      sticky_read(1'b1, offset >= 0, $sformatf("load lost %0d cycles from the clear", offset));
+    end
+
+    // The event falls between the first clear's cycle and the second write
+    step("Sticky bits: back-to-back clears");
+    link_down();
+    fork
+      begin
+        apb_transfer(1'b1, ADDR_BIST_STATUS, CLEAR_BOTH, 1'b0, 1'b1, rdata, error);
+        apb_transfer(1'b1, ADDR_BIST_STATUS, CLEAR_DROPPED, 1'b1, 1'b0, rdata, error);
+      end
+      begin
+        @(posedge pclk);
+        opened = $realtime + pclk_period;
+        #(pclk_period + 4 * clk_period);
+        @(posedge clk);
+        present_event(DROP);
+      end
+    join
+    if (clear_opened != opened + 2 * pclk_period) fail("the second of two chained clears opened at the wrong edge");
+    sticky_read(1'b0, 1'b0, "after back-to-back clears");
+
+    // The first pass has no event. The others put the event's end before and after the sample of the first read
+    // (offsets 4 and 7), and of the second (20 and 24).
+    step("Sticky bits: chained reads from the clear to the settled value");
+    offsets = '{0, 4, 7, 20, 24};
+    for (int i = 0; i < 5; i++) begin
+      @(posedge clk);
+      present_event(DROP);
+      cycles(3);
+      reads_after_clear(i > 0, offsets[i]);
+    end
+    link_restore();
+    sticky_read(1'b1, 1'b0, "after the chained reads");
+    apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+    sticky_read(1'b0, 1'b0, "sticky bits at the end");
+  endtask
+
+  // A write of all ones to BIST_STATUS and the read that follows it
+  task automatic status_write_ones(input logic [31:0] want, input string what);
+    logic [31:0] rdata;
+    logic error;
+    apb_access(1'b1, ADDR_BIST_STATUS, 32'hFFFF_FFFF, rdata, error);
+    if (error || rdata !== 32'h0) begin
+      fail($sformatf("a write of all ones to BIST_STATUS %s gave prdata %h, pslverr %b", what, rdata, error));
+    end
+    apb_read(ADDR_BIST_STATUS, rdata);
+    if (rdata !== want) fail($sformatf("BIST_STATUS reads %h after a write of all ones %s, expected %h", rdata, what,
+                                       want));
+    if (drop_seen || load_lost_seen) fail($sformatf("%s: the model holds %b and %b", what, drop_seen, load_lost_seen));
+  endtask
+
+  // Done and refused come from a BIST refused with a load pending. The request stays high through the core reset
+  // that follows, so the core then reports aborted as well, which sets done and aborted and leaves refused alone.
+  task automatic status_fields_kept();
+    logic [31:0] status;
+    logic [31:0] fail_bits;
+    int n;
+
+    step("BIST_STATUS: a write of all ones with done, refused, aborted and both sticky bits set");
+    load_and_hold(86);
+    bist_window = 1'b1;
+    apb_write(ADDR_BIST_CTRL, 32'h1);
+    bist_wait_done(status, fail_bits, "refused BIST before a write of all ones");
+    if (!status[ST_REFUSED] || status[ST_FAIL] || status[ST_ABORTED]) begin
+      fail($sformatf("a BIST with f86 pending reads status %h", status));
+    end
+    core_reset(4);
+    bist_window = 1'b0;
+    sender_hold_tgt = -1;
+    wait_link();
+    n = 0;
+    status = '0;
+    while (!status[ST_ABORTED] && n < 20) begin
+      apb_read(ADDR_BIST_STATUS, status);
+      n++;
+    end
+    if (n >= 20) fail($sformatf("a core reset with the request high after a refused BIST reads status %h", status));
+    lose_load(87);
+    drop_transfer();
+    status_expect(32'hFFFF_FFFF, 32'h0000_061A, "BIST_STATUS before a write of all ones");
+    status_write_ones(32'h0000_001A, "out of reset");
+
+    // The core holds both sticky bits clear in its reset, so they read 0 here
+    step("BIST_STATUS: a write of all ones with the core in reset");
+    fork
+      core_reset(200);
+      begin
+        repeat (6) @(posedge pclk);
+        status_expect(32'hFFFF_FFFF, 32'h0000_011A, "BIST_STATUS with the core in reset");
+        status_write_ones(32'h0000_011A, "with the core in reset");
+      end
+    join
+    knob_issue = 1'b0;
+    wait_link();
+    repeat (6) @(posedge pclk);
+    status_expect(32'hFFFF_FFFF, 32'h0000_001A, "BIST_STATUS after the core reset");
+    apb_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h1, "BIST_CTRL after writes of all ones to BIST_STATUS");
+    apb_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after writes of all ones to BIST_STATUS");
+    apb_write(ADDR_BIST_CTRL, 32'h0);
+    cycles(40);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Resets of one domain alone
   //--------------------------------------------------------------------------
 
@@ -1499,9 +1788,121 @@
     cycles(400);
     quiesce();
     expect_credits_home("resets");
+    sticky_clear_resets();
+    expect_credits_home("sticky bits across resets");
     replay_cases("resets");
   endtask
 
+  // A clear in flight across a core reset of three cycles, released so that line 2 falls OFFSET cycles from the
+  // clear's own cycle. A transfer is dropped in line 2, the first line in which one is recorded.
+  task automatic clear_across_core_reset(input int offset);
+    realtime opened;
+    fork
+      apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+      begin
+        wait_clear_cycle(offset - 5, opened);
+        rst_n_request = 1'b0;
+        cycles(3);
+        rst_n_request = 1'b1;
+        knob_issue = 1'b0;
+        cycles(2);
+        present_event(DROP);
+      end
+    join
+  endtask
+
+  task automatic sticky_clear_resets();
+    realtime opened;
+
+    step("Sticky bits: a clear written in a core reset changes nothing");
+    quiesce();
+    apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+    lose_load(76);
+    drop_transfer();
+    sticky_read(1'b1, 1'b1, "both bits set before a core reset");
+    fork
+      core_reset(60);
+      begin
+        repeat (2) @(posedge pclk);
+        apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+      end
+    join
+    knob_issue = 1'b0;
+    wait_link();
+    sticky_read(1'b0, 1'b0, "after a clear written in a core reset");
+    drop_transfer();
+    sticky_read(1'b1, 1'b0, "transfer dropped after a clear written in a core reset");
+
+    // The clear acts after the release (offsets below 0), in line 2, or inside the reset, and the reset makes no
+    // clear of its own. The sender is held down, so the link stays down after each release.
+    step("Sticky bits: a core reset alone with a clear in flight");
+    link_down();
+    for (int offset = -2; offset <= 3; offset++) begin
+      @(posedge clk);
+      present_event(DROP);
+      cycles(3);
+      clear_across_core_reset(offset);
+      sticky_read(offset >= 0, 1'b0, $sformatf("transfer dropped in line 2, %0d cycles from a clear in flight",
+                                               offset));
+    end
+    link_restore();
+
+    step("Sticky bits: presetn alone keeps them");
+    lose_load(77);
+    sticky_read(1'b1, 1'b1, "both bits set before presetn");
+    @(posedge pclk);
+    #1;
+    presetn = 1'b0;
+    repeat (4) @(posedge pclk);
+    #1;
+    presetn = 1'b1;
+    repeat (4) @(posedge pclk);
+    sticky_read(1'b1, 1'b1, "after presetn alone");
+
+    // presetn falls just after the clear's access phase opens, and a transfer is dropped once the pclk domain is
+    // in reset
+    step("Sticky bits: presetn alone with a clear in flight");
+    link_down();
+    fork
+      apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+      begin
+        repeat (2) @(posedge pclk);
+        #1;
+        presetn = 1'b0;
+        repeat (4) @(posedge pclk);
+        #1;
+        presetn = 1'b1;
+      end
+      begin
+        repeat (4) @(posedge pclk);
+        @(posedge clk);
+        present_event(DROP);
+      end
+    join
+    repeat (4) @(posedge pclk);
+    sticky_read(1'b1, 1'b0, "after presetn with a clear in flight");
+    link_restore();
+
+    // The write waits in its access phase through the reset. A transfer dropped after its clear has acted stays.
+    step("Sticky bits: a clear written during presetn clears once");
+    lose_load(78);
+    link_down();
+    opened = clear_opened;
+    fork
+      presetn_hold(1'b1, ADDR_BIST_STATUS, CLEAR_BOTH, 1'b0, 32'h0);
+      begin
+        wait (clear_opened != opened);
+        cycles(10);
+        @(posedge clk);
+        present_event(DROP);
+      end
+    join
+    sticky_read(1'b1, 1'b0, "after a clear held across presetn");
+    link_restore();
+    apb_write(ADDR_BIST_STATUS, CLEAR_BOTH);
+    sticky_read(1'b0, 1'b0, "sticky bits at the end");
+  endtask
+
   //--------------------------------------------------------------------------
   // Directed cases from tests/cases
   //--------------------------------------------------------------------------
