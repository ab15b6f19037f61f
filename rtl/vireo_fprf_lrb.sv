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
  output logic [LRB_DEPTH-1:0]          freed_early,
  output logic [LRB_DEPTH-1:0]          freed_late,
  output logic [LRB_DEPTH-1:0]          occupied_settled,
  output logic                          lrb_any
);

  localparam int HALVES = 2 * LRB_DEPTH;

  logic [HALVES-1:0] live;
  logic [LRB_DEPTH-1:0] occupied;

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_occupied
    assign occupied[e] = live[2*e] | live[2*e+1];
  end

  assign lrb_any = |live;
  assign half_live = live;

  // Allocation of the lowest free entry
  logic [LRB_DEPTH-1:0] allocate;
  logic [LRB_DEPTH-1:0] write_entry;
  logic free_below;

  always_comb begin
    free_below = 1'b0;
    for (int e = 0; e < LRB_DEPTH; e++) begin
      allocate[e] = !occupied[e] & !free_below;
      free_below = free_below | !occupied[e];
    end
  end

  assign write_entry = {LRB_DEPTH{accept}} & allocate;

  // Halves of the arriving transfer
  // Half 0 is dead on arrival when half 1 names the same register, because half 1 stands.
  logic [1:0] arrival_live;

  assign arrival_live[0] = l2_valid[0] & !(l2_valid[1] & (l2_target[0] == l2_target[1]));
  assign arrival_live[1] = l2_valid[1];

  // Cancels
  // A result cancels the halves to its register in the cycle after its capture. The compare is made against
  // the result pins in the capture cycle and registered, so the drain choice starts from flops.
  logic [HALVES-1:0] result_hit;
  logic [HALVES-1:0] result_hit_next;
  logic [HALVES-1:0] arrival_hit;
  logic [HALVES-1:0] candidate;

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_cancel
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic stored_hit;
      logic arriving_hit;

      assign stored_hit = (res_valid[0] & (half_target[2*e+h] == res_dst[0]))
                        | (res_valid[1] & (half_target[2*e+h] == res_dst[1]));
      assign arriving_hit = (res_valid[0] & (l2_target[h] == res_dst[0]))
                          | (res_valid[1] & (l2_target[h] == res_dst[1]));
      assign result_hit_next[2*e+h] = capture & (write_entry[e] ? arriving_hit : stored_hit);
      assign arrival_hit[2*e+h] = (l2_valid[0] & (half_target[2*e+h] == l2_target[0]))
                                | (l2_valid[1] & (half_target[2*e+h] == l2_target[1]));
      assign candidate[2*e+h] = live[2*e+h] & !result_hit[2*e+h];
    end
  end

  // Age matrix
  // ahead[e][j] is set when entry j arrived before entry e. Only the pairs above the diagonal are stored.
  logic control_enable;
  logic control_clk;
  logic [LRB_DEPTH-1:0][LRB_DEPTH-1:0] ahead;

  assign control_enable = rst | lrb_any | accept;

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
        end else if (write_entry[j]) begin
          first <= 1'b1;
        end else if (write_entry[i]) begin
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

      always_comb begin
        seen = 1'b0;
        several = 1'b0;
        for (int j = 0; j < LRB_DEPTH; j++) begin
          several = several | (seen & older[j]);
          seen = seen | older[j];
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

  // Live halves
  // Frees are split by timing. Drains and result cancels come from registers, while cancels by an arriving
  // half come from the L2 pins late in the cycle and can free at most two entries.
  logic [HALVES-1:0] settled;
  logic [HALVES-1:0] live_next;

  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_live
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign settled[2*e+h] = live[2*e+h] & !(drain_select[0][2*e+h] | drain_select[1][2*e+h] | result_hit[2*e+h]);
      assign live_next[2*e+h] = write_entry[e] ? arrival_live[h] : (settled[2*e+h] & !(accept & arrival_hit[2*e+h]));
    end

    // An entry that is written was free, so it frees nothing. The pins come last in the late free.
    assign occupied_settled[e] = settled[2*e] | settled[2*e+1];
    assign freed_early[e] = occupied[e] & !occupied_settled[e];
    assign freed_late[e] = accept & occupied_settled[e] & (!settled[2*e] | arrival_hit[2*e])
                         & (!settled[2*e+1] | arrival_hit[2*e+1]);
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      live <= '0;
      result_hit <= '0;
    end else begin
      live <= live_next;
      result_hit <= result_hit_next;
    end
  end

  // Entry storage, one gate per entry
  for (genvar e = 0; e < LRB_DEPTH; e++) begin : g_store
    logic store_enable;
    logic store_clk;

    assign store_enable = rst | write_entry[e];

    vireo_fprf_cg u_gate (
      .clk         (clk),
      .enable      (store_enable),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    logic [1:0][6:0] target;
    logic [1:0][81:0] data;

    always_ff @(posedge store_clk) begin
      target <= l2_target;
      data <= l2_data;
    end

    assign half_target[2*e] = target[0];
    assign half_target[2*e+1] = target[1];
    assign half_data[2*e] = data[0];
    assign half_data[2*e+1] = data[1];
  end

endmodule
