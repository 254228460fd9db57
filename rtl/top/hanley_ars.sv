// ============================================================================
// hanley_ars.sv : Hanley-ARS top level
// ============================================================================

module hanley_ars (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          dev_in0_valid,
  input  logic [511:0]  dev_in0_data,
  output logic          dev_in0_ready,
  input  logic          dev_in1_valid,
  input  logic [511:0]  dev_in1_data,
  output logic          dev_in1_ready,
  input  logic          dev_in2_valid,
  input  logic [511:0]  dev_in2_data,
  output logic          dev_in2_ready,
  input  logic          dev_in3_valid,
  input  logic [511:0]  dev_in3_data,
  output logic          dev_in3_ready,
  output logic          dev_out0_valid,
  output logic [511:0]  dev_out0_data,
  input  logic          dev_out0_ready,
  output logic          dev_out1_valid,
  output logic [511:0]  dev_out1_data,
  input  logic          dev_out1_ready,
  output logic          dev_out2_valid,
  output logic [511:0]  dev_out2_data,
  input  logic          dev_out2_ready,
  output logic          dev_out3_valid,
  output logic [511:0]  dev_out3_data,
  input  logic          dev_out3_ready,
  output logic [2047:0] lnk_tx_data,
  output logic [31:0]   lnk_tx_valid,
  output logic [31:0]   lnk_tx_first,
  input  logic [31:0]   lnk_tx_credit,
  input  logic [2047:0] lnk_rx_data,
  input  logic [31:0]   lnk_rx_valid,
  input  logic [31:0]   lnk_rx_first,
  output logic [31:0]   lnk_rx_credit,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [287:0]  scan_in,
  output logic [287:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_core;
  logic rst_ring;

  ars_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  ars_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_raw (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (rst_ring)
  );

  // --------------------------------------------------------------------------
  // Device ports
  // --------------------------------------------------------------------------

  logic [3:0]    dev_in_valid;
  logic [2047:0] dev_in_data;
  logic [3:0]    dev_in_ready;
  logic [3:0]    dev_out_valid;
  logic [2047:0] dev_out_data;
  logic [3:0]    dev_out_ready;

  assign dev_in_valid = {dev_in3_valid, dev_in2_valid, dev_in1_valid, dev_in0_valid};
  assign dev_in_data  = {dev_in3_data, dev_in2_data, dev_in1_data, dev_in0_data};
  assign dev_in0_ready = dev_in_ready[0];
  assign dev_in1_ready = dev_in_ready[1];
  assign dev_in2_ready = dev_in_ready[2];
  assign dev_in3_ready = dev_in_ready[3];

  assign dev_out0_valid = dev_out_valid[0];
  assign dev_out1_valid = dev_out_valid[1];
  assign dev_out2_valid = dev_out_valid[2];
  assign dev_out3_valid = dev_out_valid[3];
  assign dev_out0_data  = dev_out_data[511:0];
  assign dev_out1_data  = dev_out_data[1023:512];
  assign dev_out2_data  = dev_out_data[1535:1024];
  assign dev_out3_data  = dev_out_data[2047:1536];
  assign dev_out_ready  = {dev_out3_ready, dev_out2_ready, dev_out1_ready, dev_out0_ready};

  // --------------------------------------------------------------------------
  // Register ring node and registers
  // --------------------------------------------------------------------------

  logic [7:0]  ring_top_data;
  logic        ring_top_valid;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  ars_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_top_data),
    .ring_out_valid (ring_top_valid),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  logic        started;
  logic        started_next;
  logic [3:0]  usable;
  logic [3:0]  accepted;
  logic [3:0]  cout_credit;
  logic [15:0] epoch_length;

  ars_top_regs u_regs (
    .clk          (clk_core),
    .rst          (rst_core),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .started      (started),
    .usable       (usable),
    .ingress_cell (accepted),
    .egress_cell  (cout_credit),
    .epoch_length (epoch_length)
  );

  // --------------------------------------------------------------------------
  // Ingress stages and group select
  // --------------------------------------------------------------------------

  logic [3:0]    lookup;
  logic [35:0]   lookup_dest;
  logic [3:0]    g2_first;
  logic [3:0]    g2_move;
  logic [3:0]    a_valid;
  logic [23:0]   beats;
  logic [3:0]    granted;
  logic [2047:0] granted_data;
  logic [511:0]  table_data;
  logic [47:0]   occupancy_gap;

  for (genvar p = 0; p < 4; p++) begin : g_port
    ars_ingress u_ingress (
      .clk          (clk_core),
      .rst          (rst_core),
      .scan_en      (scan_en),
      .started_next (started_next),
      .dev_in_valid (dev_in_valid[p]),
      .dev_in_data  (dev_in_data[512*p +: 512]),
      .dev_in_ready (dev_in_ready[p]),
      .accepted     (accepted[p]),
      .lookup       (lookup[p]),
      .lookup_dest  (lookup_dest[9*p +: 9]),
      .g2_first     (g2_first[p]),
      .g2_move      (g2_move[p]),
      .a_valid      (a_valid[p]),
      .granted      (granted[p]),
      .granted_data (granted_data[512*p +: 512])
    );

    ars_group_select #(
      .PORT (p)
    ) u_select (
      .clk         (clk_core),
      .rst         (rst_core),
      .lookup      (lookup[p]),
      .lookup_half (lookup_dest[9*p+8]),
      .lookup_odd  (lookup_dest[9*p]),
      .rd_data     (table_data[128*p +: 128]),
      .g2_first    (g2_first[p]),
      .g2_move     (g2_move[p]),
      .occupancy_gap (occupancy_gap),
      .beats       (beats[6*p +: 6])
    );
  end

  // --------------------------------------------------------------------------
  // Group-load tables
  // --------------------------------------------------------------------------

  logic [3:0]  gload_valid;
  logic [35:0] gload_dest;
  logic [15:0] gload_load;

  ars_group_table u_table (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .epoch_length (epoch_length),
    .lookup       (lookup),
    .lookup_dest  (lookup_dest),
    .gload_valid  (gload_valid),
    .gload_dest   (gload_dest),
    .gload_load   (gload_load),
    .started      (started),
    .started_next (started_next),
    .rd_data      (table_data)
  );

  // --------------------------------------------------------------------------
  // Slice allocation and crossbar
  // --------------------------------------------------------------------------

  logic [3:0]  cin_credit;
  logic [3:0]  cin_nolink;
  logic [3:0]  slice_go;
  logic [15:0] slice_port;

  ars_slice_allocator u_allocator (
    .clk        (clk_core),
    .rst        (rst_core),
    .a_valid    (a_valid),
    .beats      (beats),
    .cin_credit (cin_credit),
    .cin_nolink (cin_nolink),
    .granted    (granted),
    .slice_go   (slice_go),
    .slice_port (slice_port),
    .occupancy_gap (occupancy_gap),
    .usable     (usable)
  );

  logic [3:0]    cin_valid;
  logic [2047:0] cin_data;

  for (genvar s = 0; s < 4; s++) begin : g_bank
    ars_crossbar_bank u_bank (
      .clk          (clk_core),
      .rst          (rst_core),
      .scan_en      (scan_en),
      .go           (slice_go[s]),
      .port         (slice_port[4*s +: 4]),
      .granted_data (granted_data),
      .cin_valid    (cin_valid[s]),
      .cin_data     (cin_data[512*s +: 512])
    );
  end

  // --------------------------------------------------------------------------
  // Egress buffers
  // --------------------------------------------------------------------------

  logic [3:0]    cout_valid;
  logic [2047:0] cout_data;

  for (genvar e = 0; e < 4; e++) begin : g_egress
    ars_egress_buffer u_egress (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .cout_valid    (cout_valid[e]),
      .cout_data     (cout_data[512*e +: 512]),
      .cout_credit   (cout_credit[e]),
      .dev_out_valid (dev_out_valid[e]),
      .dev_out_data  (dev_out_data[512*e +: 512]),
      .dev_out_ready (dev_out_ready[e])
    );
  end

  // --------------------------------------------------------------------------
  // Slices, ring from the top node through slices 0 to 3
  // --------------------------------------------------------------------------

  logic [7:0] ring_data  [5];
  logic       ring_valid [5];

  assign ring_data[0]  = ring_top_data;
  assign ring_valid[0] = ring_top_valid;

  assign scan_out[95:0] = 96'd0;

  ars_slice u_slice0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cin_valid      (cin_valid[0]),
    .cin_data       (cin_data[511:0]),
    .cin_credit     (cin_credit[0]),
    .cin_nolink     (cin_nolink[0]),
    .cout_valid     (cout_valid[0]),
    .cout_data      (cout_data[511:0]),
    .cout_credit    (cout_credit[0]),
    .gload_valid    (gload_valid[0]),
    .gload_dest     (gload_dest[8:0]),
    .gload_load     (gload_load[3:0]),
    .lnk_tx_data    (lnk_tx_data[511:0]),
    .lnk_tx_valid   (lnk_tx_valid[7:0]),
    .lnk_tx_first   (lnk_tx_first[7:0]),
    .lnk_tx_credit  (lnk_tx_credit[7:0]),
    .lnk_rx_data    (lnk_rx_data[511:0]),
    .lnk_rx_valid   (lnk_rx_valid[7:0]),
    .lnk_rx_first   (lnk_rx_first[7:0]),
    .lnk_rx_credit  (lnk_rx_credit[7:0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[143:96]),
    .scan_out       (scan_out[143:96])
  );

  ars_slice u_slice1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cin_valid      (cin_valid[1]),
    .cin_data       (cin_data[1023:512]),
    .cin_credit     (cin_credit[1]),
    .cin_nolink     (cin_nolink[1]),
    .cout_valid     (cout_valid[1]),
    .cout_data      (cout_data[1023:512]),
    .cout_credit    (cout_credit[1]),
    .gload_valid    (gload_valid[1]),
    .gload_dest     (gload_dest[17:9]),
    .gload_load     (gload_load[7:4]),
    .lnk_tx_data    (lnk_tx_data[1023:512]),
    .lnk_tx_valid   (lnk_tx_valid[15:8]),
    .lnk_tx_first   (lnk_tx_first[15:8]),
    .lnk_tx_credit  (lnk_tx_credit[15:8]),
    .lnk_rx_data    (lnk_rx_data[1023:512]),
    .lnk_rx_valid   (lnk_rx_valid[15:8]),
    .lnk_rx_first   (lnk_rx_first[15:8]),
    .lnk_rx_credit  (lnk_rx_credit[15:8]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[191:144]),
    .scan_out       (scan_out[191:144])
  );

  ars_slice u_slice2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cin_valid      (cin_valid[2]),
    .cin_data       (cin_data[1535:1024]),
    .cin_credit     (cin_credit[2]),
    .cin_nolink     (cin_nolink[2]),
    .cout_valid     (cout_valid[2]),
    .cout_data      (cout_data[1535:1024]),
    .cout_credit    (cout_credit[2]),
    .gload_valid    (gload_valid[2]),
    .gload_dest     (gload_dest[26:18]),
    .gload_load     (gload_load[11:8]),
    .lnk_tx_data    (lnk_tx_data[1535:1024]),
    .lnk_tx_valid   (lnk_tx_valid[23:16]),
    .lnk_tx_first   (lnk_tx_first[23:16]),
    .lnk_tx_credit  (lnk_tx_credit[23:16]),
    .lnk_rx_data    (lnk_rx_data[1535:1024]),
    .lnk_rx_valid   (lnk_rx_valid[23:16]),
    .lnk_rx_first   (lnk_rx_first[23:16]),
    .lnk_rx_credit  (lnk_rx_credit[23:16]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[239:192]),
    .scan_out       (scan_out[239:192])
  );

  ars_slice u_slice3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .cin_valid      (cin_valid[3]),
    .cin_data       (cin_data[2047:1536]),
    .cin_credit     (cin_credit[3]),
    .cin_nolink     (cin_nolink[3]),
    .cout_valid     (cout_valid[3]),
    .cout_data      (cout_data[2047:1536]),
    .cout_credit    (cout_credit[3]),
    .gload_valid    (gload_valid[3]),
    .gload_dest     (gload_dest[35:27]),
    .gload_load     (gload_load[15:12]),
    .lnk_tx_data    (lnk_tx_data[2047:1536]),
    .lnk_tx_valid   (lnk_tx_valid[31:24]),
    .lnk_tx_first   (lnk_tx_first[31:24]),
    .lnk_tx_credit  (lnk_tx_credit[31:24]),
    .lnk_rx_data    (lnk_rx_data[2047:1536]),
    .lnk_rx_valid   (lnk_rx_valid[31:24]),
    .lnk_rx_first   (lnk_rx_first[31:24]),
    .lnk_rx_credit  (lnk_rx_credit[31:24]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[287:240]),
    .scan_out       (scan_out[287:240])
  );

  assign ring_out_data  = ring_data[4];
  assign ring_out_valid = ring_valid[4];

endmodule
