// ============================================================================
// ars_first_set.sv : lowest set bit, one-hot and encoded
// ============================================================================

module ars_first_set #(
  parameter int WIDTH = 64,
  parameter int INDEX = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX-1:0] index
);

  // Prefix OR in log2(WIDTH) steps
  logic [WIDTH-1:0] below;

  always_comb begin
    below = request << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign grant = request & ~below;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX{grant[i]}} & INDEX'(i));
    end
  end

endmodule
