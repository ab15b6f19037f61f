// Load-return buffer.
// Each entry holds one accepted L2 transfer as two halves (half 0 even target, half 1 odd target) and is written
// at the end of the cycle in which the transfer arrives. A write port that has no result drains the oldest live
// half of its own parity, or else the oldest of the other, with an age matrix ordering the entries. A result
// cancels every half to its register and a newer half cancels older ones, so at most one half per register is live.
module vireo_fprf_lrb #(
  parameter int LRB_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          run,
  input  logic                          accept_ready,
  input  logic                          accept,
  input  logic [1:0]                    l2_valid,
  input  logic [1:0][6:0]               l2_target,
  input  logic [1:0][81:0]              l2_data,
  input  logic                          capture,
  input  logic [1:0]                    res_valid,
  input  logic [1:0][6:0]               res_dst,
  input  logic [1:0]                    result_valid,
  output logic [1:0]                    drain_valid,
  output logic [1:0][6:0]               drain_target,
  output logic [1:0][81:0]              drain_data,
  output logic [2*LRB_DEPTH-1:0]        half_live,
  output logic [2*LRB_DEPTH-1:0][6:0]   half_target,
  output logic [2*LRB_DEPTH-1:0][81:0]  half_data,
  output logic [LRB_DEPTH-1:0]          freed,
  output logic [LRB_DEPTH-1:0]          occupied_settled,
  output logic                          lrb_any
);

  localparam int HALVES = 2 * LRB_DEPTH;

  // Live halves
  // The L2 pins go into flops as they are, or through one level of compare, and are applied one cycle on. The
  // target compares are registered in two parts, the upper three and the lower four bits. The newest entry's
  // halves come from the held valids, and live_held keeps the halves that the transfer of the last edge cancels
  // whether or not it was accepted. live is what every other part sees.
  logic [HALVES-1:0] live_held;
  logic [HALVES-1:0][1:0] arrival_upper;
  logic [HALVES-1:0][1:0] arrival_lower;
  logic [LRB_DEPTH-1:0] newest;
  logic accepted;
  logic [1:0] arrived_valid;
  logic same_upper;
  logic same_lower;
  logic [1:0] newest_live;
  logic [HALVES-1:0] live;
  logic [LRB_DEPTH-1:0] occupied;

  // Half 0 is dead on arrival when half 1 names the same register, because half 1 stands
  assign newest_live[0] = accepted & arrived_valid[0] & !(same_upper & same_lower);
  assign newest_live[1] = accepted & arrived_valid[1];

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_effective
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic cancelled;

      assign cancelled = accepted & ((arrived_valid[0] & arrival_upper[2*e+h][0] & arrival_lower[2*e+h][0])
                                   | (arrived_valid[1] & arrival_upper[2*e+h][1] & arrival_lower[2*e+h][1]));
      assign live[2*e+h] = newest[e] ? newest_live[h] : (live_held[2*e+h] & !cancelled);
    end
  end

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_occupied
    assign occupied[e] = live[2*e] | live[2*e+1];
  end

  assign lrb_any = |live;
  assign half_live = live;

  // Allocation of the lowest free entry
  logic [LRB_DEPTH-1:0] allocate;
  logic [LRB_DEPTH-1:0] load_entry;
  logic free_below;

  always_comb begin
    free_below = 1'b0;
    for (int e = 0; e < LRB_DEPTH; e++) begin
      allocate[e] = !occupied[e] & !free_below;
      free_below = free_below | !occupied[e];
    end
  end

  // The lowest free entry is loaded, ordered as newest and compared as arriving in every cycle that a transfer
  // could be accepted. Only the held valids say whether it took one, and a free entry's order and hits are never
  // used.
  assign load_entry = {LRB_DEPTH{accept_ready}} & allocate;

  // Halves of the arriving transfer compared with each other
  logic same_upper_next;
  logic same_lower_next;

  assign same_upper_next = l2_valid[1] & (l2_target[0][6:4] == l2_target[1][6:4]);
  assign same_lower_next = (l2_target[0][3:0] == l2_target[1][3:0]);

  // Cancels
  // A result cancels the halves to its register in the cycle after its capture. The compares are made against
  // the result pins in the capture cycle and registered in two parts like the arrival compares, so the drain
  // choice starts from flops. The halves that arrive with the result are compared pin to pin, and newest marks
  // the entry that they went into.
  logic [HALVES-1:0][1:0] stored_upper;
  logic [HALVES-1:0][1:0] stored_upper_next;
  logic [HALVES-1:0][1:0] stored_lower;
  logic [HALVES-1:0][1:0] stored_lower_next;
  logic [1:0][1:0] arriving_upper;
  logic [1:0][1:0] arriving_upper_next;
  logic [1:0][1:0] arriving_lower;
  logic [1:0][1:0] arriving_lower_next;
  logic [1:0] arriving_hit;
  logic [HALVES-1:0] result_hit;
  logic [HALVES-1:0][1:0] arrival_upper_next;
  logic [HALVES-1:0][1:0] arrival_lower_next;
  logic [HALVES-1:0] candidate;

  for (genvar h = 0; h < 2; h++) begin : g_arriving
    for (genvar w = 0; w < 2; w++) begin : g_result
      assign arriving_upper_next[h][w] = capture & res_valid[w] & (l2_target[h][6:4] == res_dst[w][6:4]);
      assign arriving_lower_next[h][w] = (l2_target[h][3:0] == res_dst[w][3:0]);
    end

    assign arriving_hit[h] = (arriving_upper[h][0] & arriving_lower[h][0])
                           | (arriving_upper[h][1] & arriving_lower[h][1]);
  end

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_cancel
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic stored_hit;

      for (genvar w = 0; w < 2; w++) begin : g_result
        assign stored_upper_next[2*e+h][w] = capture & res_valid[w] & (half_target[2*e+h][6:4] == res_dst[w][6:4]);
        assign stored_lower_next[2*e+h][w] = (half_target[2*e+h][3:0] == res_dst[w][3:0]);
      end

      assign stored_hit = (stored_upper[2*e+h][0] & stored_lower[2*e+h][0])
                        | (stored_upper[2*e+h][1] & stored_lower[2*e+h][1]);

      for (genvar a = 0; a < 2; a++) begin : g_arrival
        assign arrival_upper_next[2*e+h][a] = !load_entry[e] & (half_target[2*e+h][6:4] == l2_target[a][6:4]);
        assign arrival_lower_next[2*e+h][a] = (half_target[2*e+h][3:0] == l2_target[a][3:0]);
      end
      assign result_hit[2*e+h] = newest[e] ? arriving_hit[h] : stored_hit;
      assign candidate[2*e+h] = live[2*e+h] & !result_hit[2*e+h];
    end
  end

  // Age matrix
  // ahead[e][j] is set when entry j arrived before entry e. Only the pairs above the diagonal are stored.
  logic control_enable;
  logic control_clk;
  logic [LRB_DEPTH-1:0] kept;
  logic [LRB_DEPTH-1:0] freed_arrival;
  logic [LRB_DEPTH-1:0][LRB_DEPTH-1:0] ahead;

  assign control_enable = rst | lrb_any | accept_ready | (|freed_arrival);

  vireo_fprf_cg u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  for (genvar i = 0; i < LRB_DEPTH; i++) begin : g_age_row
    assign ahead[i][i] = 1'b0;
    for (genvar j = i + 1; j < LRB_DEPTH; j++) begin : g_age_pair
      logic first;

      always_ff @(posedge control_clk) begin
        if (rst) begin
          first <= 1'b0;
        end else if (load_entry[j]) begin
          first <= 1'b1;
        end else if (load_entry[i]) begin
          first <= 1'b0;
        end
      end

      assign ahead[j][i] = first;
      assign ahead[i][j] = !first;
    end
  end

  // Oldest and second oldest candidate of each parity
  logic [1:0][LRB_DEPTH-1:0] parity_candidate;
  logic [1:0][LRB_DEPTH-1:0] oldest;
  logic [1:0][LRB_DEPTH-1:0] second;
  logic [1:0] parity_any;

  for (genvar h = 0; h < 2; h++) begin : g_parity
    for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_entry
      assign parity_candidate[h][e] = candidate[2*e+h];
    end

    assign parity_any[h] = |parity_candidate[h];

    for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_rank
      logic [LRB_DEPTH-1:0] older;
      logic seen;
      logic several;

      assign older = parity_candidate[h] & ahead[e];

      // Flat sums of pairs, so that no ripple through the entries lies on the drain path
      always_comb begin
        seen = |older;
        several = 1'b0;
        for (int i = 0; i < LRB_DEPTH; i++) begin
          for (int j = i + 1; j < LRB_DEPTH; j++) begin
            several = several | (older[i] & older[j]);
          end
        end
      end

      assign oldest[h][e] = parity_candidate[h][e] & !seen;
      assign second[h][e] = parity_candidate[h][e] & seen & !several;
    end
  end

  // Drain choice
  // When both ports are free and only one parity waits, port 1 takes the oldest half 1 or port 0 the oldest
  // half 0, and the other port takes the second oldest of that parity.
  logic [1:0] port_free;
  logic [1:0][HALVES-1:0] drain_select;

  assign port_free = ~result_valid & {2{!run}};

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_drain
    assign drain_select[0][2*e] = port_free[0] & oldest[0][e];
    assign drain_select[0][2*e+1] = port_free[0] & !parity_any[0] & (port_free[1] ? second[1][e] : oldest[1][e]);
    assign drain_select[1][2*e+1] = port_free[1] & oldest[1][e];
    assign drain_select[1][2*e] = port_free[1] & !parity_any[1] & (port_free[0] ? second[0][e] : oldest[0][e]);
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      drain_valid[p] = |drain_select[p];
      drain_target[p] = '0;
      drain_data[p] = '0;
      for (int k = 0; k < HALVES; k++) begin
        drain_target[p] = drain_target[p] | ({7{drain_select[p][k]}} & half_target[k]);
        drain_data[p] = drain_data[p] | ({82{drain_select[p][k]}} & half_data[k]);
      end
    end
  end

  // Next live halves
  // Drains and result cancels come from registers. An entry freed by an arrival cancel is found one cycle on, as
  // one that was kept at the edge and is now empty.
  logic [HALVES-1:0] settled;
  logic [HALVES-1:0] live_next;
  logic [LRB_DEPTH-1:0] freed_early;

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_live
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign settled[2*e+h] = live[2*e+h] & !(drain_select[0][2*e+h] | drain_select[1][2*e+h] | result_hit[2*e+h]);
      assign live_next[2*e+h] = settled[2*e+h];
    end

    assign occupied_settled[e] = settled[2*e] | settled[2*e+1];
    assign freed_early[e] = occupied[e] & !occupied_settled[e];
  end

  // An entry written at the edge was free before it, so it is never among the kept ones
  assign freed_arrival = kept & ~occupied;
  assign freed = freed_early | freed_arrival;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      live_held <= '0;
      arrival_upper <= '0;
      stored_upper <= '0;
      arriving_upper <= '0;
      same_upper <= 1'b0;
      newest <= '0;
      accepted <= 1'b0;
      arrived_valid <= '0;
      kept <= '0;
    end else begin
      live_held <= live_next;
      arrival_upper <= arrival_upper_next;
      stored_upper <= stored_upper_next;
      arriving_upper <= arriving_upper_next;
      same_upper <= same_upper_next;
      newest <= load_entry;
      accepted <= accept;
      arrived_valid <= l2_valid;
      kept <= occupied_settled;
    end
    arrival_lower <= arrival_lower_next;
    stored_lower <= stored_lower_next;
    arriving_lower <= arriving_lower_next;
    same_lower <= same_lower_next;
  end

  // Entry storage, gated per entry
  // The targets reach the entry one edge after the data, from a register of their own, so each target pin drives
  // one flop besides its compares. In the cycle between, the newest entry's targets come from that register.
  logic [1:0][6:0] arrived_target;

  always_ff @(posedge control_clk) begin
    arrived_target <= l2_target;
  end

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_store
    logic store_enable;
    logic store_clk;
    logic target_enable;
    logic target_clk;
    logic [1:0][6:0] target;
    logic [1:0][81:0] data;

    assign store_enable = rst | load_entry[e];
    assign target_enable = rst | (newest[e] & accepted);

    vireo_fprf_cg u_gate (
      .clk         (clk),
      .enable      (store_enable),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    vireo_fprf_cg u_target_gate (
      .clk         (clk),
      .enable      (target_enable),
      .test_enable (scan_en),
      .gclk        (target_clk)
    );

    always_ff @(posedge store_clk) begin
      data <= l2_data;
    end

    always_ff @(posedge target_clk) begin
      target <= arrived_target;
    end

    assign half_target[2*e] = newest[e] ? arrived_target[0] : target[0];
    assign half_target[2*e+1] = newest[e] ? arrived_target[1] : target[1];
    assign half_data[2*e] = data[0];
    assign half_data[2*e+1] = data[1];
  end

endmodule
