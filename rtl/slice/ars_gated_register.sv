// ============================================================================
// ars_gated_register.sv : wide register loaded through a clock gate
// ============================================================================

module ars_gated_register #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic clk_gated;

  ars_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    q <= d;
  end

endmodule
