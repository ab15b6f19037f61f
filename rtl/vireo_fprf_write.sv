// Write ports.
// Results are captured at the end of their cycle and written in the next one, port w from result slot w. A port
// with no result writes the LRB half that the buffer chose for it. The hold register keeps each result for one more
// cycle, for the read that met its write at the same edge.
module vireo_fprf_write (
  input  logic                 clk,
  input  logic                 path_clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 run,
  input  logic [1:0]           res_valid,
  input  logic [1:0][6:0]      res_dst,
  input  logic [1:0][81:0]     res_data,
  input  logic [1:0]           drain_valid,
  input  logic [1:0][6:0]      drain_target,
  input  logic [1:0][81:0]     drain_data,
  output logic [1:0]           result_valid,
  output logic [1:0][6:0]      result_dst,
  output logic [1:0][81:0]     hold_data,
  output logic [1:0]           port_valid,
  output logic [1:0][6:0]      port_address,
  output logic [1:0][81:0]     port_data,
  output logic [1:0][127:2]    write_select
);

  for (genvar w = 0; w < 2; w++) begin : g_port
    // Result capture
    // The gate takes the raw result valid. It hangs from clk, not from the coarse gate, so that the pin enters
    // no other enable.
    logic capture_enable;
    logic capture_clk;
    logic valid;
    logic [6:0] dst;
    logic [81:0] data;

    assign capture_enable = rst | res_valid[w] | valid;

    vireo_fprf_cg u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    // Results presented during reset or a BIST run are dropped
    always_ff @(posedge capture_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= res_valid[w] & !run;
      end
      dst <= res_dst[w];
      data <= res_data[w];
    end

    // Hold register
    logic hold_enable;
    logic hold_clk;
    logic [81:0] hold;

    assign hold_enable = rst | valid;

    vireo_fprf_cg u_hold_gate (
      .clk         (path_clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= data;
    end

    assign result_valid[w] = valid;
    assign result_dst[w] = dst;
    assign hold_data[w] = hold;

    // Port mux and decode
    assign port_valid[w] = valid | drain_valid[w];
    assign port_address[w] = valid ? dst : drain_target[w];
    assign port_data[w] = valid ? data : drain_data[w];

    // Bank-select decode
    // A drain only takes a port that has no result, so the two decodes never meet.
    for (genvar i = 2; i < 128; i++) begin : g_decode
      assign write_select[w][i] = (valid & (dst == 7'(i))) | (drain_valid[w] & (drain_target[w] == 7'(i)));
    end
  end

endmodule
