// Sign and exponent array, one clock gate per register.
// The two write ports are held for one cycle and written one edge after the macros, so that the late drain choice
// reaches no gate enable. A read of a register in the cycle between takes its value from the result or the LRB
// half, since the read stage chose that source while the write was still in the write stage or in the LRB.
module vireo_fprf_exponent (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           write_valid,
  input  logic [1:0][6:0]      write_address,
  input  logic [1:0][17:0]     write_value,
  input  logic [5:0][6:0]      read_address,
  output logic [5:0][17:0]     read_value,
  output logic                 write_held
);

  // Write ports, one edge late
  logic [1:0] held_valid;
  logic [1:0][6:0] held_address;
  logic [1:0][17:0] held_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= write_valid;
    end
    held_address <= write_address;
    held_value <= write_value;
  end

  assign write_held = |held_valid;

  logic [17:0] field_view [128];

  assign field_view[0] = '0;
  assign field_view[1] = '0;

  // Registers f2 to f127
  for (genvar i = 2; i < 128; i++) begin : g_register
    logic [1:0] select;
    logic write_enable;
    logic register_clk;
    logic [17:0] field;

    assign select[0] = held_valid[0] & (held_address[0] == 7'(i));
    assign select[1] = held_valid[1] & (held_address[1] == 7'(i));
    assign write_enable = rst | (|select);

    vireo_fprf_cg u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (register_clk)
    );

    // Write port 1 wins when both ports write one register
    always_ff @(posedge register_clk) begin
      field <= select[1] ? held_value[1] : held_value[0];
    end

    assign field_view[i] = field;
  end

  // Read muxes
  for (genvar p = 0; p < 6; p++) begin : g_read
    assign read_value[p] = field_view[read_address[p]];
  end

endmodule
