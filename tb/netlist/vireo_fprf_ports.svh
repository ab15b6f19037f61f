// Signals for every port of vireo_fprf, connected by name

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
wire         iss_stall;

wire         opd_s0_valid;
wire  [1:0]  opd_s0_op;
wire  [6:0]  opd_s0_pdst;
wire  [6:0]  opd_s0_pdst2;
wire  [81:0] opd_s0_src0;
wire  [81:0] opd_s0_src1;
wire  [81:0] opd_s0_src2;
wire         opd_s1_valid;
wire  [1:0]  opd_s1_op;
wire  [6:0]  opd_s1_pdst;
wire  [6:0]  opd_s1_pdst2;
wire  [81:0] opd_s1_src0;
wire  [81:0] opd_s1_src1;
wire  [81:0] opd_s1_src2;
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
wire         l2_credit;
wire         l2_ready;

logic        pclk;
logic        presetn;
logic        apb_psel;
logic        apb_penable;
logic        apb_pwrite;
logic [11:0] apb_paddr;
logic [31:0] apb_pwdata;
wire  [31:0] apb_prdata;
wire         apb_pready;
wire         apb_pslverr;

logic        test_mode;
logic        scan_en;
logic [16:0] scan_in;
logic        test_bist_start;
wire  [16:0] scan_out;
wire         test_bist_done;
wire         test_bist_fail;

// Functional inputs at rest: no valid anywhere, data and addresses low
task automatic idle_inputs();
  iss_rrb = '0;
  {iss_s0_valid, iss_s0_op, iss_s0_src0, iss_s0_src1, iss_s0_src2, iss_s0_dst} = '0;
  {iss_s1_valid, iss_s1_op, iss_s1_src0, iss_s1_src1, iss_s1_src2, iss_s1_dst} = '0;
  {res_w0_valid, res_w0_dst, res_w0_data} = '0;
  {res_w1_valid, res_w1_dst, res_w1_data} = '0;
  {l2_h0_valid, l2_h0_tgt, l2_h0_data} = '0;
  {l2_h1_valid, l2_h1_tgt, l2_h1_data} = '0;
  {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
  test_bist_start = 1'b0;
endtask
