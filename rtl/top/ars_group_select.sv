// ============================================================================
// ars_group_select.sv : slice ranking of one ingress port
// ============================================================================

module ars_group_select #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         lookup,
  input  logic         lookup_half,
  input  logic         lookup_odd,
  input  logic [127:0] rd_data,
  input  logic         g2_first,
  input  logic         g2_move,
  input  logic [47:0]  occupancy_gap,
  output logic [5:0]   beats
);

  // --------------------------------------------------------------------------
  // Group loads of the cell
  // --------------------------------------------------------------------------

  logic        read_last;
  logic        read_half;
  logic        read_odd;
  logic [63:0] row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      read_half <= lookup_half;
      read_odd  <= lookup_odd;
    end
  end

  assign row = read_half ? rd_data[127:64] : rd_data[63:0];

  // --------------------------------------------------------------------------
  // Aged loads
  // --------------------------------------------------------------------------

  // Both destinations of the row are aged, then the cell's half is taken
  logic [31:0] aged_row;
  logic [15:0] aged_read;
  logic [15:0] aged_held;
  logic [3:0]  aged [4];

  ars_link_aging u_aging (
    .row  (row),
    .aged (aged_row)
  );

  assign aged_read = read_odd ? aged_row[31:16] : aged_row[15:0];

  // A cell that waited in G1 takes the loads kept from its read
  always_ff @(posedge clk) begin
    if (read_last) begin
      aged_held <= aged_read;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_aged
    assign aged[s] = read_last ? aged_read[4*s +: 4] : aged_held[4*s +: 4];
  end

  // --------------------------------------------------------------------------
  // Pairwise order, ties to the first slice from PORT onwards
  // --------------------------------------------------------------------------

  // Slice s ranks ahead of t when aged(s) - aged(t) is below
  // occupancy(t) - occupancy(s). The occupancy side comes ready-made from
  // registers in the allocator.
  logic [5:0] beats_now;
  logic [5:0] beats_held;

  for (genvar s = 0; s < 3; s++) begin : g_first
    for (genvar t = s + 1; t < 4; t++) begin : g_second
      localparam int PAIR = (s == 0) ? (t - 1) : (s + t);
      localparam bit S_FIRST = ((s - PORT + 4) % 4) < ((t - PORT + 4) % 4);

      logic signed [7:0] pair_gap;
      logic signed [7:0] aged_gap;

      assign pair_gap = $signed(occupancy_gap[8*PAIR +: 8]);
      assign aged_gap = $signed({4'd0, aged[s]}) - $signed({4'd0, aged[t]});

      if (S_FIRST) begin : g_tie_s
        assign beats_now[PAIR] = aged_gap <= pair_gap;
      end else begin : g_tie_t
        assign beats_now[PAIR] = aged_gap < pair_gap;
      end
    end
  end

  // Ranking from the first cycle in G2, kept while the cell waits
  always_ff @(posedge clk) begin
    if (g2_first) begin
      beats_held <= beats_now;
    end
  end

  always_ff @(posedge clk) begin
    if (g2_move) begin
      beats <= g2_first ? beats_now : beats_held;
    end
  end

endmodule
