// ============================================================================
// fakeregfile_scramble.sv : test switches of the register-file models
// ============================================================================

// A register file put in place of the models need not hold its read data
// on a clock without a read. +regfile_scramble makes the models' data
// change at random on such clocks, in every instance or, given as
// +regfile_scramble=TEXT, in those whose path holds TEXT.
// +regfile_scramble_all scrambles every read too, which no design can pass.
//
// The scrambled data comes from a generator of the instance's own
// (xorshift, advanced on every clock), not from the simulator's random
// numbers, so that the testbench draws the same traffic with and without
// scrambling.
module fakeregfile_scramble (
  input  logic        clk,
  output bit          scramble,
  output bit          scramble_all,
  output logic [63:0] noise
);

  string pattern;

  function automatic bit path_holds(string path, string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    scramble_all = $test$plusargs("regfile_scramble_all");
    if ($value$plusargs("regfile_scramble=%s", pattern)) begin
      scramble = path_holds($sformatf("%m"), pattern);
    end else begin
      scramble = $test$plusargs("regfile_scramble");
    end
    scramble = scramble || scramble_all;
  end

  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] shifted_13;
  logic [63:0] shifted_7;

  assign shifted_13 = state ^ (state << 13);
  assign shifted_7  = shifted_13 ^ (shifted_13 >> 7);
  assign noise      = state;

  always_ff @(posedge clk) begin
    if (scramble) begin
      state <= shifted_7 ^ (shifted_7 << 17);
    end
  end

endmodule
