// ============================================================================
// ars_group_table.sv : four copies of the group-load table
// ============================================================================

module ars_group_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  epoch_length,
  input  logic [3:0]   lookup,
  input  logic [35:0]  lookup_dest,
  input  logic [3:0]   gload_valid,
  input  logic [35:0]  gload_dest,
  input  logic [15:0]  gload_load,
  output logic         started,
  output logic         started_next,
  output logic [511:0] rd_data
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  logic       sweep_write;
  logic [6:0] sweep_row;
  logic       boundary;

  ars_table_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .sweep_write  (sweep_write),
    .sweep_row    (sweep_row),
    .started      (started),
    .started_next (started_next)
  );

  ars_epoch_counter u_epoch (
    .clk          (clk),
    .rst          (rst),
    .started      (started),
    .epoch_length (epoch_length),
    .boundary     (boundary)
  );

  // --------------------------------------------------------------------------
  // Reports, one writer at each end of the strip
  // --------------------------------------------------------------------------

  logic        report_write [2];
  logic        report_half  [2];
  logic [6:0]  report_row   [2];
  logic [2:0]  report_byte  [2];
  logic [3:0]  report_load  [2];
  logic [63:0] report_data  [2];
  logic [63:0] report_mask  [2];

  for (genvar e = 0; e < 2; e++) begin : g_end
    ars_report_writer u_reports (
      .clk         (clk),
      .rst         (rst),
      .started     (started),
      .gload_valid (gload_valid),
      .gload_dest  (gload_dest),
      .gload_load  (gload_load),
      .write       (report_write[e]),
      .write_half  (report_half[e]),
      .write_row   (report_row[e]),
      .write_byte  (report_byte[e]),
      .write_load  (report_load[e])
    );

    assign report_data[e] = {8{4'd0, report_load[e]}};
    assign report_mask[e] = 64'hFF << {report_byte[e], 3'd0};
  end

  // --------------------------------------------------------------------------
  // Macros, macro m = 2 * port + destination bit 8
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int PORT = m / 2;
    localparam int END  = m / 4;
    localparam logic HALF = 1'(m % 2);

    logic        lookup_here;
    logic        report_here;
    logic        ager_read;
    logic        ager_write;
    logic [6:0]  ager_row;
    logic [63:0] ager_write_data;
    logic [63:0] ager_write_mask;

    logic        rd_en;
    logic [6:0]  rd_addr;
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;

    assign lookup_here = lookup[PORT] && (lookup_dest[9*PORT+8] == HALF);
    assign report_here = report_write[END] && (report_half[END] == HALF);

    ars_load_ager u_ager (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .boundary    (boundary),
      .port_busy   (lookup_here),
      .report      (report_here),
      .report_row  (report_row[END]),
      .report_link (report_byte[END]),
      .read_data   (rd_data[64*m +: 64]),
      .read        (ager_read),
      .write       (ager_write),
      .row         (ager_row),
      .write_data  (ager_write_data),
      .write_mask  (ager_write_mask)
    );

    // Read port, lookups first
    assign rd_en   = lookup_here || ager_read;
    assign rd_addr = lookup_here ? lookup_dest[9*PORT+1 +: 7] : ager_row;

    // Write port: sweep, then reports, then the ager
    always_comb begin
      if (sweep_write) begin
        wr_en   = 1'b1;
        wr_addr = sweep_row;
        wr_data = 64'd0;
        wr_mask = {64{1'b1}};
      end else if (report_here) begin
        wr_en   = 1'b1;
        wr_addr = report_row[END];
        wr_data = report_data[END];
        wr_mask = report_mask[END];
      end else begin
        wr_en   = ager_write;
        wr_addr = ager_row;
        wr_data = ager_write_data;
        wr_mask = ager_write_mask;
      end
    end

    ars_ram_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*m +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

endmodule
