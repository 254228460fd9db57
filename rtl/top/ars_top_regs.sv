// ============================================================================
// ars_top_regs.sv : top-level configuration and cell counters
// ============================================================================

module ars_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        started,
  input  logic [3:0]  usable,
  input  logic [3:0]  ingress_cell,
  input  logic [3:0]  egress_cell,
  output logic [15:0] epoch_length
);

  localparam logic [7:0] ADDR_STATUS        = 8'h00;
  localparam logic [7:0] ADDR_EPOCH_LENGTH  = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH       = 8'h02;
  localparam logic [7:0] ADDR_INGRESS_CELLS = 8'h10;
  localparam logic [7:0] ADDR_EGRESS_CELLS  = 8'h14;

  localparam logic [15:0] EPOCH_MINIMUM     = 16'd1024;

  logic [31:0] scratch;
  logic [31:0] ingress_cells [4];
  logic [31:0] egress_cells  [4];

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write_epoch;
  logic write_scratch;

  assign write_epoch   = reg_req && reg_write && (reg_addr == ADDR_EPOCH_LENGTH);
  assign write_scratch = reg_req && reg_write && (reg_addr == ADDR_SCRATCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_length <= EPOCH_MINIMUM;
      scratch      <= 32'd0;
    end else begin
      if (write_epoch) begin
        epoch_length <= (reg_wdata[15:0] < EPOCH_MINIMUM) ? EPOCH_MINIMUM : reg_wdata[15:0];
      end
      if (write_scratch) begin
        scratch <= reg_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        ingress_cells[p] <= 32'd0;
        egress_cells[p]  <= 32'd0;
      end else begin
        if (ingress_cell[p]) begin
          ingress_cells[p] <= ingress_cells[p] + 32'd1;
        end
        if (egress_cell[p]) begin
          egress_cells[p] <= egress_cells[p] + 32'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_STATUS:           reg_rdata = {24'd0, usable, 3'd0, started};
      ADDR_EPOCH_LENGTH:     reg_rdata = {16'd0, epoch_length};
      ADDR_SCRATCH:          reg_rdata = scratch;
      ADDR_INGRESS_CELLS:    reg_rdata = ingress_cells[0];
      ADDR_INGRESS_CELLS+1:  reg_rdata = ingress_cells[1];
      ADDR_INGRESS_CELLS+2:  reg_rdata = ingress_cells[2];
      ADDR_INGRESS_CELLS+3:  reg_rdata = ingress_cells[3];
      ADDR_EGRESS_CELLS:     reg_rdata = egress_cells[0];
      ADDR_EGRESS_CELLS+1:   reg_rdata = egress_cells[1];
      ADDR_EGRESS_CELLS+2:   reg_rdata = egress_cells[2];
      ADDR_EGRESS_CELLS+3:   reg_rdata = egress_cells[3];
      default:               reg_error = 1'b1;
    endcase
  end

endmodule
