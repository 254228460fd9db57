// ============================================================================
// ars_rx_slot_table.sv : headers and hold marks of the receive slots
// ============================================================================

module ars_rx_slot_table #(
  parameter int CONTEXT_W = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 store_valid,
  input  logic [5:0]           store_slot,
  input  logic [33:0]          store_header,
  input  logic [5:0]           fetch_slot,
  output logic [33:0]          fetch_header,
  input  logic                 hold_valid,
  input  logic [5:0]           hold_slot,
  input  logic [CONTEXT_W-1:0] hold_context,
  input  logic                 unhold_valid,
  input  logic [5:0]           unhold_slot,
  input  logic [CONTEXT_W-1:0] search_context,
  input  logic [3:0]           search_sequence,
  output logic [5:0]           found_slot,
  output logic [2:0]           found_rotation
);

  // Header layout: rotation 33:31, first 30, sequence 29:18, source 17:9,
  // destination 8:0
  logic [33:0]          header [64];
  logic [63:0]          held;
  logic [CONTEXT_W-1:0] owner [64];
  logic [63:0]          found;

  for (genvar s = 0; s < 64; s++) begin : g_slot

    // Header, written once per cell in its link's turn
    ars_gated_register #(
      .WIDTH (34)
    ) u_header (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (store_valid && (store_slot == 6'(s))),
      .d       (store_header),
      .q       (header[s])
    );

    // Hold mark and owning context
    always_ff @(posedge clk) begin
      if (rst) begin
        held[s] <= 1'b0;
      end else if (hold_valid && (hold_slot == 6'(s))) begin
        held[s] <= 1'b1;
      end else if (unhold_valid && (unhold_slot == 6'(s))) begin
        held[s] <= 1'b0;
      end
    end

    ars_gated_register #(
      .WIDTH (CONTEXT_W)
    ) u_owner (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (hold_valid && (hold_slot == 6'(s))),
      .d       (hold_context),
      .q       (owner[s])
    );

    // Held cells of one context differ in their sequence's low four bits
    assign found[s] = held[s] && (owner[s] == search_context) && (header[s][21:18] == search_sequence);
  end

  assign fetch_header = header[fetch_slot];

  always_comb begin
    found_slot     = 6'd0;
    found_rotation = 3'd0;
    for (int s = 0; s < 64; s++) begin
      found_slot     = found_slot | ({6{found[s]}} & 6'(s));
      found_rotation = found_rotation | ({3{found[s]}} & header[s][33:31]);
    end
  end

endmodule
