// Read path of both slots.
// Port 3s+i reads source i of slot s. A group that leaves the read stage passes its operation and renamed targets
// through the operand stage beside its six ports, and every output of the operand register holds its value while
// its slot is not valid.
module vireo_fprf_read #(
  parameter int LRB_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    r_valid,
  input  logic [1:0][1:0]               r_op,
  input  logic [1:0][2:0][6:0]          r_source,
  input  logic [1:0][6:0]               r_target,
  input  logic                          blocked,
  input  logic [5:0]                    bank,
  input  logic [2*LRB_DEPTH-1:0]        half_live,
  input  logic [2*LRB_DEPTH-1:0][6:0]   half_target,
  input  logic [2*LRB_DEPTH-1:0][81:0]  half_data,
  input  logic [1:0]                    result_valid,
  input  logic [1:0][6:0]               result_dst,
  input  logic [1:0][81:0]              hold_data,
  input  logic [5:0][17:0]              sign_exponent,
  input  logic [5:0][63:0]              rdata_bank0,
  input  logic [5:0][63:0]              rdata_bank1,
  output logic [5:0][6:0]               read_address,
  output logic [5:0][1:0]               read_enable,
  output logic [5:0][6:0]               m_address,
  output logic                          stages_busy,
  output logic [1:0]                    opd_valid,
  output logic [1:0][1:0]               opd_op,
  output logic [1:0][6:0]               opd_pdst,
  output logic [1:0][6:0]               opd_pdst2,
  output logic [1:0][2:0][81:0]         opd_source
);

  localparam logic [1:0] FMA = 2'b00;

  logic leave;
  logic [5:0] read;

  assign leave = !blocked;

  // Sources each operation reads
  for (genvar s = 0; s < 2; s++) begin : g_sources
    assign read[3*s] = r_valid[s] & !r_op[s][1];
    assign read[3*s+1] = r_valid[s] & (r_op[s] == FMA);
    assign read[3*s+2] = r_valid[s] & (r_op[s] == FMA);
    assign read_address[3*s] = r_source[s][0];
    assign read_address[3*s+1] = r_source[s][1];
    assign read_address[3*s+2] = r_source[s][2];
  end

  // Stage valids
  logic valid_enable;
  logic valid_clk;
  logic [1:0] m_valid;
  logic [5:0] m_read;

  assign stages_busy = |{m_valid, opd_valid};
  assign valid_enable = rst | (|r_valid) | stages_busy;

  vireo_fprf_cg u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      m_valid <= '0;
      m_read <= '0;
      opd_valid <= '0;
    end else begin
      m_valid <= r_valid & {2{leave}};
      m_read <= read & {6{leave}};
      opd_valid <= m_valid;
    end
  end

  // Operation and targets of each slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic m_enable;
    logic m_clk;
    logic o_enable;
    logic o_clk;
    logic [1:0] m_op;
    logic [6:0] m_pdst;
    logic [6:0] m_pdst2;
    logic [1:0] o_op;
    logic [6:0] o_pdst;
    logic [6:0] o_pdst2;

    assign m_enable = rst | r_valid[s];
    assign o_enable = rst | m_valid[s];

    vireo_fprf_cg u_m_gate (
      .clk         (clk),
      .enable      (m_enable),
      .test_enable (scan_en),
      .gclk        (m_clk)
    );

    vireo_fprf_cg u_o_gate (
      .clk         (clk),
      .enable      (o_enable),
      .test_enable (scan_en),
      .gclk        (o_clk)
    );

    always_ff @(posedge m_clk) begin
      m_op <= r_op[s];
      m_pdst <= r_target[s];
      m_pdst2 <= r_source[s][0];
    end

    always_ff @(posedge o_clk) begin
      o_op <= m_op;
      o_pdst <= m_pdst;
      o_pdst2 <= m_pdst2;
    end

    assign opd_op[s] = o_op;
    assign opd_pdst[s] = o_pdst;
    assign opd_pdst2[s] = o_pdst2;
  end

  // Six read ports
  for (genvar p = 0; p < 6; p++) begin : g_port
    vireo_fprf_read_port #(
      .LRB_DEPTH (LRB_DEPTH)
    ) u_port (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .read          (read[p]),
      .address       (read_address[p]),
      .bank          (bank[p]),
      .half_live     (half_live),
      .half_target   (half_target),
      .half_data     (half_data),
      .result_valid  (result_valid),
      .result_dst    (result_dst),
      .hold_data     (hold_data),
      .m_read        (m_read[p]),
      .sign_exponent (sign_exponent[p]),
      .rdata_bank0   (rdata_bank0[p]),
      .rdata_bank1   (rdata_bank1[p]),
      .read_enable   (read_enable[p]),
      .m_address     (m_address[p]),
      .operand       (opd_source[p/3][p%3])
    );
  end

endmodule
