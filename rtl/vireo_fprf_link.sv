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
  input  logic [LRB_DEPTH-1:0]  freed,
  input  logic [LRB_DEPTH-1:0]  occupied_next,
  output logic                  l2_ready,
  output logic                  l2_credit,
  output logic                  link_up,
  output logic                  accept,
  output logic                  dropped_transfer
);

  localparam int COUNT_BITS = $clog2(LRB_DEPTH + 1);

  logic seen_down;
  logic transfer;
  logic returned;

  assign transfer = |l2_valid;
  assign link_up = l2_ready & l2_link_up & seen_down & !rst;
  assign accept = link_up & !run & transfer;

  // A transfer dropped during a BIST run still spent a credit, so it is returned
  assign returned = link_up & run & transfer;

  // Counts
  logic [COUNT_BITS-1:0] freed_count;
  logic [COUNT_BITS-1:0] occupied_count;
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_total;
  logic credit_next;

  always_comb begin
    freed_count = '0;
    occupied_count = '0;
    for (int e = 0; e < LRB_DEPTH; e++) begin
      freed_count = freed_count + COUNT_BITS'(freed[e]);
      occupied_count = occupied_count + COUNT_BITS'(occupied_next[e]);
    end
  end

  assign owed_total = owed + freed_count + COUNT_BITS'(returned);
  assign credit_next = link_up & (owed_total != '0);

  // Link state, ungated
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_ready <= 1'b0;
      seen_down <= 1'b0;
      l2_credit <= 1'b0;
      owed <= '0;
      dropped_transfer <= 1'b0;
    end else begin
      l2_ready <= 1'b1;
      seen_down <= seen_down | (l2_ready & !l2_link_up);
      l2_credit <= credit_next;
      dropped_transfer <= dropped_transfer | (transfer & !accept) | (run & (|res_valid));
      if (link_up) begin
        owed <= owed_total - COUNT_BITS'(credit_next);
      end else begin
        owed <= COUNT_BITS'(LRB_DEPTH) - occupied_count;
      end
    end
  end

endmodule
