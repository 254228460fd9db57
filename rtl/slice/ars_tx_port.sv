// ============================================================================
// ars_tx_port.sv : transmit crossbar and link port registers
// ============================================================================

module ars_tx_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready_next,
  input  logic [2:0]   phase,
  input  logic [7:0]   reading,
  input  logic [7:0]   started,
  input  logic [511:0] read_data,
  input  logic [7:0]   lnk_tx_credit,
  output logic [7:0]   credit,
  output logic [511:0] lnk_tx_data,
  output logic [7:0]   lnk_tx_valid,
  output logic [7:0]   lnk_tx_first
);

  logic [7:0]   beat_valid;
  logic [7:0]   beat_first;
  logic [2:0]   shift;
  logic [511:0] crossed;
  logic [511:0] beat_mask;

  // Read data cycle: link L takes macro (phase of the read + L) mod 8
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 8'd0;
      beat_first <= 8'd0;
    end else begin
      beat_valid <= reading;
      beat_first <= started;
    end
  end

  always_ff @(posedge clk) begin
    shift <= 3'd0 - phase;
  end

  ars_word_rotate #(.WIDTH(64)) u_crossbar (
    .data_in  (read_data),
    .amount   (shift),
    .data_out (crossed)
  );

  // Link registers. Data is zero between beats and from the first cycle of
  // a reset, and the restart code goes out until cycle S.
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      beat_mask[64*link +: 64] = {64{beat_valid[link] && !rst}};
    end
  end

  always_ff @(posedge clk) begin
    lnk_tx_data <= crossed & beat_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_tx_valid <= 8'd0;
      lnk_tx_first <= 8'hFF;
      credit       <= 8'd0;
    end else begin
      lnk_tx_valid <= beat_valid;
      lnk_tx_first <= beat_first | {8{!ready_next}};
      credit       <= lnk_tx_credit;
    end
  end

endmodule
