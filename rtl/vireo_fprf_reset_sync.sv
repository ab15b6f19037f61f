// Reset synchronizer, active-high synchronous reset out
module vireo_fprf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic meta;

  // Test mode is not used here. Scan reaches both flops through scan enable, so no bypass is needed.
  always_ff @(posedge clk) begin
    meta <= !rst_n_in;
    rst_out <= meta;
  end

endmodule
