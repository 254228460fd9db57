// ============================================================================
// ars_word_rotate.sv : rotation of eight words in three mux stages
// ============================================================================

module ars_word_rotate #(
  parameter int WIDTH = 64
) (
  input  logic [8*WIDTH-1:0] data_in,
  input  logic [2:0]         amount,
  output logic [8*WIDTH-1:0] data_out
);

  logic [8*WIDTH-1:0] by_one;
  logic [8*WIDTH-1:0] by_two;

  // Word i of the output is word (i - amount) mod 8 of the input
  assign by_one   = amount[0] ? {data_in[7*WIDTH-1:0], data_in[8*WIDTH-1:7*WIDTH]} : data_in;
  assign by_two   = amount[1] ? {by_one[6*WIDTH-1:0], by_one[8*WIDTH-1:6*WIDTH]} : by_one;
  assign data_out = amount[2] ? {by_two[4*WIDTH-1:0], by_two[8*WIDTH-1:4*WIDTH]} : by_two;

endmodule
