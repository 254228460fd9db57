// ============================================================================
// ars_rx_timer_tree.sv : longest-holding context for the hold cap
// ============================================================================

module ars_rx_timer_tree #(
  parameter int N_CTX     = 32,
  parameter int CONTEXT_W = $clog2(N_CTX)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [N_CTX-1:0]     qualified,
  input  logic [12*N_CTX-1:0]  timer,
  output logic                 candidate_valid,
  output logic [CONTEXT_W-1:0] candidate
);

  localparam int GROUPS  = (N_CTX + 7) / 8;
  localparam int LEAVES  = 8;
  localparam int ROOTS   = 1 << $clog2(GROUPS);
  localparam int GROUP_W = (ROOTS > 1) ? $clog2(ROOTS) : 1;

  // Rank {qualified, timer}; a node keeps its lower input on ties, so the
  // lowest index wins among equal timers.
  typedef struct packed {
    logic        valid;
    logic [11:0] timer;
    logic [2:0]  index;
  } leaf_t;

  typedef struct packed {
    logic                 valid;
    logic [11:0]          timer;
    logic [CONTEXT_W-1:0] index;
  } root_t;

  // --------------------------------------------------------------------------
  // First stage: winner of each group of eight
  // --------------------------------------------------------------------------

  leaf_t group_winner [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    leaf_t level0 [8];
    leaf_t level1 [4];
    leaf_t level2 [2];
    leaf_t winner;

    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
      if (8 * g + i < N_CTX) begin : g_used
        assign level0[i].valid = qualified[8*g+i];
        assign level0[i].timer = timer[12*(8*g+i) +: 12];
        assign level0[i].index = 3'(i);
      end else begin : g_unused
        assign level0[i] = '0;
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_node1
      assign level1[i] = ({level0[2*i].valid, level0[2*i].timer} >= {level0[2*i+1].valid, level0[2*i+1].timer}) ?
                         level0[2*i] : level0[2*i+1];
    end

    for (genvar i = 0; i < 2; i++) begin : g_node2
      assign level2[i] = ({level1[2*i].valid, level1[2*i].timer} >= {level1[2*i+1].valid, level1[2*i+1].timer}) ?
                         level1[2*i] : level1[2*i+1];
    end

    assign winner = ({level2[0].valid, level2[0].timer} >= {level2[1].valid, level2[1].timer}) ? level2[0] : level2[1];

    always_ff @(posedge clk) begin
      if (rst) begin
        group_winner[g] <= '0;
      end else begin
        group_winner[g] <= winner;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Second stage: winner of the groups
  // --------------------------------------------------------------------------

  root_t root [2*ROOTS-1];

  for (genvar g = 0; g < ROOTS; g++) begin : g_root_leaf
    if (g < GROUPS) begin : g_used
      assign root[ROOTS-1+g].valid = group_winner[g].valid;
      assign root[ROOTS-1+g].timer = group_winner[g].timer;
      assign root[ROOTS-1+g].index = CONTEXT_W'({GROUP_W'(g), group_winner[g].index});
    end else begin : g_unused
      assign root[ROOTS-1+g] = '0;
    end
  end

  for (genvar n = 0; n < ROOTS - 1; n++) begin : g_root_node
    assign root[n] = ({root[2*n+1].valid, root[2*n+1].timer} >= {root[2*n+2].valid, root[2*n+2].timer}) ?
                     root[2*n+1] : root[2*n+2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else begin
      candidate_valid <= root[0].valid;
      candidate       <= root[0].index;
    end
  end

endmodule
