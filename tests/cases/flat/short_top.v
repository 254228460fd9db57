// ============================================================================
// short_top.v : two blocks with a top flop between them
// ============================================================================

module short_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;

  short_block u_block0 (.clk_core(clk_core), .d(d), .q(middle));
  DFFHQNx1_ASAP7_75t_R hop (.CLK(clk_core), .D(middle), .QN(middle_n));
  short_block u_block1 (.clk_core(clk_core), .d(middle_n), .q(q));
endmodule
