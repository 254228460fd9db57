// ============================================================================
// ars_egress_buffer.sv : six-entry egress buffer with slice credits
// ============================================================================

module ars_egress_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cout_valid,
  input  logic [511:0] cout_data,
  output logic         cout_credit,
  output logic         dev_out_valid,
  output logic [511:0] dev_out_data,
  input  logic         dev_out_ready
);

  // Five entries behind the output register, which is the sixth
  logic [511:0] entry [5];
  logic [4:0]   write_slot;
  logic [4:0]   read_slot;
  logic [2:0]   count;

  // --------------------------------------------------------------------------
  // Slice cells, written as they arrive
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 5; k++) begin : g_entry
    ars_gated_register #(
      .WIDTH (512)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (cout_valid && write_slot[k]),
      .d       (cout_data),
      .q       (entry[k])
    );
  end

  // --------------------------------------------------------------------------
  // Output register and slice credits
  // --------------------------------------------------------------------------

  logic load;

  assign load = (count != 3'd0) && (!dev_out_valid || dev_out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot    <= 5'd1;
      read_slot     <= 5'd1;
      count         <= 3'd0;
      dev_out_valid <= 1'b0;
      cout_credit   <= 1'b0;
    end else begin
      if (cout_valid) begin
        write_slot <= {write_slot[3:0], write_slot[4]};
      end
      if (load) begin
        read_slot <= {read_slot[3:0], read_slot[4]};
      end
      if (cout_valid && !load) begin
        count <= count + 3'd1;
      end else if (load && !cout_valid) begin
        count <= count - 3'd1;
      end
      dev_out_valid <= load || (dev_out_valid && !dev_out_ready);
      cout_credit   <= dev_out_valid && dev_out_ready;
    end
  end

  logic [511:0] selected;

  ars_onehot_mux #(
    .WAYS  (5),
    .WIDTH (512)
  ) u_select (
    .select   (read_slot),
    .data     ({entry[4], entry[3], entry[2], entry[1], entry[0]}),
    .selected (selected)
  );

  ars_gated_register #(
    .WIDTH    (512),
    .INVERTED (1'b1)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       (selected),
    .q       (dev_out_data)
  );

endmodule
