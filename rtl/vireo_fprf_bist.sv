// Memory BIST controller for the twelve significand macros.
// A start from APB or from the test pins holds issue, waits until the pipeline has drained, and then either
// refuses (a load still outstanding) or runs March C- twice, with a solid and then a checkerboard background.
// Each bank's write port drives its six copies, and every copy's read data is compared on its own, so each
// macro has its own fail bit. A core reset with a start still high is reported as aborted and never starts a run.
module vireo_fprf_bist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cg_override_bist,
  input  logic         bist_request,
  input  logic         test_mode,
  input  logic         test_bist_start,
  input  logic         drained,
  input  logic         pending_any,
  input  logic         lrb_any,
  input  logic [767:0] rdata,
  output logic         hold_issue,
  output logic         run,
  output logic         ren,
  output logic [6:0]   raddr,
  output logic [1:0]   wen,
  output logic [13:0]  waddr,
  output logic [127:0] wdata,
  output logic         done_level,
  output logic         fail,
  output logic         refused,
  output logic         aborted_level,
  output logic [11:0]  fail_bits,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  typedef enum logic [1:0] {
    IDLE  = 2'b00,
    DRAIN = 2'b01,
    RUN   = 2'b10,
    FLUSH = 2'b11
  } state_t;

  state_t state;
  logic [6:0] count;
  logic [2:0] element;
  logic phase;
  logic pass;
  logic compare_valid;
  logic expect_even;
  logic expect_odd;
  logic apb_member;
  logic test_member;

  // Start synchronizers
  logic request_sync;
  logic test_start_sync;

  vireo_fprf_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (bist_request),
    .q   (request_sync)
  );

  vireo_fprf_sync u_test_start_sync (
    .clk (clk),
    .rst (rst),
    .d   (test_bist_start),
    .q   (test_start_sync)
  );

  // The synchronizers read zero for two cycles after reset, so both sources are ignored until then.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Start sources
  logic settled;
  logic apb_level;
  logic test_start;
  logic test_level;
  logic apb_prev;
  logic test_prev;
  logic apb_armed;
  logic test_armed;
  logic apb_edge;
  logic test_edge;
  logic finish;
  logic test_result;

  assign settled = settle[1];
  assign apb_level = settled & request_sync;
  assign test_start = settled & test_start_sync;
  assign test_level = test_start & test_mode;

  // A source is armed once it has been seen low after reset, so a level held through reset never starts a run.
  // The test pin edge is taken on the synchronized start alone, so raising test_mode under a high start is no edge.
  assign apb_edge = apb_level & !apb_prev & apb_armed;
  assign test_edge = test_start & !test_prev & test_armed & test_mode;
  assign finish = (state == FLUSH) & (&count[1:0]);
  assign test_result = test_member | test_edge;

  // Handshake and result levels
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_prev <= 1'b0;
      test_prev <= 1'b0;
      apb_armed <= 1'b0;
      test_armed <= 1'b0;
      aborted_level <= 1'b0;
      done_level <= 1'b0;
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end else begin
      apb_prev <= apb_level;
      test_prev <= test_start;
      apb_armed <= apb_armed | (settled & !apb_level);
      test_armed <= test_armed | (settled & !test_start);
      aborted_level <= apb_level & !apb_armed;
      done_level <= apb_level & (done_level | (finish & (apb_member | apb_edge)));
      test_bist_done <= test_level & (test_bist_done | !test_armed | (finish & test_result));
      test_bist_fail <= test_level & (test_bist_fail | !test_armed | (finish & test_result & (run_fail | run_refused)));
    end
  end

  // BIST group gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | cg_override_bist | hold_issue | apb_edge | test_edge;

  vireo_fprf_cg u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // March element decode
  logic single;
  logic reading;
  logic writing;
  logic descending;
  logic value;
  logic [6:0] address;
  logic even_bit;
  logic odd_bit;
  logic element_end;
  logic last_operation;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign reading = (element != 3'd0) & !phase;
  assign writing = (element == 3'd0) | phase;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign value = reading ? !element[0] : element[0];
  assign address = count ^ {7{descending}};

  // The checkerboard word is 5555... at even addresses and AAAA... at odd ones, inverted for a one.
  assign even_bit = value ^ (pass & !address[0]);
  assign odd_bit = value ^ (pass & address[0]);
  assign element_end = (&count) & (single | phase);
  assign last_operation = element_end & (element == 3'd5) & pass;

  // Macro port registers
  logic write_enable;
  logic pattern_even;
  logic pattern_odd;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run <= 1'b0;
      ren <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      run <= (state == RUN);
      ren <= (state == RUN) & reading;
      write_enable <= (state == RUN) & writing;
    end
  end

  always_ff @(posedge gated_clk) begin
    raddr <= address;
    pattern_even <= even_bit;
    pattern_odd <= odd_bit;
  end

  assign hold_issue = (state != IDLE);
  assign wen = {2{write_enable}};
  assign waddr = {2{raddr}};
  assign wdata = {64{pattern_odd, pattern_even}};

  // Read data compare
  logic [63:0] expected;
  logic [11:0] mismatch;

  assign expected = {32{expect_odd, expect_even}};

  for (genvar m = 0; m < 12; m++) begin : g_compare
    assign mismatch[m] = |(rdata[64*m +: 64] ^ expected);
  end

  // Results
  // The APB copy follows the run only while APB takes part in it, so a run started from the test pins right after
  // an APB result cannot change that result before pclk samples it.
  logic start;
  logic drain_end;
  logic run_refused;
  logic run_refused_next;
  logic [11:0] run_fail_bits;
  logic [11:0] run_fail_bits_next;
  logic run_fail;

  assign start = (state == IDLE) & (apb_edge | test_edge);
  assign drain_end = (state == DRAIN) & drained & count[0];
  assign run_refused_next = start ? 1'b0 : drain_end ? (pending_any | lrb_any) : run_refused;
  assign run_fail_bits_next = start ? '0 : compare_valid ? (run_fail_bits | mismatch) : run_fail_bits;
  assign run_fail = |run_fail_bits;
  assign fail = |fail_bits;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run_refused <= 1'b0;
      run_fail_bits <= '0;
      refused <= 1'b0;
      fail_bits <= '0;
    end else begin
      run_refused <= run_refused_next;
      run_fail_bits <= run_fail_bits_next;
      if (apb_member | apb_edge) begin
        refused <= run_refused_next;
        fail_bits <= run_fail_bits_next;
      end
    end
  end

  // Sequencer
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      element <= '0;
      phase <= 1'b0;
      pass <= 1'b0;
      compare_valid <= 1'b0;
      apb_member <= 1'b0;
      test_member <= 1'b0;
    end else begin
      compare_valid <= ren;
      expect_even <= pattern_even;
      expect_odd <= pattern_odd;

      if (apb_edge) begin
        apb_member <= 1'b1;
      end
      if (test_edge) begin
        test_member <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (apb_edge | test_edge) begin
            state <= DRAIN;
            count <= '0;
          end
        end

        // Issue stops one cycle after hold_issue rises, so drained is read from the second cycle on.
        DRAIN: begin
          count <= 7'd1;
          if (drained & count[0]) begin
            state <= (pending_any | lrb_any) ? FLUSH : RUN;
            count <= '0;
            element <= '0;
            phase <= 1'b0;
            pass <= 1'b0;
          end
        end

        RUN: begin
          phase <= !single & !phase;
          if (single | phase) begin
            count <= count + 7'd1;
          end
          if (element_end) begin
            element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
            pass <= pass | (element == 3'd5);
          end
          if (last_operation) begin
            state <= FLUSH;
          end
        end

        // The last read leaves the port registers in the first cycle here and is compared in the second, so the
        // fail bits settle two cycles before done rises.
        FLUSH: begin
          count <= count + 7'd1;
          if (finish) begin
            state <= IDLE;
            apb_member <= 1'b0;
            test_member <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
