// ============================================================================
// stuck_enable.v : a chain whose second flop has its scan enable tied low
// ============================================================================

module stuck_enable (clk_core, clk_ring, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_ring;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  BUFx2_ASAP7_75t_R in_0 (.A(scan_in[0]), .Y(chain_0_in));
  SDFHx1_ASAP7_75t_R first_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(chain_0_in), .QN(first_0_q));
  SDFHx1_ASAP7_75t_R second_0 (.CLK(clk_core), .D(low), .SE(low), .SI(first_0_q), .QN(second_0_q));
  BUFx2_ASAP7_75t_R out_0 (.A(second_0_q), .Y(scan_out[0]));

  INVx1_ASAP7_75t_R in_1 (.A(scan_in[1]), .Y(chain_1_in));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk_ring), .D(low), .SE(scan_en), .SI(chain_1_in), .QN(first_1_q));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(clk_ring), .D(low), .SE(scan_en), .SI(first_1_q), .QN(second_1_q));
  BUFx2_ASAP7_75t_R out_1 (.A(second_1_q), .Y(scan_out[1]));
endmodule
