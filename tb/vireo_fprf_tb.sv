// Self-checking top-level testbench of vireo_fprf
`timescale 1ns/1ps

module vireo_fprf_tb;

  // Operations and register values
  localparam logic [1:0] OP_FMA = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd2;
  localparam logic [1:0] OP_PAIR = 2'd3;
  localparam logic [81:0] FP_ONE = {1'b0, 17'h0FFFF, 64'h8000_0000_0000_0000};

  // FMA pipe depth from operands to result, and the issue distance that it asks of a consumer
  localparam int PIPE_DEPTH = 4;
  localparam int DEP_DISTANCE = PIPE_DEPTH + 3;
  localparam int MAX_LRB = 16;

  // APB map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CG = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_FAIL = 2;
  localparam int ST_REFUSED = 3;
  localparam int ST_ABORTED = 4;
  localparam int ST_CORE_RESET = 8;
  localparam int ST_DROPPED = 9;
  localparam int ST_LOAD_LOST = 10;

  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [6:0] src0;
    logic [6:0] src1;
    logic [6:0] src2;
    logic [6:0] dst;
  } slot_t;

  typedef struct packed {
    logic [6:0] rrb;
    slot_t [1:0] slot;
  } group_t;

  typedef struct packed {
    logic valid;
    logic [6:0] dst;
    logic [81:0] data;
  } result_t;

  typedef struct packed {
    logic valid;
    logic [6:0] tgt;
    logic [81:0] data;
  } half_t;

  // Group as it moves through the model pipeline
  typedef struct packed {
    logic present;
    logic [1:0] valid;
    logic [1:0][1:0] op;
    logic [1:0][6:0] p0;
    logic [1:0][6:0] p1;
    logic [1:0][6:0] p2;
    logic [1:0][6:0] pd;
    logic [1:0][2:0] known;
    logic [1:0][2:0][81:0] value;
    logic [63:0] index;
    logic [63:0] first;
    logic [63:0] stall_mark;
  } stage_t;

  typedef struct packed {
    logic stall;
    logic [1:0] valid;
    logic [1:0][1:0] op;
    logic [1:0][6:0] pdst;
    logic [1:0][6:0] pdst2;
    logic [1:0][81:0] s0;
    logic [1:0][81:0] s1;
    logic [1:0][81:0] s2;
    logic credit;
    logic ready;
  } outputs_t;

  typedef struct packed {
    logic pair;
    logic [6:0] tgt0;
    logic [6:0] tgt1;
    logic [63:0] due;
  } request_t;

  typedef struct packed {
    logic [63:0] due;
    logic [6:0] dst;
  } pipe_t;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  group_t issue;
  result_t [1:0] result;
  half_t [1:0] l2_half;
  logic l2_link_up;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic test_bist_start;

  wire iss_stall;
  wire [1:0] opd_valid;
  wire [1:0][1:0] opd_op;
  wire [1:0][6:0] opd_pdst;
  wire [1:0][6:0] opd_pdst2;
  wire [1:0][81:0] opd_src0;
  wire [1:0][81:0] opd_src1;
  wire [1:0][81:0] opd_src2;
  wire l2_credit;
  wire l2_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [16:0] scan_out;
  wire test_bist_done;
  wire test_bist_fail;

  vireo_fprf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .iss_rrb        (issue.rrb),
    .iss_s0_valid   (issue.slot[0].valid),
    .iss_s0_op      (issue.slot[0].op),
    .iss_s0_src0    (issue.slot[0].src0),
    .iss_s0_src1    (issue.slot[0].src1),
    .iss_s0_src2    (issue.slot[0].src2),
    .iss_s0_dst     (issue.slot[0].dst),
    .iss_s1_valid   (issue.slot[1].valid),
    .iss_s1_op      (issue.slot[1].op),
    .iss_s1_src0    (issue.slot[1].src0),
    .iss_s1_src1    (issue.slot[1].src1),
    .iss_s1_src2    (issue.slot[1].src2),
    .iss_s1_dst     (issue.slot[1].dst),
    .res_w0_valid   (result[0].valid),
    .res_w0_dst     (result[0].dst),
    .res_w0_data    (result[0].data),
    .res_w1_valid   (result[1].valid),
    .res_w1_dst     (result[1].dst),
    .res_w1_data    (result[1].data),
    .l2_link_up     (l2_link_up),
    .l2_h0_valid    (l2_half[0].valid),
    .l2_h0_tgt      (l2_half[0].tgt),
    .l2_h0_data     (l2_half[0].data),
    .l2_h1_valid    (l2_half[1].valid),
    .l2_h1_tgt      (l2_half[1].tgt),
    .l2_h1_data     (l2_half[1].data),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .test_bist_start(test_bist_start),
    .iss_stall      (iss_stall),
    .opd_s0_valid   (opd_valid[0]),
    .opd_s0_op      (opd_op[0]),
    .opd_s0_pdst    (opd_pdst[0]),
    .opd_s0_pdst2   (opd_pdst2[0]),
    .opd_s0_src0    (opd_src0[0]),
    .opd_s0_src1    (opd_src1[0]),
    .opd_s0_src2    (opd_src2[0]),
    .opd_s1_valid   (opd_valid[1]),
    .opd_s1_op      (opd_op[1]),
    .opd_s1_pdst    (opd_pdst[1]),
    .opd_s1_pdst2   (opd_pdst2[1]),
    .opd_s1_src0    (opd_src0[1]),
    .opd_s1_src1    (opd_src1[1]),
    .opd_s1_src2    (opd_src2[1]),
    .l2_credit      (l2_credit),
    .l2_ready       (l2_ready),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_out       (scan_out),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  longint cycle;
  int depth;
  real clk_period;
  real pclk_period;
  real pclk_shift;
  logic rst_n_request;
  logic test_start_request;
  logic checks_on;
  logic replay_on;
  int max_latency;

  // Dispatch knobs
  logic knob_issue;
  int knob_slot_pct [2];
  int knob_fma;
  int knob_store;
  int knob_load;
  int knob_pair;
  int knob_rrb_pct;
  int knob_rrb_max;
  int knob_pool_lo;
  int knob_pool_hi;
  int knob_early_pct;
  int knob_waw_pct;
  int knob_f01_pct;
  int knob_inject_pct [2];
  int knob_inject_lo;
  int knob_inject_hi;
  logic knob_split;
  int knob_lat_min;
  int knob_lat_max;
  int knob_holdback;
  int knob_sender_delay;

  // Dispatch state
  group_t disp_group;
  logic disp_live;
  logic [63:0] disp_first;
  logic [63:0] disp_stall_mark;
  logic [6:0] disp_rrb;
  int fma_out [128];
  longint fma_last [128];
  int load_out [128];
  longint taken_count;
  group_t directed_q [$];

  // Result pipes and injected results
  pipe_t pipe_q0 [$];
  pipe_t pipe_q1 [$];
  result_t inject_q [$];
  result_t [1:0] force_res;
  logic [1:0][6:0] junk_dst;
  logic [1:0] junk_on;
  logic knob_junk;
  logic [1:0] res_from_pipe;

  // L2 sender
  request_t sender_q [$];
  logic sender_up;
  logic sender_reset;
  int sender_credits;
  int sender_wait;
  int sender_hold_tgt;
  half_t [1:0] sender_direct;
  logic sender_direct_on;
  logic sender_rogue;
  logic sender_blip;
  int sender_low;
  logic sample_ready;
  logic sample_credit;
  longint pairs_sent;
  longint halves_sent;

  // BIST and reset context for the model
  logic bist_window;
  logic bist_drop;
  logic drop_seen;
  logic load_lost_seen;

  // Observed outputs
  outputs_t now_out;
  outputs_t prev_out;
  logic prev_hold_ok;
  longint stall_count;
  longint operand_slots;
  longint results_presented;

  // Coverage counts
  longint count_checked;
  longint count_masked;
  longint count_blocked;
  longint count_cancel_result;
  longint count_cancel_half;
  longint count_double_free;
  longint count_transfers;
  longint count_link_down;
  int count_lrb_peak;

  // Model state
  logic model_rst_d1;
  logic model_rst_d2;
  int model_rst_run;
  logic model_armed;
  logic m_stall;
  logic m_ready;
  logic m_credit;
  stage_t m_r;
  stage_t m_skid;
  stage_t m_m;
  stage_t m_o;
  logic [127:0] m_pend;
  logic m_seen_down;
  logic m_down_once;
  int m_owed;
  int m_late_frees;
  logic [MAX_LRB-1:0] lrb_used;
  logic [MAX_LRB-1:0][1:0] lrb_wait;
  logic [MAX_LRB-1:0][1:0][6:0] lrb_tgt;
  longint lrb_age [MAX_LRB];
  result_t [1:0] m_wres;
  logic [81:0] arch [128];
  logic arch_known [128];
  longint m_taken;
  longint prod_idx [128][8];
  int prod_head [128];
  int prod_count [128];

  //--------------------------------------------------------------------------
  // Messages
  //--------------------------------------------------------------------------

  // Later errors are counted but not printed, so that a run with a broken register still reaches its end
  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    if (errors == 30) $display("NOTE further errors are counted only");
  endfunction

  function automatic logic [81:0] random82();
    return {$urandom(), $urandom(), $urandom()} & {82{1'b1}};
  endfunction

  function automatic int pick(input int lo, input int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom_range(hi - lo, 0));
  endfunction

  function automatic logic chance(input int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  //--------------------------------------------------------------------------
  // Renaming
  //--------------------------------------------------------------------------

  function automatic logic [6:0] rename(input logic [6:0] n, input logic [6:0] rrb);
    int base;
    base = int'(rrb) % 96;
    if (n < 32) return n;
    return 7'(32 + (int'(n) - 32 + base) % 96);
  endfunction

  function automatic logic [6:0] unrename(input logic [6:0] p, input logic [6:0] rrb);
    int base;
    base = int'(rrb) % 96;
    if (p < 32) return p;
    return 7'(32 + (int'(p) - 32 - base + 96) % 96);
  endfunction

  function automatic logic reads_src(input logic [1:0] op, input int k);
    if (op == OP_FMA) return 1'b1;
    if (op == OP_STORE) return k == 0;
    return 1'b0;
  endfunction

  function automatic logic is_load(input logic [1:0] op);
    return op == OP_LOAD || op == OP_PAIR;
  endfunction

  //--------------------------------------------------------------------------
  // Reference model
  //--------------------------------------------------------------------------

  function automatic void prod_push(input int r, input longint index);
    if (prod_count[r] < 8) begin
      prod_idx[r][(prod_head[r] + prod_count[r]) % 8] = index;
      prod_count[r]++;
    end
  endfunction

  function automatic void prod_pop(input int r);
    if (prod_count[r] > 0) begin
      prod_head[r] = (prod_head[r] + 1) % 8;
      prod_count[r]--;
    end
  endfunction

  function automatic void model_clear_registers();
    for (int r = 0; r < 128; r++) begin
      arch_known[r] = 1'b0;
      arch[r] = '0;
    end
    arch[0] = '0;
    arch_known[0] = 1'b1;
    arch[1] = FP_ONE;
    arch_known[1] = 1'b1;
  endfunction

  function automatic void model_reset();
    m_r = '0;
    m_skid = '0;
    m_m = '0;
    m_o = '0;
    m_pend = '0;
    m_seen_down = 1'b0;
    m_owed = 0;
    m_late_frees = 0;
    lrb_used = '0;
    lrb_wait = '0;
    m_wres = '0;
    drop_seen = 1'b0;
    load_lost_seen = 1'b0;
    for (int r = 0; r < 128; r++) begin
      prod_head[r] = 0;
      prod_count[r] = 0;
    end
    model_clear_registers();
  endfunction

  function automatic stage_t make_stage(input group_t g);
    stage_t s;
    s = '0;
    s.present = 1'b1;
    for (int k = 0; k < 2; k++) begin
      s.valid[k] = g.slot[k].valid;
      s.op[k] = g.slot[k].op;
      s.p0[k] = rename(g.slot[k].src0, g.rrb);
      s.p1[k] = rename(g.slot[k].src1, g.rrb);
      s.p2[k] = rename(g.slot[k].src2, g.rrb);
      s.pd[k] = rename(g.slot[k].dst, g.rrb);
    end
    return s;
  endfunction

  function automatic logic stage_blocked(input stage_t s, input logic link);
    logic b;
    b = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (s.valid[k]) begin
        case (s.op[k])
          OP_FMA: b |= m_pend[s.p0[k]] | m_pend[s.p1[k]] | m_pend[s.p2[k]] | m_pend[s.pd[k]];
          OP_STORE: b |= m_pend[s.p0[k]];
          OP_LOAD: b |= m_pend[s.pd[k]] | !link;
          default: b |= m_pend[s.pd[k]] | m_pend[s.p0[k]] | !link;
        endcase
      end
    end
    return b;
  endfunction

  function automatic void check_dependency(input stage_t s, input int k, input logic [6:0] r);
    if (r > 1 && prod_count[r] > 0) begin
      if (s.index >= prod_idx[r][prod_head[r]] + DEP_DISTANCE) begin
        fail($sformatf("group %0d slot %0d reads f%0d before the FMA result taken %0d groups earlier",
                       s.index, k, r, s.index - prod_idx[r][prod_head[r]]));
      end
    end
  endfunction

  function automatic void fill_values(inout stage_t s);
    logic [6:0] r;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 3; i++) begin
        r = (i == 0) ? s.p0[k] : (i == 1) ? s.p1[k] : s.p2[k];
        s.known[k][i] = s.valid[k] && reads_src(s.op[k], i) && arch_known[r];
        s.value[k][i] = arch[r];
        if (s.valid[k] && reads_src(s.op[k], i) && !replay_on) begin
          check_dependency(s, k, r);
        end
      end
    end
  endfunction

  // Oldest waiting half of one parity, not cancelled and not taken by the other port
  function automatic int oldest_half(input int h, input logic [MAX_LRB-1:0][1:0] cancel, input int skip);
    int best;
    best = -1;
    for (int e = 0; e < MAX_LRB; e++) begin
      if (lrb_used[e] && lrb_wait[e][h] && !cancel[e][h] && (e * 2 + h) != skip) begin
        if (best < 0 || lrb_age[e] < lrb_age[best]) best = e;
      end
    end
    return best;
  endfunction

  // One clk cycle of the reference model, from the inputs driven in it and the stall that the block showed
  function automatic void model_step(input logic stall_seen);
    logic in_reset;
    logic link;
    logic taken;
    logic blocked;
    logic departing;
    logic accept_xfer;
    logic [1:0] accept_res;
    stage_t leaving;
    stage_t next_r;
    stage_t next_skid;
    stage_t entering;
    logic [MAX_LRB-1:0][1:0] cancel;
    int pick_port [2];
    int frees;
    int late_frees;
    int used_after;
    int slot_free;
    logic [127:0] pend_next;
    logic [6:0] t;
    logic down_last;

    in_reset = !model_rst_d2;
    model_rst_d2 = model_rst_d1;
    model_rst_d1 = rst_n;

    // The last cycle's link level has no reset, so low cycles inside a core reset count towards a drop
    down_last = m_down_once;
    m_down_once = !l2_link_up;

    if (in_reset) begin
      model_reset();
      m_stall = 1'b1;
      m_ready = 1'b0;
      m_credit = 1'b0;
      model_rst_run++;
      if (model_rst_run >= 3) model_armed = 1'b1;
      return;
    end
    model_rst_run = 0;
    if (!model_armed) return;

    link = m_ready && l2_link_up && m_seen_down;
    accept_xfer = link && !bist_drop && (l2_half[0].valid || l2_half[1].valid);
    for (int w = 0; w < 2; w++) accept_res[w] = result[w].valid && !bist_drop;

    // Read stage
    blocked = m_r.present && stage_blocked(m_r, link);
    count_blocked += longint'(blocked);
    count_link_down += longint'(!link);
    count_transfers += longint'(accept_xfer);
    departing = m_r.present && !blocked;
    leaving = '0;
    if (departing) begin
      leaving = m_r;
      fill_values(leaving);
    end

    // Skid register
    taken = !stall_seen;
    entering = '0;
    if (taken) begin
      entering = make_stage(issue);
      entering.index = 64'(m_taken);
      entering.first = disp_first;
      entering.stall_mark = disp_stall_mark;
      m_taken++;
      for (int k = 0; k < 2; k++) begin
        if (issue.slot[k].valid && issue.slot[k].op == OP_FMA && entering.pd[k] > 1) begin
          prod_push(entering.pd[k], longint'(entering.index));
        end
      end
    end
    next_r = m_r;
    next_skid = m_skid;
    if (!m_r.present || departing) begin
      if (m_skid.present) begin
        next_r = m_skid;
        next_skid = '0;
        if (taken) fail("group taken while the skid register is full");
      end else begin
        next_r = taken ? entering : '0;
      end
    end else if (taken) begin
      if (m_skid.present) fail("group taken while the skid register is full");
      next_skid = entering;
    end

    // Write ports: captured results cancel their registers' halves, free ports drain
    cancel = '0;
    for (int e = 0; e < MAX_LRB; e++) begin
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 2; w++) begin
          if (lrb_used[e] && lrb_wait[e][h] && m_wres[w].valid && m_wres[w].dst == lrb_tgt[e][h]) cancel[e][h] = 1'b1;
        end
      end
    end
    pick_port[0] = -1;
    pick_port[1] = -1;
    for (int w = 0; w < 2; w++) begin
      if (!m_wres[w].valid) begin
        slot_free = oldest_half(w, cancel, -1);
        if (slot_free >= 0) pick_port[w] = slot_free * 2 + w;
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (!m_wres[w].valid && pick_port[w] < 0) begin
        slot_free = oldest_half(1 - w, cancel, pick_port[1 - w]);
        if (slot_free >= 0) pick_port[w] = slot_free * 2 + (1 - w);
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (pick_port[w] >= 0) lrb_wait[pick_port[w] / 2][pick_port[w] % 2] = 1'b0;
    end
    for (int e = 0; e < MAX_LRB; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (cancel[e][h] && lrb_wait[e][h]) count_cancel_result++;
        if (cancel[e][h]) lrb_wait[e][h] = 1'b0;
      end
    end
    frees = 0;
    late_frees = 0;
    for (int e = 0; e < MAX_LRB; e++) begin
      if (lrb_used[e] && lrb_wait[e] == 2'b00) begin
        lrb_used[e] = 1'b0;
        frees++;
      end
    end

    // New transfer
    if (accept_xfer) begin
      for (int h = 0; h < 2; h++) begin
        if (l2_half[h].valid) begin
          for (int e = 0; e < MAX_LRB; e++) begin
            for (int g = 0; g < 2; g++) begin
              if (lrb_used[e] && lrb_wait[e][g] && lrb_tgt[e][g] == l2_half[h].tgt) begin
                lrb_wait[e][g] = 1'b0;
                count_cancel_half++;
              end
            end
          end
        end
      end
      for (int e = 0; e < MAX_LRB; e++) begin
        if (lrb_used[e] && lrb_wait[e] == 2'b00) begin
          lrb_used[e] = 1'b0;
          late_frees++;
        end
      end
      slot_free = -1;
      for (int e = 0; e < depth; e++) begin
        if (!lrb_used[e] && slot_free < 0) slot_free = e;
      end
      if (slot_free < 0) begin
        fail("L2 transfer accepted with the load-return buffer full");
      end else begin
        lrb_used[slot_free] = 1'b1;
        lrb_age[slot_free] = cycle;
        for (int h = 0; h < 2; h++) begin
          lrb_wait[slot_free][h] = l2_half[h].valid;
          lrb_tgt[slot_free][h] = l2_half[h].tgt;
        end
        if (l2_half[0].valid && l2_half[1].valid && l2_half[0].tgt == l2_half[1].tgt) lrb_wait[slot_free][0] = 1'b0;
      end
    end
    // An entry freed by a newer half's cancel is free at once, but its credit counts one cycle later
    frees += m_late_frees;
    m_late_frees = late_frees;
    used_after = 0;
    for (int e = 0; e < MAX_LRB; e++) used_after += int'(lrb_used[e]);
    if (used_after > count_lrb_peak) count_lrb_peak = used_after;
    count_double_free += longint'(frees >= 2);

    // Credits
    if (link) begin
      m_owed = m_owed + frees + ((bist_drop && (l2_half[0].valid || l2_half[1].valid)) ? 1 : 0);
      m_credit = m_owed > 0;
      if (m_credit) m_owed--;
    end else begin
      m_credit = 1'b0;
      m_owed = depth - used_after;
    end

    // Pending table
    pend_next = m_pend;
    if (accept_xfer) begin
      for (int h = 0; h < 2; h++) begin
        if (l2_half[h].valid) pend_next[l2_half[h].tgt] = 1'b0;
      end
    end
    if (!l2_link_up) begin
      for (int r = 0; r < 128; r++) begin
        if (m_pend[r]) begin
          arch_known[r] = 1'b0;
          load_lost_seen = 1'b1;
        end
      end
      pend_next = '0;
    end
    if (departing) begin
      for (int k = 0; k < 2; k++) begin
        if (leaving.valid[k] && is_load(leaving.op[k])) begin
          if (leaving.pd[k] > 1) pend_next[leaving.pd[k]] = 1'b1;
          if (leaving.op[k] == OP_PAIR && leaving.p0[k] > 1) pend_next[leaving.p0[k]] = 1'b1;
        end
      end
    end
    m_pend = pend_next;

    // Register contents as presented in this cycle: load halves, then results
    if (accept_xfer) begin
      for (int h = 0; h < 2; h++) begin
        t = l2_half[h].tgt;
        if (l2_half[h].valid && t > 1) begin
          arch[t] = l2_half[h].data;
          arch_known[t] = 1'b1;
        end
      end
    end
    if (bist_drop && (l2_half[0].valid || l2_half[1].valid || result[0].valid || result[1].valid)) drop_seen = 1'b1;
    if (!link && (l2_half[0].valid || l2_half[1].valid)) drop_seen = 1'b1;
    for (int w = 0; w < 2; w++) begin
      t = result[w].dst;
      if (result[w].valid && res_from_pipe[w]) prod_pop(t);
      if (accept_res[w] && t > 1) begin
        arch[t] = result[w].data;
        arch_known[t] = 1'b1;
      end
    end

    // Advance
    // The second low cycle in a row with l2_ready high arms the link, and a drop of one cycle disarms it
    if (!l2_link_up) m_seen_down = m_ready && down_last;
    m_o = m_m;
    m_m = leaving;
    m_r = next_r;
    m_skid = next_skid;
    m_stall = blocked || next_skid.present;
    if (blocked != next_skid.present && !bist_window) fail("model: skid register and blocked read stage disagree");
    m_ready = 1'b1;
    for (int w = 0; w < 2; w++) begin
      m_wres[w] = result[w];
      m_wres[w].valid = accept_res[w];
    end

    // The first cycle of the core reset already refuses every transfer
    if (!model_rst_d2) begin
      m_stall = 1'b1;
      m_ready = 1'b0;
      m_credit = 1'b0;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Output checks
  //--------------------------------------------------------------------------

  function automatic void check_outputs();
    logic [81:0] seen;
    logic [81:0] want;
    int latency;

    if (now_out.stall !== m_stall) begin
      if (!(bist_window && now_out.stall === 1'b1)) begin
        fail($sformatf("iss_stall %b, expected %b", now_out.stall, m_stall));
      end
    end
    if (now_out.ready !== m_ready) fail($sformatf("l2_ready %b, expected %b", now_out.ready, m_ready));
    if (now_out.credit !== m_credit) fail($sformatf("l2_credit %b, expected %b", now_out.credit, m_credit));

    for (int k = 0; k < 2; k++) begin
      if (now_out.valid[k] !== (m_o.present && m_o.valid[k])) begin
        fail($sformatf("opd_s%0d_valid %b, expected %b (group %0d)", k, now_out.valid[k],
                       m_o.present && m_o.valid[k], m_o.index));
      end else if (now_out.valid[k]) begin
        if (now_out.op[k] !== m_o.op[k]) fail($sformatf("opd_s%0d_op %0d, expected %0d", k, now_out.op[k], m_o.op[k]));
        if (now_out.pdst[k] !== m_o.pd[k]) fail($sformatf("opd_s%0d_pdst %0d, expected %0d", k, now_out.pdst[k], m_o.pd[k]));
        if (now_out.pdst2[k] !== m_o.p0[k]) fail($sformatf("opd_s%0d_pdst2 %0d, expected %0d", k, now_out.pdst2[k], m_o.p0[k]));
        for (int i = 0; i < 3; i++) begin
          seen = (i == 0) ? now_out.s0[k] : (i == 1) ? now_out.s1[k] : now_out.s2[k];
          want = m_o.value[k][i];
          count_checked += longint'(m_o.known[k][i]);
          count_masked += longint'(!m_o.known[k][i] && reads_src(m_o.op[k], i));
          if (m_o.known[k][i] && seen !== want) begin
            fail($sformatf("opd_s%0d_src%0d of group %0d (f%0d) is %h, expected %h", k, i, m_o.index,
                           (i == 0) ? m_o.p0[k] : (i == 1) ? m_o.p1[k] : m_o.p2[k], seen, want));
          end
        end
      end else if (prev_hold_ok) begin
        if (now_out.op[k] !== prev_out.op[k] || now_out.pdst[k] !== prev_out.pdst[k] ||
            now_out.pdst2[k] !== prev_out.pdst2[k] || now_out.s0[k] !== prev_out.s0[k] ||
            now_out.s1[k] !== prev_out.s1[k] || now_out.s2[k] !== prev_out.s2[k]) begin
          fail($sformatf("operand slot %0d changed while its valid was low", k));
        end
      end
    end

    if (m_o.present && (m_o.valid != 2'b00) && !replay_on) begin
      latency = int'(cycle - longint'(m_o.first)) - int'(stall_count - longint'(m_o.stall_mark));
      if (latency > max_latency) max_latency = latency;
      if (latency > 5) fail($sformatf("group %0d took %0d cycles from issue to operands", m_o.index, latency));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Dispatch
  //--------------------------------------------------------------------------

  function automatic logic fma_due(input int r);
    return fma_out[r] == 0 || (taken_count - fma_last[r]) >= DEP_DISTANCE;
  endfunction

  function automatic int pick_read();
    int r;
    if (chance(knob_f01_pct)) return pick(0, 1);
    for (int attempt = 0; attempt < 16; attempt++) begin
      r = pick(knob_pool_lo, knob_pool_hi);
      if ((fma_due(r) || chance(knob_early_pct)) && (arch_known[r] || attempt > 8) &&
          (load_out[r] == 0 || chance(knob_waw_pct) || attempt > 12)) return r;
    end
    return 1;
  endfunction

  function automatic int pick_fma_dst();
    int r;
    if (chance(knob_f01_pct)) return pick(0, 1);
    for (int attempt = 0; attempt < 16; attempt++) begin
      r = pick(knob_pool_lo, knob_pool_hi);
      if (r > 1 && (load_out[r] == 0 || chance(knob_waw_pct))) return r;
    end
    return pick(knob_pool_lo, knob_pool_hi);
  endfunction

  // Load targets never name a register with an FMA result outstanding
  function automatic int pick_load_tgt(input int parity, input int avoid);
    int r;
    if (chance(knob_f01_pct)) return (parity >= 0) ? parity : pick(0, 1);
    for (int attempt = 0; attempt < 32; attempt++) begin
      r = pick(knob_pool_lo, knob_pool_hi);
      if (parity >= 0) r = (r & ~1) | parity;
      if (r > 1 && r < 128 && r != avoid && fma_out[r] == 0 && (load_out[r] == 0 || chance(knob_waw_pct))) return r;
    end
    return -1;
  endfunction

  function automatic slot_t make_slot(input logic [1:0] op, input int pd, input int p0, input int p1, input int p2,
                                      input logic [6:0] rrb);
    slot_t s;
    s.valid = 1'b1;
    s.op = op;
    s.dst = unrename(7'(pd), rrb);
    s.src0 = unrename(7'(p0), rrb);
    s.src1 = unrename(7'(p1), rrb);
    s.src2 = unrename(7'(p2), rrb);
    return s;
  endfunction

  function automatic group_t new_group();
    group_t g;
    int total;
    int roll;
    int t0;
    int t1;
    int avoid;
    logic [1:0] op;

    if (chance(knob_rrb_pct)) disp_rrb = 7'(pick(0, knob_rrb_max));
    g = '0;
    g.rrb = disp_rrb;
    avoid = -1;
    for (int k = 0; k < 2; k++) begin
      g.slot[k] = '0;
      g.slot[k].src0 = 7'($urandom());
      g.slot[k].src1 = 7'($urandom());
      g.slot[k].src2 = 7'($urandom());
      g.slot[k].dst = 7'($urandom());
      if (!chance(knob_slot_pct[k])) continue;
      total = knob_fma + knob_store + knob_load + knob_pair;
      if (total == 0) continue;
      roll = pick(0, total - 1);
      if (roll < knob_fma) op = OP_FMA;
      else if (roll < knob_fma + knob_store) op = OP_STORE;
      else if (roll < knob_fma + knob_store + knob_load) op = OP_LOAD;
      else op = OP_PAIR;
      // Split issue: slot 0 carries FMAs and slot 1 loads
      if (knob_split) op = (k == 0) ? OP_FMA : (chance(25) ? OP_LOAD : OP_PAIR);
      case (op)
        OP_FMA: begin
          t0 = pick_fma_dst();
          g.slot[k] = make_slot(op, t0, pick_read(), pick_read(), pick_read(), g.rrb);
          avoid = t0;
        end
        OP_STORE: begin
          g.slot[k] = make_slot(op, pick(0, 127), pick_read(), pick(0, 127), pick(0, 127), g.rrb);
        end
        OP_LOAD: begin
          t0 = pick_load_tgt(-1, avoid);
          if (t0 < 0) continue;
          g.slot[k] = make_slot(op, t0, pick(0, 127), pick(0, 127), pick(0, 127), g.rrb);
        end
        default: begin
          t0 = pick_load_tgt(-1, avoid);
          if (t0 < 0) continue;
          t1 = pick_load_tgt(1 - (t0 % 2), avoid);
          if (t1 < 0) continue;
          g.slot[k] = make_slot(op, t0, t1, pick(0, 127), pick(0, 127), g.rrb);
        end
      endcase
      if (is_load(op)) avoid = -2;
    end
    // A load after an FMA of the same group must not name the FMA's target
    if (g.slot[0].valid && g.slot[0].op == OP_FMA && g.slot[1].valid && is_load(g.slot[1].op)) begin
      if (rename(g.slot[1].dst, g.rrb) == rename(g.slot[0].dst, g.rrb) ||
          (g.slot[1].op == OP_PAIR && rename(g.slot[1].src0, g.rrb) == rename(g.slot[0].dst, g.rrb))) g.slot[1].valid = 1'b0;
    end
    if (g.slot[1].valid && g.slot[1].op == OP_FMA && g.slot[0].valid && is_load(g.slot[0].op)) begin
      if (rename(g.slot[0].dst, g.rrb) == rename(g.slot[1].dst, g.rrb) ||
          (g.slot[0].op == OP_PAIR && rename(g.slot[0].src0, g.rrb) == rename(g.slot[1].dst, g.rrb))) g.slot[1].valid = 1'b0;
    end
    return g;
  endfunction

  function automatic group_t junk_group();
    group_t g;
    g = group_t'({$urandom(), $urandom()});
    return g;
  endfunction

  // Bookkeeping for a group that the block took
  function automatic void dispatch_taken(input group_t g);
    int p;
    taken_count++;
    for (int k = 0; k < 2; k++) begin
      if (!g.slot[k].valid) continue;
      p = rename(g.slot[k].dst, g.rrb);
      if (g.slot[k].op == OP_FMA) begin
        fma_out[p]++;
        fma_last[p] = taken_count - 1;
      end
      if (is_load(g.slot[k].op) && p > 1) load_out[p]++;
      p = rename(g.slot[k].src0, g.rrb);
      if (g.slot[k].op == OP_PAIR && p > 1) load_out[p]++;
    end
  endfunction

  function automatic void dispatch_reset();
    for (int r = 0; r < 128; r++) begin
      fma_out[r] = 0;
      load_out[r] = 0;
      fma_last[r] = 0;
    end
    pipe_q0.delete();
    pipe_q1.delete();
    disp_live = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // L2 sender
  //--------------------------------------------------------------------------

  function automatic void sender_discard();
    foreach (sender_q[i]) begin
      if (load_out[sender_q[i].tgt0] > 0) load_out[sender_q[i].tgt0]--;
      if (sender_q[i].pair && load_out[sender_q[i].tgt1] > 0) load_out[sender_q[i].tgt1]--;
    end
    sender_q.delete();
  endfunction

  // Decide this cycle's transfer and link level from what was seen in the last cycle
  function automatic void sender_drive();
    int chosen;
    half_t [1:0] xfer;

    if (sender_up && sample_credit) begin
      sender_credits++;
      if (sender_credits > depth) fail($sformatf("the L2 holds %0d credits for %0d entries", sender_credits, depth));
    end
    if (sender_blip && sender_up) begin
      sender_up = 1'b0;
      sender_credits = 0;
      sender_wait = knob_sender_delay;
      sender_discard();
    end else if (sender_reset || !sample_ready) begin
      sender_up = 1'b0;
      sender_credits = 0;
      sender_wait = 0;
      sender_discard();
    end else if (!sender_up) begin
      sender_wait++;
      if (sender_wait >= knob_sender_delay) sender_up = 1'b1;
    end

    xfer = '0;
    if (sender_up && sender_credits > knob_holdback) begin
      if (sender_direct_on) begin
        xfer = sender_direct;
        sender_direct_on = 1'b0;
      end else begin
        chosen = -1;
        foreach (sender_q[i]) begin
          if (chosen < 0 && sender_q[i].due <= 64'(cycle) && int'(sender_q[i].tgt0) != sender_hold_tgt &&
              !(sender_q[i].pair && int'(sender_q[i].tgt1) == sender_hold_tgt)) chosen = i;
        end
        if (chosen >= 0) begin
          xfer[sender_q[chosen].tgt0[0]] = {1'b1, sender_q[chosen].tgt0, random82()};
          if (load_out[sender_q[chosen].tgt0] > 0) load_out[sender_q[chosen].tgt0]--;
          if (sender_q[chosen].pair) begin
            xfer[!sender_q[chosen].tgt0[0]] = {1'b1, sender_q[chosen].tgt1, random82()};
            if (load_out[sender_q[chosen].tgt1] > 0) load_out[sender_q[chosen].tgt1]--;
          end
          sender_q.delete(chosen);
        end
      end
      if (xfer[0].valid || xfer[1].valid) begin
        sender_credits--;
        if (xfer[0].valid && xfer[1].valid) pairs_sent++;
        halves_sent += int'(xfer[0].valid) + int'(xfer[1].valid);
      end
    end else if (sender_rogue) begin
      xfer = sender_direct;
      sender_direct_on = 1'b0;
      sender_rogue = 1'b0;
    end else if (sender_direct_on && !sender_up) begin
      sender_direct_on = 1'b0;
    end
    for (int h = 0; h < 2; h++) begin
      if (!xfer[h].valid && knob_junk) xfer[h] = {1'b0, 7'($urandom()), random82()};
    end
    l2_half = xfer;
    l2_link_up = sender_up;

    // Every drop of the sender's own lasts two cycles or more, unless a step asked for one of a single cycle
    if (!sender_up) begin
      sender_low++;
    end else begin
      if (sender_low == 1 && !sender_blip) fail("the L2 sender dropped l2_link_up for a single cycle");
      sender_low = 0;
      sender_blip = 1'b0;
    end
  endfunction

  // Requests seen on the operand port
  function automatic void sender_observe();
    for (int k = 0; k < 2; k++) begin
      if (now_out.valid[k] && is_load(now_out.op[k])) begin
        if (sender_up && !sender_reset && rst_n) begin
          sender_q.push_back({now_out.op[k] == OP_PAIR, now_out.pdst[k], now_out.pdst2[k],
                              64'(cycle + longint'(pick(knob_lat_min, knob_lat_max)))});
        end else begin
          if (load_out[now_out.pdst[k]] > 0) load_out[now_out.pdst[k]]--;
          if (now_out.op[k] == OP_PAIR && load_out[now_out.pdst2[k]] > 0) load_out[now_out.pdst2[k]]--;
        end
      end
    end
    sample_ready = now_out.ready;
    sample_credit = now_out.credit;
  endfunction

  //--------------------------------------------------------------------------
  // Result pipes
  //--------------------------------------------------------------------------

  function automatic int pick_inject_dst();
    int r;
    for (int attempt = 0; attempt < 16; attempt++) begin
      r = pick(knob_inject_lo, knob_inject_hi);
      if (r > 1 && load_out[r] == 0 && !m_pend[r]) return r;
    end
    return 0;
  endfunction

  function automatic void results_drive();
    result_t [1:0] res;
    res = '0;
    res_from_pipe = '0;
    if (pipe_q0.size() > 0 && pipe_q0[0].due <= 64'(cycle)) begin
      res[0] = {1'b1, pipe_q0[0].dst, random82()};
      res_from_pipe[0] = 1'b1;
      if (fma_out[pipe_q0[0].dst] > 0) fma_out[pipe_q0[0].dst]--;
      void'(pipe_q0.pop_front());
    end
    if (pipe_q1.size() > 0 && pipe_q1[0].due <= 64'(cycle)) begin
      res[1] = {1'b1, pipe_q1[0].dst, random82()};
      res_from_pipe[1] = 1'b1;
      if (fma_out[pipe_q1[0].dst] > 0) fma_out[pipe_q1[0].dst]--;
      void'(pipe_q1.pop_front());
    end
    for (int w = 0; w < 2; w++) begin
      if (force_res[w].valid) begin
        if (res[w].valid) fail("a forced result met a pipe result");
        res[w] = force_res[w];
        force_res[w] = '0;
      end else if (!res[w].valid && inject_q.size() > 0) begin
        res[w] = inject_q.pop_front();
      end else if (!res[w].valid && chance(knob_inject_pct[w])) begin
        res[w] = {1'b1, 7'(pick_inject_dst()), random82()};
        if (res[w].dst < 2) res[w].valid = 1'b0;
      end
      // An invalid slot may carry any register and value
      if (!res[w].valid && junk_on[w]) begin
        res[w] = {1'b0, junk_dst[w], random82()};
        junk_on[w] = 1'b0;
      end else if (!res[w].valid && knob_junk) begin
        res[w] = {1'b0, 7'($urandom()), random82()};
      end
    end
    result = res;
  endfunction

  //--------------------------------------------------------------------------
  // Core clock cycle
  //--------------------------------------------------------------------------

  function automatic void drive_cycle();
    rst_n = rst_n_request;
    test_bist_start = test_start_request;
    if (!rst_n_request) begin
      issue = junk_group();
      disp_first = 64'(cycle);
      disp_stall_mark = 64'(stall_count);
      result = '0;
      result[0] = {($urandom() % 4) == 0, 7'($urandom()), random82()};
      result[1] = {($urandom() % 4) == 0, 7'($urandom()), random82()};
      res_from_pipe = '0;
      dispatch_reset();
    end else begin
      if (!disp_live) begin
        if (directed_q.size() > 0) begin
          disp_group = directed_q.pop_front();
        end else if (knob_issue) begin
          disp_group = new_group();
        end else begin
          disp_group = '0;
          disp_group.rrb = disp_rrb;
        end
        disp_first = 64'(cycle);
        disp_stall_mark = 64'(stall_count);
        disp_live = 1'b1;
      end
      issue = disp_group;
      results_drive();
    end
    sender_drive();
  endfunction

  function automatic void sample_cycle();
    now_out.stall = iss_stall;
    now_out.valid = opd_valid;
    now_out.op = opd_op;
    now_out.pdst = opd_pdst;
    now_out.pdst2 = opd_pdst2;
    now_out.s0 = opd_src0;
    now_out.s1 = opd_src1;
    now_out.s2 = opd_src2;
    now_out.credit = l2_credit;
    now_out.ready = l2_ready;

    if (model_armed && checks_on) check_outputs();

    // Result pipes take FMA operands
    if (rst_n && model_armed) begin
      if (now_out.valid[0] && now_out.op[0] == OP_FMA) pipe_q0.push_back({64'(cycle + PIPE_DEPTH), now_out.pdst[0]});
      if (now_out.valid[1] && now_out.op[1] == OP_FMA) pipe_q1.push_back({64'(cycle + PIPE_DEPTH), now_out.pdst[1]});
      operand_slots += int'(now_out.valid[0]) + int'(now_out.valid[1]);
      results_presented += int'(result[0].valid) + int'(result[1].valid);
    end
    sender_observe();

    // The group presented in this cycle is taken unless the block stalls
    if (rst_n && disp_live && !now_out.stall) begin
      dispatch_taken(disp_group);
      disp_live = 1'b0;
    end

    model_step(now_out.stall);
    if (model_armed && now_out.stall) stall_count++;
    prev_hold_ok = model_armed && model_rst_run == 0;
    prev_out = now_out;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin : core_clock
    clk = 1'b0;
    clk_period = 1.25;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // pclk edges stay clear of clk edges
  initial begin : apb_clock
    pclk = 1'b0;
    pclk_period = 10.0;
    pclk_shift = 0.0;
    #0.37;
    forever begin
      #(pclk_period / 2.0);
      pclk = 1'b1;
      #(pclk_period / 2.0 + pclk_shift);
      pclk_shift = 0.0;
      pclk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Initial values
  //--------------------------------------------------------------------------

  task automatic init_all();
    errors = 0;
    cycle = 0;
    depth = 8;
    rst_n_request = 1'b0;
    test_start_request = 1'b0;
    checks_on = 1'b1;
    replay_on = 1'b0;
    max_latency = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    issue = '0;
    result = '0;
    l2_half = '0;
    l2_link_up = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_bist_start = 1'b0;
    knob_issue = 1'b0;
    knob_slot_pct[0] = 0;
    knob_slot_pct[1] = 0;
    knob_fma = 1;
    knob_store = 0;
    knob_load = 0;
    knob_pair = 0;
    knob_rrb_pct = 0;
    knob_rrb_max = 127;
    knob_pool_lo = 2;
    knob_pool_hi = 127;
    knob_early_pct = 0;
    knob_waw_pct = 0;
    knob_f01_pct = 0;
    knob_inject_pct[0] = 0;
    knob_inject_pct[1] = 0;
    knob_inject_lo = 2;
    knob_inject_hi = 127;
    knob_split = 1'b0;
    knob_lat_min = 4;
    knob_lat_max = 12;
    knob_holdback = 0;
    knob_sender_delay = 2;
    disp_group = '0;
    disp_live = 1'b0;
    disp_first = '0;
    disp_stall_mark = '0;
    disp_rrb = '0;
    taken_count = 0;
    directed_q.delete();
    dispatch_reset();
    inject_q.delete();
    force_res = '0;
    junk_dst = '0;
    junk_on = '0;
    knob_junk = 1'b0;
    res_from_pipe = '0;
    sender_q.delete();
    sender_up = 1'b0;
    sender_reset = 1'b0;
    sender_credits = 0;
    sender_wait = 0;
    sender_hold_tgt = -1;
    sender_direct = '0;
    sender_direct_on = 1'b0;
    sender_rogue = 1'b0;
    sender_blip = 1'b0;
    sender_low = 0;
    sample_ready = 1'b0;
    sample_credit = 1'b0;
    pairs_sent = 0;
    halves_sent = 0;
    bist_window = 1'b0;
    bist_drop = 1'b0;
    drop_seen = 1'b0;
    load_lost_seen = 1'b0;
    now_out = '0;
    prev_out = '0;
    prev_hold_ok = 1'b0;
    stall_count = 0;
    operand_slots = 0;
    results_presented = 0;
    count_checked = 0;
    count_masked = 0;
    count_blocked = 0;
    count_cancel_result = 0;
    count_cancel_half = 0;
    count_double_free = 0;
    count_transfers = 0;
    count_link_down = 0;
    count_lrb_peak = 0;
    model_rst_d1 = 1'b0;
    model_rst_d2 = 1'b0;
    model_rst_run = 0;
    model_armed = 1'b0;
    m_stall = 1'b1;
    m_ready = 1'b0;
    m_credit = 1'b0;
    m_down_once = 1'b1;
    m_taken = 0;
    for (int e = 0; e < MAX_LRB; e++) lrb_age[e] = 0;
    lrb_tgt = '0;
    model_reset();
  endtask

  initial begin : core_cycle
    init_all();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever begin
      @(posedge clk);
      cycle++;
      #(clk_period * 0.15);
      if (!replay_on) drive_cycle();
      @(negedge clk);
      sample_cycle();
    end
  end

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  // A chained access starts its setup phase right after the previous access phase, with psel held high
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic chained, input logic hold_select, output logic [31:0] rdata,
                              output logic error);
    int waits;
    logic ready;
    if (!chained) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    ready = 1'b0;
    rdata = '0;
    error = 1'b0;
    while (!ready) begin
      @(negedge pclk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      if (!ready) begin
        waits++;
        if (waits > 16) begin
          fail($sformatf("APB access to 0x%03h never completed", addr));
          ready = 1'b1;
        end
      end
      @(posedge pclk);
      #1;
    end
    apb_penable = 1'b0;
    if (!hold_select) begin
      apb_psel = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_transfer(write, addr, wdata, 1'b0, 1'b0, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error) fail($sformatf("APB write to 0x%03h gave pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, addr, '0, rdata, error);
    if (error) fail($sformatf("APB read of 0x%03h gave pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) !== (want & mask)) fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h",
                                                         what, addr, rdata, want, mask));
  endtask

  // Read data and pslverr stay low outside the access phase, once pclk has run a few cycles
  int apb_idle_edges;

  initial begin : apb_idle_monitor
    apb_idle_edges = 0;
    forever begin
      @(negedge pclk);
      if (apb_idle_edges < 4) apb_idle_edges++;
      else if (!(apb_psel && apb_penable) && (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)) begin
        fail($sformatf("apb_prdata %h, apb_pslverr %b outside an access phase", apb_prdata, apb_pslverr));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Sequencing helpers
  //--------------------------------------------------------------------------

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    rst_n_request = 1'b0;
    cycles(low_cycles);
    rst_n_request = 1'b1;
  endtask

  // Sticky status bits against the model, read once traffic has settled
  task automatic sticky_expect(input string what);
    logic [31:0] status;
    repeat (3) @(posedge pclk);
    apb_read(ADDR_BIST_STATUS, status);
    if (status[ST_DROPPED] !== drop_seen) fail($sformatf("%s: dropped transfer reads %b, expected %b", what,
                                                         status[ST_DROPPED], drop_seen));
    if (status[ST_LOAD_LOST] !== load_lost_seen) fail($sformatf("%s: load lost reads %b, expected %b", what,
                                                                status[ST_LOAD_LOST], load_lost_seen));
  endtask

  // Bring both domains out of reset with the link up and every credit with the sender
  task automatic bring_up();
    logic [31:0] id;
    rst_n_request = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_read(ADDR_ID, id);
    depth = int'(id[7:0]);
    if (id[31:16] !== 16'h0F52 || id[15:8] !== 8'h01 || depth < 4 || depth > 10) begin
      fail($sformatf("ID register reads %h", id));
      depth = 8;
    end
    core_reset(4);
    wait_link();
  endtask

  task automatic wait_link();
    int n;
    n = 0;
    while (!(sender_up && sender_credits == depth) && n < 200) begin
      cycles(1);
      n++;
    end
    if (n >= 200) fail($sformatf("the L2 link did not come up with %0d credits (has %0d)", depth, sender_credits));
  endtask

  function automatic logic stage_busy(input stage_t s);
    return s.present && s.valid != 2'b00;
  endfunction

  function automatic logic block_quiet();
    return pipe_q0.size() == 0 && pipe_q1.size() == 0 && inject_q.size() == 0 && sender_q.size() == 0 &&
           !stage_busy(m_r) && !stage_busy(m_skid) && !stage_busy(m_m) && !stage_busy(m_o) && m_pend == '0 &&
           lrb_used == '0 && !m_wres[0].valid && !m_wres[1].valid && directed_q.size() == 0 &&
           !(disp_live && disp_group.slot[0].valid) && !(disp_live && disp_group.slot[1].valid);
  endfunction

  // Stop issue and results, and wait for loads, results and credits to settle
  task automatic quiesce();
    int n;
    knob_issue = 1'b0;
    knob_inject_pct[0] = 0;
    knob_inject_pct[1] = 0;
    n = 0;
    while (n < 400 && !(block_quiet() && (!sender_up || sender_credits == depth))) begin
      cycles(1);
      n++;
    end
    if (n >= 400) fail($sformatf("traffic did not drain (sender holds %0d credits, %0d requests)",
                                 sender_credits, sender_q.size()));
    cycles(4);
  endtask

  task automatic preload(input int lo, input int hi);
    for (int r = lo; r <= hi; r++) begin
      if (r > 1) inject_q.push_back({1'b1, 7'(r), random82()});
    end
    while (inject_q.size() > 0) cycles(1);
    cycles(3);
  endtask

  task automatic set_traffic(input int slot0, input int slot1, input int fma, input int store, input int load,
                             input int pair);
    knob_slot_pct[0] = slot0;
    knob_slot_pct[1] = slot1;
    knob_fma = fma;
    knob_store = store;
    knob_load = load;
    knob_pair = pair;
    knob_issue = 1'b1;
  endtask

  task automatic push_group(input slot_t s0, input slot_t s1);
    group_t g;
    g.rrb = disp_rrb;
    g.slot[0] = s0;
    g.slot[1] = s1;
    directed_q.push_back(g);
  endtask

  function automatic slot_t fma(input int pd, input int p0, input int p1, input int p2);
    return make_slot(OP_FMA, pd, p0, p1, p2, disp_rrb);
  endfunction

  function automatic slot_t store(input int p0);
    return make_slot(OP_STORE, 0, p0, 0, 0, disp_rrb);
  endfunction

  function automatic slot_t load(input int pd);
    return make_slot(OP_LOAD, pd, 0, 0, 0, disp_rrb);
  endfunction

  function automatic slot_t pair(input int pd, input int p0);
    return make_slot(OP_PAIR, pd, p0, 0, 0, disp_rrb);
  endfunction

  function automatic slot_t none();
    return '0;
  endfunction

  task automatic wait_directed();
    int n;
    n = 0;
    while ((directed_q.size() > 0 || disp_live) && n < 2000) begin
      cycles(1);
      n++;
    end
    if (n >= 2000) fail("directed groups were not taken");
  endtask

  // Send one transfer outside the request stream in the next cycle
  task automatic send_direct(input int t0, input logic [81:0] d0, input int t1, input logic [81:0] d1);
    @(posedge clk);
    sender_direct = '0;
    if (t0 >= 0) sender_direct[0] = {1'b1, 7'(t0), d0};
    if (t1 >= 0) sender_direct[1] = {1'b1, 7'(t1), d1};
    sender_direct_on = 1'b1;
  endtask

  task automatic status_expect(input logic [31:0] mask, input logic [31:0] want, input string what);
    apb_expect(ADDR_BIST_STATUS, mask, want, what);
  endtask

  `include "vireo_fprf_tb_runs.svh"

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : watchdog
    #500000;
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    #0.01;
    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "random": run_random();
      "loads": run_loads();
      "hazards": run_hazards();
      "rotation": run_rotation();
      "lrb": run_lrb();
      "bist_apb": run_bist_apb();
      "bist_test": run_bist_test();
      "apb": run_apb();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("NOTE %0d cycles: %0d groups taken, %0d operand slots, %0d operands checked, %0d unknown",
             cycle, m_taken, operand_slots, count_checked, count_masked);
    $display("NOTE %0d stalled cycles, %0d blocked, %0d link down, %0d transfers, LRB peak %0d",
             stall_count, count_blocked, count_link_down, count_transfers, count_lrb_peak);
    $display("NOTE %0d halves cancelled by results, %0d by newer halves, %0d cycles freeing two or more entries",
             count_cancel_result, count_cancel_half, count_double_free);
    $display("FIGURE operand_latency_cycles %0d", max_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
