// Top level of vireo_fprf.
// The twelve significand macros sit here, two write banks of six read copies, with copy k of each bank serving
// read port k. While the BIST runs it owns every macro pin, and the core drops results and transfers. Coarse clock
// gates per group sit above the fine gates of each unit and are forced on by the override bits, which change power
// only.
module vireo_fprf #(
  parameter int LRB_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  iss_rrb,
  input  logic        iss_s0_valid,
  input  logic [1:0]  iss_s0_op,
  input  logic [6:0]  iss_s0_src0,
  input  logic [6:0]  iss_s0_src1,
  input  logic [6:0]  iss_s0_src2,
  input  logic [6:0]  iss_s0_dst,
  input  logic        iss_s1_valid,
  input  logic [1:0]  iss_s1_op,
  input  logic [6:0]  iss_s1_src0,
  input  logic [6:0]  iss_s1_src1,
  input  logic [6:0]  iss_s1_src2,
  input  logic [6:0]  iss_s1_dst,
  input  logic        res_w0_valid,
  input  logic [6:0]  res_w0_dst,
  input  logic [81:0] res_w0_data,
  input  logic        res_w1_valid,
  input  logic [6:0]  res_w1_dst,
  input  logic [81:0] res_w1_data,
  input  logic        l2_link_up,
  input  logic        l2_h0_valid,
  input  logic [6:0]  l2_h0_tgt,
  input  logic [81:0] l2_h0_data,
  input  logic        l2_h1_valid,
  input  logic [6:0]  l2_h1_tgt,
  input  logic [81:0] l2_h1_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  input  logic        test_bist_start,
  output logic        iss_stall,
  output logic        opd_s0_valid,
  output logic [1:0]  opd_s0_op,
  output logic [6:0]  opd_s0_pdst,
  output logic [6:0]  opd_s0_pdst2,
  output logic [81:0] opd_s0_src0,
  output logic [81:0] opd_s0_src1,
  output logic [81:0] opd_s0_src2,
  output logic        opd_s1_valid,
  output logic [1:0]  opd_s1_op,
  output logic [6:0]  opd_s1_pdst,
  output logic [6:0]  opd_s1_pdst2,
  output logic [81:0] opd_s1_src0,
  output logic [81:0] opd_s1_src1,
  output logic [81:0] opd_s1_src2,
  output logic        l2_credit,
  output logic        l2_ready,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [16:0] scan_out,
  output logic        test_bist_done,
  output logic        test_bist_fail
);

  localparam int HALVES = 2 * LRB_DEPTH;

  // Resets
  logic rst;
  logic prst;

  vireo_fprf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  vireo_fprf_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (prst)
  );

  // The chains are stitched after placement
  assign scan_out = '0;

  // APB registers
  logic [5:0] cg_override_apb;
  logic bist_request;
  logic bist_done_level;
  logic bist_fail;
  logic bist_refused;
  logic bist_aborted_level;
  logic [11:0] bist_fail_bits;
  logic dropped_transfer;
  logic load_lost;

  vireo_fprf_apb #(
    .LRB_DEPTH (LRB_DEPTH)
  ) u_apb (
    .pclk               (pclk),
    .prst               (prst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cg_override        (cg_override_apb),
    .bist_request       (bist_request),
    .bist_done_level    (bist_done_level),
    .bist_fail          (bist_fail),
    .bist_refused       (bist_refused),
    .bist_aborted_level (bist_aborted_level),
    .bist_fail_bits     (bist_fail_bits),
    .core_in_reset      (rst),
    .dropped_transfer   (dropped_transfer),
    .load_lost          (load_lost)
  );

  // Override bits into clk
  logic [5:0] cg_override;

  vireo_fprf_sync #(
    .WIDTH (6)
  ) u_override_sync (
    .clk (clk),
    .rst (rst),
    .d   (cg_override_apb),
    .q   (cg_override)
  );

  // Port groups
  logic [1:0] iss_valid;
  logic [1:0][1:0] iss_op;
  logic [1:0][2:0][6:0] iss_source;
  logic [1:0][6:0] iss_dst;
  logic [1:0] res_valid;
  logic [1:0][6:0] res_dst;
  logic [1:0][81:0] res_data;
  logic [1:0] l2_valid;
  logic [1:0][6:0] l2_target;
  logic [1:0][81:0] l2_data;

  assign iss_valid = {iss_s1_valid, iss_s0_valid};
  assign iss_op = {iss_s1_op, iss_s0_op};
  assign iss_source = {iss_s1_src2, iss_s1_src1, iss_s1_src0, iss_s0_src2, iss_s0_src1, iss_s0_src0};
  assign iss_dst = {iss_s1_dst, iss_s0_dst};
  assign res_valid = {res_w1_valid, res_w0_valid};
  assign res_dst = {res_w1_dst, res_w0_dst};
  assign res_data = {res_w1_data, res_w0_data};
  assign l2_valid = {l2_h1_valid, l2_h0_valid};
  assign l2_target = {l2_h1_tgt, l2_h0_tgt};
  assign l2_data = {l2_h1_data, l2_h0_data};

  // Core state shared by the units
  logic hold_issue;
  logic run;
  logic blocked;
  logic blocked_early;
  logic blocked_link;
  logic skid_full;
  logic [1:0] r_valid;
  logic [1:0][1:0] r_op;
  logic [1:0][2:0][6:0] r_source;
  logic [1:0][6:0] r_target;
  logic stages_busy;
  logic pending_any;
  logic table_held;
  logic link_ready;
  logic accept_ready;
  logic accept;
  logic lrb_any;
  logic [1:0] result_valid;
  logic [1:0][6:0] result_dst;
  logic [1:0][81:0] hold_data;
  logic [1:0] drain_valid;
  logic [1:0][6:0] drain_target;
  logic [1:0][81:0] drain_data;
  logic [1:0] port_valid;
  logic [1:0][6:0] port_address;
  logic [1:0][81:0] port_data;
  logic [1:0][127:2] write_select;
  logic [HALVES-1:0] half_live;
  logic [HALVES-1:0][6:0] half_target;
  logic [HALVES-1:0][81:0] half_data;
  logic [LRB_DEPTH-1:0] freed;
  logic [LRB_DEPTH-1:0] occupied_settled;
  logic [5:0][6:0] read_address;
  logic [5:0][1:0] read_enable;
  logic [5:0][6:0] m_address;
  logic [5:0] bank;
  logic [5:0][17:0] sign_exponent;
  logic [11:0][63:0] rdata;
  logic [5:0][63:0] rdata_bank0;
  logic [5:0][63:0] rdata_bank1;

  // Coarse clock gates
  logic exponent_enable;
  logic lrb_enable;
  logic pipe_enable;
  logic write_path_enable;
  logic table_enable;
  logic exponent_clk;
  logic lrb_clk;
  logic pipe_clk;
  logic write_path_clk;
  logic table_clk;
  logic write_pending;
  logic exponent_held;

  // No pin enters a coarse enable. The LRB stays on while a transfer could be accepted, and the issue and result
  // capture gates hang from clk itself, because they take the valid pins in the same cycle.
  assign write_pending = (|result_valid) | lrb_any;
  assign exponent_enable = rst | cg_override[0] | write_pending | exponent_held;
  assign lrb_enable = rst | cg_override[1] | lrb_any | accept_ready;
  assign pipe_enable = rst | cg_override[2] | (|r_valid) | skid_full | stages_busy;
  assign write_path_enable = rst | cg_override[3] | (|result_valid);
  assign table_enable = rst | cg_override[4] | write_pending | table_held | (|r_valid);

  vireo_fprf_cg u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_enable),
    .test_enable (scan_en),
    .gclk        (exponent_clk)
  );

  vireo_fprf_cg u_lrb_gate (
    .clk         (clk),
    .enable      (lrb_enable),
    .test_enable (scan_en),
    .gclk        (lrb_clk)
  );

  vireo_fprf_cg u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  vireo_fprf_cg u_write_path_gate (
    .clk         (clk),
    .enable      (write_path_enable),
    .test_enable (scan_en),
    .gclk        (write_path_clk)
  );

  vireo_fprf_cg u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // Issue and read stage
  vireo_fprf_issue u_issue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold_issue    (hold_issue),
    .blocked       (blocked),
    .blocked_early (blocked_early),
    .blocked_link  (blocked_link),
    .iss_rrb       (iss_rrb),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_source    (iss_source),
    .iss_dst       (iss_dst),
    .iss_stall     (iss_stall),
    .skid_full     (skid_full),
    .r_valid       (r_valid),
    .r_op          (r_op),
    .r_source      (r_source),
    .r_target      (r_target)
  );

  vireo_fprf_pending u_pending (
    .clk           (table_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .r_valid       (r_valid),
    .r_op          (r_op),
    .r_source      (r_source),
    .r_target      (r_target),
    .link_ready    (link_ready),
    .accept_ready  (accept_ready),
    .l2_link_up    (l2_link_up),
    .l2_valid      (l2_valid),
    .l2_target     (l2_target),
    .blocked       (blocked),
    .blocked_early (blocked_early),
    .blocked_link  (blocked_link),
    .pending_any   (pending_any),
    .table_held    (table_held),
    .load_lost     (load_lost)
  );

  vireo_fprf_bank_select u_bank_select (
    .clk            (table_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_possible (write_pending),
    .write_select   (write_select),
    .read_address   (read_address),
    .bank           (bank)
  );

  vireo_fprf_exponent u_exponent (
    .clk           (exponent_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (port_valid),
    .write_address (port_address),
    .write_value   ({port_data[1][81:64], port_data[0][81:64]}),
    .read_address  (m_address),
    .read_value    (sign_exponent),
    .write_held    (exponent_held)
  );

  // Operand path
  for (genvar k = 0; k < 6; k++) begin : g_copy_data
    assign rdata_bank0[k] = rdata[k];
    assign rdata_bank1[k] = rdata[6+k];
  end

  vireo_fprf_read #(
    .LRB_DEPTH (LRB_DEPTH)
  ) u_read (
    .clk           (pipe_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .r_valid       (r_valid),
    .r_op          (r_op),
    .r_source      (r_source),
    .r_target      (r_target),
    .blocked       (blocked),
    .bank          (bank),
    .sign_exponent (sign_exponent),
    .half_live     (half_live),
    .half_target   (half_target),
    .half_data     (half_data),
    .result_valid  (result_valid),
    .result_dst    (result_dst),
    .hold_data     (hold_data),
    .rdata_bank0   (rdata_bank0),
    .rdata_bank1   (rdata_bank1),
    .read_address  (read_address),
    .read_enable   (read_enable),
    .m_address     (m_address),
    .stages_busy   (stages_busy),
    .opd_valid     ({opd_s1_valid, opd_s0_valid}),
    .opd_op        ({opd_s1_op, opd_s0_op}),
    .opd_pdst      ({opd_s1_pdst, opd_s0_pdst}),
    .opd_pdst2     ({opd_s1_pdst2, opd_s0_pdst2}),
    .opd_source    ({opd_s1_src2, opd_s1_src1, opd_s1_src0, opd_s0_src2, opd_s0_src1, opd_s0_src0})
  );

  // Load return
  // Results are taken only outside reset and BIST runs
  logic capture;

  assign capture = !rst & !run;

  vireo_fprf_link #(
    .LRB_DEPTH (LRB_DEPTH)
  ) u_link (
    .clk              (clk),
    .rst              (rst),
    .run              (run),
    .l2_link_up       (l2_link_up),
    .l2_valid         (l2_valid),
    .res_valid        (res_valid),
    .freed            (freed),
    .occupied_settled (occupied_settled),
    .l2_ready         (l2_ready),
    .l2_credit        (l2_credit),
    .link_ready       (link_ready),
    .accept_ready     (accept_ready),
    .accept           (accept),
    .dropped_transfer (dropped_transfer)
  );

  vireo_fprf_lrb #(
    .LRB_DEPTH (LRB_DEPTH)
  ) u_lrb (
    .clk              (lrb_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run),
    .accept_ready     (accept_ready),
    .accept           (accept),
    .l2_valid         (l2_valid),
    .l2_target        (l2_target),
    .l2_data          (l2_data),
    .capture          (capture),
    .res_valid        (res_valid),
    .res_dst          (res_dst),
    .result_valid     (result_valid),
    .drain_valid      (drain_valid),
    .drain_target     (drain_target),
    .drain_data       (drain_data),
    .half_live        (half_live),
    .half_target      (half_target),
    .half_data        (half_data),
    .freed            (freed),
    .occupied_settled (occupied_settled),
    .lrb_any          (lrb_any)
  );

  // Write ports
  vireo_fprf_write u_write (
    .clk          (clk),
    .path_clk     (write_path_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .run          (run),
    .res_valid    (res_valid),
    .res_dst      (res_dst),
    .res_data     (res_data),
    .drain_valid  (drain_valid),
    .drain_target (drain_target),
    .drain_data   (drain_data),
    .result_valid (result_valid),
    .result_dst   (result_dst),
    .hold_data    (hold_data),
    .port_valid   (port_valid),
    .port_address (port_address),
    .port_data    (port_data),
    .write_select (write_select)
  );

  // Memory BIST
  logic drained;
  logic bist_ren;
  logic [6:0] bist_raddr;
  logic [1:0] bist_wen;
  logic [1:0][6:0] bist_waddr;
  logic [1:0][63:0] bist_wdata;

  assign drained = !((|r_valid) | skid_full | stages_busy | (|result_valid));

  vireo_fprf_bist u_bist (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cg_override_bist (cg_override[5]),
    .bist_request     (bist_request),
    .test_mode        (test_mode),
    .test_bist_start  (test_bist_start),
    .drained          (drained),
    .pending_any      (pending_any),
    .lrb_any          (lrb_any),
    .rdata            (rdata),
    .hold_issue       (hold_issue),
    .run              (run),
    .ren              (bist_ren),
    .raddr            (bist_raddr),
    .wen              (bist_wen),
    .waddr            (bist_waddr),
    .wdata            (bist_wdata),
    .done_level       (bist_done_level),
    .fail             (bist_fail),
    .refused          (bist_refused),
    .aborted_level    (bist_aborted_level),
    .fail_bits        (bist_fail_bits),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail)
  );

  // Macro pins, index 6 x bank + copy
  logic [11:0] macro_ren;
  logic [11:0][6:0] macro_raddr;
  logic [11:0] macro_wen;
  logic [11:0][6:0] macro_waddr;
  logic [11:0][63:0] macro_wdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 6; k++) begin : g_copy
      assign macro_ren[6*b+k] = run ? bist_ren : read_enable[k][b];
      assign macro_raddr[6*b+k] = run ? bist_raddr : read_address[k];
      assign macro_wen[6*b+k] = run ? bist_wen[b] : port_valid[b];
      assign macro_waddr[6*b+k] = run ? bist_waddr[b] : port_address[b];
      assign macro_wdata[6*b+k] = run ? bist_wdata[b] : port_data[b][63:0];
    end
  end

  // Significand macros
  fakeregfile_128x64 u_rf_b0_c0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[0]),
    .wen_in    (macro_wen[0]),
    .raddr_in  (macro_raddr[0]),
    .waddr_in  (macro_waddr[0]),
    .wdata_in  (macro_wdata[0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[0])
  );

  fakeregfile_128x64 u_rf_b0_c1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[1]),
    .wen_in    (macro_wen[1]),
    .raddr_in  (macro_raddr[1]),
    .waddr_in  (macro_waddr[1]),
    .wdata_in  (macro_wdata[1]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[1])
  );

  fakeregfile_128x64 u_rf_b0_c2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[2]),
    .wen_in    (macro_wen[2]),
    .raddr_in  (macro_raddr[2]),
    .waddr_in  (macro_waddr[2]),
    .wdata_in  (macro_wdata[2]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[2])
  );

  fakeregfile_128x64 u_rf_b0_c3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[3]),
    .wen_in    (macro_wen[3]),
    .raddr_in  (macro_raddr[3]),
    .waddr_in  (macro_waddr[3]),
    .wdata_in  (macro_wdata[3]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[3])
  );

  fakeregfile_128x64 u_rf_b0_c4 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[4]),
    .wen_in    (macro_wen[4]),
    .raddr_in  (macro_raddr[4]),
    .waddr_in  (macro_waddr[4]),
    .wdata_in  (macro_wdata[4]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[4])
  );

  fakeregfile_128x64 u_rf_b0_c5 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[5]),
    .wen_in    (macro_wen[5]),
    .raddr_in  (macro_raddr[5]),
    .waddr_in  (macro_waddr[5]),
    .wdata_in  (macro_wdata[5]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[5])
  );

  fakeregfile_128x64 u_rf_b1_c0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[6]),
    .wen_in    (macro_wen[6]),
    .raddr_in  (macro_raddr[6]),
    .waddr_in  (macro_waddr[6]),
    .wdata_in  (macro_wdata[6]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[6])
  );

  fakeregfile_128x64 u_rf_b1_c1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[7]),
    .wen_in    (macro_wen[7]),
    .raddr_in  (macro_raddr[7]),
    .waddr_in  (macro_waddr[7]),
    .wdata_in  (macro_wdata[7]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[7])
  );

  fakeregfile_128x64 u_rf_b1_c2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[8]),
    .wen_in    (macro_wen[8]),
    .raddr_in  (macro_raddr[8]),
    .waddr_in  (macro_waddr[8]),
    .wdata_in  (macro_wdata[8]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[8])
  );

  fakeregfile_128x64 u_rf_b1_c3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[9]),
    .wen_in    (macro_wen[9]),
    .raddr_in  (macro_raddr[9]),
    .waddr_in  (macro_waddr[9]),
    .wdata_in  (macro_wdata[9]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[9])
  );

  fakeregfile_128x64 u_rf_b1_c4 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[10]),
    .wen_in    (macro_wen[10]),
    .raddr_in  (macro_raddr[10]),
    .waddr_in  (macro_waddr[10]),
    .wdata_in  (macro_wdata[10]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[10])
  );

  fakeregfile_128x64 u_rf_b1_c5 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren[11]),
    .wen_in    (macro_wen[11]),
    .raddr_in  (macro_raddr[11]),
    .waddr_in  (macro_waddr[11]),
    .wdata_in  (macro_wdata[11]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[11])
  );

endmodule
