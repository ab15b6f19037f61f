// One read port of the operand path.
// In the read stage the port enables only the copy of the bank that holds its register, and resolves the bypass
// into one-hot selects: f0 or f1, then the result written at the end of this cycle (slot 1 over slot 0), then a
// live LRB half, then the array. In the next stage those selects pick the value, with the macro data last because
// it arrives latest, and the operand register takes it. The sign and exponent are read in that next stage too,
// which keeps their read muxes off the renamed address in the read stage.
module vireo_fprf_read_port #(
  parameter int LRB_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          read,
  input  logic [6:0]                    address,
  input  logic                          bank,
  input  logic [2*LRB_DEPTH-1:0]        half_live,
  input  logic [2*LRB_DEPTH-1:0][6:0]   half_target,
  input  logic [2*LRB_DEPTH-1:0][81:0]  half_data,
  input  logic [1:0]                    result_valid,
  input  logic [1:0][6:0]               result_dst,
  input  logic [1:0][81:0]              hold_data,
  input  logic                          m_read,
  input  logic [17:0]                   sign_exponent,
  input  logic [63:0]                   rdata_bank0,
  input  logic [63:0]                   rdata_bank1,
  output logic [1:0]                    read_enable,
  output logic [6:0]                    m_address,
  output logic [81:0]                   operand
);

  localparam int HALVES = 2 * LRB_DEPTH;

  // Read stage compares
  logic constant;
  logic [1:0] result_match;
  logic [HALVES-1:0] half_match;
  logic result_any;

  assign constant = (address[6:1] == 6'd0);
  assign result_match[0] = result_valid[0] & (result_dst[0] == address);
  assign result_match[1] = result_valid[1] & (result_dst[1] == address);
  assign result_any = |result_match;

  for (genvar k = 0; k < HALVES; k++) begin : g_half
    assign half_match[k] = half_live[k] & (half_target[k] == address);
  end

  // Macro enables of this port's two copies
  assign read_enable[0] = read & !constant & !bank;
  assign read_enable[1] = read & !constant & bank;

  // Bypass selects
  logic select_one;
  logic [1:0] select_result;
  logic [HALVES-1:0] select_half;
  logic select_array;
  logic [1:0] select_bank;

  assign select_one = constant & address[0];
  assign select_result[1] = !constant & result_match[1];
  assign select_result[0] = !constant & !result_match[1] & result_match[0];
  assign select_half = {HALVES{!constant & !result_any}} & half_match;
  assign select_array = !constant & !result_any & !(|half_match);
  assign select_bank[0] = select_array & !bank;
  assign select_bank[1] = select_array & bank;

  // Operand stage registers
  logic m_enable;
  logic m_clk;
  logic m_one;
  logic [1:0] m_result;
  logic [HALVES-1:0] m_half;
  logic m_array;
  logic [1:0] m_bank;

  // The stage loads in every cycle that the port reads, also while the group waits, so the late stall decision
  // stays off this gate. Only the load of the leaving cycle is used.
  assign m_enable = rst | read;

  vireo_fprf_cg u_m_gate (
    .clk         (clk),
    .enable      (m_enable),
    .test_enable (scan_en),
    .gclk        (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_one <= select_one;
    m_result <= select_result;
    m_half <= select_half;
    m_array <= select_array;
    m_bank <= select_bank;
    m_address <= address;
  end

  // Value pick
  // f0 has no select and falls out of the AND-OR as zero. The sign and exponent array is written one edge after
  // the macros, so here it holds every write chosen before the read stage. The writes chosen in the read stage are
  // exactly those that the result and LRB selects cover.
  logic [81:0] one_value;
  logic [81:0] half_value;
  logic [81:0] early_value;
  logic [81:0] array_value;

  assign one_value = {1'b0, 17'h0FFFF, 1'b1, 63'd0};

  always_comb begin
    half_value = '0;
    for (int k = 0; k < HALVES; k++) begin
      half_value = half_value | ({82{m_half[k]}} & half_data[k]);
    end
  end

  assign early_value = ({82{m_one}} & one_value)
                     | ({82{m_result[1]}} & hold_data[1])
                     | ({82{m_result[0]}} & hold_data[0])
                     | half_value;
  assign array_value[81:64] = {18{m_array}} & sign_exponent;
  assign array_value[63:0] = ({64{m_bank[0]}} & rdata_bank0) | ({64{m_bank[1]}} & rdata_bank1);

  // Operand register
  logic o_enable;
  logic o_clk;

  assign o_enable = rst | m_read;

  vireo_fprf_cg u_o_gate (
    .clk         (clk),
    .enable      (o_enable),
    .test_enable (scan_en),
    .gclk        (o_clk)
  );

  always_ff @(posedge o_clk) begin
    operand <= early_value | array_value;
  end

endmodule
