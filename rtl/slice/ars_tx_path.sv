// ============================================================================
// ars_tx_path.sv : slice transmit path from cin to the links
// ============================================================================

module ars_tx_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         ready,
  input  logic         cin_valid,
  input  logic [511:0] cin_data,
  output logic         cin_credit,
  output logic         cin_nolink,
  output logic         gload_valid,
  output logic [8:0]   gload_dest,
  output logic [3:0]   gload_load,
  output logic [511:0] lnk_tx_data,
  output logic [7:0]   lnk_tx_valid,
  output logic [7:0]   lnk_tx_first,
  input  logic [7:0]   lnk_tx_credit,
  input  logic [7:0]   rpt_valid,
  input  logic [71:0]  rpt_dest,
  input  logic [31:0]  rpt_load,
  input  logic [7:0]   restart_seen,
  input  logic [7:0]   link_enable,
  input  logic [15:0]  epoch_length,
  output logic [7:0]   tx_start
);

  logic         ready_next;
  logic [6:0]   sweep_row;
  logic [2:0]   phase;
  logic         boundary;
  logic [3:0]   buffered;
  logic [511:0] head_data;
  logic [8:0]   next_dest;
  logic         lookup;
  logic [8:0]   lookup_dest;
  logic [255:0] table_data;
  logic         refresh_valid;
  logic [8:0]   refresh_dest;
  logic         s2_valid;
  logic [31:0]  s2_aged;
  logic         advance;
  logic         choose;
  logic [7:0]   chosen;
  logic [511:0] s3_cell;
  logic [7:0]   credit;
  logic [7:0]   reading;
  logic [511:0] read_data;

  // Sweep, phase and epochs
  ars_tx_schedule u_schedule (
    .clk          (clk),
    .rst          (rst),
    .epoch_length (epoch_length),
    .sweep_row    (sweep_row),
    .ready        (ready),
    .ready_next   (ready_next),
    .phase        (phase),
    .boundary     (boundary)
  );

  // No usable link, and closed until S
  always_ff @(posedge clk) begin
    if (rst) begin
      cin_nolink <= 1'b1;
    end else begin
      cin_nolink <= !ready_next || (link_enable == 8'd0);
    end
  end

  // Cell input
  ars_cin_buffer u_cin (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .cin_valid (cin_valid),
    .cin_data  (cin_data),
    .pop       (advance),
    .count     (buffered),
    .head_data (head_data),
    .next_dest (next_dest)
  );

  // Load table
  ars_load_table u_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ready         (ready),
    .sweep_row     (sweep_row),
    .phase         (phase),
    .boundary      (boundary),
    .lookup        (lookup),
    .lookup_dest   (lookup_dest),
    .rpt_valid     (rpt_valid),
    .rpt_dest      (rpt_dest),
    .rpt_load      (rpt_load),
    .table_data    (table_data),
    .refresh_valid (refresh_valid),
    .refresh_dest  (refresh_dest)
  );

  // Link select
  ars_link_select u_select (
    .clk         (clk),
    .rst         (rst),
    .link_enable (link_enable),
    .buffered    (buffered),
    .head_dest   (head_data[8:0]),
    .next_dest   (next_dest),
    .table_data  (table_data),
    .started     (tx_start),
    .lookup      (lookup),
    .lookup_dest (lookup_dest),
    .s2_valid    (s2_valid),
    .s2_aged     (s2_aged),
    .advance     (advance),
    .choose      (choose),
    .chosen      (chosen)
  );

  ars_gated_register #(.WIDTH(512)) u_s3_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .d       (head_data),
    .q       (s3_cell)
  );

  // Group-load reports
  ars_group_report u_report (
    .clk           (clk),
    .rst           (rst),
    .ready         (ready),
    .phase         (phase),
    .link_enable   (link_enable),
    .s2_valid      (s2_valid),
    .s2_dest       (head_data[8:0]),
    .s2_aged       (s2_aged),
    .refresh_valid (refresh_valid),
    .refresh_dest  (refresh_dest),
    .table_data    (table_data),
    .gload_valid   (gload_valid),
    .gload_dest    (gload_dest),
    .gload_load    (gload_load)
  );

  // Transmit buffer
  ars_tx_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .choose       (choose),
    .chosen       (chosen),
    .cell_data    (s3_cell),
    .credit       (credit),
    .restart_seen (restart_seen),
    .started      (tx_start),
    .reading      (reading),
    .read_data    (read_data),
    .cin_credit   (cin_credit)
  );

  // Link ports
  ars_tx_port u_port (
    .clk           (clk),
    .rst           (rst),
    .ready_next    (ready_next),
    .phase         (phase),
    .reading       (reading),
    .started       (tx_start),
    .read_data     (read_data),
    .lnk_tx_credit (lnk_tx_credit),
    .credit        (credit),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_first  (lnk_tx_first)
  );

endmodule
