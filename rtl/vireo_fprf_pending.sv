// Pending table.
// A bit per register marks a load that has left the read stage and whose value has not arrived yet. The group in
// the read stage is blocked while a register that it reads or targets is pending, or while it holds a load and the
// link is not up. While l2_link_up is low every bit clears, and load_lost records that a pending load was lost.
module vireo_fprf_pending (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           r_valid,
  input  logic [1:0][1:0]      r_op,
  input  logic [1:0][2:0][6:0] r_source,
  input  logic [1:0][6:0]      r_target,
  input  logic                 link_ready,
  input  logic                 accept_ready,
  input  logic                 l2_link_up,
  input  logic [1:0]           l2_valid,
  input  logic [1:0][6:0]      l2_target,
  output logic                 blocked,
  output logic                 pending_any,
  output logic                 load_lost
);

  localparam logic [1:0] FMA = 2'b00;
  localparam logic [1:0] STORE = 2'b01;
  localparam logic [1:0] LOAD = 2'b10;

  // f0 and f1 are never pending
  logic [127:2] pending;
  logic [127:0] pending_view;

  assign pending_view = {pending, 2'b00};
  assign pending_any = |pending;

  // Lookups
  logic [1:0] waits;
  logic [1:0] load;
  logic has_load;

  for (genvar s = 0; s < 2; s++) begin : g_lookup
    logic source0_hit;
    logic sources12_hit;
    logic target_hit;

    assign source0_hit = (r_op[s] != LOAD) & pending_view[r_source[s][0]];
    assign sources12_hit = (r_op[s] == FMA) & (pending_view[r_source[s][1]] | pending_view[r_source[s][2]]);
    assign target_hit = (r_op[s] != STORE) & pending_view[r_target[s]];
    assign waits[s] = r_valid[s] & (source0_hit | sources12_hit | target_hit);
    assign load[s] = r_valid[s] & r_op[s][1];
  end

  assign has_load = |load;
  assign blocked = (|waits) | (has_load & !(link_ready & l2_link_up));

  // Set by a leaving load, cleared by an accepted half
  // Both only count while l2_link_up is high, which the table applies last, so the pin stays off the decode.
  logic leave;
  logic [127:2] set;
  logic [127:2] clear;

  assign leave = !(|waits) & !(has_load & !link_ready);

  for (genvar i = 2; i < 128; i++) begin : g_update
    logic [1:0] slot_set;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign slot_set[s] = load[s] & ((r_target[s] == 7'(i)) | (r_op[s][0] & (r_source[s][0] == 7'(i))));
    end

    assign set[i] = leave & (|slot_set);
    assign clear[i] = accept_ready & ((l2_valid[0] & (l2_target[0] == 7'(i)))
                                    | (l2_valid[1] & (l2_target[1] == 7'(i))));
  end

  // Table
  logic table_enable;
  logic table_clk;

  assign table_enable = rst | pending_any | has_load;

  vireo_fprf_cg u_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      pending <= '0;
      load_lost <= 1'b0;
    end else begin
      load_lost <= load_lost | (!l2_link_up & pending_any);
      pending <= {126{l2_link_up}} & (set | (pending & ~clear));
    end
  end

endmodule
