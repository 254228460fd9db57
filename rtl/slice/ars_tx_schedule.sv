// ============================================================================
// ars_tx_schedule.sv : initial sweep, report phase and epoch boundaries
// ============================================================================

module ars_tx_schedule (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] epoch_length,
  output logic [6:0]  sweep_row,
  output logic        ready,
  output logic        ready_next,
  output logic [2:0]  phase,
  output logic        boundary
);

  logic [15:0] epoch_count;

  // Initial sweep, one row of every macro per cycle
  assign ready_next = ready || (sweep_row == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_row <= 7'd0;
      ready     <= 1'b0;
    end else if (!ready) begin
      sweep_row <= sweep_row + 7'd1;
      ready     <= ready_next;
    end
  end

  // Cycle count from S, modulo 8
  always_ff @(posedge clk) begin
    if (rst || !ready) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Epochs. A count at or past the last cycle also ends the epoch, so that
  // a shortened length takes effect at once.
  assign boundary = ready && (epoch_count >= (epoch_length - 16'd1));

  always_ff @(posedge clk) begin
    if (rst || !ready || boundary) begin
      epoch_count <= 16'd0;
    end else begin
      epoch_count <= epoch_count + 16'd1;
    end
  end

endmodule
