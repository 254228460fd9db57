// ============================================================================
// ars_report_queue.sv : eight-entry queue of link load reports
// ============================================================================

module ars_report_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rpt_valid,
  input  logic [71:0] rpt_dest,
  input  logic [31:0] rpt_load,
  output logic        write,
  output logic [8:0]  write_dest,
  output logic [2:0]  write_link,
  output logic [3:0]  write_load
);

  logic [8:0]  dest [8];
  logic [3:0]  load [8];
  logic [2:0]  order [8];
  logic [2:0]  rank [8];
  logic [3:0]  arrivals;
  logic [31:0] arrived;
  logic [31:0] placed;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;

  // A link completes at most one cell in eight cycles, and the queue
  // drains one report per cycle, so each link has at most one report
  // waiting and a register per link holds it.
  always_ff @(posedge clk) begin
    for (int link = 0; link < 8; link++) begin
      if (rpt_valid[link]) begin
        dest[link] <= rpt_dest[9*link +: 9];
        load[link] <= rpt_load[4*link +: 4];
      end
    end
  end

  // Arrival order, link order within a cycle. Arrival j of this cycle goes
  // to entry tail + j, so the list of arrivals is rotated by the tail.
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      rank[link] = 3'($countones(rpt_valid & ((8'd1 << link) - 8'd1)));
    end
  end

  assign arrivals = 4'($countones(rpt_valid));

  always_comb begin
    arrived = 32'd0;
    for (int j = 0; j < 8; j++) begin
      for (int link = 0; link < 8; link++) begin
        if (rpt_valid[link] && (rank[link] == 3'(j))) begin
          arrived[4*j +: 4] = arrived[4*j +: 4] | {1'b1, 3'(link)};
        end
      end
    end
  end

  ars_word_rotate #(.WIDTH(4)) u_place (
    .data_in  (arrived),
    .amount   (tail),
    .data_out (placed)
  );

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (placed[4*e+3]) begin
        order[e] <= placed[4*e +: 3];
      end
    end
  end

  // Oldest report out, one per cycle
  assign write      = (count != 4'd0);
  assign write_link = order[head];
  assign write_dest = dest[write_link];
  assign write_load = load[write_link];

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      head  <= head + {2'b00, write};
      tail  <= tail + arrivals[2:0];
      count <= count + arrivals - {3'b000, write};
    end
  end

  assert property (@(posedge clk) disable iff (rst) ({1'b0, count} + {1'b0, arrivals} - {4'b0000, write}) <= 5'd8);

endmodule
