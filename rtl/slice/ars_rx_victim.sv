// ============================================================================
// ars_rx_victim.sv : longest-holding context search for the hold cap
// ============================================================================

module ars_rx_victim #(
  parameter int N_CTX     = 32,
  parameter int CONTEXT_W = $clog2(N_CTX)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [N_CTX-1:0]     holding,
  input  logic [13*N_CTX-1:0]  timer,
  output logic                 last,
  output logic [CONTEXT_W-1:0] victim
);

  // The search reads eight contexts a cycle in the cycles after the start
  // cycle c. The engine is stalled meanwhile, so no timer restarts, and a
  // timer that read at most 4094 in cycle c reads exactly that plus the
  // cycles since, in thirteen bits. One that read 4095 (saturated in twelve
  // bits) is recognised by its thirteen-bit value and ranks above every other,
  // lowest index first, so the result is the greatest twelve-bit timer of
  // cycle c, lowest index on ties.
  localparam int LANES  = 8;
  localparam int STEPS  = (N_CTX + LANES - 1) / LANES;
  localparam int STEP_W = (STEPS > 1) ? $clog2(STEPS) : 1;

  logic              active;
  logic [STEP_W-1:0] step;

  assign last = active && (step == STEP_W'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= !last;
      step   <= step + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes: rank {holding, saturated in cycle c, thirteen-bit timer}
  // --------------------------------------------------------------------------

  logic [14:0]          rank [LANES];
  logic [CONTEXT_W-1:0] index [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        lane_holding;
    logic [12:0] lane_timer;
    logic        saturated;

    always_comb begin
      lane_holding = 1'b0;
      lane_timer   = 13'd0;
      for (int s = 0; s < STEPS; s++) begin
        if ((LANES * s + i < N_CTX) && (step == STEP_W'(s))) begin
          lane_holding = holding[LANES * s + i];
          lane_timer   = timer[13 * (LANES * s + i) +: 13];
        end
      end
    end

    // Read in cycle c + step + 1, so 4095 in cycle c reads 4096 + step or more
    assign saturated = lane_timer[12] && (lane_timer[11:0] >= 12'(step));
    assign rank[i]   = {lane_holding, saturated, saturated ? 13'd0 : lane_timer};
    assign index[i]  = CONTEXT_W'(LANES * step + i);
  end

  // Greatest rank of the eight, lowest lane on ties
  logic [14:0]          pair_rank [4];
  logic [CONTEXT_W-1:0] pair_index [4];
  logic [14:0]          quad_rank [2];
  logic [CONTEXT_W-1:0] quad_index [2];
  logic [14:0]          step_rank;
  logic [CONTEXT_W-1:0] step_index;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_rank[p]  = (rank[2*p] >= rank[2*p+1]) ? rank[2*p] : rank[2*p+1];
    assign pair_index[p] = (rank[2*p] >= rank[2*p+1]) ? index[2*p] : index[2*p+1];
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    assign quad_rank[q]  = (pair_rank[2*q] >= pair_rank[2*q+1]) ? pair_rank[2*q] : pair_rank[2*q+1];
    assign quad_index[q] = (pair_rank[2*q] >= pair_rank[2*q+1]) ? pair_index[2*q] : pair_index[2*q+1];
  end

  assign step_rank  = (quad_rank[0] >= quad_rank[1]) ? quad_rank[0] : quad_rank[1];
  assign step_index = (quad_rank[0] >= quad_rank[1]) ? quad_index[0] : quad_index[1];

  // --------------------------------------------------------------------------
  // Best so far, its timer kept live; earlier steps hold lower indices
  // --------------------------------------------------------------------------

  logic [14:0] best_rank;
  logic        take;
  logic [14:0] kept_rank;

  assign take      = (step == '0) || (step_rank > best_rank);
  assign kept_rank = take ? step_rank : best_rank;

  always_ff @(posedge clk) begin
    if (active) begin
      best_rank <= kept_rank[13] ? kept_rank : (kept_rank + 15'd1);
      if (take) begin
        victim <= step_index;
      end
    end
  end

endmodule
