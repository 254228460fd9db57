// ============================================================================
// skewed_top.v : the blocks of short_top.v, the first clocked late
// ============================================================================

// Six buffers in the first block's clock put its registers, one of them
// a port register, far from the clock's mean arrival.
module skewed_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;

  BUFx2_ASAP7_75t_R late_1 (.A(clk_core), .Y(c1));
  BUFx2_ASAP7_75t_R late_2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R late_3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R late_4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R late_5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R late_6 (.A(c5), .Y(c6));

  short_block u_block0 (.clk_core(c6), .d(d), .q(middle));
  DFFHQNx1_ASAP7_75t_R hop (.CLK(clk_core), .D(middle), .QN(middle_n));
  short_block u_block1 (.clk_core(clk_core), .d(middle_n), .q(q));
endmodule
