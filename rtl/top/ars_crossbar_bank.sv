// ============================================================================
// ars_crossbar_bank.sv : ingress crossbar bank of one slice
// ============================================================================

module ars_crossbar_bank (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          go,
  input  logic [3:0]    port,
  input  logic [2047:0] granted_data,
  output logic          cin_valid,
  output logic [511:0]  cin_data
);

  logic       go_held;
  logic [3:0] port_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      go_held   <= 1'b0;
      cin_valid <= 1'b0;
    end else begin
      go_held   <= go;
      cin_valid <= go_held;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      port_held <= port;
    end
  end

  // Plain 4:1 selection into the output register
  logic [511:0] selected;

  ars_onehot_mux #(
    .WAYS  (4),
    .WIDTH (512)
  ) u_select (
    .select   (port_held),
    .data     (granted_data),
    .selected (selected)
  );

  ars_gated_register #(
    .WIDTH    (512),
    .INVERTED (1'b1)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (go_held),
    .d       (selected),
    .q       (cin_data)
  );

endmodule
