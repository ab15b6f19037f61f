// Enable duty of the twelve register-file macros, a second top beside the testbench
`timescale 1ns/1ps

module vireo_fprf_duty_probe;

  // Macro pins, bank-major: index 6*bank + copy
  wire [11:0] read_enable = {
    vireo_fprf_tb.dut.u_rf_b1_c5.ren_in, vireo_fprf_tb.dut.u_rf_b1_c4.ren_in, vireo_fprf_tb.dut.u_rf_b1_c3.ren_in,
    vireo_fprf_tb.dut.u_rf_b1_c2.ren_in, vireo_fprf_tb.dut.u_rf_b1_c1.ren_in, vireo_fprf_tb.dut.u_rf_b1_c0.ren_in,
    vireo_fprf_tb.dut.u_rf_b0_c5.ren_in, vireo_fprf_tb.dut.u_rf_b0_c4.ren_in, vireo_fprf_tb.dut.u_rf_b0_c3.ren_in,
    vireo_fprf_tb.dut.u_rf_b0_c2.ren_in, vireo_fprf_tb.dut.u_rf_b0_c1.ren_in, vireo_fprf_tb.dut.u_rf_b0_c0.ren_in
  };
  wire [11:0] write_enable = {
    vireo_fprf_tb.dut.u_rf_b1_c5.wen_in, vireo_fprf_tb.dut.u_rf_b1_c4.wen_in, vireo_fprf_tb.dut.u_rf_b1_c3.wen_in,
    vireo_fprf_tb.dut.u_rf_b1_c2.wen_in, vireo_fprf_tb.dut.u_rf_b1_c1.wen_in, vireo_fprf_tb.dut.u_rf_b1_c0.wen_in,
    vireo_fprf_tb.dut.u_rf_b0_c5.wen_in, vireo_fprf_tb.dut.u_rf_b0_c4.wen_in, vireo_fprf_tb.dut.u_rf_b0_c3.wen_in,
    vireo_fprf_tb.dut.u_rf_b0_c2.wen_in, vireo_fprf_tb.dut.u_rf_b0_c1.wen_in, vireo_fprf_tb.dut.u_rf_b0_c0.wen_in
  };

  // Window in ns, from the bench's power_from_ns and power_to_ns figures
  real from_ns;
  real to_ns;
  longint edges;
  longint reads [12];
  longint writes [12];
  longint enabled [12];
  longint unknown [12];

  initial begin
    from_ns = -1.0;
    to_ns = -1.0;
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
    edges = 0;
    for (int m = 0; m < 12; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      enabled[m] = 0;
      unknown[m] = 0;
    end
  end

  // Both macro clock pins are clk. The enables are taken at the falling edge, where they are settled, and
  // counted at the next rising edge, so that a netlist's flop updates at that edge cannot race the count.
  logic [11:0] read_settled;
  logic [11:0] write_settled;

  always @(negedge vireo_fprf_tb.clk) begin
    read_settled = read_enable;
    write_settled = write_enable;
  end

  always @(posedge vireo_fprf_tb.clk) begin
    if (from_ns >= 0.0 && $realtime >= from_ns && $realtime < to_ns) begin
      edges++;
      for (int m = 0; m < 12; m++) begin
        if ($isunknown(read_settled[m]) || $isunknown(write_settled[m])) unknown[m]++;
        if (read_settled[m] === 1'b1) reads[m]++;
        if (write_settled[m] === 1'b1) writes[m]++;
        if (read_settled[m] === 1'b1 || write_settled[m] === 1'b1) enabled[m]++;
      end
    end
  end

  final begin
    $display("DUTY window %0.3f %0.3f edges %0d", from_ns, to_ns, edges);
    for (int m = 0; m < 12; m++) begin
      $display("DUTY u_rf_b%0d_c%0d read %0d write %0d enabled %0d unknown %0d", m / 6, m % 6, reads[m], writes[m],
               enabled[m], unknown[m]);
    end
  end

endmodule
