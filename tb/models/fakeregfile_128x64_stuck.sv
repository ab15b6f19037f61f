// Macro model with bit 13 of word 37 stuck at one, for the BIST fail check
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

  localparam logic [6:0] FAULT_ADDRESS = 7'd37;
  localparam logic [63:0] FAULT_MASK = 64'h1 << 13;

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == FAULT_ADDRESS) ? (memory[raddr_in] | FAULT_MASK) : memory[raddr_in];
    end
  end

endmodule
