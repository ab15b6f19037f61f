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
  output logic                 blocked_early,
  output logic                 blocked_link,
  output logic                 pending_any,
  output logic                 table_held,
  output logic                 load_lost
);

  localparam logic [1:0] FMA = 2'b00;
  localparam logic [1:0] STORE = 2'b01;
  localparam logic [1:0] LOAD = 2'b10;

  // f0 and f1 are never pending
  // The table flops lag by one cycle. The halves accepted in the last cycle and a link seen down in it are held
  // in flops and clear their bits from the view, so no L2 pin reaches the 126 table flops through a decode. The
  // bits set in that cycle sit in flops of their own, because a half to a register that a leaving load sets in
  // the same cycle clears nothing.
  logic [127:2] table_bits;
  logic [127:2] set_bits;
  logic [1:0] arrived;
  logic [1:0][6:0] arrived_target;
  logic link_lost;
  logic [127:2] pending;
  logic [127:0] pending_view;

  for (genvar i = 2; i < 128; i++) begin : g_view
    logic cleared;

    assign cleared = (arrived[0] & (arrived_target[0] == 7'(i))) | (arrived[1] & (arrived_target[1] == 7'(i)));
    assign pending[i] = !link_lost & (set_bits[i] | (table_bits[i] & !cleared));
  end

  assign pending_view = {pending, 2'b00};
  assign pending_any = |pending;

  // The gates take a wider condition that needs none of the clears
  assign table_held = (|table_bits) | (|set_bits);

  // Lookups
  logic [1:0] waits;
  logic [1:0] load;
  logic has_load;

  for (genvar s = 0; s < 2; s++) begin : g_lookup
    logic source0_hit;
    logic sources12_hit;
    logic target_hit;

    assign source0_hit = (r_op[s] != LOAD) & lookup(pending_view, r_source[s][0]);
    assign sources12_hit = (r_op[s] == FMA)
                         & (lookup(pending_view, r_source[s][1]) | lookup(pending_view, r_source[s][2]));
    assign target_hit = (r_op[s] != STORE) & lookup(pending_view, r_target[s]);
    assign waits[s] = r_valid[s] & (source0_hit | sources12_hit | target_hit);
    assign load[s] = r_valid[s] & r_op[s][1];
  end

  assign has_load = |load;

  // The pin comes in last, and the read stage also takes the two parts apart
  assign blocked_early = (|waits) | (has_load & !link_ready);
  assign blocked_link = has_load & !l2_link_up;
  assign blocked = blocked_early | blocked_link;

  // Set by a leaving load
  // The pin stays off the set too. A set made while l2_link_up is low is masked by the held link state.
  logic leave;
  logic [1:0][1:0] set_valid;
  logic [1:0][1:0][6:0] set_target;
  logic [127:2] set;

  assign leave = !blocked_early;

  for (genvar s = 0; s < 2; s++) begin : g_set
    assign set_valid[s][0] = leave & load[s];
    assign set_valid[s][1] = leave & load[s] & r_op[s][0];
    assign set_target[s][0] = r_target[s];
    assign set_target[s][1] = r_source[s][0];
  end

  for (genvar i = 2; i < 128; i++) begin : g_set_decode
    assign set[i] = (set_valid[0][0] & (set_target[0][0] == 7'(i)))
                  | (set_valid[0][1] & (set_target[0][1] == 7'(i)))
                  | (set_valid[1][0] & (set_target[1][0] == 7'(i)))
                  | (set_valid[1][1] & (set_target[1][1] == 7'(i)));
  end

  // Table
  // While the gate is off no bit is held and no load leaves, so the held halves and link state stay in step with
  // the table.
  logic table_enable;
  logic table_clk;

  assign table_enable = rst | table_held | has_load;

  vireo_fprf_cg u_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_bits <= '0;
      set_bits <= '0;
      arrived <= '0;
      link_lost <= 1'b0;
      load_lost <= 1'b0;
    end else begin
      table_bits <= pending;
      set_bits <= set;
      arrived <= {2{accept_ready}} & l2_valid;
      link_lost <= !l2_link_up;
      load_lost <= load_lost | (!l2_link_up & pending_any);
    end
    arrived_target <= l2_target;
  end

  // Table lookup as two flat levels, by the low four bits inside each group of 16 and then by the group, so that the
  // late renamed address meets no chain of muxes
  function automatic logic lookup(input logic [127:0] bits, input logic [6:0] address);
    logic [7:0] group;
    lookup = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group[g] = bits[{3'(g), address[3:0]}];
      lookup = lookup | ((address[6:4] == 3'(g)) & group[g]);
    end
  endfunction

endmodule
