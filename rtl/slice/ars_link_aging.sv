// ============================================================================
// ars_link_aging.sv : aged loads of the eight links of one row
// ============================================================================

module ars_link_aging (
  input  logic [63:0] row,
  output logic [31:0] aged
);

  logic [3:0] load [8];
  logic [3:0] age [8];
  logic [4:0] raised [8];

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      load[link] = row[8*link +: 4];
      age[link]  = row[8*link+4 +: 4];

      // One step per epoch beyond the second
      raised[link] = {1'b0, load[link]} + ((age[link] > 4'd2) ? {1'b0, age[link] - 4'd2} : 5'd0);

      // Only a fresh report of 15 reads 15
      if ((load[link] == 4'd15) && (age[link] != 4'd15)) begin
        aged[4*link +: 4] = 4'd15;
      end else if (raised[link] > 5'd14) begin
        aged[4*link +: 4] = 4'd14;
      end else begin
        aged[4*link +: 4] = raised[link][3:0];
      end
    end
  end

endmodule
