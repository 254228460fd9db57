// ============================================================================
// ars_rx_buffer.sv : receive buffer macros, rotators and egress port
// ============================================================================

module ars_rx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   phase,
  input  logic [7:0]   write_enable,
  input  logic [47:0]  write_slot,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_slot,
  input  logic [2:0]   read_rotation,
  output logic         read_ready,
  input  logic         cout_credit,
  output logic         cout_valid,
  output logic [511:0] cout_data
);

  // --------------------------------------------------------------------------
  // Write crossbar: macro m takes link (m - phase) mod 8
  // --------------------------------------------------------------------------

  logic [55:0]  link_writes;
  logic [55:0]  macro_writes;
  logic [511:0] macro_data;

  for (genvar l = 0; l < 8; l++) begin : g_link
    assign link_writes[7*l +: 7] = {write_enable[l], write_slot[6*l +: 6]};
  end

  ars_word_rotate #(
    .WIDTH (7)
  ) u_write_control (
    .data_in  (link_writes),
    .amount   (phase),
    .data_out (macro_writes)
  );

  ars_word_rotate #(
    .WIDTH (64)
  ) u_write_data (
    .data_in  (write_data),
    .amount   (phase),
    .data_out (macro_data)
  );

  // --------------------------------------------------------------------------
  // Macros, read all eight at one slot
  // --------------------------------------------------------------------------

  logic [511:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    ars_ram_64x64 u_ram (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_slot),
      .rd_data (read_data[64*m +: 64]),
      .wr_en   (macro_writes[7*m+6]),
      .wr_addr (macro_writes[7*m +: 6]),
      .wr_data (macro_data[64*m +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Egress credits and port register
  // --------------------------------------------------------------------------

  // A register file holds its read data for one cycle only, so a read
  // cell is loaded into the cout register in the cycle after its read and
  // parks there, with cout_valid low, until a credit lets it out.
  logic       fresh;
  logic       parked;
  logic [2:0] parked_rotation;
  logic [2:0] credits;
  logic       credit_returned;
  logic       send;

  assign send       = parked && (credits != 3'd0);
  assign read_ready = !parked || (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh           <= 1'b0;
      parked          <= 1'b0;
      credits         <= 3'd6;
      credit_returned <= 1'b0;
      cout_valid      <= 1'b0;
    end else begin
      fresh           <= read_enable;
      parked          <= read_enable || (parked && !send);
      credits         <= credits - 3'(send) + 3'(credit_returned);
      credit_returned <= cout_credit;
      cout_valid      <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      parked_rotation <= read_rotation;
    end
  end

  // Word k of the cell sits in macro (k + rotation) mod 8
  logic [511:0] unrotated;

  ars_word_rotate #(
    .WIDTH (64)
  ) u_read_data (
    .data_in  (read_data),
    .amount   (3'd0 - parked_rotation),
    .data_out (unrotated)
  );

  ars_gated_register #(
    .WIDTH (512)
  ) u_cout (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fresh),
    .d       (unrotated),
    .q       (cout_data)
  );

endmodule
