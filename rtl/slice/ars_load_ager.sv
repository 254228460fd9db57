// ============================================================================
// ars_load_ager.sv : per-epoch age sweep of one load-table macro
// ============================================================================

module ars_load_ager (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        boundary,
  input  logic        port_busy,
  input  logic        report,
  input  logic [6:0]  report_row,
  input  logic [2:0]  report_link,
  input  logic [63:0] read_data,
  output logic        read,
  output logic        write,
  output logic [6:0]  row,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic        owed;
  logic        sweeping;
  logic        start;
  logic        held;
  logic        fresh;
  logic [7:0]  dropped;
  logic [7:0]  report_byte;
  logic [63:0] incremented;
  logic [63:0] buffered;

  // Ages plus one, saturating at 15
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      incremented[8*link +: 4] = read_data[8*link +: 4];
      if (read_data[8*link+4 +: 4] == 4'd15) begin
        incremented[8*link+4 +: 4] = 4'd15;
      end else begin
        incremented[8*link+4 +: 4] = read_data[8*link+4 +: 4] + 4'd1;
      end
    end
  end

  // A sweep starts at the boundary, or after the last write-back of the
  // sweep before. A row is read when the port is free and nothing is held,
  // and written back in the first later cycle without a report to this
  // macro.
  assign start = owed && !sweeping && !held;
  assign read  = (owed || sweeping) && !held && !port_busy;
  assign write = held && !report;

  // The read data is on the macro output only in the cycle after the read,
  // so a write-back that a report delays takes it from this buffer.
  ars_gated_register #(
    .WIDTH    (64),
    .INVERTED (1'b1)
  ) u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fresh && report),
    .d       (incremented),
    .q       (buffered)
  );

  assign write_data = fresh ? incremented : buffered;

  // Bytes written by reports since the read
  assign report_byte = 8'b0000_0001 << report_link;

  always_ff @(posedge clk) begin
    if (read || held) begin
      dropped <= (read ? 8'h00 : dropped) | ((report && (report_row == row)) ? report_byte : 8'h00);
    end
  end

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      write_mask[8*link +: 8] = {8{!dropped[link]}};
    end
  end

  // Sweep state. A boundary during a sweep owes the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed     <= 1'b0;
      sweeping <= 1'b0;
      row      <= 7'd0;
      held     <= 1'b0;
      fresh    <= 1'b0;
    end else begin
      owed     <= boundary || (owed && !start);
      sweeping <= (sweeping || start) && !(write && (row == 7'd127));
      row      <= row + {6'd0, write};
      held     <= read || (held && !write);
      fresh    <= read;
    end
  end

endmodule
