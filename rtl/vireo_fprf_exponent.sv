// Sign and exponent array, one clock gate per register
module vireo_fprf_exponent (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0][127:2]    write_select,
  input  logic [1:0][17:0]     write_value,
  input  logic [5:0][6:0]      read_address,
  output logic [5:0][17:0]     read_value
);

  logic [17:0] field_view [128];

  assign field_view[0] = '0;
  assign field_view[1] = '0;

  // Registers f2 to f127
  for (genvar i = 2; i < 128; i++) begin : g_register
    logic write_enable;
    logic register_clk;
    logic [17:0] field;

    assign write_enable = rst | write_select[0][i] | write_select[1][i];

    vireo_fprf_cg u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (register_clk)
    );

    // Write port 1 wins when both ports write one register
    always_ff @(posedge register_clk) begin
      field <= write_select[1][i] ? write_value[1] : write_value[0];
    end

    assign field_view[i] = field;
  end

  // Read muxes
  for (genvar p = 0; p < 6; p++) begin : g_read
    assign read_value[p] = field_view[read_address[p]];
  end

endmodule
