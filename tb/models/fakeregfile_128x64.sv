// Simulation model of the fakeregfile_128x64 register-file macro

// Read enables of the twelve instances, by bank and copy
package fakeregfile_128x64_reads;
  bit reading [2][6];
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read at the edge of a write to the same word returns the old word, and the output holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Bank and copy from the instance name u_rf_b{bank}_c{copy}
  string path;
  string name;
  int bank = -1;
  int copy = -1;

  initial begin
    path = $sformatf("%m");
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 6; k++) begin
        name = $sformatf("u_rf_b%0d_c%0d", b, k);
        if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
          bank = b;
          copy = k;
        end
      end
    end
    if (bank < 0) $error("macro %s is not one of u_rf_b{0,1}_c{0..5}, so its reads cannot be checked", path);
  end

  // One copy per port
  // A read port enables only the copy of the bank that holds its register, and only the BIST reads all twelve
  // macros at once. The enables are taken at the falling edge, where a netlist has settled them, and compared at
  // the rising edge that reads with them.
  always @(negedge rclk) begin
    if (bank >= 0) fakeregfile_128x64_reads::reading[bank][copy] = (ren_in === 1'b1);
  end

  always @(posedge rclk) begin
    if (bank == 0 && fakeregfile_128x64_reads::reading[0][copy] && fakeregfile_128x64_reads::reading[1][copy]) begin
      for (int m = 0; m < 12; m++) begin
        if (!fakeregfile_128x64_reads::reading[m / 6][m % 6]) begin
          $error("both banks of copy %0d read in one cycle outside a BIST run", copy);
          break;
        end
      end
    end
  end

endmodule
