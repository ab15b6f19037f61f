// Macro model with a weak cell that only the final read of a March C- checkerboard pass can see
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

  // Bit 1 of word 127 loses a stored one once 127 reads have followed the last write. Only the read-only
  // element of the checkerboard pass, which reads word 127 last and with that bit set, gets that far.
  localparam logic [6:0] FAULT_ADDRESS = 7'd127;
  localparam logic [63:0] FAULT_MASK = 64'h2;
  localparam int FAULT_READS = 127;

  logic [63:0] memory [128];
  int reads = 0;
  int reads_at_write = 0;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      reads_at_write <= reads;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      reads <= reads + 1;
      if ((raddr_in == FAULT_ADDRESS) && (reads - reads_at_write >= FAULT_READS)) begin
        rdata_out <= memory[raddr_in] & ~FAULT_MASK;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
