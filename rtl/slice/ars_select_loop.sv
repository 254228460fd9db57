// ============================================================================
// ars_select_loop.sv : S3 least-load link choice and depth counters
// ============================================================================

module ars_select_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  candidate,
  input  logic [31:0] aged_load,
  input  logic [7:0]  started,
  output logic [7:0]  chosen
);

  logic [7:0][6:0] depth;
  logic [6:0] value [8];
  logic [7:0] prefer [8];
  logic [2:0] start;
  logic [2:0] start_next;

  // Queue depth plus aged load
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      value[i] = depth[i] + {3'b000, aged_load[4*i +: 4]};
    end
  end

  // Pairwise preference, ties to the first link at or after the start
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          prefer[i][j] = 1'b1;
        end else if (i < j) begin
          prefer[i][j] = (value[i] < value[j]) || ((value[i] == value[j]) && !((3'(i) < start) && (start <= 3'(j))));
        end else begin
          prefer[i][j] = (value[i] < value[j]) || ((value[i] == value[j]) && ((3'(j) < start) && (start <= 3'(i))));
        end
      end
    end
  end

  // One-hot choice among candidates
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chosen[i] = candidate[i] && (&(prefer[i] | ~candidate));
    end
  end

  // Next rotating start
  always_comb begin
    start_next = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (chosen[i]) begin
        start_next = start_next | 3'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 3'd0;
    end else if (|chosen) begin
      start <= start_next;
    end
  end

  // Depth counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        depth[i] <= 7'd0;
      end else begin
        case ({chosen[i], started[i]})
          2'b10:   depth[i] <= depth[i] + 7'd1;
          2'b01:   depth[i] <= depth[i] - 7'd1;
          default: depth[i] <= depth[i];
        endcase
      end
    end
  end

  // A word-0 read always follows a choice of that link
  for (genvar i = 0; i < 8; i++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) !started[i] || (depth[i] != 7'd0));
  end

endmodule
