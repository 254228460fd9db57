// ============================================================================
// ars_rx_context.sv : one reorder context with its timer
// ============================================================================

module ars_rx_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [17:0] lookup_key,
  output logic        match,
  input  logic        write,
  input  logic        write_key,
  input  logic [17:0] key_data,
  input  logic [11:0] expected_data,
  input  logic [15:0] window_data,
  input  logic        restart_timer,
  input  logic        queue_expiry,
  input  logic        expiry_taken,
  input  logic        protect,
  input  logic [11:0] hold_timeout,
  input  logic [11:0] idle_timeout,
  output logic        valid,
  output logic [11:0] expected,
  output logic [15:0] window,
  output logic        holding,
  output logic [12:0] timer,
  output logic        expired,
  output logic        expiring
);

  logic [17:0] key;
  logic        pending;
  logic        idle_free;

  // --------------------------------------------------------------------------
  // Fields written by the engine
  // --------------------------------------------------------------------------

  ars_gated_register #(
    .WIDTH (18)
  ) u_key (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write && write_key),
    .d       (key_data),
    .q       (key)
  );

  ars_gated_register #(
    .WIDTH (28)
  ) u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write),
    .d       ({expected_data, window_data}),
    .q       ({expected, window})
  );

  assign match   = valid && (key == lookup_key);
  assign holding = valid && (window != 16'd0);

  // --------------------------------------------------------------------------
  // Hold and idle timer
  // --------------------------------------------------------------------------

  // Thirteen bits, so that the hold cap search can tell a timer that has
  // reached 4095 from one that gets there while the search runs.
  always_ff @(posedge clk) begin
    if (rst || restart_timer) begin
      timer <= 13'd0;
    end else if (timer != 13'h1fff) begin
      timer <= timer + 13'd1;
    end
  end

  // One expiry per run of the timer, and none while one is queued. A
  // context with an expiry queued waits for it, and one that an operation
  // in the engine refers to is kept for that operation.
  assign expiring  = valid && holding && !pending && !expired && (timer >= {1'b0, hold_timeout});
  assign idle_free = valid && !holding && !pending && !protect && (timer >= {1'b0, idle_timeout});

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (write) begin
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
    if (rst || restart_timer) begin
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
