// ============================================================================
// ars_reset_sync.sv : two-flop reset synchronizer with scan bypass
// ============================================================================

module ars_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic scan_mode_n;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In scan mode the reset pin drives the logic directly, so that test
  // patterns control it. The bypass is a library cell: synthesis made it a
  // gate with a consensus term on the raw pin, which left a timed path from
  // the pin to every register even with scan_mode held at 0.
  assign scan_mode_n = !scan_mode;

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_raw),
    .B1 (scan_mode_n),
    .B2 (stage2_n),
    .Y  (rst)
  );

endmodule
