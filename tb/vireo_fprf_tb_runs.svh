// Runs of the vireo_fprf testbench, included in its top module

  //--------------------------------------------------------------------------
  // Shared pieces
  //--------------------------------------------------------------------------

  function automatic void step(input string what);
    $display("NOTE cycle %0d: %s", cycle, what);
  endfunction

  task automatic random_mix();
    knob_pool_lo = 2;
    knob_pool_hi = 127;
    knob_inject_lo = 2;
    knob_inject_hi = 127;
    knob_rrb_pct = 5;
    knob_early_pct = 10;
    knob_waw_pct = 10;
    knob_f01_pct = 5;
    knob_inject_pct[0] = 15;
    knob_inject_pct[1] = 15;
    knob_lat_min = 2;
    knob_lat_max = 24;
    knob_junk = 1'b1;
    set_traffic(80, 80, 6, 2, 2, 2);
  endtask

  task automatic expect_credits_home(input string what);
    if (sender_up && sender_credits != depth) fail($sformatf("%s: the L2 holds %0d credits, expected %0d", what,
                                                             sender_credits, depth));
  endtask

  task automatic wait_stall_low(input int limit, input string what);
    int n;
    n = 0;
    while (now_out.stall && n < limit) begin
      cycles(1);
      n++;
    end
    if (n >= limit) fail($sformatf("%s: iss_stall stayed high", what));
  endtask

  task automatic wait_stall_high(input int limit, input string what);
    int n;
    n = 0;
    while (!now_out.stall && n < limit) begin
      cycles(1);
      n++;
    end
    if (n >= limit) fail($sformatf("%s: iss_stall never rose", what));
  endtask

  // Poll BIST_STATUS until done, then read the fail bits
  task automatic bist_wait_done(output logic [31:0] status, output logic [31:0] fail_bits, input string what);
    int n;
    n = 0;
    status = '0;
    while (!status[ST_DONE] && n < 2000) begin
      apb_read(ADDR_BIST_STATUS, status);
      if (!status[ST_DONE] && n > 0 && !status[ST_BUSY]) fail($sformatf("%s: BIST neither busy nor done", what));
      n++;
    end
    if (n >= 2000) fail($sformatf("%s: BIST never reported done", what));
    apb_read(ADDR_BIST_FAIL, fail_bits);
    if (status[ST_FAIL] != (fail_bits[11:0] != 0)) begin
      fail($sformatf("%s: BIST fail bit %b disagrees with the macro fail bits %03h", what, status[ST_FAIL], fail_bits[11:0]));
    end
  endtask

  task automatic bist_expect_pass(input logic [31:0] status, input logic [31:0] fail_bits, input string what);
    if (status[ST_FAIL] || fail_bits[11:0] != 0) begin
      $display("NOTE BIST failure reported on APB: %s, macro fail bits %03h", what, fail_bits[11:0]);
      fail($sformatf("%s: BIST reported a failure, macro fail bits %03h", what, fail_bits[11:0]));
    end
    if (status[ST_REFUSED]) fail($sformatf("%s: BIST refused", what));
    if (status[ST_ABORTED]) fail($sformatf("%s: BIST aborted", what));
  endtask

  // Finish a BIST started from APB: clear the request and let issue resume
  task automatic bist_release(input string what);
    apb_write(ADDR_BIST_CTRL, 32'h0);
    wait_stall_low(400, what);
    cycles(2);
    bist_window = 1'b0;
  endtask

  task automatic load_and_hold(input int target);
    sender_hold_tgt = target;
    push_group(load(target), none());
    wait_directed();
    cycles(6);
    if (!m_pend[target]) fail($sformatf("f%0d is not pending after its load", target));
  endtask

  task automatic report_throughput(input string name, input longint count, input longint span, input int scale);
    $display("NOTE %s %0d per 100 cycles over %0d cycles", name, (count * scale) / span, span);
  endtask

  //--------------------------------------------------------------------------
  // Workloads for power and throughput
  //--------------------------------------------------------------------------

  // Power window in ns, around the steady traffic only
  task automatic power_window_start();
    $display("FIGURE power_from_ns %0d", $time);
  endtask

  task automatic power_window_end();
    $display("FIGURE power_to_ns %0d", $time);
  endtask

  task automatic full_load(input logic both, output longint operands, output longint writes, output longint span);
    longint start_ops;
    longint start_res;
    longint start_cycle;
    bring_up();
    preload(2, 127);
    knob_pool_lo = 2;
    knob_pool_hi = 127;
    set_traffic(100, both ? 100 : 0, 1, 0, 0, 0);
    cycles(100);
    power_window_start();
    start_ops = operand_slots;
    start_res = results_presented;
    start_cycle = cycle;
    cycles(3000);
    power_window_end();
    operands = 3 * (operand_slots - start_ops);
    writes = results_presented - start_res;
    span = cycle - start_cycle;
    quiesce();
    expect_credits_home("workload");
  endtask

  task automatic run_workload();
    longint operands;
    longint writes;
    longint span;
    full_load(1'b1, operands, writes, span);
    $display("FIGURE operands_per_cycle_x100 %0d", (operands * 100) / span);
    $display("FIGURE writes_per_cycle_x100 %0d", (writes * 100) / span);
  endtask

  task automatic run_partial();
    longint operands;
    longint writes;
    longint span;
    full_load(1'b0, operands, writes, span);
    report_throughput("partial operands", operands, span, 100);
    report_throughput("partial writes", writes, span, 100);
    if (writes * 100 < span * 99 || writes > span) fail("partial load did not write one result a cycle");
  endtask

  // Nothing valid anywhere after the reset, only clocks
  task automatic run_idle();
    bring_up();
    cycles(100);
    power_window_start();
    cycles(2900);
    power_window_end();
    if (operand_slots != 0) fail("operands appeared with nothing issued");
    expect_credits_home("idle");
  endtask

  //--------------------------------------------------------------------------
  // Random traffic with clock-gate overrides toggled mid-traffic
  //--------------------------------------------------------------------------

  task automatic toggle_overrides(input int rounds);
    logic [31:0] value;
    logic [31:0] rdata;
    for (int i = 0; i < 6; i++) begin
      apb_write(ADDR_CG, 32'(1 << i));
      apb_expect(ADDR_CG, 32'h3F, 32'(1 << i), "override bit");
      repeat (pick(1, 12)) @(posedge pclk);
      apb_write(ADDR_CG, 32'h0);
      repeat (pick(1, 12)) @(posedge pclk);
    end
    for (int i = 0; i < rounds; i++) begin
      value = 32'($urandom() & 32'h3F);
      apb_write(ADDR_CG, value);
      apb_read(ADDR_CG, rdata);
      if (rdata[5:0] !== value[5:0]) fail($sformatf("CG_OVERRIDE reads %h after writing %h", rdata, value));
      repeat (pick(0, 20)) @(posedge pclk);
    end
    apb_write(ADDR_CG, 32'h3F);
    repeat (30) @(posedge pclk);
    apb_write(ADDR_CG, 32'h0);
  endtask

  task automatic run_random();
    bring_up();
    preload(2, 127);
    random_mix();
    fork
      cycles(8000);
      toggle_overrides(25);
    join
    quiesce();
    expect_credits_home("random");
    status_expect(32'h0000_0700, 32'h0, "random traffic left a status bit");
    sticky_expect("random");
  endtask

  //--------------------------------------------------------------------------
  // Paired loads
  //--------------------------------------------------------------------------

  task automatic pair_stream(input int holdback, output longint pairs, output longint span);
    longint start_pairs;
    longint start_cycle;
    knob_holdback = holdback;
    knob_pool_lo = 32;
    knob_pool_hi = 127;
    knob_lat_min = 2;
    knob_lat_max = 6;
    knob_waw_pct = 0;
    knob_split = 1'b0;
    set_traffic(100, 0, 0, 0, 0, 1);

    // Hold the L2 back until it has more pairs queued than its latency spread. A pair then falls due in every
    // cycle, so a gap in the window comes from the block (credits or a stall) and not from the latency draw.
    knob_holdback = depth;
    cycles(4 + knob_lat_max + 2);
    knob_holdback = holdback;
    cycles(100);
    start_pairs = pairs_sent;
    start_cycle = cycle;
    cycles(1500);
    pairs = pairs_sent - start_pairs;
    span = cycle - start_cycle;
    quiesce();
    knob_holdback = 0;
  endtask

  task automatic run_loads();
    longint pairs_full;
    longint pairs_four;
    longint span_full;
    longint span_four;
    longint start_pairs;
    longint start_cycle;
    longint best;
    bring_up();
    preload(2, 127);

    step("Load pairs alone, with the whole buffer and with only four credits in use");
    pair_stream(0, pairs_full, span_full);
    pair_stream(depth - 4, pairs_four, span_four);
    report_throughput("load pairs with every credit", pairs_full, span_full, 100);
    report_throughput("load pairs with four credits", pairs_four, span_four, 100);
    best = (pairs_full * 100) / span_full;
    if ((pairs_four * 100) / span_four < best) best = (pairs_four * 100) / span_four;
    $display("FIGURE load_pairs_per_cycle_x100 %0d", best);

    step("One pipe issues FMAs while the other issues loads");
    knob_pool_lo = 2;
    knob_pool_hi = 127;
    knob_lat_min = 2;
    knob_lat_max = 10;
    knob_split = 1'b1;
    set_traffic(100, 100, 1, 0, 1, 3);
    cycles(200);
    start_pairs = pairs_sent;
    start_cycle = cycle;
    cycles(2500);
    report_throughput("load pairs beside one FMA pipe", pairs_sent - start_pairs, cycle - start_cycle, 100);
    if ((pairs_sent - start_pairs) * 100 < (cycle - start_cycle) * 30) begin
      fail("loads starved while one pipe issued FMAs");
    end
    quiesce();
    knob_split = 1'b0;

    step("Single loads of both parities and random readers");
    set_traffic(70, 70, 4, 2, 4, 2);
    knob_lat_min = 1;
    knob_lat_max = 30;
    knob_inject_pct[0] = 10;
    knob_inject_pct[1] = 10;
    cycles(2500);
    quiesce();
    expect_credits_home("loads");
    replay_cases("loads");
  endtask

  //--------------------------------------------------------------------------
  // Hazards on one register
  //--------------------------------------------------------------------------

  function automatic void direct_half(input int target, input logic pair_same);
    sender_direct = '0;
    sender_direct[target % 2] = {1'b1, 7'(target), random82()};
    if (pair_same) sender_direct[1 - target % 2] = {1'b1, 7'(target), random82()};
    sender_direct_on = 1'b1;
  endfunction

  // Result and load half to one register: offset 0 in one cycle, -1 half first, 1 result first
  task automatic collide(input int port, input int target, input int offset, input logic pair_same);
    @(posedge clk);
    if (offset <= 0) direct_half(target, pair_same);
    if (offset >= 0) force_res[port] = {1'b1, 7'(target), random82()};
    @(posedge clk);
    if (offset < 0) force_res[port] = {1'b1, 7'(target), random82()};
    if (offset > 0) direct_half(target, 1'b0);
    cycles(3);
    push_group(store(target), store(target));
    wait_directed();
    cycles(8);
  endtask

  task automatic hazard_directed();
    int x;
    int y;
    int z;
    quiesce();
    preload(32, 63);
    disp_rrb = 7'(pick(0, 95));

    step("Producer held behind a load, empty issue cycles, then its consumer");
    x = 40;
    y = 41;
    z = 42;
    sender_hold_tgt = x;
    push_group(load(x), none());
    push_group(fma(y, x, 33, 34), none());
    for (int i = 0; i < DEP_DISTANCE - 1; i++) push_group(none(), none());
    push_group(fma(z, y, y, y), store(y));
    cycles(25);
    sender_hold_tgt = -1;
    wait_directed();
    quiesce();

    step("The same with the consumer one group too early reads the old value");
    sender_hold_tgt = x;
    push_group(load(x), none());
    push_group(fma(y, x, 33, 34), none());
    for (int i = 0; i < DEP_DISTANCE - 3; i++) push_group(none(), none());
    push_group(store(y), none());
    cycles(12);
    sender_hold_tgt = -1;
    wait_directed();
    quiesce();

    step("A target wait is a stall: FMA to a register whose load is out");
    sender_hold_tgt = 44;
    push_group(load(44), none());
    push_group(fma(44, 33, 34, 35), store(36));
    push_group(store(37), store(38));
    cycles(30);
    sender_hold_tgt = -1;
    wait_directed();
    quiesce();

    step("A load does not wait on its unread src0, and a group's own load does not stall its other slot");
    sender_hold_tgt = 46;
    push_group(load(46), none());
    push_group(make_slot(OP_LOAD, 48, 46, 46, 46, disp_rrb), none());
    push_group(load(49), store(49));
    push_group(pair(52, 49), fma(53, 49, 52, 33));
    cycles(20);
    sender_hold_tgt = -1;
    push_group(store(46), store(48));
    push_group(store(49), store(52));
    wait_directed();
    quiesce();

    step("Two results to one register in one cycle, and f0 and f1 as targets and sources");
    push_group(fma(50, 33, 34, 35), fma(50, 36, 37, 38));
    push_group(fma(0, 33, 34, 35), fma(1, 36, 37, 38));
    for (int i = 0; i < DEP_DISTANCE; i++) push_group(none(), none());
    push_group(store(50), fma(51, 0, 1, 50));
    push_group(store(0), store(1));
    wait_directed();
    quiesce();

    step("Two loads to one register in one group, and a load pair");
    push_group(load(52), load(52));
    push_group(load(0), pair(0, 1));
    push_group(pair(54, 55), none());
    push_group(store(52), store(55));
    wait_directed();
    quiesce();

    step("Result against load half on one register: same cycle, half first, result first, and a same-target pair");
    collide(0, 56, 0, 1'b0);
    collide(1, 57, 0, 1'b0);
    collide(0, 58, -1, 1'b0);
    collide(1, 59, 1, 1'b0);
    collide(0, 60, 0, 1'b1);
    send_direct(61, random82(), 61, random82());
    cycles(3);
    push_group(store(61), none());
    wait_directed();
    quiesce();
    disp_rrb = '0;
  endtask

  task automatic run_hazards();
    bring_up();
    preload(2, 127);
    hazard_directed();

    step("A small pool makes every kind of collision common");
    random_mix();
    knob_pool_lo = 32;
    knob_pool_hi = 47;
    knob_inject_lo = 32;
    knob_inject_hi = 47;
    knob_early_pct = 30;
    knob_waw_pct = 30;
    knob_f01_pct = 10;
    knob_lat_min = 1;
    knob_lat_max = 30;
    knob_rrb_pct = 0;
    set_traffic(60, 60, 6, 2, 3, 2);
    cycles(3000);
    quiesce();
    set_traffic(30, 20, 6, 2, 3, 2);
    cycles(1500);
    quiesce();
    expect_credits_home("hazards");
    replay_cases("hazards");
  endtask

  //--------------------------------------------------------------------------
  // Rotation
  //--------------------------------------------------------------------------

  task automatic run_rotation();
    bring_up();
    preload(2, 127);
    random_mix();
    knob_rrb_pct = 50;
    knob_rrb_max = 127;
    cycles(4000);
    knob_rrb_pct = 100;
    set_traffic(90, 90, 4, 4, 1, 2);
    cycles(2000);
    quiesce();
    expect_credits_home("rotation");
    replay_cases("rotation");
  endtask

  //--------------------------------------------------------------------------
  // Load-return buffer and credit link
  //--------------------------------------------------------------------------

  task automatic ports_busy(input logic busy);
    knob_inject_lo = 2;
    knob_inject_hi = 31;
    knob_inject_pct[0] = busy ? 100 : 0;
    knob_inject_pct[1] = busy ? 100 : 0;
  endtask

  // One half on the lane of its parity
  task automatic send_half(input int target, input logic [81:0] data);
    if (target % 2 == 0) send_direct(target, data, -1, '0);
    else send_direct(-1, '0, target, data);
  endtask

  // Wait for a credit and for the previous direct transfer to leave
  task automatic send_with_credit(input int t0, input logic [81:0] d0, input int t1, input logic [81:0] d1);
    int n;
    n = 0;
    while ((sender_credits <= knob_holdback || sender_direct_on) && n < 100) begin
      cycles(1);
      n++;
    end
    if (n >= 100) fail("no credit came back for a direct transfer");
    send_direct(t0, d0, t1, d1);
  endtask

  task automatic lrb_directed();
    quiesce();
    preload(32, 127);
    knob_junk = 1'b1;

    step("Two single halves freed by both ports in one cycle");
    ports_busy(1'b1);
    cycles(2);
    send_direct(64, random82(), -1, '0);
    send_direct(-1, '0, 65, random82());
    cycles(4);
    ports_busy(1'b0);
    cycles(6);
    expect_credits_home("two frees in one cycle");

    step("A result cancels a waiting half, also the one that the free port would drain in the same cycle");
    ports_busy(1'b1);
    cycles(2);
    send_direct(66, random82(), 67, random82());
    send_direct(68, random82(), 69, random82());
    cycles(3);
    @(posedge clk);
    force_res[0] = {1'b1, 7'd67, random82()};
    knob_inject_pct[1] = 0;
    @(posedge clk);
    force_res[0] = {1'b1, 7'd68, random82()};
    cycles(2);
    ports_busy(1'b0);
    cycles(6);
    push_group(store(68), store(69));
    push_group(store(66), store(67));
    wait_directed();
    quiesce();

    step("A newer half cancels an older one to the same register");
    ports_busy(1'b1);
    cycles(2);
    send_direct(70, random82(), 71, random82());
    send_direct(70, random82(), -1, '0);
    send_direct(-1, '0, 71, random82());
    cycles(3);
    ports_busy(1'b0);
    cycles(3);
    push_group(store(70), store(71));
    wait_directed();
    quiesce();

    // Both halves of one transfer cancel single halves in two older entries, so both entries free together.
    // Placeholder entries ahead of them move the pair through the buffer. Two more rounds add an entry freed by a
    // result in the same cycle, and a pair that drains in that cycle.
    step("One transfer frees two older entries by cancels, with a result cancel or drains in the same cycle");
    for (int round = 0; round < depth + 1; round++) begin
      int fillers;
      fillers = (round < depth - 1) ? round : 0;
      ports_busy(1'b1);
      cycles(2);
      for (int i = 0; i < fillers; i++) send_half(40 + 2 * i, random82());
      if (round == depth) send_direct(78, random82(), 79, random82());
      send_half(74, random82());
      send_half(75, random82());
      if (round == depth - 1) send_half(76, random82());
      @(posedge clk);
      if (round == depth - 1) force_res[0] = {1'b1, 7'd76, random82()};
      if (round == depth) ports_busy(1'b0);
      if (fillers + 2 == depth) force_res[1] = {1'b1, 7'd40, random82()};
      send_with_credit(74, random82(), 75, random82());
      cycles(3);
      ports_busy(1'b0);
      cycles(4);
      push_group(store(74), store(75));
      push_group(store(76), store(78));
      wait_directed();
      quiesce();
      expect_credits_home("entries freed together by cancels");
    end

    // Every older half is one bit away from a newer half of its parity, or names the same register. The offsets
    // rotate over the entries and halves, the target families give each bit both values, and placeholders
    // cancelled by results move the block of older entries through the buffer.
    step("Newer halves against older halves whose targets differ in one bit, and on the same target");
    for (int family = 0; family < 3; family++) begin
      for (int turn = 0; turn < 8; turn++) begin
        int newer [2];
        int older [7][2];
        int fillers;
        int placed;
        newer[0] = (family == 0) ? 96 : (family == 1) ? 94 : 62;
        newer[1] = (family == 0) ? 95 : (family == 1) ? 63 : 97;
        placed = (depth - 1 < 7) ? depth - 1 : 7;
        fillers = turn % (depth - placed + 1);
        for (int i = 0; i < placed; i++) begin
          for (int h = 0; h < 2; h++) begin
            int option;
            option = (i + turn + 4 * h) % 8;
            if (option < 6) older[i][h] = newer[h] ^ (2 << option);
            else if (option == 6) older[i][h] = newer[1 - h] ^ 1;
            else older[i][h] = newer[h];
          end
        end
        ports_busy(1'b1);
        knob_inject_lo = 2;
        knob_inject_hi = 3;
        cycles(2);
        for (int i = 0; i < fillers; i++) send_half(4 + 2 * i, random82());
        for (int i = 0; i < placed; i++) send_direct(older[i][0], random82(), older[i][1], random82());
        for (int i = 0; i < fillers; i += 2) begin
          @(posedge clk);
          force_res[0] = {1'b1, 7'(4 + 2 * i), random82()};
          if (i + 1 < fillers) force_res[1] = {1'b1, 7'(6 + 2 * i), random82()};
        end
        send_with_credit(newer[0], random82(), newer[1], random82());
        cycles(3);
        ports_busy(1'b0);
        for (int i = 0; i < placed; i++) push_group(store(older[i][0]), store(older[i][1]));
        push_group(store(newer[0]), store(newer[1]));
        wait_directed();
        quiesce();
        expect_credits_home("halves against halves");
      end
    end

    // The buffer is full of pairs, and each cycle one result slot cancels the even half of an entry and the other
    // slot the odd half, then the other way round. In the last two rounds one slot is invalid but names a half of
    // the other parity, which its free port drains last.
    step("Results on both slots cancel the halves of every entry, and an invalid slot cancels nothing");
    for (int round = 0; round < 4; round++) begin
      ports_busy(1'b1);
      knob_inject_lo = 2;
      knob_inject_hi = 3;
      cycles(2);
      for (int k = 0; k < depth; k++) send_with_credit(32 + 4 * k, random82(), 33 + 4 * k, random82());
      if (round >= 2) knob_inject_pct[3 - round] = 0;
      for (int k = 0; k < depth; k++) begin
        @(posedge clk);
        if (round < 2) begin
          force_res[round] = {1'b1, 7'(32 + 4 * k), random82()};
          force_res[1 - round] = {1'b1, 7'(33 + 4 * k), random82()};
        end else begin
          junk_dst[3 - round] = 7'(32 + 4 * k + round - 2);
          junk_on[3 - round] = 1'b1;
        end
      end
      cycles(2);
      ports_busy(1'b0);
      for (int k = 0; k < depth; k++) push_group(store(32 + 4 * k), store(33 + 4 * k));
      wait_directed();
      quiesce();
      expect_credits_home("result cancels over the whole buffer");
    end

    // The entry that a dropped transfer would have taken moves up as older entries wait
    step("A transfer while the link is down is dropped, takes no entry and writes nothing");
    for (int waiting = 0; waiting < depth; waiting++) begin
      ports_busy(1'b1);
      cycles(2);
      for (int k = 0; k < waiting; k++) send_with_credit(32 + 4 * k, random82(), 33 + 4 * k, random82());
      @(posedge clk);
      sender_reset = 1'b1;
      cycles(3);
      sender_direct = '0;
      sender_direct[0] = {1'b1, 7'(80 + 2 * (waiting % 4)), random82()};
      sender_direct[1] = {1'b1, 7'(81 + 2 * (waiting % 4)), random82()};
      sender_rogue = 1'b1;
      cycles(3);
      ports_busy(1'b0);
      sender_reset = 1'b0;
      cycles(2);
      push_group(store(80 + 2 * (waiting % 4)), store(81 + 2 * (waiting % 4)));
      wait_directed();
      quiesce();
      expect_credits_home("transfer with the link down");
    end

    step("Entries freed while the sender is in reset and as the link comes back");
    for (int offset = 0; offset < 6; offset++) begin
      ports_busy(1'b1);
      cycles(2);
      for (int i = 0; i < 5; i++) send_direct(96 + 2 * i, random82(), 97 + 2 * i, random82());
      cycles(2);
      @(posedge clk);
      sender_reset = 1'b1;
      cycles(2 + offset);
      ports_busy(1'b0);
      cycles(1);
      sender_reset = 1'b0;
      push_group(store(96 + offset), store(97 + offset));
      wait_directed();
      quiesce();
      expect_credits_home("entries freed around a link drop");
    end

    step("Fill the buffer: both ports busy while pairs keep arriving");
    ports_busy(1'b1);
    knob_pool_lo = 32;
    knob_pool_hi = 127;
    knob_lat_min = 1;
    knob_lat_max = 4;
    set_traffic(100, 40, 1, 1, 1, 6);
    cycles(300);
    knob_issue = 1'b0;
    cycles(20);
    if (sender_credits != 0) fail($sformatf("the buffer never filled (the L2 holds %0d credits)", sender_credits));
    ports_busy(1'b0);
    quiesce();
    expect_credits_home("full buffer");
  endtask

  task automatic link_resets();
    step("Block reset alone with loads in flight");
    random_mix();
    knob_lat_min = 5;
    knob_lat_max = 40;
    cycles(300);
    core_reset(4);
    knob_issue = 1'b0;
    wait_link();
    preload(2, 127);
    random_mix();
    cycles(300);

    step("Sender reset alone");
    @(posedge clk);
    sender_reset = 1'b1;
    cycles(pick(3, 30));
    sender_reset = 1'b0;
    cycles(300);
    quiesce();
    sticky_expect("sender reset alone");
    random_mix();
    cycles(100);

    step("Both reset, the block released first");
    @(posedge clk);
    sender_reset = 1'b1;
    core_reset(6);
    knob_issue = 1'b0;
    cycles(40);
    sender_reset = 1'b0;
    wait_link();
    preload(2, 127);
    random_mix();
    cycles(300);

    step("Both reset, the sender released first");
    @(posedge clk);
    sender_reset = 1'b1;
    rst_n_request = 1'b0;
    knob_issue = 1'b0;
    cycles(8);
    sender_reset = 1'b0;
    knob_sender_delay = 12;
    cycles(30);
    rst_n_request = 1'b1;
    wait_link();
    knob_sender_delay = 2;
    preload(2, 127);
    random_mix();
    cycles(300);
    quiesce();
    expect_credits_home("link resets");
    sticky_expect("link resets");
  endtask

  // No credit crosses a one-cycle drop
  task automatic expect_link_held(input int span, input string what);
    for (int i = 0; i < span; i++) begin
      cycles(1);
      if (now_out.credit) fail($sformatf("%s: l2_credit high after a one-cycle drop", what));
      if (sender_credits != 0) fail($sformatf("%s: the L2 holds %0d credits after a one-cycle drop", what,
                                              sender_credits));
    end
  endtask

  // The sender breaks its two-cycle rule here on purpose, with sender_blip
  task automatic link_short_drops();
    int n;
    longint taken_before;

    step("One-cycle drop right after a LOAD leaves the read stage, then a new LOAD to the same register");
    quiesce();
    preload(32, 127);
    push_group(load(90), none());
    n = 0;
    while (!m_pend[90] && n < 50) begin
      cycles(1);
      n++;
    end
    if (n >= 50) fail("the LOAD of f90 never left the read stage");
    sender_blip = 1'b1;
    push_group(load(90), none());
    push_group(store(90), fma(91, 90, 32, 33));
    cycles(1);
    if (l2_link_up) fail("the one-cycle drop did not reach l2_link_up");
    expect_link_held(4, "LOAD before the drop");

    // The old request reached the sender after the drop. Its return is put on the link without a credit.
    n = 0;
    while (sender_q.size() == 0 && n < 10) begin
      cycles(1);
      n++;
    end
    if (sender_q.size() != 1 || sender_q[0].tgt0 != 7'd90) fail("the old request of f90 did not reach the sender");
    sender_direct = '0;
    sender_direct[0] = {1'b1, 7'd90, random82()};
    sender_rogue = 1'b1;
    expect_link_held(16, "old return");
    if (!now_out.stall || m_pend[90]) fail("the new LOAD of f90 did not wait in the read stage");

    // A drop of two cycles discards the old request and brings the link up
    @(posedge clk);
    sender_reset = 1'b1;
    cycles(1);
    sender_reset = 1'b0;
    wait_directed();
    quiesce();
    expect_credits_home("one-cycle drop after a LOAD");

    step("One-cycle drop in mid-traffic with no load in flight");
    random_mix();
    knob_pool_hi = 95;
    knob_inject_hi = 95;
    set_traffic(80, 80, 6, 2, 0, 0);
    cycles(60);
    n = 0;
    while ((sender_q.size() != 0 || m_pend != '0 || lrb_used != '0) && n < 200) begin
      cycles(1);
      n++;
    end
    if (n >= 200) fail("loads still in flight before the one-cycle drop");
    @(posedge clk);
    sender_blip = 1'b1;
    cycles(2);
    taken_before = m_taken;
    expect_link_held(10, "mid-traffic");
    sender_direct = '0;
    sender_direct[1] = {1'b1, 7'd101, random82()};
    sender_rogue = 1'b1;
    expect_link_held(10, "mid-traffic transfer");
    if (m_taken - taken_before < 10) fail("groups without loads stopped after a one-cycle drop");
    push_group(load(102), none());
    push_group(store(101), store(102));
    expect_link_held(10, "mid-traffic LOAD");
    if (!now_out.stall) fail("a LOAD did not wait in the read stage after a one-cycle drop");
    @(posedge clk);
    sender_reset = 1'b1;
    cycles(1);
    sender_reset = 1'b0;
    wait_directed();
    quiesce();
    expect_credits_home("one-cycle drop in mid-traffic");
    sticky_expect("one-cycle drops");
  endtask

  task automatic run_lrb();
    bring_up();
    lrb_directed();
    link_resets();
    replay_cases("lrb");
  endtask

  //--------------------------------------------------------------------------
  // BIST from APB
  //--------------------------------------------------------------------------

  // A STORE and a result in every cycle up to the one in which issue stops
  task automatic bist_under_traffic(input int phase);
    logic [31:0] status;
    logic [31:0] fail_bits;
    preload(32, 63);
    knob_pool_lo = 32;
    knob_pool_hi = 63;
    knob_inject_lo = 32;
    knob_inject_hi = 63;
    knob_inject_pct[0] = 100;
    knob_inject_pct[1] = 50;
    knob_f01_pct = 5;
    set_traffic(100, 50, 0, 1, 0, 0);
    pclk_shift = clk_period + 0.16;
    cycles(10 + phase);
    bist_window = 1'b1;
    fork
      apb_write(ADDR_BIST_CTRL, 32'h1);
      begin
        wait_stall_high(400, "BIST request");
        knob_issue = 1'b0;
        knob_inject_pct[0] = 0;
        knob_inject_pct[1] = 0;
        model_clear_registers();
      end
    join
    bist_wait_done(status, fail_bits, $sformatf("BIST under traffic, phase %0d", phase));
    bist_expect_pass(status, fail_bits, $sformatf("BIST under traffic, phase %0d", phase));
    bist_release("BIST release");
    knob_f01_pct = 0;
    quiesce();
  endtask

  task automatic run_bist_apb();
    logic [31:0] status;
    logic [31:0] fail_bits;
    bring_up();
    status_expect(32'h0000_071F, 32'h0, "status after reset");

    for (int phase = 0; phase < 8; phase++) bist_under_traffic(phase);

    step("Results and a transfer during the run are dropped, recorded and the credit returned");
    preload(2, 127);
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'h1);
    wait_stall_high(400, "BIST request");
    model_clear_registers();
    cycles(300);
    status_expect(32'h0000_0003, 32'h1, "status while the BIST runs");
    @(posedge clk);
    bist_drop = 1'b1;
    force_res[0] = {1'b1, 7'd40, random82()};
    force_res[1] = {1'b1, 7'd41, random82()};
    sender_direct = '0;
    sender_direct[0] = {1'b1, 7'd42, random82()};
    sender_direct[1] = {1'b1, 7'd43, random82()};
    sender_direct_on = 1'b1;
    @(posedge clk);
    bist_drop = 1'b0;
    bist_wait_done(status, fail_bits, "BIST with dropped traffic");
    bist_expect_pass(status, fail_bits, "BIST with dropped traffic");
    if (!status[ST_DROPPED]) fail("a transfer dropped during the BIST was not recorded");
    bist_release("BIST release");
    quiesce();
    expect_credits_home("BIST with dropped traffic");

    step("A request with a register pending is refused, and the next request runs");
    preload(2, 127);
    load_and_hold(84);
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'h1);
    bist_wait_done(status, fail_bits, "refused BIST");
    if (!status[ST_REFUSED] || status[ST_FAIL] || status[ST_ABORTED]) fail($sformatf("a BIST with f84 pending reads status %h", status));
    apb_write(ADDR_BIST_CTRL, 32'h0);
    wait_stall_low(400, "refused BIST");
    cycles(2);
    bist_window = 1'b0;
    sender_hold_tgt = -1;
    push_group(store(84), none());
    wait_directed();
    quiesce();
    bist_window = 1'b1;
    fork
      apb_write(ADDR_BIST_CTRL, 32'h1);
      begin
        wait_stall_high(400, "BIST after a refusal");
        model_clear_registers();
      end
    join
    bist_wait_done(status, fail_bits, "BIST after a refusal");
    bist_expect_pass(status, fail_bits, "BIST after a refusal");

    step("The request cleared and set again at once: the old done does not count for the new run");
    apb_write(ADDR_BIST_CTRL, 32'h0);
    apb_write(ADDR_BIST_CTRL, 32'h1);
    status_expect(32'h1F, 32'h1, "status right after a new request");
    repeat (4) @(posedge pclk);
    status_expect(32'h1F, 32'h1, "status early in the new run");
    bist_wait_done(status, fail_bits, "BIST requested again at once");
    bist_expect_pass(status, fail_bits, "BIST requested again at once");
    bist_release("BIST requested again at once");
    quiesce();

    // A core reset clears the core's result bits at the edge that drops its done level. The synchronized done
    // stays high on the pclk side for two more edges, and the result must not be taken again then.
    step("A core reset keeps the last result in BIST_STATUS, and a request cleared during it starts nothing");
    preload(2, 127);
    load_and_hold(84);
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'h1);
    bist_wait_done(status, fail_bits, "refused BIST before a core reset");
    if (!status[ST_REFUSED] || status[ST_FAIL] || status[ST_ABORTED]) begin
      fail($sformatf("a BIST with f84 pending before a core reset reads status %h", status));
    end
    fork
      core_reset(120);
      begin
        repeat (6) @(posedge pclk);
        status_expect(32'h11F, 32'h10A, "refused result with the core in reset");
        apb_write(ADDR_BIST_CTRL, 32'h0);
      end
    join
    bist_window = 1'b0;
    sender_hold_tgt = -1;
    wait_link();
    repeat (6) @(posedge pclk);
    status_expect(32'h11F, 32'h00A, "refused result after the core reset");
    apb_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after the core reset");
    cycles(40);
    status_expect(32'h11F, 32'h00A, "refused result once the core has settled");

    step("Normal traffic after the BIST");
    preload(2, 127);
    random_mix();
    cycles(1000);
    quiesce();
    expect_credits_home("after BIST");
  endtask

  //--------------------------------------------------------------------------
  // BIST from the test pins
  //--------------------------------------------------------------------------

  task automatic pin_bist(input logic expect_fail, input logic join_apb, input string what);
    int n;
    logic [31:0] status;
    logic [31:0] fail_bits;
    bist_window = 1'b1;
    @(posedge clk);
    test_start_request = 1'b1;
    if (!expect_fail) begin
      wait_stall_high(400, what);
      model_clear_registers();
    end
    if (join_apb) begin
      cycles(100);
      apb_write(ADDR_BIST_CTRL, 32'h1);
    end
    n = 0;
    while (!test_bist_done && n < 20000) begin
      cycles(1);
      if (test_bist_fail && !test_bist_done) fail($sformatf("%s: test_bist_fail rose before test_bist_done", what));
      n++;
    end
    if (n >= 20000) fail($sformatf("%s: test_bist_done never rose", what));
    if (test_bist_fail !== expect_fail) begin
      if (test_bist_fail) begin
        $display("NOTE BIST failure reported on the test pins: %s", what);
        fail($sformatf("%s: BIST reported a failure on the test pins", what));
      end
      else fail($sformatf("%s: test_bist_fail low where a failure was due", what));
    end
    if (join_apb) begin
      bist_wait_done(status, fail_bits, what);
      bist_expect_pass(status, fail_bits, what);
      apb_write(ADDR_BIST_CTRL, 32'h0);
    end
    cycles(20);
    if (!test_bist_done) fail($sformatf("%s: test_bist_done fell while test_bist_start was high", what));
    @(posedge clk);
    test_start_request = 1'b0;
    n = 0;
    while (test_bist_done && n < 100) begin
      cycles(1);
      n++;
    end
    if (n >= 100) fail($sformatf("%s: test_bist_done stayed high", what));
    wait_stall_low(400, what);
    cycles(2);
    bist_window = 1'b0;
  endtask

  task automatic run_bist_test();
    int n;
    logic [31:0] status;
    logic [31:0] fail_bits;
    test_mode = 1'b1;
    bring_up();
    preload(2, 127);
    random_mix();
    cycles(500);
    quiesce();

    step("Start from the pins, with an APB request joining the run");
    pin_bist(1'b0, 1'b1, "BIST from the test pins");
    preload(2, 127);

    step("A start with a register pending is refused and shows done and fail together");
    load_and_hold(80);
    pin_bist(1'b1, 1'b0, "BIST with a pending register");
    sender_hold_tgt = -1;
    push_group(store(80), none());
    wait_directed();
    quiesce();

    step("A core reset in mid-run aborts it, and the start still high is not a new start");
    bist_window = 1'b1;
    @(posedge clk);
    test_start_request = 1'b1;
    wait_stall_high(400, "aborted BIST");
    model_clear_registers();
    cycles(200);
    core_reset(4);
    bist_window = 1'b0;
    wait_link();
    cycles(10);
    if (!(test_bist_done && test_bist_fail)) fail("an aborted BIST did not raise test_bist_done and test_bist_fail");
    random_mix();
    preload(2, 127);
    cycles(300);
    quiesce();
    @(posedge clk);
    test_start_request = 1'b0;
    cycles(20);
    if (test_bist_done) fail("test_bist_done stayed high after the start fell");

    // Traffic runs throughout, so a BIST that starts shows as a stall that the model does not expect
    step("Outside test mode the pin starts nothing, nor does test_mode rising while it is high or as it falls");
    random_mix();
    test_mode = 1'b0;
    cycles(5);
    @(posedge clk);
    test_start_request = 1'b1;
    cycles(100);
    @(posedge clk);
    test_start_request = 1'b0;
    test_mode = 1'b1;
    cycles(60);
    if (test_bist_done) fail("test_mode rising as test_bist_start fell started a BIST");
    test_mode = 1'b0;
    cycles(5);
    @(posedge clk);
    test_start_request = 1'b1;
    cycles(20);
    @(posedge clk);
    test_mode = 1'b1;
    cycles(60);
    if (test_bist_done) fail("test_mode rising while test_bist_start was high started a BIST");
    @(posedge clk);
    test_start_request = 1'b0;
    cycles(60);
    if (test_bist_done) fail("test_bist_start falling in test mode started a BIST");
    quiesce();

    step("A start held through a core reset with test_mode low reads as aborted once test_mode rises");
    test_mode = 1'b0;
    @(posedge clk);
    test_start_request = 1'b1;
    cycles(5);
    core_reset(4);
    wait_link();
    cycles(10);
    @(posedge clk);
    test_mode = 1'b1;
    cycles(10);
    if (!(test_bist_done && test_bist_fail)) fail("a start held through a core reset did not read as aborted in test mode");
    @(posedge clk);
    test_start_request = 1'b0;
    cycles(10);
    if (test_bist_done) fail("test_bist_done stayed high after the start fell");
    preload(2, 127);

    // No request edge and no new done edge on the APB side, so BIST_STATUS keeps the refusal
    step("A refused APB result, request held, stays in BIST_STATUS while the test pins run a BIST");
    load_and_hold(82);
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'h1);
    bist_wait_done(status, fail_bits, "APB BIST with a pending register");
    if (!status[ST_REFUSED] || status[ST_FAIL]) fail($sformatf("an APB BIST with f82 pending reads status %h", status));
    wait_stall_low(400, "refused APB BIST");
    cycles(2);
    bist_window = 1'b0;
    sender_hold_tgt = -1;
    push_group(store(82), none());
    wait_directed();
    quiesce();
    pin_bist(1'b0, 1'b0, "BIST from the test pins beside a held APB result");
    status_expect(32'h1F, 32'h0A, "BIST_STATUS held across a BIST from the test pins");
    apb_write(ADDR_BIST_CTRL, 32'h0);
    cycles(40);
    preload(2, 127);

    // The pclk side samples the result some pclk cycles after the core's done rises, and the new run must not
    // change what it samples
    step("A refused APB BIST, then the load and a start from the test pins as soon as issue resumes");
    load_and_hold(86);
    bist_window = 1'b1;
    fork
      apb_write(ADDR_BIST_CTRL, 32'h1);
      begin
        wait_stall_high(400, "APB BIST before a start from the test pins");
        wait_stall_low(400, "refused APB BIST before a start from the test pins");
        sender_hold_tgt = -1;
        test_start_request = 1'b1;
        step("issue resumed after the refusal, f86 released to the L2 and test_bist_start raised");
        wait_stall_high(400, "BIST from the test pins after a refused APB BIST");
        model_clear_registers();
      end
    join
    bist_wait_done(status, fail_bits, "refused APB BIST followed by the test pins");
    if (!status[ST_REFUSED] || status[ST_FAIL]) begin
      fail($sformatf("a refused APB BIST followed at once by the test pins reads status %h", status));
    end
    n = 0;
    while (!test_bist_done && n < 20000) begin
      cycles(1);
      n++;
    end
    if (!test_bist_done || test_bist_fail) fail("the BIST from the test pins after a refused APB BIST did not pass");
    apb_write(ADDR_BIST_CTRL, 32'h0);
    @(posedge clk);
    test_start_request = 1'b0;
    wait_stall_low(400, "BIST from the test pins after a refused APB BIST");
    cycles(20);
    bist_window = 1'b0;
    if (test_bist_done) fail("test_bist_done stayed high after the start fell");
    preload(2, 127);

    step("A clean run after all that");
    pin_bist(1'b0, 1'b0, "BIST from the test pins after an abort");
    preload(2, 127);
    random_mix();
    cycles(500);
    quiesce();
    expect_credits_home("bist_test");
  endtask

  //--------------------------------------------------------------------------
  // APB registers
  //--------------------------------------------------------------------------

  task automatic apb_error_expect(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic error;
    apb_access(write, addr, 32'hFFFF_FFFF, rdata, error);
    if (!error) fail($sformatf("unmapped address 0x%03h gave no pslverr", addr));
    if (!write && rdata !== 32'h0) fail($sformatf("unmapped address 0x%03h read %h", addr, rdata));
  endtask

  // presetn falls, an access starts three pclk cycles later and is held until the reset has ended
  task automatic presetn_hold(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic want_error, input logic [31:0] want_rdata);
    realtime released;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    released = 0;
    fork
      begin
        logic [31:0] rdata;
        logic error;
        apb_access(write, addr, wdata, rdata, error);
        if (released == 0 || $realtime < released + 3 * pclk_period - 2.0) begin
          fail($sformatf("an access to 0x%03h held across presetn completed before line 2", addr));
        end
        if (error !== want_error) fail($sformatf("an access to 0x%03h held across presetn gave pslverr %b", addr, error));
        if (!write && rdata !== want_rdata) begin
          fail($sformatf("a read of 0x%03h held across presetn returned %h, expected %h", addr, rdata, want_rdata));
        end
      end
      begin
        repeat (6) @(posedge pclk);
        #1;
        presetn = 1'b1;
        released = $realtime;
      end
    join
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    logic error;
    int n;
    bring_up();
    preload(2, 127);
    random_mix();

    step("Reset values");
    apb_expect(ADDR_CG, 32'hFFFF_FFFF, 32'h0, "CG_OVERRIDE after reset");
    apb_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL after reset");
    status_expect(32'hFFFF_FFFF, 32'h0, "BIST_STATUS after reset");
    apb_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after reset");

    step("Read-write and read-only registers, unused bits read 0");
    apb_write(ADDR_CG, 32'hFFFF_FFFF);
    apb_expect(ADDR_CG, 32'hFFFF_FFFF, 32'h3F, "CG_OVERRIDE");
    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL");
    apb_write(ADDR_CG, 32'h15);
    apb_expect(ADDR_CG, 32'h3F, 32'h15, "CG_OVERRIDE");
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, {16'h0F52, 8'h01, 8'(depth)}, "ID after a write");
    apb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    status_expect(32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a write");
    apb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    apb_expect(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after a write");

    step("Low address bits are ignored");
    apb_expect(ADDR_ID | 12'h3, 32'hFFFF_FFFF, {16'h0F52, 8'h01, 8'(depth)}, "ID at a byte address");
    apb_write(ADDR_CG | 12'h2, 32'h2A);
    apb_expect(ADDR_CG, 32'h3F, 32'h2A, "CG_OVERRIDE written at a byte address");

    step("Unmapped addresses answer with an error and change nothing");
    apb_error_expect(1'b0, 12'h014);
    apb_error_expect(1'b1, 12'h014);
    apb_error_expect(1'b0, 12'h100);
    apb_error_expect(1'b1, 12'h804);
    apb_error_expect(1'b0, 12'hFFC);
    apb_expect(ADDR_CG, 32'h3F, 32'h2A, "CG_OVERRIDE after unmapped writes");

    step("Write data reads back as zero");
    apb_access(1'b1, ADDR_CG, 32'h0, rdata, error);
    if (rdata !== 32'h0 || error) fail($sformatf("a write returned prdata %h, pslverr %b", rdata, error));

    step("Core-in-reset status");
    fork
      begin
        @(posedge clk);
        rst_n_request = 1'b0;
        cycles(120);
        rst_n_request = 1'b1;
        knob_issue = 1'b0;
      end
      begin
        repeat (6) @(posedge pclk);
        status_expect(32'h100, 32'h100, "status with the core in reset");
      end
    join
    wait_link();
    repeat (6) @(posedge pclk);
    status_expect(32'h100, 32'h0, "status with the core out of reset");
    preload(2, 127);

    step("Back-to-back accesses with psel held between them");
    apb_transfer(1'b1, ADDR_CG, 32'h2A, 1'b0, 1'b1, rdata, error);
    apb_transfer(1'b0, ADDR_CG, 32'h0, 1'b1, 1'b1, rdata, error);
    if (rdata[5:0] !== 6'h2A || error) fail($sformatf("chained read of CG_OVERRIDE gave %h, pslverr %b", rdata, error));
    apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1, 1'b1, rdata, error);
    if (rdata !== {16'h0F52, 8'h01, 8'(depth)} || error) fail($sformatf("chained read of ID gave %h", rdata));
    apb_transfer(1'b1, ADDR_CG, 32'h15, 1'b1, 1'b1, rdata, error);
    apb_transfer(1'b0, 12'h018, 32'h0, 1'b1, 1'b1, rdata, error);
    if (rdata !== 32'h0 || !error) fail($sformatf("chained unmapped read gave %h, pslverr %b", rdata, error));
    apb_transfer(1'b1, 12'h020, 32'h3F, 1'b1, 1'b1, rdata, error);
    if (!error) fail("chained unmapped write gave no pslverr");
    apb_transfer(1'b0, ADDR_CG, 32'h0, 1'b1, 1'b1, rdata, error);
    if (rdata !== 32'h15 || error) fail($sformatf("chained read of CG_OVERRIDE gave %h, pslverr %b", rdata, error));
    apb_transfer(1'b0, ADDR_BIST_FAIL, 32'h0, 1'b1, 1'b1, rdata, error);
    if (rdata !== 32'h0 || error) fail($sformatf("chained read of BIST_FAIL gave %h", rdata));
    apb_transfer(1'b0, ADDR_CG, 32'h0, 1'b1, 1'b0, rdata, error);
    if (rdata !== 32'h15 || error) fail($sformatf("last chained read of CG_OVERRIDE gave %h, pslverr %b", rdata, error));

    // An access held in its access phase completes in line 2 after the release, with the register's own answer
    step("Accesses started during presetn complete after it, a write takes effect");
    apb_write(ADDR_CG, 32'h15);
    presetn_hold(1'b1, ADDR_CG, 32'h3F, 1'b0, 32'h0);
    apb_expect(ADDR_CG, 32'hFFFF_FFFF, 32'h3F, "CG_OVERRIDE after a write held across presetn");
    presetn_hold(1'b0, ADDR_ID, 32'h0, 1'b0, {16'h0F52, 8'h01, 8'(depth)});
    presetn_hold(1'b0, 12'h014, 32'h0, 1'b1, 32'h0);
    presetn_hold(1'b1, 12'h030, 32'h3F, 1'b1, 32'h0);
    presetn_hold(1'b0, ADDR_CG, 32'h0, 1'b0, 32'h0);
    apb_write(ADDR_CG, 32'h0);

    step("pready low in reset, then an access in the first cycle after it");
    random_mix();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    for (int i = 0; i < 3; i++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready high during presetn");
    end
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_expect(ADDR_CG, 32'h3F, 32'h0, "CG_OVERRIDE in the first cycle after presetn");
    toggle_overrides(10);
    quiesce();
    expect_credits_home("apb");
    n = 0;
    repeat (8) begin
      @(negedge pclk);
      if (apb_prdata !== 32'h0) n++;
    end
    if (n != 0) fail("prdata not zero outside a read");
  endtask

  //--------------------------------------------------------------------------
  // Resets of one domain alone
  //--------------------------------------------------------------------------

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] fail_bits;
    int n;
    bring_up();
    preload(2, 127);

    step("Core reset alone with a load in flight, then a result and a group in the first cycles after it");
    random_mix();
    cycles(200);
    quiesce();
    load_and_hold(90);
    random_mix();
    knob_pool_lo = 32;
    knob_pool_hi = 80;
    cycles(100);
    @(posedge clk);
    rst_n_request = 1'b0;
    cycles(3);
    rst_n_request = 1'b1;
    push_group(store(92), store(93));
    cycles(2);
    force_res[0] = {1'b1, 7'd92, random82()};
    force_res[1] = {1'b1, 7'd93, random82()};
    sender_hold_tgt = -1;
    knob_issue = 1'b0;
    wait_link();

    step("A new load to the same register after the reset, read back, then a full buffer");
    push_group(load(90), none());
    push_group(store(90), none());
    wait_directed();
    quiesce();
    preload(2, 127);
    ports_busy(1'b1);
    knob_pool_lo = 32;
    knob_pool_hi = 127;
    knob_lat_min = 1;
    knob_lat_max = 3;
    set_traffic(100, 30, 0, 1, 0, 1);
    cycles(150);
    ports_busy(1'b0);
    quiesce();
    expect_credits_home("core reset");

    step("APB reset alone in mid-traffic");
    apb_write(ADDR_CG, 32'h3F);
    random_mix();
    cycles(200);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_expect(ADDR_CG, 32'h3F, 32'h0, "CG_OVERRIDE after presetn alone");
    cycles(200);
    quiesce();

    step("L2 reset alone with a register pending, then a read of it");
    load_and_hold(94);
    push_group(store(94), fma(95, 94, 33, 34));
    cycles(10);
    @(posedge clk);
    sender_reset = 1'b1;
    cycles(12);
    sender_reset = 1'b0;
    sender_hold_tgt = -1;
    wait_directed();
    wait_link();
    status_expect(32'h400, 32'h400, "load_lost after the L2 reset");
    random_mix();
    cycles(300);
    quiesce();
    expect_credits_home("L2 reset");
    link_short_drops();

    step("Core reset while a BIST runs: aborted, and no new start after the reset");
    preload(2, 127);
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'h1);
    wait_stall_high(400, "BIST before a core reset");
    model_clear_registers();
    cycles(300);
    core_reset(4);
    bist_window = 1'b0;
    wait_link();
    n = 0;
    status = '0;
    while (!(status[ST_DONE] && status[ST_ABORTED]) && n < 20) begin
      apb_read(ADDR_BIST_STATUS, status);
      n++;
    end
    if (n >= 20) fail($sformatf("a BIST cut by a core reset reads status %h", status));
    if (status[ST_LOAD_LOST] || status[ST_DROPPED]) fail($sformatf("a core reset left sticky status bits: %h", status));
    preload(2, 127);
    random_mix();
    cycles(300);
    quiesce();
    apb_write(ADDR_BIST_CTRL, 32'h0);
    cycles(40);

    step("Core reset inside the handshake, before the run");
    bist_window = 1'b1;
    fork
      apb_write(ADDR_BIST_CTRL, 32'h1);
      begin
        @(posedge pclk);
        @(posedge pclk);
        core_reset(5);
      end
    join
    wait_link();
    cycles(30);
    bist_window = 1'b0;
    cycles(100);
    apb_write(ADDR_BIST_CTRL, 32'h0);
    cycles(40);

    step("A BIST after the aborted ones passes");
    bist_window = 1'b1;
    fork
      apb_write(ADDR_BIST_CTRL, 32'h1);
      begin
        wait_stall_high(400, "BIST after core resets");
        model_clear_registers();
      end
    join
    bist_wait_done(status, fail_bits, "BIST after core resets");
    bist_expect_pass(status, fail_bits, "BIST after core resets");
    bist_release("BIST after core resets");

    step("APB reset during a run: the request falls and issue resumes");
    preload(2, 127);
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CTRL, 32'h1);
    wait_stall_high(400, "BIST before presetn");
    model_clear_registers();
    cycles(100);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    wait_stall_low(6000, "BIST cut by presetn");
    cycles(4);
    bist_window = 1'b0;
    preload(2, 127);
    random_mix();
    cycles(400);
    quiesce();
    expect_credits_home("resets");
    replay_cases("resets");
  endtask

  //--------------------------------------------------------------------------
  // Directed cases from tests/cases
  //--------------------------------------------------------------------------

  localparam int CASE_IN_BITS = 432;
  localparam int CASE_OUT_BITS = 532;
  localparam int CASE_LINES = 4096;

  logic [CASE_IN_BITS-1:0] case_in [CASE_LINES];
  logic [CASE_OUT_BITS-1:0] case_out [CASE_LINES];
  logic [CASE_OUT_BITS-1:0] case_mask [CASE_LINES];

  function automatic logic has_word(input string name, input string word);
    for (int i = 0; i + word.len() <= name.len(); i++) begin
      if (name.substr(i, i + word.len() - 1) == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each case is replayed in the run that matches its subject
  function automatic string case_run(input string name);
    if (has_word(name, "reset") || has_word(name, "drop")) return "resets";
    if (has_word(name, "rotation")) return "rotation";
    if (has_word(name, "loads") || has_word(name, "pipe")) return "loads";
    if (has_word(name, "lrb") || has_word(name, "credit") || has_word(name, "frees") || has_word(name, "link") ||
        has_word(name, "halves") || has_word(name, "drain")) return "lrb";
    return "hazards";
  endfunction

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  // Apply one input line, fields from the most significant end
  task automatic case_apply(input logic [CASE_IN_BITS-1:0] line);
    int pos;
    pos = 429;
    issue.rrb = line[pos -: 7];
    pos -= 7;
    for (int s = 0; s < 2; s++) begin
      issue.slot[s].valid = line[pos];
      issue.slot[s].op = line[pos - 1 -: 2];
      issue.slot[s].src0 = line[pos - 3 -: 7];
      issue.slot[s].src1 = line[pos - 10 -: 7];
      issue.slot[s].src2 = line[pos - 17 -: 7];
      issue.slot[s].dst = line[pos - 24 -: 7];
      pos -= 31;
    end
    for (int w = 0; w < 2; w++) begin
      result[w].valid = line[pos];
      result[w].dst = line[pos - 1 -: 7];
      result[w].data = line[pos - 8 -: 82];
      pos -= 90;
    end
    l2_link_up = line[pos];
    pos -= 1;
    for (int h = 0; h < 2; h++) begin
      l2_half[h].valid = line[pos];
      l2_half[h].tgt = line[pos - 1 -: 7];
      l2_half[h].data = line[pos - 8 -: 82];
      pos -= 90;
    end
  endtask

  function automatic logic [CASE_OUT_BITS-1:0] case_outputs();
    logic [CASE_OUT_BITS-1:0] line;
    int pos;
    line = '0;
    pos = 528;
    line[pos] = iss_stall;
    pos -= 1;
    for (int s = 0; s < 2; s++) begin
      line[pos] = opd_valid[s];
      line[pos - 1 -: 2] = opd_op[s];
      line[pos - 3 -: 7] = opd_pdst[s];
      line[pos - 10 -: 7] = opd_pdst2[s];
      line[pos - 17 -: 82] = opd_src0[s];
      line[pos - 99 -: 82] = opd_src1[s];
      line[pos - 181 -: 82] = opd_src2[s];
      pos -= 263;
    end
    line[pos] = l2_credit;
    line[pos - 1] = l2_ready;
    return line;
  endfunction

  task automatic replay_one(input string name);
    int lines;
    int mismatches;
    logic [CASE_OUT_BITS-1:0] seen;
    string base;
    base = {"tests/cases/", name};
    lines = count_lines({base, ".in.hex"});
    if (lines <= 0 || lines > CASE_LINES || count_lines({base, ".out.hex"}) != lines ||
        count_lines({base, ".mask.hex"}) != lines) begin
      fail($sformatf("case %s: missing or unequal files", name));
      return;
    end
    $readmemh({base, ".in.hex"}, case_in, 0, lines - 1);
    $readmemh({base, ".out.hex"}, case_out, 0, lines - 1);
    $readmemh({base, ".mask.hex"}, case_mask, 0, lines - 1);

    // The case starts from a core reset of four cycles, released just after a clock edge
    quiesce();
    @(posedge clk);
    replay_on = 1'b1;
    #(clk_period * 0.15);
    res_from_pipe = '0;
    rst_n = 1'b0;
    issue = '0;
    result = '0;
    l2_half = '0;
    l2_link_up = 1'b0;
    repeat (4) @(posedge clk);
    mismatches = 0;
    for (int i = 0; i < lines; i++) begin
      if (i > 0) @(posedge clk);
      #(clk_period * 0.15);
      rst_n = 1'b1;
      case_apply(case_in[i]);
      @(negedge clk);
      seen = case_outputs();
      if (((seen ^ case_out[i]) & case_mask[i]) != '0) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("case %s line %0d: outputs %h, expected %h under mask %h", name, i, seen,
                                            case_out[i], case_mask[i]));
      end
    end
    $display("NOTE case %s: %0d lines, %0d mismatching", name, lines, mismatches);

    // Back to the bench's own traffic from a fresh reset
    @(posedge clk);
    #(clk_period * 0.15);
    replay_on = 1'b0;
    rst_n_request = 1'b0;
    sender_reset = 1'b1;
    cycles(6);
    sender_reset = 1'b0;
    rst_n_request = 1'b1;
    wait_link();
  endtask

  function automatic int cases_depth();
    int fd;
    int value;
    string text;
    fd = $fopen("tests/cases/cases.svh", "r");
    if (fd == 0) return -1;
    value = -1;
    while ($fgets(text, fd) > 0) begin
      if (value < 0 && has_word(text, "CASE_LRB_DEPTH")) begin
        for (int i = 0; i < text.len(); i++) begin
          if (text[i] == "=" && $sscanf(text.substr(i + 1, text.len() - 1), "%d", value) != 1) value = -1;
        end
      end
    end
    $fclose(fd);
    return value;
  endfunction

  task automatic replay_cases(input string run);
    int case_depth;
    int fd;
    int found;
    string text;
    string name;
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) begin
      fail("no case index in tests/cases");
      return;
    end
    // The cases are made for one LRB depth, which their generated header states
    case_depth = cases_depth();
    if (case_depth != depth) begin
      fail($sformatf("the cases were made for an LRB depth of %0d, the block has %0d", case_depth, depth));
      $fclose(fd);
      return;
    end
    found = 0;
    while ($fgets(text, fd) > 0) begin
      name = "";
      for (int i = 0; i < text.len(); i++) begin
        // Compare byte codes, because the four-state simulator reads the escape in "\r" as a plain r
        if (text[i] > 8'd32) name = {name, string'(text[i])};
      end
      if (name.len() == 0 || name[0] == "#") continue;
      if (case_run(name) == run) begin
        replay_one(name);
        found++;
      end
    end
    $fclose(fd);
    $display("NOTE %0d directed cases replayed in %s", found, run);
  endtask
