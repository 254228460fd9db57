// ============================================================================
// ars_table_sweep.sv : initial zero sweep of the group-load rows
// ============================================================================

module ars_table_sweep (
  input  logic       clk,
  input  logic       rst,
  output logic       sweep_write,
  output logic [6:0] sweep_row,
  output logic       started,
  output logic       started_next
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_write <= 1'b1;
      sweep_row   <= 7'd0;
    end else if (sweep_write) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_write <= 1'b0;
      end
    end
  end

  assign started      = !sweep_write;
  assign started_next = !sweep_write || (sweep_row == 7'd127);

endmodule
