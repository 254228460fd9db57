// ============================================================================
// gated_top.v : two blocks, the second behind a clock gate
// ============================================================================

module gated_top (clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input d;
  output q;

  short_block u_block0 (.clk_core(clk_core), .d(d), .q(middle));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(middle), .SE(scan_en), .GCLK(gated_clk));
  short_block u_block1 (.clk_core(gated_clk), .d(middle), .q(q));
endmodule
