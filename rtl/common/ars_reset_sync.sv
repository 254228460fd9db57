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
  // patterns control it.
  assign rst = scan_mode ? !rst_n_raw : !stage2_n;

endmodule
