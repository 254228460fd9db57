// ============================================================================
// ars_rx_victim.sv : longest-holding context search for the hold cap
// ============================================================================

module ars_rx_victim #(
  parameter int N_CTX     = 64,
  parameter int CONTEXT_W = $clog2(N_CTX),
  parameter int STAGES    = (CONTEXT_W + 1) / 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   capture,
  input  logic [N_CTX-1:0]       holding,
  input  logic [12*N_CTX-1:0]    timer,
  output logic [CONTEXT_W-1:0]   victim
);

  // Four-way maxima in each stage, lowest index on ties. Every stage keeps
  // the values of the capture cycle, so the result is exact for that cycle
  // although the timers move on.
  localparam int LEAVES = 1 << (2 * STAGES);
  localparam int INDEX  = 2 * STAGES;
  localparam int NODE_W = 13 + INDEX;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int INPUTS  = LEAVES >> (2 * s);
    localparam int OUTPUTS = INPUTS / 4;

    logic              load;
    logic [NODE_W-1:0] node_in  [INPUTS];
    logic [NODE_W-1:0] node_out [OUTPUTS];

    if (s == 0) begin : g_first
      assign load = capture;
    end else begin : g_later
      always_ff @(posedge clk) begin
        if (rst) begin
          load <= 1'b0;
        end else begin
          load <= g_stage[s-1].load;
        end
      end
    end

    if (s == 0) begin : g_leaf
      for (genvar c = 0; c < INPUTS; c++) begin : g_context
        if (c < N_CTX) begin : g_real
          assign node_in[c] = {holding[c], timer[12*c +: 12], INDEX'(c)};
        end else begin : g_pad
          assign node_in[c] = {13'd0, INDEX'(c)};
        end
      end
    end else begin : g_inner
      assign node_in = g_stage[s-1].node_out;
    end

    for (genvar g = 0; g < OUTPUTS; g++) begin : g_group
      logic [NODE_W-1:0] pair_low;
      logic [NODE_W-1:0] pair_high;
      logic [NODE_W-1:0] best;

      assign pair_low  = (node_in[4*g][NODE_W-1:INDEX] >= node_in[4*g+1][NODE_W-1:INDEX]) ? node_in[4*g] : node_in[4*g+1];
      assign pair_high = (node_in[4*g+2][NODE_W-1:INDEX] >= node_in[4*g+3][NODE_W-1:INDEX]) ? node_in[4*g+2] : node_in[4*g+3];
      assign best      = (pair_low[NODE_W-1:INDEX] >= pair_high[NODE_W-1:INDEX]) ? pair_low : pair_high;

      ars_gated_register #(
        .WIDTH (NODE_W)
      ) u_node (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       (best),
        .q       (node_out[g])
      );
    end
  end

  assign victim = CONTEXT_W'(g_stage[STAGES-1].node_out[0][INDEX-1:0]);

endmodule
