// APB register block in the pclk domain.
// Transfers complete without wait states once the domain is out of reset, and an unmapped address answers with
// pslverr. Core status levels cross through two-flop synchronizers. The BIST result bits, which the core holds
// steady before it raises done, are sampled on the rising edge of the synchronized done.
module vireo_fprf_apb #(
  parameter int LRB_DEPTH = 8
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [5:0]  cg_override,
  output logic        bist_request,
  input  logic        bist_done_level,
  input  logic        bist_fail,
  input  logic        bist_refused,
  input  logic        bist_aborted_level,
  input  logic [11:0] bist_fail_bits,
  input  logic        core_in_reset,
  input  logic        dropped_transfer,
  input  logic        load_lost
);

  localparam logic [31:0] ID_WORD = {16'h0F52, 8'h01, 8'(LRB_DEPTH)};

  // Address decode
  logic in_block;
  logic [4:0] select;
  logic mapped;

  assign in_block = (apb_paddr[11:5] == '0);
  assign select[0] = in_block & (apb_paddr[4:2] == 3'd0);
  assign select[1] = in_block & (apb_paddr[4:2] == 3'd1);
  assign select[2] = in_block & (apb_paddr[4:2] == 3'd2);
  assign select[3] = in_block & (apb_paddr[4:2] == 3'd3);
  assign select[4] = in_block & (apb_paddr[4:2] == 3'd4);
  assign mapped = |select;

  // Transfer phases
  logic transfer_open;
  logic write;

  assign apb_pready = !prst;
  assign transfer_open = apb_psel & !(apb_penable & apb_pready);
  assign write = apb_psel & apb_penable & apb_pwrite;

  // Status synchronizers
  logic done_sync;
  logic aborted_sync;
  logic core_running_sync;
  logic dropped_sync;
  logic load_lost_sync;

  // The core reset level is synchronized inverted, so it reads as in reset until the synchronizer has filled.
  vireo_fprf_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (pclk),
    .rst (prst),
    .d   ({load_lost, dropped_transfer, !core_in_reset, bist_aborted_level, bist_done_level}),
    .q   ({load_lost_sync, dropped_sync, core_running_sync, aborted_sync, done_sync})
  );

  // BIST handshake and status
  logic done_prev;
  logic aborted_prev;
  logic done_rise;
  logic aborted_rise;
  logic request_rise;
  logic done_status;
  logic fail_status;
  logic refused_status;
  logic aborted_status;
  logic [11:0] fail_bits_status;

  assign done_rise = done_sync & !done_prev;
  assign aborted_rise = aborted_sync & !aborted_prev;
  assign request_rise = write & select[2] & apb_pwdata[0] & !bist_request;

  always_ff @(posedge pclk) begin
    if (prst) begin
      cg_override <= '0;
      bist_request <= 1'b0;
      done_prev <= 1'b0;
      aborted_prev <= 1'b0;
      done_status <= 1'b0;
      fail_status <= 1'b0;
      refused_status <= 1'b0;
      aborted_status <= 1'b0;
      fail_bits_status <= '0;
    end else begin
      done_prev <= done_sync;
      aborted_prev <= aborted_sync;

      if (write & select[1]) begin
        cg_override <= apb_pwdata[5:0];
      end
      if (write & select[2]) begin
        bist_request <= apb_pwdata[0];
      end

      if (request_rise) begin
        done_status <= 1'b0;
        fail_status <= 1'b0;
        refused_status <= 1'b0;
        aborted_status <= 1'b0;
        fail_bits_status <= '0;
      end else begin
        if (done_rise) begin
          done_status <= 1'b1;
          fail_status <= bist_fail;
          refused_status <= bist_refused;
          fail_bits_status <= bist_fail_bits;
        end
        if (aborted_rise) begin
          done_status <= 1'b1;
          aborted_status <= 1'b1;
        end
      end
    end
  end

  // Read select and error, registered in the setup phase
  logic [4:0] read_select;
  logic error;

  always_ff @(posedge pclk) begin
    read_select <= (transfer_open & !apb_pwrite) ? select : '0;
    error <= transfer_open & !mapped;
  end

  // Read data
  logic [31:0] status_word;

  assign status_word = {21'd0, load_lost_sync, dropped_sync, !core_running_sync, 3'd0,
                        aborted_status, refused_status, fail_status, done_status, bist_request & !done_status};

  assign apb_prdata = ({32{read_select[0]}} & ID_WORD)
                    | ({32{read_select[1]}} & {26'd0, cg_override})
                    | ({32{read_select[2]}} & {31'd0, bist_request})
                    | ({32{read_select[3]}} & status_word)
                    | ({32{read_select[4]}} & {20'd0, fail_bits_status});
  assign apb_pslverr = error;

endmodule
