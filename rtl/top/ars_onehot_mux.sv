// ============================================================================
// ars_onehot_mux.sv : AND-OR selection under a one-hot select
// ============================================================================

module ars_onehot_mux #(
  parameter int WAYS  = 4,
  parameter int WIDTH = 512
) (
  input  logic [WAYS-1:0]       select,
  input  logic [WAYS*WIDTH-1:0] data,
  output logic [WIDTH-1:0]      selected
);

  always_comb begin
    selected = '0;
    for (int way = 0; way < WAYS; way++) begin
      selected = selected | ({WIDTH{select[way]}} & data[WIDTH*way +: WIDTH]);
    end
  end

endmodule
