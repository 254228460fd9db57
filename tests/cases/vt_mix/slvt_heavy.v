// ============================================================================
// slvt_heavy.v : netlist with four SLVT cells in ten
// ============================================================================

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  TAPCELL_ASAP7_75t_R tap_0 ();
  NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_SL g4 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L g7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R g9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R g10 (.A(n9), .Y(y));
endmodule
