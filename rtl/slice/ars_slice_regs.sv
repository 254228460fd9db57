// ============================================================================
// ars_slice_regs.sv : slice configuration and cell counters
// ============================================================================

module ars_slice_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        started,
  output logic [7:0]  link_enable,
  output logic [15:0] epoch_length,
  output logic [11:0] hold_timeout,
  output logic [11:0] idle_timeout,
  input  logic [7:0]  tx_start,
  input  logic [7:0]  rx_complete,
  input  logic [7:0]  rx_drop,
  input  logic        flush,
  input  logic        timeout,
  input  logic        late
);

  localparam logic [7:0] ADDR_STATUS       = 8'h00;
  localparam logic [7:0] ADDR_LINK_ENABLE  = 8'h01;
  localparam logic [7:0] ADDR_EPOCH_LENGTH = 8'h02;
  localparam logic [7:0] ADDR_HOLD_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_IDLE_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDR_TX_CELLS     = 8'h10;
  localparam logic [7:0] ADDR_RX_CELLS     = 8'h11;
  localparam logic [7:0] ADDR_RX_DROPS     = 8'h12;
  localparam logic [7:0] ADDR_FLUSHES      = 8'h13;
  localparam logic [7:0] ADDR_TIMEOUTS     = 8'h14;
  localparam logic [7:0] ADDR_LATE_CELLS   = 8'h15;

  localparam logic [15:0] EPOCH_MINIMUM    = 16'd1024;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write;

  assign write = reg_req && reg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable  <= 8'hff;
      epoch_length <= EPOCH_MINIMUM;
      hold_timeout <= 12'd1024;
      idle_timeout <= 12'd4095;
    end else if (write) begin
      case (reg_addr)
        ADDR_LINK_ENABLE:  link_enable  <= reg_wdata[7:0];
        ADDR_EPOCH_LENGTH: epoch_length <= (reg_wdata[15:0] < EPOCH_MINIMUM) ? EPOCH_MINIMUM : reg_wdata[15:0];
        ADDR_HOLD_TIMEOUT: hold_timeout <= (reg_wdata[11:0] == 12'd0) ? 12'd1 : reg_wdata[11:0];
        ADDR_IDLE_TIMEOUT: idle_timeout <= (reg_wdata[11:0] == 12'd0) ? 12'd1 : reg_wdata[11:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Counters, wrapping at 2^32
  // --------------------------------------------------------------------------

  logic [31:0] tx_cells;
  logic [31:0] rx_cells;
  logic [31:0] rx_drops;
  logic [31:0] flushes;
  logic [31:0] timeouts;
  logic [31:0] late_cells;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_cells   <= 32'd0;
      rx_cells   <= 32'd0;
      rx_drops   <= 32'd0;
      flushes    <= 32'd0;
      timeouts   <= 32'd0;
      late_cells <= 32'd0;
    end else begin
      tx_cells   <= tx_cells + 32'($countones(tx_start));
      rx_cells   <= rx_cells + 32'($countones(rx_complete));
      rx_drops   <= rx_drops + 32'($countones(rx_drop));
      flushes    <= flushes + 32'(flush);
      timeouts   <= timeouts + 32'(timeout);
      late_cells <= late_cells + 32'(late);
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_STATUS:       reg_rdata = {30'd0, (link_enable == 8'h00), started};
      ADDR_LINK_ENABLE:  reg_rdata = {24'd0, link_enable};
      ADDR_EPOCH_LENGTH: reg_rdata = {16'd0, epoch_length};
      ADDR_HOLD_TIMEOUT: reg_rdata = {20'd0, hold_timeout};
      ADDR_IDLE_TIMEOUT: reg_rdata = {20'd0, idle_timeout};
      ADDR_TX_CELLS:     reg_rdata = tx_cells;
      ADDR_RX_CELLS:     reg_rdata = rx_cells;
      ADDR_RX_DROPS:     reg_rdata = rx_drops;
      ADDR_FLUSHES:      reg_rdata = flushes;
      ADDR_TIMEOUTS:     reg_rdata = timeouts;
      ADDR_LATE_CELLS:   reg_rdata = late_cells;
      default:           reg_error = 1'b1;
    endcase
  end

endmodule
