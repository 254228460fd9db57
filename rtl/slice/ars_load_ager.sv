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
  output logic [6:0]  read_row,
  output logic        write,
  output logic [6:0]  write_row,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic        owed;
  logic        sweeping;
  logic [6:0]  row;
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

  // Port use: write-back in any cycle without a report to this macro, and
  // the next read once that write-back is done, at the latest in the same
  // cycle.
  assign write     = held && !report;
  assign read      = (sweeping || owed) && !port_busy && (!held || write);
  assign read_row  = row;
  assign write_row = row - 7'd1;

  // The read data is on the macro output only in the cycle after the read,
  // so a write-back that a report delays takes it from this buffer.
  ars_gated_register #(.WIDTH(64)) u_buffer (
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
    if (read) begin
      dropped <= (report && (report_row == row)) ? report_byte : 8'h00;
    end else if (held && report && (report_row == write_row)) begin
      dropped <= dropped | report_byte;
    end
  end

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      write_mask[8*link +: 8] = {8{!dropped[link]}};
    end
  end

  // Sweep state; a boundary during a sweep owes the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      owed     <= 1'b0;
      sweeping <= 1'b0;
      row      <= 7'd0;
      held     <= 1'b0;
      fresh    <= 1'b0;
    end else begin
      if (boundary) begin
        owed <= 1'b1;
      end else if (read && !sweeping) begin
        owed <= 1'b0;
      end
      if (read) begin
        sweeping <= (row != 7'd127);
        row      <= row + 7'd1;
      end
      held  <= read || (held && !write);
      fresh <= read;
    end
  end

endmodule
