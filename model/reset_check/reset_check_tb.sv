// Random traffic with core resets in mid-run, written as a port trace for the port model
`timescale 1ns/1ps

module reset_check_tb;

  localparam int LRB_DEPTH = 10;
  localparam logic [1:0] OP_FMA = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_LOAD = 2'd2;
  localparam logic [1:0] OP_PAIR = 2'd3;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [6:0]  iss_rrb;
  logic        iss_s0_valid;
  logic [1:0]  iss_s0_op;
  logic [6:0]  iss_s0_src0;
  logic [6:0]  iss_s0_src1;
  logic [6:0]  iss_s0_src2;
  logic [6:0]  iss_s0_dst;
  logic        iss_s1_valid;
  logic [1:0]  iss_s1_op;
  logic [6:0]  iss_s1_src0;
  logic [6:0]  iss_s1_src1;
  logic [6:0]  iss_s1_src2;
  logic [6:0]  iss_s1_dst;
  logic        res_w0_valid;
  logic [6:0]  res_w0_dst;
  logic [81:0] res_w0_data;
  logic        res_w1_valid;
  logic [6:0]  res_w1_dst;
  logic [81:0] res_w1_data;
  logic        l2_link_up;
  logic        l2_h0_valid;
  logic [6:0]  l2_h0_tgt;
  logic [81:0] l2_h0_data;
  logic        l2_h1_valid;
  logic [6:0]  l2_h1_tgt;
  logic [81:0] l2_h1_data;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        test_mode;
  logic        scan_en;
  logic [16:0] scan_in;
  logic        test_bist_start;
  logic        iss_stall;
  logic        opd_s0_valid;
  logic [1:0]  opd_s0_op;
  logic [6:0]  opd_s0_pdst;
  logic [6:0]  opd_s0_pdst2;
  logic [81:0] opd_s0_src0;
  logic [81:0] opd_s0_src1;
  logic [81:0] opd_s0_src2;
  logic        opd_s1_valid;
  logic [1:0]  opd_s1_op;
  logic [6:0]  opd_s1_pdst;
  logic [6:0]  opd_s1_pdst2;
  logic [81:0] opd_s1_src0;
  logic [81:0] opd_s1_src1;
  logic [81:0] opd_s1_src2;
  logic        l2_credit;
  logic        l2_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [16:0] scan_out;
  logic        test_bist_done;
  logic        test_bist_fail;

  vireo_fprf #(
    .LRB_DEPTH (LRB_DEPTH)
  ) dut (.*);

  // Clocks
  real clk_period = 1.25;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // Random values
  function automatic logic [81:0] random_value();
    return {18'($urandom()), $urandom(), $urandom()};
  endfunction

  // Most specifiers fall on a few registers, so that loads, results and reads meet
  function automatic logic [6:0] random_register();
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) return 7'(32 + $urandom_range(15));
    if (pick < 70) return 7'(2 + $urandom_range(7));
    if (pick < 75) return 7'($urandom_range(1));
    return 7'($urandom_range(127));
  endfunction

  function automatic logic [6:0] rename(input logic [6:0] rrb, input logic [6:0] register);
    if (register < 32) return register;
    return 7'(32 + (int'(register) - 32 + int'(rrb) % 96) % 96);
  endfunction

  // Dispatch
  logic [6:0] group_rrb;
  logic [1:0] group_valid;
  logic [1:0][1:0] group_op;
  logic [1:0][2:0][6:0] group_source;
  logic [1:0][6:0] group_dst;

  task automatic random_group();
    int pick;
    group_rrb = ($urandom_range(1) == 0) ? 7'd0 : 7'($urandom_range(127));
    for (int s = 0; s < 2; s++) begin
      group_valid[s] = ($urandom_range(99) < 60);
      pick = $urandom_range(99);
      group_op[s] = (pick < 40) ? OP_FMA : (pick < 60) ? OP_STORE : (pick < 85) ? OP_LOAD : OP_PAIR;
      for (int i = 0; i < 3; i++) group_source[s][i] = random_register();
      group_dst[s] = random_register();
      // A pair's two targets are one even and one odd register after renaming
      if (group_op[s] == OP_PAIR &&
          rename(group_rrb, group_dst[s]) % 2 == rename(group_rrb, group_source[s][0]) % 2) begin
        group_source[s][0] = group_source[s][0] ^ 7'd1;
      end
    end
    if ($urandom_range(99) < 20) group_valid = '0;
  endtask

  // L2 sender
  // It counts a credit in the cycles in which it drives l2_link_up high, holds no credit while the link is
  // down, raises the link only after seeing l2_ready high and after at least two low cycles, and returns every
  // LOAD and LOADPAIR that leaves the operand port while it is up.
  typedef struct {
    int earliest;
    logic [1:0] valid;
    logic [1:0][6:0] target;
  } transfer_t;

  transfer_t returns [$];
  logic sender_up;
  int credits;
  int low_cycles;
  int raise_delay;
  int drop_left;
  logic ready_seen;

  task automatic queue_return(input int earliest, input logic [6:0] first, input logic second_valid,
                              input logic [6:0] second);
    transfer_t item;
    item.earliest = earliest;
    item.valid = '0;
    item.target = '0;
    item.valid[first[0]] = 1'b1;
    item.target[first[0]] = first;
    if (second_valid && second[0] != first[0]) begin
      item.valid[second[0]] = 1'b1;
      item.target[second[0]] = second;
    end else if (second_valid) begin
      returns.push_back(item);
      item.valid = '0;
      item.valid[second[0]] = 1'b1;
      item.target[second[0]] = second;
    end
    returns.push_back(item);
  endtask

  task automatic drive_sender(input int cycle);
    transfer_t item;
    int found;
    l2_h0_valid = 1'b0;
    l2_h1_valid = 1'b0;
    l2_h0_tgt = 7'($urandom());
    l2_h1_tgt = 7'($urandom());
    l2_h0_data = random_value();
    l2_h1_data = random_value();

    // Link level
    if (sender_up && drop_left == 0 && $urandom_range(999) < 2) drop_left = 2 + $urandom_range(2);
    if (!ready_seen || drop_left > 0) begin
      sender_up = 1'b0;
      credits = 0;
      returns.delete();
      if (drop_left > 0) drop_left--;
      raise_delay = ($urandom_range(3) == 0) ? $urandom_range(3) : 0;
    end else if (!sender_up) begin
      if (low_cycles >= 2 && raise_delay == 0) sender_up = 1'b1;
      else if (raise_delay > 0) raise_delay--;
    end
    l2_link_up = sender_up;
    low_cycles = sender_up ? 0 : low_cycles + 1;

    // A transfer on a credit: the oldest due return, or now and then a stray one
    if (sender_up && credits > 0) begin
      found = -1;
      foreach (returns[k]) begin
        if (found < 0 && returns[k].earliest <= cycle) found = k;
      end
      if (found >= 0) begin
        item = returns[found];
        returns.delete(found);
      end else if ($urandom_range(99) < 4) begin
        item.valid = 2'($urandom_range(1, 3));
        item.target[0] = 7'(random_register() & 7'h7E);
        item.target[1] = 7'(random_register() | 7'h01);
      end else begin
        item.valid = '0;
      end
      if (item.valid != 2'b00) begin
        credits--;
        l2_h0_valid = item.valid[0];
        l2_h1_valid = item.valid[1];
        l2_h0_tgt = item.target[0];
        l2_h1_tgt = item.target[1];
      end
    end else if (!sender_up && $urandom_range(99) < 2) begin
      // A transfer while the link is down must be dropped
      l2_h0_valid = 1'($urandom());
      l2_h1_valid = !l2_h0_valid | 1'($urandom());
    end
  endtask

  task automatic observe_sender(input int cycle);
    if (sender_up && l2_credit === 1'b1) credits++;
    ready_seen = (l2_ready === 1'b1);
    if (!sender_up || !ready_seen) return;
    if (opd_s0_valid === 1'b1 && opd_s0_op[1] === 1'b1) begin
      queue_return(cycle + 1 + $urandom_range(9), opd_s0_pdst, opd_s0_op[0], opd_s0_pdst2);
    end
    if (opd_s1_valid === 1'b1 && opd_s1_op[1] === 1'b1) begin
      queue_return(cycle + 1 + $urandom_range(9), opd_s1_pdst, opd_s1_op[0], opd_s1_pdst2);
    end
  endtask

  // Issue and result ports
  // Bursts of results on both ports keep the write ports from draining, so the LRB holds entries when a reset comes
  int burst_left = 0;

  task automatic drive_core();
    random_group();
    iss_rrb = group_rrb;
    iss_s0_valid = group_valid[0];
    iss_s0_op = group_op[0];
    {iss_s0_src0, iss_s0_src1, iss_s0_src2} = {group_source[0][0], group_source[0][1], group_source[0][2]};
    iss_s0_dst = group_dst[0];
    iss_s1_valid = group_valid[1];
    iss_s1_op = group_op[1];
    {iss_s1_src0, iss_s1_src1, iss_s1_src2} = {group_source[1][0], group_source[1][1], group_source[1][2]};
    iss_s1_dst = group_dst[1];
    if (burst_left == 0 && $urandom_range(99) < 3) burst_left = 4 + $urandom_range(12);
    if (burst_left > 0) burst_left--;
    res_w0_valid = (burst_left > 0) || ($urandom_range(99) < 30);
    res_w0_dst = random_register();
    res_w0_data = random_value();
    res_w1_valid = (burst_left > 0) || ($urandom_range(99) < 30);
    res_w1_dst = random_register();
    res_w1_data = random_value();
  endtask

  // Trace lines, fields in the port model's order
  logic [429:0] input_word;
  logic [528:0] output_word;

  assign input_word = {iss_rrb,
                       iss_s0_valid, iss_s0_op, iss_s0_src0, iss_s0_src1, iss_s0_src2, iss_s0_dst,
                       iss_s1_valid, iss_s1_op, iss_s1_src0, iss_s1_src1, iss_s1_src2, iss_s1_dst,
                       res_w0_valid, res_w0_dst, res_w0_data,
                       res_w1_valid, res_w1_dst, res_w1_data,
                       l2_link_up,
                       l2_h0_valid, l2_h0_tgt, l2_h0_data,
                       l2_h1_valid, l2_h1_tgt, l2_h1_data};
  assign output_word = {iss_stall,
                        opd_s0_valid, opd_s0_op, opd_s0_pdst, opd_s0_pdst2, opd_s0_src0, opd_s0_src1, opd_s0_src2,
                        opd_s1_valid, opd_s1_op, opd_s1_pdst, opd_s1_pdst2, opd_s1_src0, opd_s1_src1, opd_s1_src2,
                        l2_credit, l2_ready};

  // Main
  int seed;
  int cycles;
  int trace;
  string trace_path;
  int next_reset;
  int reset_left;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
    void'($urandom(seed));
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("RESET CHECK ERROR cannot open %s", trace_path);
      $finish;
    end

    // Power-up: both resets low together, presetn released first
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_bist_start = 1'b0;
    l2_link_up = 1'b0;
    sender_up = 1'b0;
    credits = 0;
    low_cycles = 0;
    raise_delay = 0;
    drop_left = 0;
    ready_seen = 1'b0;
    drive_core();
    drive_sender(-1);
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);

    // Line 0 of the trace is the first cycle of the power-up release
    $fdisplay(trace, "TRACE seed %0d lrb_depth %0d input_bits %0d output_bits %0d", seed, LRB_DEPTH, 430, 529);
    next_reset = 150 + $urandom_range(350);
    reset_left = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(posedge clk);
      #(clk_period * 0.15);

      // Core resets of three to eight cycles, one in ten of them followed by another within ten cycles
      if (cycle == next_reset) begin
        reset_left = ($urandom_range(2) == 0) ? 3 : 3 + $urandom_range(5);
        next_reset = cycle + reset_left + (($urandom_range(9) == 0) ? 1 + $urandom_range(9) : 120 + $urandom_range(480));
      end
      rst_n = (reset_left == 0);
      if (reset_left > 0) reset_left--;

      drive_core();
      drive_sender(cycle);

      @(negedge clk);
      $fdisplay(trace, "%0d %b %b %b", cycle, rst_n, input_word, output_word);
      observe_sender(cycle);
    end
    $fdisplay(trace, "END %0d", cycles);
    $fclose(trace);
    $display("RESET CHECK DONE seed %0d, %0d cycles", seed, cycles);
    $finish;
  end

endmodule
