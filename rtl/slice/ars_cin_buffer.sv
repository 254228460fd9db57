// ============================================================================
// ars_cin_buffer.sv : cin input register and holding buffer
// ============================================================================

module ars_cin_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cin_valid,
  input  logic [511:0] cin_data,
  input  logic         pop,
  output logic [3:0]   count,
  output logic [511:0] head_data,
  output logic [8:0]   next_dest
);

  logic [511:0] entry [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   next_pointer;

  // Entries, loaded straight from the port
  for (genvar e = 0; e < 8; e++) begin : g_entry
    ars_gated_register #(.WIDTH(512)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (cin_valid && (write_pointer == 3'(e))),
      .d       (cin_data),
      .q       (entry[e])
    );
  end

  // Cells in S2 and S1 are the first two
  assign next_pointer = read_pointer + 3'd1;
  assign head_data    = entry[read_pointer];
  assign next_dest    = entry[next_pointer][8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, cin_valid};
      read_pointer  <= read_pointer + {2'b00, pop};
      count         <= count + {3'b000, cin_valid} - {3'b000, pop};
    end
  end

  assert property (@(posedge clk) disable iff (rst) !cin_valid || (count != 4'd8) || pop);

endmodule
