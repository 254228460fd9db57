// ============================================================================
// fakeregfile_scramble.sv : test switches of the register-file models
// ============================================================================

// A register file put in place of the models need not hold its read data
// on a clock without a read. +regfile_scramble makes the models' data
// change at random on such clocks, in every instance or, given as
// +regfile_scramble=TEXT, in those whose path holds TEXT.
// +regfile_scramble_all scrambles every read too, which no design can pass.
module fakeregfile_scramble (
  output bit scramble,
  output bit scramble_all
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

endmodule
