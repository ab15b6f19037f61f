// Bank-select table: the write bank of each register's latest significand
module vireo_fprf_bank_select (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write_possible,
  input  logic [1:0][127:2]    write_select,
  input  logic [5:0][6:0]      read_address,
  output logic [5:0]           bank
);

  logic table_enable;
  logic table_clk;
  logic [127:2] bank_table;
  logic [127:0] bank_view;

  // The gate opens whenever a write could come, which keeps the late drain choice off it
  assign table_enable = rst | write_possible;

  vireo_fprf_cg u_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  // Write port 1 wins when both ports write one register
  always_ff @(posedge table_clk) begin
    bank_table <= write_select[1] | (bank_table & ~write_select[0]);
  end

  // Lookups, f0 and f1 never read the macros
  assign bank_view = {bank_table, 2'b00};

  for (genvar p = 0; p < 6; p++) begin : g_lookup
    assign bank[p] = bank_view[read_address[p]];
  end

endmodule
