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
  // Grant: fewest outstanding, lowest link on ties
  // --------------------------------------------------------------------------

  localparam int CREDIT_CAP = 4;

  logic [7:0] eligible;
  logic [7:0] below_cap;
  logic [7:0] grant;

  for (genvar l = 0; l < 8; l++) begin : g_cap
    assign below_cap[l] = (outstanding[l] < 7'(CREDIT_CAP));
  end

  assign eligible = ready ? (~restart & below_cap) : 8'h00;

  for (genvar l = 0; l < 8; l++) begin : g_grant
    logic [7:0] beats;

    for (genvar m = 0; m < 8; m++) begin : g_pair
      if (m < l) begin : g_before
        assign beats[m] = !eligible[m] || (outstanding[l] < outstanding[m]);
      end else if (m > l) begin : g_after
        assign beats[m] = !eligible[m] || (outstanding[l] <= outstanding[m]);
      end else begin : g_self
        assign beats[m] = 1'b1;
      end
    end

    assign grant[l] = eligible[l] && (pool != 7'd0) && (&beats);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_rx_credit <= 8'h00;
    end else begin
      lnk_rx_credit <= grant;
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
  // first beat. Two spares are handed out per cycle, links without a cell in
  // progress first, so a new credit has its slot before the partner can use it.
  logic [7:0]  need;
  logic [15:0] order;
  logic [15:0] first_pick;
  logic [15:0] second_pick;
  logic [7:0]  give_low;
  logic [7:0]  give_high;
  logic [63:0] low_slot;
  logic [63:0] free_reversed;
  logic [63:0] high_reversed;
  logic [63:0] high_slot;
  logic [5:0]  low_index;
  logic [5:0]  high_index;

  assign need        = ~spare_valid & credit_held & ~restart & ~consume;
  assign order       = {need & cell_active, need & ~cell_active};
  assign first_pick  = order & (~order + 16'd1);
  assign second_pick = (order & ~first_pick) & (~(order & ~first_pick) + 16'd1);
  assign give_low    = first_pick[7:0] | first_pick[15:8];
  assign give_high   = second_pick[7:0] | second_pick[15:8];

  ars_first_set #(
    .WIDTH (64)
  ) u_low (
    .request (free_map),
    .grant   (low_slot),
    .index   (low_index)
  );

  ars_first_set #(
    .WIDTH (64)
  ) u_high (
    .request (free_reversed),
    .grant   (high_reversed),
    .index   (high_index)
  );

  // The highest free slot, found as the lowest of the reversed map
  for (genvar s = 0; s < 64; s++) begin : g_reverse
    assign free_reversed[s]  = free_map[63 - s];
    assign high_slot[63 - s] = high_reversed[s];
  end

  for (genvar l = 0; l < 8; l++) begin : g_spare
    logic [5:0] slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        spare_valid[l] <= 1'b0;
      end else if (restart[l] || (consume[l] && !reuse[l])) begin
        spare_valid[l] <= 1'b0;
      end else if (give_low[l] || give_high[l]) begin
        spare_valid[l] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (give_low[l]) begin
        slot <= low_index;
      end else if (give_high[l]) begin
        slot <= ~high_index;
      end
    end

    assign spare_slot[6*l +: 6] = slot;
  end

  // --------------------------------------------------------------------------
  // Free map
  // --------------------------------------------------------------------------

  logic [63:0] freed;
  logic [63:0] allocated;

  always_comb begin
    freed = 64'd0;
    if (egress_free) begin
      freed[egress_slot] = 1'b1;
    end
    for (int l = 0; l < 8; l++) begin
      if (release_valid[l]) begin
        freed[release_slot[6*l +: 6]] = 1'b1;
      end
      if (restart[l] && spare_valid[l]) begin
        freed[spare_slot[6*l +: 6]] = 1'b1;
      end
    end
  end

  assign allocated = ((|give_low) ? low_slot : 64'd0) | ((|give_high) ? high_slot : 64'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {64{1'b1}};
    end else begin
      free_map <= (free_map & ~allocated) | freed;
    end
  end

  assert property (@(posedge clk) disable iff (rst) ((consume & ~reuse) & ~spare_valid) == 8'h00);

endmodule
