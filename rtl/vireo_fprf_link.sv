// L2 credit link.
// l2_ready rises in the cycle after the core reset ends. The link is up while l2_ready and l2_link_up are both
// high and the last drop of l2_link_up lasted two cycles or more, the last of them with l2_ready high. A sender
// that missed the reset is never counted, and a load that left the read stage before a drop reaches the sender
// while it is down. Freed entries add to an owed count that returns one credit a cycle while the link is up, and
// while it is down the owed count is the number of free entries. Every free reaches the count from registers.
module vireo_fprf_link #(
  parameter int LRB_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  input  logic                  l2_link_up,
  input  logic [1:0]            l2_valid,
  input  logic [1:0]            res_valid,
  input  logic [LRB_DEPTH-1:0]  freed,
  input  logic [LRB_DEPTH-1:0]  occupied_settled,
  output logic                  l2_ready,
  output logic                  l2_credit,
  output logic                  link_ready,
  output logic                  accept_ready,
  output logic                  accept,
  output logic                  dropped_transfer
);

  localparam int COUNT_BITS = $clog2(LRB_DEPTH + 1);

  logic ready;
  logic credit;
  logic credit_returned;
  logic was_up;
  logic down_once;
  logic seen_down;
  logic link_up;
  logic transfer;
  logic returned;

  // Both outputs drop in the first cycle of the synchronized reset, before their flops have seen it. The credit
  // flops leave out l2_link_up, which comes in through a flop of its own, and a credit returned for a transfer
  // dropped in a BIST run has a flop of its own, so the pins meet almost no logic before them.
  assign l2_ready = ready & !rst;
  assign l2_credit = (credit | credit_returned) & was_up & !rst;

  // The pin-free terms are given out apart, for the logic that meets l2_link_up late in the cycle
  assign transfer = |l2_valid;
  assign link_ready = ready & seen_down & !rst;
  assign accept_ready = link_ready & !run;
  assign link_up = link_ready & l2_link_up;
  assign accept = accept_ready & l2_link_up & transfer;

  // A transfer dropped during a BIST run still spent a credit, so it is returned
  assign returned = run & transfer;

  // Owed count and credit
  // The owed count is held as owed plus extra. When a returned transfer takes the credit that the count would
  // have sent, extra keeps the one that stays owed, so only l2_link_up picks among early values here.
  logic [COUNT_BITS-1:0] freed_count;
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] owed;
  logic extra;
  logic [COUNT_BITS-1:0] base;
  logic base_any;
  logic [COUNT_BITS-1:0] base_less;
  logic [COUNT_BITS-1:0] owed_next;

  always_comb begin
    freed_count = '0;
    free_count = COUNT_BITS'(LRB_DEPTH);
    for (int e = 0; e < LRB_DEPTH; e++) begin
      freed_count = freed_count + COUNT_BITS'(freed[e]);
      free_count = free_count - COUNT_BITS'(occupied_settled[e]);
    end
  end

  assign base = owed + freed_count + COUNT_BITS'(extra);
  // Whether anything is owed needs no sum
  assign base_any = (owed != '0) | extra | (|freed);
  assign base_less = base_any ? (base - COUNT_BITS'(1)) : '0;
  assign owed_next = link_up ? base_less : free_count;

  // Last cycle's link pin
  // It has no reset, because the low cycles before l2_ready rises count towards the two.
  always_ff @(posedge clk) begin
    down_once <= !l2_link_up;
  end

  // Link state, ungated
  // While the link is down nothing is accepted, so the settled occupancy is the one after the edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      seen_down <= 1'b0;
      credit <= 1'b0;
      credit_returned <= 1'b0;
      was_up <= 1'b0;
      owed <= '0;
      extra <= 1'b0;
      dropped_transfer <= 1'b0;
    end else begin
      ready <= 1'b1;
      // A one-cycle drop disarms the link, and the second low cycle in a row arms it
      if (!l2_link_up) begin
        seen_down <= ready & down_once;
      end
      credit <= link_ready & base_any;
      credit_returned <= link_ready & returned;
      was_up <= l2_link_up;
      extra <= link_up & returned & base_any;
      dropped_transfer <= dropped_transfer | (transfer & !accept) | (run & (|res_valid));
      owed <= owed_next;
    end
  end

endmodule
