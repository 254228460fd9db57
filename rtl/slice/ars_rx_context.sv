// ============================================================================
// ars_rx_context.sv : one reorder context with its timer
// ============================================================================

module ars_rx_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [17:0] lookup_key,
  output logic        match,
  input  logic        allocate,
  input  logic [17:0] key_data,
  input  logic        op_expected_write,
  input  logic [11:0] op_expected,
  input  logic        release_expected_write,
  input  logic [11:0] release_expected,
  input  logic        hold,
  input  logic        unhold,
  input  logic        op_restart,
  input  logic        release_restart,
  input  logic        request,
  input  logic        finish,
  input  logic        queue_expiry,
  input  logic        expiry_taken,
  input  logic        protect,
  input  logic        egress_wait,
  input  logic [11:0] hold_timeout,
  input  logic [11:0] idle_timeout,
  output logic        valid,
  output logic [11:0] expected,
  output logic [5:0]  held,
  output logic        releasing,
  output logic [11:0] timer,
  output logic        expired,
  output logic        expiring,
  output logic        qualified
);

  logic [17:0] key;
  logic        pending;
  logic        holding;
  logic        restart;
  logic        idle_free;

  // --------------------------------------------------------------------------
  // Key and expected number
  // --------------------------------------------------------------------------

  ars_gated_register #(
    .WIDTH (18)
  ) u_key (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (allocate),
    .d       (key_data),
    .q       (key)
  );

  // The two paths never write e of one context in the same cycle
  ars_gated_register #(
    .WIDTH (12)
  ) u_expected (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (op_expected_write || release_expected_write),
    .d       (release_expected_write ? release_expected : op_expected),
    .q       (expected)
  );

  assign match     = valid && (key == lookup_key);
  assign holding   = (held != 6'd0);
  assign qualified = valid && holding && !releasing;

  // --------------------------------------------------------------------------
  // Held count, written by both paths
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 6'd0;
    end else if (hold && !unhold) begin
      held <= held + 6'd1;
    end else if (unhold && !hold) begin
      held <= held - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      releasing <= 1'b0;
    end else if (request) begin
      releasing <= 1'b1;
    end else if (finish) begin
      releasing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Timer, stopped while the egress read waits for a credit
  // --------------------------------------------------------------------------

  assign restart = op_restart || release_restart;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      timer <= 12'd0;
    end else if (!egress_wait && (timer != 12'hfff)) begin
      timer <= timer + 12'd1;
    end
  end

  // One expiry queued at a time, counted until R2 takes it, and none for a
  // context that is releasing
  assign expiring  = qualified && !pending && !egress_wait && (timer >= hold_timeout);
  assign idle_free = valid && !holding && !releasing && !pending && !protect && !egress_wait &&
                     (timer >= idle_timeout);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
    end else if (idle_free) begin
      valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Queued expiry
  // --------------------------------------------------------------------------

  // A restart in the cycle that queues the expiry wins, so that expiry
  // finds the timer restarted and does nothing.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      expired <= 1'b0;
    end else if (queue_expiry) begin
      expired <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || expiry_taken) begin
      pending <= 1'b0;
    end else if (queue_expiry) begin
      pending <= 1'b1;
    end
  end

endmodule
