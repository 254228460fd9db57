// ============================================================================
// ars_epoch_counter.sv : epoch boundaries of the group-load tables
// ============================================================================

module ars_epoch_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        started,
  input  logic [15:0] epoch_length,
  output logic        boundary
);

  logic [15:0] count;

  // A count at or past the last cycle also ends the epoch, so that a
  // shortened length takes effect at once.
  assign boundary = started && (count >= (epoch_length - 16'd1));

  always_ff @(posedge clk) begin
    if (rst || !started) begin
      count <= 16'd0;
    end else begin
      if (boundary) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end
  end

endmodule
