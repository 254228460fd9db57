// ============================================================================
// ars_load_table.sv : link load table, reports, agers and refresh reader
// ============================================================================

module ars_load_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready,
  input  logic [6:0]   sweep_row,
  input  logic [2:0]   phase,
  input  logic         boundary,
  input  logic         lookup,
  input  logic [8:0]   lookup_dest,
  input  logic [7:0]   rpt_valid,
  input  logic [71:0]  rpt_dest,
  input  logic [31:0]  rpt_load,
  output logic [255:0] table_data,
  output logic         refresh_valid,
  output logic [8:0]   refresh_dest
);

  logic        report;
  logic [8:0]  report_dest;
  logic [2:0]  report_link;
  logic [3:0]  report_load;
  logic [63:0] report_data;
  logic [63:0] report_mask;
  logic        refresh_slot;
  logic [3:0]  refresh_read;

  // Report queue
  ars_report_queue u_reports (
    .clk        (clk),
    .rst        (rst),
    .rpt_valid  (rpt_valid),
    .rpt_dest   (rpt_dest),
    .rpt_load   (rpt_load),
    .write      (report),
    .write_dest (report_dest),
    .write_link (report_link),
    .write_load (report_load)
  );

  assign report_data = {8{4'd0, report_load}};
  assign report_mask = 64'hFF << {report_link, 3'b000};

  // Refresh reader, in cycles with k mod 8 = 3
  assign refresh_slot = ready && (phase == 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_valid <= 1'b0;
      refresh_dest  <= 9'd0;
    end else begin
      refresh_valid <= |refresh_read;
      refresh_dest  <= refresh_dest + {8'd0, refresh_valid};
    end
  end

  // Macros, selected by destination bits 8:7
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        lookup_read;
    logic        report_write;
    logic        ager_read;
    logic        ager_write;
    logic [6:0]  ager_row;
    logic [63:0] ager_data;
    logic [63:0] ager_mask;
    logic        read_enable;
    logic [6:0]  read_row;
    logic        write_enable;
    logic [6:0]  write_row;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Read port: lookup, then refresh, then ager
    assign lookup_read     = lookup && (lookup_dest[8:7] == 2'(m));
    assign refresh_read[m] = refresh_slot && (refresh_dest[8:7] == 2'(m)) && !lookup_read;
    assign report_write    = report && (report_dest[8:7] == 2'(m));

    ars_load_ager u_ager (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .boundary    (boundary),
      .port_busy   (lookup_read || refresh_read[m]),
      .report      (report_write),
      .report_row  (report_dest[6:0]),
      .report_link (report_link),
      .read_data   (table_data[64*m +: 64]),
      .read        (ager_read),
      .write       (ager_write),
      .row         (ager_row),
      .write_data  (ager_data),
      .write_mask  (ager_mask)
    );

    assign read_enable = lookup_read || refresh_read[m] || ager_read;

    always_comb begin
      if (lookup_read) begin
        read_row = lookup_dest[6:0];
      end else if (refresh_read[m]) begin
        read_row = refresh_dest[6:0];
      end else begin
        read_row = ager_row;
      end
    end

    // Write port: initial sweep, then report, then ager
    assign write_enable = !ready || report_write || ager_write;

    always_comb begin
      if (!ready) begin
        write_row  = sweep_row;
        write_data = 64'd0;
        write_mask = {64{1'b1}};
      end else if (report_write) begin
        write_row  = report_dest[6:0];
        write_data = report_data;
        write_mask = report_mask;
      end else begin
        write_row  = ager_row;
        write_data = ager_data;
        write_mask = ager_mask;
      end
    end

    ars_ram_128x64 u_ram (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_row),
      .rd_data (table_data[64*m +: 64]),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data),
      .wr_mask (write_mask)
    );
  end

endmodule
