// ============================================================================
// ars_rx_slot_table.sv : receive slot headers, hold marks and compares
// ============================================================================

module ars_rx_slot_table #(
  parameter int CONTEXT_W = 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 store_valid,
  input  logic [5:0]           store_slot,
  input  logic [33:0]          store_header,
  input  logic [5:0]           fetch_slot,
  output logic [30:0]          fetch_header,
  input  logic [5:0]           egress_slot,
  output logic [2:0]           egress_rotation,
  input  logic                 hold_valid,
  input  logic [5:0]           hold_slot,
  input  logic [CONTEXT_W-1:0] hold_context,
  input  logic                 unhold_valid,
  input  logic [5:0]           unhold_slot,
  input  logic [CONTEXT_W-1:0] op_context,
  input  logic [11:0]          op_sequence,
  input  logic [11:0]          op_next,
  output logic                 op_held,
  output logic                 next_held,
  output logic [5:0]           next_slot,
  input  logic [CONTEXT_W-1:0] release_context,
  input  logic [11:0]          release_probe,
  output logic                 probe_held,
  output logic [5:0]           probe_slot,
  output logic                 block8_held,
  output logic                 block64_held
);

  // Header layout: rotation 33:31, first 30, sequence 29:18, source 17:9,
  // destination 8:0
  logic [33:0]          header [64];
  logic [63:0]          held;
  logic [CONTEXT_W-1:0] owner [64];

  logic [63:0] op_found;
  logic [63:0] next_found;
  logic [63:0] probe_found;
  logic [63:0] block8_found;
  logic [63:0] block64_found;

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

    // A cell that the operation path holds and the release path takes in
    // the same cycle leaves unmarked.
    always_ff @(posedge clk) begin
      if (rst) begin
        held[s] <= 1'b0;
      end else if (unhold_valid && (unhold_slot == 6'(s))) begin
        held[s] <= 1'b0;
      end else if (hold_valid && (hold_slot == 6'(s))) begin
        held[s] <= 1'b1;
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

    // R2 port: the header's number and the one after it
    logic op_owner;

    assign op_owner      = held[s] && (owner[s] == op_context);
    assign op_found[s]   = op_owner && (header[s][29:18] == op_sequence);
    assign next_found[s] = op_owner && (header[s][29:18] == op_next);

    // X1 port, grouped so that the aligned blocks of 64 and 8 match alone
    logic release_owner;
    logic high_equal;
    logic middle_equal;
    logic low_equal;

    assign release_owner     = held[s] && (owner[s] == release_context);
    assign high_equal        = (header[s][29:24] == release_probe[11:6]);
    assign middle_equal      = (header[s][23:21] == release_probe[5:3]);
    assign low_equal         = (header[s][20:18] == release_probe[2:0]);
    assign block64_found[s]  = release_owner && high_equal;
    assign block8_found[s]   = block64_found[s] && middle_equal;
    assign probe_found[s]    = block8_found[s] && low_equal;
  end

  // --------------------------------------------------------------------------
  // Reductions
  // --------------------------------------------------------------------------

  assign op_held      = |op_found;
  assign next_held    = |next_found;
  assign probe_held   = |probe_found;
  assign block8_held  = |block8_found;
  assign block64_held = |block64_found;

  // Held cells of one context differ in sequence, so each match is one-hot
  always_comb begin
    next_slot  = 6'd0;
    probe_slot = 6'd0;
    for (int s = 0; s < 64; s++) begin
      next_slot  = next_slot | ({6{next_found[s]}} & 6'(s));
      probe_slot = probe_slot | ({6{probe_found[s]}} & 6'(s));
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  assign fetch_header = header[fetch_slot][30:0];

  always_comb begin
    egress_rotation = 3'd0;
    for (int s = 0; s < 64; s++) begin
      egress_rotation = egress_rotation | ({3{egress_slot == 6'(s)}} & header[s][33:31]);
    end
  end

endmodule
