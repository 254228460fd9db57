// ============================================================================
// ars_rx_credit.sv : receive slot pool, link credits and spare slots
// ============================================================================

module ars_rx_credit (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready,
  input  logic [7:0]  restart,
  input  logic [7:0]  consume,
  input  logic [7:0]  reuse,
  input  logic [7:0]  cell_active,
  input  logic [7:0]  release_valid,
  input  logic [47:0] release_slot,
  input  logic        egress_free,
  input  logic [5:0]  egress_slot,
  output logic [7:0]  credit_held,
  output logic [47:0] spare_slot,
  output logic [7:0]  lnk_rx_credit
);

  logic [6:0]  outstanding [8];
  logic [7:0]  spare_valid;
  logic [63:0] free_map;
  logic [6:0]  pool;

  for (genvar l = 0; l < 8; l++) begin : g_held
    assign credit_held[l] = (outstanding[l] != 7'd0);
  end

  // --------------------------------------------------------------------------
  // Grant: fewest outstanding, ties in turn after the last grant
  // --------------------------------------------------------------------------

  localparam int CREDIT_CAP = 4;

  logic [7:0] eligible;
  logic [7:0] below_cap;
  logic [7:0] grant;

  for (genvar l = 0; l < 8; l++) begin : g_cap
    assign below_cap[l] = (outstanding[l] < 7'(CREDIT_CAP));
  end

  assign eligible = ready ? (~restart & below_cap) : 8'h00;

  // Ties go first to the links above the last grant, then to the rest, each
  // in index order
  logic [2:0] last_grant;
  logic [7:0] after_last;

  assign after_last = 8'hFE << last_grant;

  for (genvar l = 0; l < 8; l++) begin : g_grant
    logic [7:0] beats;

    for (genvar m = 0; m < 8; m++) begin : g_pair
      if (m < l) begin : g_before
        assign beats[m] = !eligible[m] || (outstanding[l] < outstanding[m]) ||
                          ((outstanding[l] == outstanding[m]) && after_last[l] && !after_last[m]);
      end else if (m > l) begin : g_after
        assign beats[m] = !eligible[m] || (outstanding[l] < outstanding[m]) ||
                          ((outstanding[l] == outstanding[m]) && (after_last[l] || !after_last[m]));
      end else begin : g_self
        assign beats[m] = 1'b1;
      end
    end

    assign grant[l] = eligible[l] && (pool != 7'd0) && (&beats);
  end

  logic [2:0] grant_index;

  always_comb begin
    grant_index = 3'd0;
    for (int l = 0; l < 8; l++) begin
      grant_index = grant_index | ({3{grant[l]}} & 3'(l));
    end
  end

  // Link 7 after reset, so link 0 is first
  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_rx_credit <= 8'h00;
      last_grant    <= 3'd7;
    end else begin
      lnk_rx_credit <= grant;
      if (|grant) begin
        last_grant <= grant_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding credits
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < 8; l++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (rst || restart[l]) begin
        outstanding[l] <= 7'd0;
      end else begin
        outstanding[l] <= outstanding[l] + 7'(grant[l]) - 7'(consume[l]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pool of slots neither in use nor owed to a credit
  // --------------------------------------------------------------------------

  logic [6:0] returned [9];

  assign returned[0] = 7'(egress_free);

  for (genvar l = 0; l < 8; l++) begin : g_returned
    logic [6:0] taken_back;

    assign taken_back      = restart[l] ? outstanding[l] : 7'd0;
    assign returned[l + 1] = returned[l] + taken_back + 7'(release_valid[l]) + 7'(reuse[l]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool <= 7'd64;
    end else begin
      pool <= pool + returned[8] - 7'(|grant);
    end
  end

  // --------------------------------------------------------------------------
  // Spare slots
  // --------------------------------------------------------------------------

  // Each link with a credit outstanding holds one free slot ahead of its next
  // first beat. A new credit can be used three cycles after its grant, also
  // by a link with a cell in progress, so every link that needs a spare takes
  // one in the same cycle: the n-th needing link takes the n-th free slot.
  logic [7:0]  need;
  logic [7:0]  drained;
  logic [2:0]  need_rank [8];
  logic [3:0]  need_count;

  assign need = ~spare_valid & credit_held & ~restart & ~consume;

  // A cut that uses the last credit leaves the spare with no credit behind it
  for (genvar l = 0; l < 8; l++) begin : g_drained
    assign drained[l] = consume[l] && reuse[l] && (outstanding[l] == 7'd1) && !grant[l];
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      need_rank[l] = 3'($countones(need & ((8'd1 << l) - 8'd1)));
    end
  end

  assign need_count = 4'($countones(need));

  // One-hot rank of each free slot among the free slots, none from rank 8 on.
  // It is the rank within its group of eight plus the free slots below the
  // group, capped at 8.
  logic [3:0] group_count [8];
  logic [3:0] group_prefix [4][8];
  logic [8:0] group_base [8];
  logic [7:0] local_rank [64];
  logic [7:0] free_rank [64];

  function automatic logic [3:0] capped_sum(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = 5'(a) + 5'(b);
    return (sum > 5'd8) ? 4'd8 : sum[3:0];
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_count[g]     = 4'($countones(free_map[8*g +: 8]));
      group_prefix[0][g] = group_count[g];
    end
    for (int level = 1; level < 4; level++) begin
      for (int g = 0; g < 8; g++) begin
        if (g >= (1 << (level - 1))) begin
          group_prefix[level][g] = capped_sum(group_prefix[level-1][g],
                                              group_prefix[level-1][g - (1 << (level - 1))]);
        end else begin
          group_prefix[level][g] = group_prefix[level-1][g];
        end
      end
    end
    group_base[0] = 9'd1;
    for (int g = 1; g < 8; g++) begin
      group_base[g] = 9'd1 << group_prefix[3][g-1];
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      local_rank[s] = 8'd1 << $countones(free_map[8*(s/8) +: 8] & ((8'd1 << (s % 8)) - 8'd1));
      for (int k = 0; k < 8; k++) begin
        free_rank[s][k] = 1'b0;
        for (int j = 0; j <= k; j++) begin
          free_rank[s][k] = free_rank[s][k] | (group_base[s/8][j] && local_rank[s][k-j]);
        end
      end
      free_rank[s] = free_rank[s] & {8{free_map[s]}};
    end
  end

  // Slot of each rank, and the ranks handed out
  logic [7:0]  handed;
  logic [5:0]  ranked_slot [8];
  logic [63:0] allocated;

  for (genvar k = 0; k < 8; k++) begin : g_handed
    assign handed[k] = (need_count > 4'(k));
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ranked_slot[k] = 6'd0;
      for (int s = 0; s < 64; s++) begin
        ranked_slot[k] = ranked_slot[k] | ({6{free_rank[s][k]}} & 6'(s));
      end
    end
    for (int s = 0; s < 64; s++) begin
      allocated[s] = |(free_rank[s] & handed);
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_spare
    logic [5:0] slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        spare_valid[l] <= 1'b0;
      end else if (restart[l] || (consume[l] && !reuse[l]) || drained[l]) begin
        spare_valid[l] <= 1'b0;
      end else if (need[l]) begin
        spare_valid[l] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (need[l]) begin
        slot <= ranked_slot[need_rank[l]];
      end
    end

    assign spare_slot[6*l +: 6] = slot;
  end

  // --------------------------------------------------------------------------
  // Free map
  // --------------------------------------------------------------------------

  logic [63:0] freed;

  always_comb begin
    freed = 64'd0;
    if (egress_free) begin
      freed[egress_slot] = 1'b1;
    end
    for (int l = 0; l < 8; l++) begin
      if (release_valid[l]) begin
        freed[release_slot[6*l +: 6]] = 1'b1;
      end
      if ((restart[l] || drained[l]) && spare_valid[l]) begin
        freed[spare_slot[6*l +: 6]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {64{1'b1}};
    end else begin
      free_map <= (free_map & ~allocated) | freed;
    end
  end

  assert property (@(posedge clk) disable iff (rst) ((consume & ~reuse) & ~spare_valid) == 8'h00);
  assert property (@(posedge clk) disable iff (rst) $countones(free_map) >= $countones(need));

endmodule
