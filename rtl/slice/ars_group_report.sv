// ============================================================================
// ars_group_report.sv : group-load reports to the top
// ============================================================================

module ars_group_report (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready,
  input  logic [2:0]   phase,
  input  logic [7:0]   link_enable,
  input  logic         s2_valid,
  input  logic [8:0]   s2_dest,
  input  logic [31:0]  s2_aged,
  input  logic         refresh_valid,
  input  logic [8:0]   refresh_dest,
  input  logic [255:0] table_data,
  output logic         gload_valid,
  output logic [8:0]   gload_dest,
  output logic [3:0]   gload_load
);

  logic        lookup_report;
  logic        send;
  logic [31:0] refresh_aged;
  logic [31:0] aged;
  logic [3:0]  masked [8];
  logic [7:0]  least;
  logic [3:0]  group_load;

  // Refresh row, read two cycles before the report
  ars_link_aging u_aging (
    .row  (table_data[64*refresh_dest[8:7] +: 64]),
    .aged (refresh_aged)
  );

  // Report slots: k mod 8 = 1 for the S2 cell, k mod 8 = 5 for the refresh
  assign lookup_report = ready && (phase == 3'd0) && s2_valid;
  assign send          = lookup_report || refresh_valid;
  assign aged          = refresh_valid ? refresh_aged : s2_aged;

  // Least aged load, with a disabled link reading 15
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      masked[link] = link_enable[link] ? aged[4*link +: 4] : 4'd15;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      least[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          least[i] = least[i] && (masked[i] < masked[j]);
        end else if (j > i) begin
          least[i] = least[i] && (masked[i] <= masked[j]);
        end
      end
    end
  end

  always_comb begin
    group_load = 4'd0;
    for (int link = 0; link < 8; link++) begin
      group_load = group_load | ({4{least[link]}} & masked[link]);
    end
  end

  // Report register, zero between reports
  always_ff @(posedge clk) begin
    if (rst) begin
      gload_valid <= 1'b0;
      gload_dest  <= 9'd0;
      gload_load  <= 4'd0;
    end else begin
      gload_valid <= send;
      gload_dest  <= refresh_valid ? refresh_dest : (lookup_report ? s2_dest : 9'd0);
      gload_load  <= send ? group_load : 4'd0;
    end
  end

endmodule
