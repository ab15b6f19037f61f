// L2 credit link.
// l2_ready rises in the cycle after the core reset ends. The link is up while l2_ready and l2_link_up are both
// high and l2_link_up has been seen low with l2_ready high since the reset, so a sender that missed the reset is
// never counted. Freed entries add to an owed count that returns one credit a cycle while the link is up, and
// while it is down the owed count is the number of free entries.
module vireo_fprf_link #(
  parameter int LRB_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  input  logic                  l2_link_up,
  input  logic [1:0]            l2_valid,
  input  logic [1:0]            res_valid,
  input  logic [LRB_DEPTH-1:0]  freed_early,
  input  logic [LRB_DEPTH-1:0]  freed_late,
  input  logic [LRB_DEPTH-1:0]  occupied_settled,
  output logic                  l2_ready,
  output logic                  l2_credit,
  output logic                  link_ready,
  output logic                  accept_ready,
  output logic                  accept,
  output logic                  dropped_transfer
);

  localparam int COUNT_BITS = $clog2(LRB_DEPTH + 1);

  logic seen_down;
  logic link_up;
  logic transfer;
  logic returned;

  // The pin-free terms are given out apart, for the logic that meets l2_link_up late in the cycle
  assign transfer = |l2_valid;
  // Both outputs drop in the first cycle of the synchronized reset, before their flops have seen it
  logic ready;
  logic credit;

  assign l2_ready = ready & !rst;
  assign l2_credit = credit & !rst;
  assign link_ready = ready & seen_down & !rst;
  assign accept_ready = link_ready & !run;
  assign link_up = link_ready & l2_link_up;
  assign accept = accept_ready & l2_link_up & transfer;

  // A transfer dropped during a BIST run still spent a credit, so it is returned
  assign returned = link_up & run & transfer;

  // Early part of the owed count
  // The owed count is held as owed plus extra, where extra is a second late free of the last cycle.
  logic [COUNT_BITS-1:0] freed_count;
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] owed;
  logic extra;
  logic [COUNT_BITS-1:0] base;

  always_comb begin
    freed_count = '0;
    free_count = COUNT_BITS'(LRB_DEPTH);
    for (int e = 0; e < LRB_DEPTH; e++) begin
      freed_count = freed_count + COUNT_BITS'(freed_early[e]);
      free_count = free_count - COUNT_BITS'(occupied_settled[e]);
    end
  end

  assign base = owed + freed_count + COUNT_BITS'(extra);

  // Late part, from the L2 pins: entries freed by an arriving half, or a transfer returned during a BIST run.
  // The two never meet because no transfer is accepted during a run, so the late part is at most two.
  logic late_seen;
  logic late_several;
  logic late_any;
  logic seen_below;

  always_comb begin
    seen_below = 1'b0;
    late_several = 1'b0;
    for (int e = 0; e < LRB_DEPTH; e++) begin
      late_several = late_several | (seen_below & freed_late[e]);
      seen_below = seen_below | freed_late[e];
    end
  end

  assign late_seen = |freed_late;
  assign late_any = late_seen | returned;

  // Credit and what stays owed after it
  // Both owed values are ready early, and the late part only picks one.
  logic base_any;
  logic credit_next;
  logic [COUNT_BITS-1:0] base_less;
  logic [COUNT_BITS-1:0] owed_next;

  assign base_any = (base != '0);
  assign base_less = base_any ? (base - COUNT_BITS'(1)) : '0;
  assign credit_next = link_up & (base_any | late_any);
  assign owed_next = late_any ? base : base_less;

  // Link state, ungated
  // While the link is down nothing is accepted, so the settled occupancy is the one after the edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      seen_down <= 1'b0;
      credit <= 1'b0;
      owed <= '0;
      extra <= 1'b0;
      dropped_transfer <= 1'b0;
    end else begin
      ready <= 1'b1;
      seen_down <= seen_down | (ready & !l2_link_up);
      credit <= credit_next;
      dropped_transfer <= dropped_transfer | (transfer & !accept) | (run & (|res_valid));
      if (link_up) begin
        owed <= owed_next;
        extra <= late_several;
      end else begin
        owed <= free_count;
        extra <= 1'b0;
      end
    end
  end

endmodule
