// ============================================================================
// ars_node_hold_check.sv : ring node response stable while sampled
// ============================================================================

`timescale 1ns/1ps

module ars_node_hold_check (
  input logic        clk_core,
  input logic        request,
  input logic        ack_ring,
  input logic        error_core,
  input logic [31:0] data_core
);

  // The ring side loads the response on any ring edge that finds request
  // and ack_ring high. The flags are sampled at each core edge, and the
  // response must then keep its value through the next core edge, or the
  // ring side could load it while it changes.
  logic [32:0] held;
  logic        sampling;

  initial sampling = 1'b0;

  always @(posedge clk_core) begin
    if (sampling && {error_core, data_core} != held) begin
      $display("BENCH FAIL: %m: the response changed from %h to %h while the ring side could load it",
               held, {error_core, data_core});
      $error("ring node response changed while sampled");
    end
    held     <= {error_core, data_core};
    sampling <= request && ack_ring;
  end

endmodule

bind ars_ring_node ars_node_hold_check u_hold_check (
  .clk_core   (clk_core),
  .request    (request),
  .ack_ring   (ack_ring),
  .error_core (error_core),
  .data_core  (data_core)
);
