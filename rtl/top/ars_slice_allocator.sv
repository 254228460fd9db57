// ============================================================================
// ars_slice_allocator.sv : slice grants, credit counts and usable flags
// ============================================================================

module ars_slice_allocator (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  a_valid,
  input  logic [23:0] beats,
  input  logic [3:0]  cin_credit,
  input  logic [3:0]  cin_nolink,
  output logic [3:0]  granted,
  output logic [3:0]  slice_go,
  output logic [15:0] slice_port,
  output logic [47:0] occupancy_gap,
  output logic [3:0]  usable
);

  // --------------------------------------------------------------------------
  // Slice inputs and credit counts
  // --------------------------------------------------------------------------

  logic [3:0] credit_pulse;
  logic [3:0] nolink;
  logic [6:0] used [4];
  logic [3:0] credit_ok;
  logic [3:0] available;
  logic [1:0] pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 4'd0;
      nolink       <= 4'hF;
    end else begin
      credit_pulse <= cin_credit;
      nolink       <= cin_nolink;
    end
  end

  assign usable    = ~nolink;
  assign available = credit_ok & usable;

  // --------------------------------------------------------------------------
  // Grants, one chain per start of the rotating order
  // --------------------------------------------------------------------------

  // One-hot best slice of mask under the pairwise order beats_port
  function automatic logic [3:0] best(input logic [3:0] mask, input logic [5:0] beats_port);
    logic [3:0] wins [4];
    wins[0] = {beats_port[2], beats_port[1], beats_port[0], 1'b1};
    wins[1] = {beats_port[4], beats_port[3], 1'b1, !beats_port[0]};
    wins[2] = {beats_port[5], 1'b1, !beats_port[3], !beats_port[1]};
    wins[3] = {1'b1, !beats_port[5], !beats_port[4], !beats_port[2]};
    for (int s = 0; s < 4; s++) begin
      best[s] = mask[s] && ((~mask | wins[s]) == 4'hF);
    end
  endfunction

  logic [3:0] grant_by_start [4][4];

  always_comb begin
    for (int start = 0; start < 4; start++) begin
      logic [3:0] free_slices;
      free_slices = available;
      for (int step = 0; step < 4; step++) begin
        int port;
        port = (start + step) % 4;
        grant_by_start[start][port] = a_valid[port] ? best(free_slices, beats[6*port +: 6]) : 4'd0;
        free_slices = free_slices & ~grant_by_start[start][port];
      end
    end
  end

  logic [3:0] grant [4];
  logic [3:0] slice_granted;

  always_comb begin
    slice_granted = 4'd0;
    for (int port = 0; port < 4; port++) begin
      grant[port]   = grant_by_start[pointer][port];
      granted[port] = |grant[port];
      slice_granted = slice_granted | grant[port];
      for (int s = 0; s < 4; s++) begin
        slice_port[4*s + port] = grant[port][s];
      end
    end
  end

  assign slice_go = slice_granted;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 2'd0;
    end else if (|granted) begin
      pointer <= pointer + 2'd1;
    end
  end

  logic [6:0] used_next [4];

  for (genvar s = 0; s < 4; s++) begin : g_credit
    always_comb begin
      used_next[s] = used[s];
      if (slice_granted[s] && !credit_pulse[s]) begin
        used_next[s] = used[s] + 7'd1;
      end else if (credit_pulse[s] && !slice_granted[s]) begin
        used_next[s] = used[s] - 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        used[s]      <= 7'd0;
        credit_ok[s] <= 1'b1;
      end else begin
        used[s]      <= used_next[s];
        credit_ok[s] <= (used_next[s] != 7'd64);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy differences for the group selects
  // --------------------------------------------------------------------------

  // Registered from the next counts, so they equal the differences of this
  // cycle's counts. The selects sit at the ends of the strip: sending the
  // differences ready-made keeps the subtractors off the long wires.
  for (genvar s = 0; s < 3; s++) begin : g_gap_first
    for (genvar t = s + 1; t < 4; t++) begin : g_gap_second
      localparam int PAIR = (s == 0) ? (t - 1) : (s + t);

      always_ff @(posedge clk) begin
        if (rst) begin
          occupancy_gap[8*PAIR +: 8] <= 8'd0;
        end else begin
          occupancy_gap[8*PAIR +: 8] <= {1'b0, used_next[t]} - {1'b0, used_next[s]};
        end
      end
    end
  end

endmodule
