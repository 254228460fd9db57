// ============================================================================
// ars_rx_path.sv : slice receive path from the links to cout
// ============================================================================

module ars_rx_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready,
  input  logic [511:0] lnk_rx_data,
  input  logic [7:0]   lnk_rx_valid,
  input  logic [7:0]   lnk_rx_first,
  output logic [7:0]   lnk_rx_credit,
  output logic         cout_valid,
  output logic [511:0] cout_data,
  input  logic         cout_credit,
  output logic [7:0]   rpt_valid,
  output logic [71:0]  rpt_dest,
  output logic [31:0]  rpt_load,
  output logic [7:0]   restart_seen,
  input  logic [11:0]  hold_timeout,
  input  logic [11:0]  idle_timeout,
  output logic [7:0]   rx_complete,
  output logic [7:0]   rx_drop,
  output logic         flush,
  output logic         timeout,
  output logic         late
);

  // --------------------------------------------------------------------------
  // Link input registers; only the restart code passes before cycle S
  // --------------------------------------------------------------------------

  logic [511:0] beat_data;
  logic [7:0]   beat_valid;
  logic [7:0]   beat_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 8'h00;
      beat_first <= 8'h00;
    end else begin
      beat_valid <= ready ? lnk_rx_valid : 8'h00;
      beat_first <= ready ? lnk_rx_first : (lnk_rx_first & ~lnk_rx_valid);
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= lnk_rx_data;
  end

  // Link L writes macro (phase + L) mod 8
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------

  logic [7:0]  credit_held;
  logic [47:0] spare_slot;
  logic [7:0]  consume;
  logic [7:0]  reuse;
  logic [7:0]  release_valid;
  logic [47:0] release_slot;
  logic [7:0]  cell_active;
  logic [7:0]  write_enable;
  logic [47:0] write_slot;
  logic [7:0]  complete;
  logic [47:0] complete_slot;
  logic [7:0]  store_valid;
  logic [47:0] store_slot;
  logic [33:0] store_header [8];

  for (genvar l = 0; l < 8; l++) begin : g_link
    ars_rx_link #(
      .LINK (l)
    ) u_link (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .phase         (phase),
      .beat_valid    (beat_valid[l]),
      .beat_first    (beat_first[l]),
      .beat_header   ({beat_data[64*l+32 +: 14], beat_data[64*l +: 31]}),
      .credit_held   (credit_held[l]),
      .spare_slot    (spare_slot[6*l +: 6]),
      .restart       (restart_seen[l]),
      .consume       (consume[l]),
      .reuse         (reuse[l]),
      .release_valid (release_valid[l]),
      .release_slot  (release_slot[6*l +: 6]),
      .cell_active   (cell_active[l]),
      .write_enable  (write_enable[l]),
      .write_slot    (write_slot[6*l +: 6]),
      .complete      (complete[l]),
      .complete_slot (complete_slot[6*l +: 6]),
      .report_valid  (rpt_valid[l]),
      .report_dest   (rpt_dest[9*l +: 9]),
      .report_load   (rpt_load[4*l +: 4]),
      .drop          (rx_drop[l]),
      .store_valid   (store_valid[l]),
      .store_slot    (store_slot[6*l +: 6]),
      .store_header  (store_header[l])
    );
  end

  assign rx_complete = complete;

  // One link has its header turn in each cycle
  logic        header_write;
  logic [5:0]  header_slot;
  logic [33:0] header_fields;

  always_comb begin
    header_slot   = 6'd0;
    header_fields = 34'd0;
    for (int l = 0; l < 8; l++) begin
      header_slot   = header_slot | ({6{store_valid[l]}} & store_slot[6*l +: 6]);
      header_fields = header_fields | ({34{store_valid[l]}} & store_header[l]);
    end
  end

  assign header_write = |store_valid;

  // --------------------------------------------------------------------------
  // Slot pool and credits
  // --------------------------------------------------------------------------

  logic       read_enable;
  logic [5:0] read_slot;
  logic [2:0] read_rotation;
  logic       read_ready;

  ars_rx_credit u_credit (
    .clk           (clk),
    .rst           (rst),
    .ready         (ready),
    .restart       (restart_seen),
    .consume       (consume),
    .reuse         (reuse),
    .cell_active   (cell_active),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .egress_free   (read_enable),
    .egress_slot   (read_slot),
    .credit_held   (credit_held),
    .spare_slot    (spare_slot),
    .lnk_rx_credit (lnk_rx_credit)
  );

  // --------------------------------------------------------------------------
  // Buffer and egress
  // --------------------------------------------------------------------------

  ars_rx_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .phase         (phase),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_data    (beat_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_rotation (read_rotation),
    .read_ready    (read_ready),
    .cout_credit   (cout_credit),
    .cout_valid    (cout_valid),
    .cout_data     (cout_data)
  );

  // --------------------------------------------------------------------------
  // Reorder
  // --------------------------------------------------------------------------

  ars_rx_reorder u_reorder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .complete      (complete),
    .complete_slot (complete_slot),
    .store_valid   (header_write),
    .store_slot    (header_slot),
    .store_header  (header_fields),
    .read_ready    (read_ready),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_rotation (read_rotation),
    .hold_timeout  (hold_timeout),
    .idle_timeout  (idle_timeout),
    .flush         (flush),
    .timeout       (timeout),
    .late          (late)
  );

endmodule
