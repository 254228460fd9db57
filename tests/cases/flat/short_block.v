// ============================================================================
// short_block.v : block of two flops and an inverter chain
// ============================================================================

module short_block (clk_core, d, q);
  input clk_core;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R inv_1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R inv_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R inv_3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R inv_4 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core), .D(n4), .QN(n5));
  BUFx2_ASAP7_75t_R out (.A(n5), .Y(q));
endmodule
