// ============================================================================
// ars_ingress.sv : ingress skid buffer and G1, G2, A cell stages
// ============================================================================

module ars_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         started_next,
  input  logic         dev_in_valid,
  input  logic [511:0] dev_in_data,
  output logic         dev_in_ready,
  output logic         accepted,
  output logic         lookup,
  output logic [8:0]   lookup_dest,
  output logic         g2_first,
  output logic         g2_move,
  output logic         a_valid,
  input  logic         granted,
  output logic [511:0] granted_data
);

  logic [511:0] buffer [2];
  logic [511:0] cell_g1;
  logic [511:0] cell_g2;
  logic [511:0] cell_a;

  logic       g1_valid;
  logic       g1_fresh;
  logic       g2_valid;
  logic [1:0] count;
  logic       write_slot;
  logic       read_slot;

  // --------------------------------------------------------------------------
  // Stage movement
  // --------------------------------------------------------------------------

  logic transfer;
  logic empty;
  logic a_free;
  logic g2_free;
  logic g1_free;
  logic g1_move;
  logic g1_load;
  logic push;
  logic pop;

  assign transfer = dev_in_valid && dev_in_ready;
  assign empty    = (count == 2'd0);
  assign a_free   = !a_valid || granted;
  assign g2_free  = !g2_valid || a_free;
  assign g1_free  = !g1_valid || g2_free;
  assign g2_move  = g2_valid && a_free;
  assign g1_move  = g1_valid && g2_free;
  assign g1_load  = g1_free && (!empty || transfer);
  assign pop      = g1_free && !empty;
  assign push     = transfer && !(empty && g1_free);

  assign lookup      = g1_valid && g1_fresh;
  assign lookup_dest = cell_g1[8:0];

  // --------------------------------------------------------------------------
  // Two-entry buffer, ready from a register
  // --------------------------------------------------------------------------

  logic [1:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count        <= 2'd0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      dev_in_ready <= 1'b0;
      accepted     <= 1'b0;
    end else begin
      count        <= count_next;
      dev_in_ready <= started_next && (count_next != 2'd2);
      accepted     <= transfer;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Every transfer is written at the write slot, which only a push advances
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    ars_gated_register #(
      .WIDTH (512)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (transfer && (write_slot == 1'(k))),
      .d       (dev_in_data),
      .q       (buffer[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage valid flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
      g1_fresh <= 1'b0;
      g2_valid <= 1'b0;
      g2_first <= 1'b0;
      a_valid  <= 1'b0;
    end else begin
      g1_fresh <= g1_load;
      g2_first <= g1_move;
      if (g1_load) begin
        g1_valid <= 1'b1;
      end else if (g1_move) begin
        g1_valid <= 1'b0;
      end
      if (g1_move) begin
        g2_valid <= 1'b1;
      end else if (g2_move) begin
        g2_valid <= 1'b0;
      end
      if (g2_move) begin
        a_valid <= 1'b1;
      end else if (granted) begin
        a_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cell data
  // --------------------------------------------------------------------------

  // The port bypasses an empty buffer
  logic [511:0] source;

  assign source = empty ? dev_in_data : buffer[read_slot];

  ars_gated_register #(
    .WIDTH    (512),
    .INVERTED (1'b1)
  ) u_cell_g1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (g1_load),
    .d       (source),
    .q       (cell_g1)
  );

  ars_gated_register #(
    .WIDTH (512)
  ) u_cell_g2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (g1_move),
    .d       (cell_g1),
    .q       (cell_g2)
  );

  ars_gated_register #(
    .WIDTH    (512),
    .INVERTED (1'b1)
  ) u_cell_a (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (g2_move),
    .d       (cell_g2),
    .q       (cell_a)
  );

  // Held for the crossbar bank in the cycle after the grant
  ars_gated_register #(
    .WIDTH (512)
  ) u_cell_granted (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (granted),
    .d       (cell_a),
    .q       (granted_data)
  );

endmodule
