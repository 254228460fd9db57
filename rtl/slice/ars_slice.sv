// ============================================================================
// ars_slice.sv : slice partition, transmit and receive for eight links
// ============================================================================

module ars_slice (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         cin_valid,
  input  logic [511:0] cin_data,
  output logic         cin_credit,
  output logic         cin_nolink,
  output logic         cout_valid,
  output logic [511:0] cout_data,
  input  logic         cout_credit,
  output logic         gload_valid,
  output logic [8:0]   gload_dest,
  output logic [3:0]   gload_load,
  output logic [511:0] lnk_tx_data,
  output logic [7:0]   lnk_tx_valid,
  output logic [7:0]   lnk_tx_first,
  input  logic [7:0]   lnk_tx_credit,
  input  logic [511:0] lnk_rx_data,
  input  logic [7:0]   lnk_rx_valid,
  input  logic [7:0]   lnk_rx_first,
  output logic [7:0]   lnk_rx_credit,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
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

  // Chains are stitched by the flow
  assign scan_out = 48'd0;

  // --------------------------------------------------------------------------
  // Register ring node and registers
  // --------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  ars_ring_node u_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  logic        ready;
  logic [7:0]  link_enable;
  logic [15:0] epoch_length;
  logic [11:0] hold_timeout;
  logic [11:0] idle_timeout;
  logic [7:0]  tx_start;
  logic [7:0]  rx_complete;
  logic [7:0]  rx_drop;
  logic        flush;
  logic        timeout;
  logic        late;

  // Slice registers are at most 16 bits wide
  logic unused;

  assign unused = ^{scan_in, reg_wdata[31:16]};

  ars_slice_regs u_regs (
    .clk          (clk_core),
    .rst          (rst_core),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[15:0]),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .started      (ready),
    .link_enable  (link_enable),
    .epoch_length (epoch_length),
    .hold_timeout (hold_timeout),
    .idle_timeout (idle_timeout),
    .tx_start     (tx_start),
    .rx_complete  (rx_complete),
    .rx_drop      (rx_drop),
    .flush        (flush),
    .timeout      (timeout),
    .late         (late)
  );

  // --------------------------------------------------------------------------
  // Transmit and receive
  // --------------------------------------------------------------------------

  logic [7:0]  rpt_valid;
  logic [71:0] rpt_dest;
  logic [31:0] rpt_load;
  logic [7:0]  restart_seen;

  ars_tx_path u_tx (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ready         (ready),
    .cin_valid     (cin_valid),
    .cin_data      (cin_data),
    .cin_credit    (cin_credit),
    .cin_nolink    (cin_nolink),
    .gload_valid   (gload_valid),
    .gload_dest    (gload_dest),
    .gload_load    (gload_load),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_first  (lnk_tx_first),
    .lnk_tx_credit (lnk_tx_credit),
    .rpt_valid     (rpt_valid),
    .rpt_dest      (rpt_dest),
    .rpt_load      (rpt_load),
    .restart_seen  (restart_seen),
    .link_enable   (link_enable),
    .epoch_length  (epoch_length),
    .tx_start      (tx_start)
  );

  ars_rx_path u_rx (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ready         (ready),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_first  (lnk_rx_first),
    .lnk_rx_credit (lnk_rx_credit),
    .cout_valid    (cout_valid),
    .cout_data     (cout_data),
    .cout_credit   (cout_credit),
    .rpt_valid     (rpt_valid),
    .rpt_dest      (rpt_dest),
    .rpt_load      (rpt_load),
    .restart_seen  (restart_seen),
    .hold_timeout  (hold_timeout),
    .idle_timeout  (idle_timeout),
    .rx_complete   (rx_complete),
    .rx_drop       (rx_drop),
    .flush         (flush),
    .timeout       (timeout),
    .late          (late)
  );

endmodule
