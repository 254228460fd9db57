// ============================================================================
// ars_report_writer.sv : slice group-load reports into their write slots
// ============================================================================

module ars_report_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        started,
  input  logic [3:0]  gload_valid,
  input  logic [35:0] gload_dest,
  input  logic [15:0] gload_load,
  output logic        write,
  output logic        write_half,
  output logic [6:0]  write_row,
  output logic [2:0]  write_byte,
  output logic [3:0]  write_load
);

  logic [3:0] pending;
  logic [8:0] dest [4];
  logic [3:0] load [4];
  logic [1:0] phase;

  // Slot phase, kept here so that each end of the strip decodes its own
  // write slot instead of taking it across the strip
  always_ff @(posedge clk) begin
    if (rst || !started) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Slice s owns the cycles with phase s
  assign write      = pending[phase];
  assign write_half = dest[phase][8];
  assign write_row  = dest[phase][7:1];
  assign write_byte = {dest[phase][0], phase};
  assign write_load = load[phase];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[s] <= 1'b0;
      end else if (started && gload_valid[s]) begin
        pending[s] <= 1'b1;
      end else if (phase == 2'(s)) begin
        pending[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (gload_valid[s]) begin
        dest[s] <= gload_dest[9*s +: 9];
        load[s] <= gload_load[4*s +: 4];
      end
    end
  end

endmodule
