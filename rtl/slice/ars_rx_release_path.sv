// ============================================================================
// ars_rx_release_path.sv : release path X0 and X1, runs and flushes
// ============================================================================

module ars_rx_release_path #(
  parameter int N_CTX     = 32,
  parameter int CONTEXT_W = $clog2(N_CTX)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 request_valid,
  input  logic [CONTEXT_W-1:0] request_context,
  input  logic                 request_flush,
  input  logic [5:0]           request_slot,
  output logic                 request_pop,
  input  logic [12*N_CTX-1:0]  expected,
  input  logic [6*N_CTX-1:0]   held,
  output logic [CONTEXT_W-1:0] probe_context,
  output logic [11:0]          probe_number,
  input  logic                 probe_held,
  input  logic [5:0]           probe_slot,
  input  logic                 block8_held,
  input  logic                 block64_held,
  input  logic                 hold_valid,
  input  logic [CONTEXT_W-1:0] hold_context,
  input  logic [11:0]          hold_sequence,
  input  logic [5:0]           hold_slot,
  output logic                 busy,
  output logic                 release_due,
  output logic [N_CTX-1:0]     active,
  output logic                 expected_write,
  output logic [11:0]          expected_next,
  output logic                 release_valid,
  output logic [5:0]           release_slot,
  output logic                 finish
);

  // X1: the context, its e, the number that the compare port matches (e in
  // a flush's first cycle, else e + 1) and the cell at e if one is known
  logic                 x1_valid;
  logic                 x1_lead;
  logic                 x1_flush;
  logic [CONTEXT_W-1:0] x1_context;
  logic [N_CTX-1:0]     x1_select;
  logic [11:0]          x1_expected;
  logic [11:0]          x1_probe;
  logic                 x1_has;
  logic [5:0]           x1_slot;

  assign busy          = x1_valid;
  assign release_due   = x1_valid && !x1_lead && x1_has;
  assign active        = x1_valid ? x1_select : '0;
  assign probe_context = x1_context;
  assign probe_number  = x1_probe;

  // --------------------------------------------------------------------------
  // Context fields
  // --------------------------------------------------------------------------

  logic [5:0] count;

  always_comb begin
    count = 6'd0;
    for (int c = 0; c < N_CTX; c++) begin
      count = count | ({6{x1_select[c]}} & held[6*c +: 6]);
    end
  end

  // --------------------------------------------------------------------------
  // R2's hold of this cycle, forwarded
  // --------------------------------------------------------------------------

  logic forward;
  logic forward_at_expected;
  logic forward_at_probe;
  logic forward_block8;
  logic forward_block64;

  assign forward             = hold_valid && (hold_context == x1_context);
  assign forward_at_expected = forward && (hold_sequence == x1_expected);
  assign forward_at_probe    = forward && (hold_sequence == x1_probe);
  assign forward_block64     = forward && (hold_sequence[11:6] == x1_probe[11:6]);
  assign forward_block8      = forward_block64 && (hold_sequence[5:3] == x1_probe[5:3]);

  logic       ahead;
  logic [5:0] ahead_slot;
  logic       block8;
  logic       block64;

  assign ahead      = probe_held || forward_at_probe;
  assign ahead_slot = probe_held ? probe_slot : hold_slot;
  assign block8     = block8_held || forward_block8;
  assign block64    = block64_held || forward_block64;

  // --------------------------------------------------------------------------
  // X1 step
  // --------------------------------------------------------------------------

  logic step;
  logic empty;

  assign step          = x1_valid && !x1_lead;
  assign release_valid = step && (x1_has || forward_at_expected);
  assign release_slot  = x1_has ? x1_slot : hold_slot;

  // Cells left after this cycle's release and R2's hold
  always_comb begin
    if (!forward) begin
      empty = x1_has ? (count == 6'd1) : (count == 6'd0);
    end else begin
      empty = forward_at_expected && !x1_has && (count == 6'd0);
    end
  end

  assign finish = step && (empty || (!x1_flush && !ahead));

  // A flush steps over an empty aligned block of 64, then of 8. Its last
  // step leaves e one past the cell that it releases, not at a block's end.
  logic [11:0] block64_last;
  logic [11:0] block8_last;
  logic [11:0] next_probe;

  assign block64_last   = {x1_probe[11:6], 6'h3f};
  assign block8_last    = {x1_probe[11:3], 3'h7};
  assign expected_write = step;

  always_comb begin
    if (x1_flush && !empty && !block64) begin
      expected_next = block64_last;
      next_probe    = {x1_probe[11:6] + 6'd1, 6'h00};
    end else if (x1_flush && !empty && !block8) begin
      expected_next = block8_last;
      next_probe    = {x1_probe[11:3] + 9'd1, 3'h0};
    end else begin
      expected_next = x1_probe;
      next_probe    = x1_probe + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // X0: the next request, when X1 is idle or ends
  // --------------------------------------------------------------------------

  logic [N_CTX-1:0] request_select;
  logic [11:0]      request_expected;

  assign request_pop = request_valid && (!x1_valid || finish);

  for (genvar c = 0; c < N_CTX; c++) begin : g_request
    assign request_select[c] = (request_context == CONTEXT_W'(c));
  end

  always_comb begin
    request_expected = 12'd0;
    for (int c = 0; c < N_CTX; c++) begin
      request_expected = request_expected | ({12{request_select[c]}} & expected[12*c +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
    end else if (request_pop) begin
      x1_valid <= 1'b1;
    end else if (finish) begin
      x1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      x1_lead     <= request_flush;
      x1_flush    <= request_flush;
      x1_context  <= request_context;
      x1_select   <= request_select;
      x1_expected <= request_expected;
      x1_probe    <= request_flush ? request_expected : (request_expected + 12'd1);
      x1_has      <= !request_flush;
      x1_slot     <= request_slot;
    end else if (x1_valid && x1_lead) begin
      x1_lead  <= 1'b0;
      x1_probe <= x1_expected + 12'd1;
      x1_has   <= ahead;
      x1_slot  <= ahead_slot;
    end else if (step) begin
      x1_expected <= expected_next;
      x1_probe    <= next_probe;
      x1_has      <= ahead && (!x1_flush || (block64 && block8));
      x1_slot     <= ahead_slot;
    end
  end

endmodule
