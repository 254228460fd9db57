// ============================================================================
// ars_gated_register.sv : wide register loaded through a clock gate
// ============================================================================

module ars_gated_register #(
  parameter int WIDTH    = 512,
  parameter bit INVERTED = 1'b0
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

  // The kit's flops have only an inverted output. A chain of cell
  // registers that alternate in stored polarity passes each stage's
  // output pin straight to the next stage's input, where a chain of one
  // polarity needs an inverter on every bit.
  if (INVERTED) begin : g_inverted
    logic [WIDTH-1:0] q_n;

    always_ff @(posedge clk_gated) begin
      q_n <= ~d;
    end

    assign q = ~q_n;
  end else begin : g_true
    always_ff @(posedge clk_gated) begin
      q <= d;
    end
  end

endmodule
