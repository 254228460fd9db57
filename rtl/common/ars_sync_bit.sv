// ============================================================================
// ars_sync_bit.sv : two-flop synchronizer for one level signal
// ============================================================================

module ars_sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic in_async,
  output logic out_sync
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1   <= 1'b0;
      out_sync <= 1'b0;
    end else begin
      stage1   <= in_async;
      out_sync <= stage1;
    end
  end

endmodule
