// Issue capture, skid register and stall.
// A group presented while iss_stall is low is captured as presented, into the read stage or, when the group there
// is blocked, into the one-group skid register. A blocked read stage takes the presented group into the skid
// register even when both its valids are low, so each cycle that a group waits costs exactly one stalled cycle.
// The specifiers are renamed after the capture flops, in the read stage.
module vireo_fprf_issue (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 hold_issue,
  input  logic                 blocked,
  input  logic                 blocked_early,
  input  logic                 blocked_link,
  input  logic [6:0]           iss_rrb,
  input  logic [1:0]           iss_valid,
  input  logic [1:0][1:0]      iss_op,
  input  logic [1:0][2:0][6:0] iss_source,
  input  logic [1:0][6:0]      iss_dst,
  output logic                 iss_stall,
  output logic                 skid_full,
  output logic [1:0]           r_valid,
  output logic [1:0][1:0]      r_op,
  output logic [1:0][2:0][6:0] r_source,
  output logic [1:0][6:0]      r_target
);

  // Slot word: op, three sources, destination
  localparam int SLOT_BITS = 30;

  logic [1:0][SLOT_BITS-1:0] presented;

  for (genvar s = 0; s < 2; s++) begin : g_presented
    assign presented[s] = {iss_op[s], iss_source[s][0], iss_source[s][1], iss_source[s][2], iss_dst[s]};
  end

  // Capture choice
  logic taken;
  logic take_skid;
  logic take_presented;
  logic [1:0] skid_valid;

  // The stall output also covers the first cycle of the synchronized reset, before the flop has seen it
  logic stall;

  assign iss_stall = stall | rst;
  assign taken = !iss_stall;
  assign take_skid = !blocked & skid_full;
  assign take_presented = !blocked & !skid_full & taken;

  // Stall, skid state and slot valids stay ungated, so a cycle with nothing presented clears the valids
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b1;
      skid_full <= 1'b0;
      r_valid <= '0;
    end else begin
      stall <= hold_issue | blocked;
      skid_full <= blocked & (skid_full | taken);
      r_valid <= (r_valid & {2{blocked}}) | (skid_valid & {2{take_skid}}) | (iss_valid & {2{take_presented}});
    end
  end

  // Skid register
  // It takes the presented group in every taken cycle while the read stage holds one, and skid_full says whether
  // it was kept. The gate sees no issue valid, and a blocked read stage always holds a group.
  logic skid_enable;
  logic skid_clk;
  logic [6:0] skid_rrb;
  logic [1:0][SLOT_BITS-1:0] skid_slot;

  assign skid_enable = rst | (taken & (|r_valid));

  vireo_fprf_cg u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_rrb <= iss_rrb;
    skid_valid <= iss_valid;
    skid_slot <= presented;
  end

  // Read stage
  // The stage clocks in every cycle that it could take a group and is not blocked. A slot whose valid is low holds
  // don't-care data, so no issue valid reaches the gate, and of the L2 pins only l2_link_up does, through the last
  // gates. Its clock comes straight from clk, because an idle core with the stall low still clocks it.
  logic read_enable;
  logic read_clk;
  logic [6:0] rrb;
  logic [1:0][SLOT_BITS-1:0] slot;

  assign read_enable = rst | ((taken | skid_full) & !blocked_early & !blocked_link);

  vireo_fprf_cg u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (skid_full) begin
      rrb <= skid_rrb;
      slot <= skid_slot;
    end else begin
      rrb <= iss_rrb;
      slot <= presented;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_read
    assign r_op[s] = slot[s][29:28];

    // Rename
    for (genvar i = 0; i < 3; i++) begin : g_source
      vireo_fprf_rename u_rename (
        .rrb       (rrb),
        .specifier (slot[s][27-7*i -: 7]),
        .physical  (r_source[s][i])
      );
    end

    vireo_fprf_rename u_rename_dst (
      .rrb       (rrb),
      .specifier (slot[s][6:0]),
      .physical  (r_target[s])
    );
  end

endmodule
