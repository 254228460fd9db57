// ============================================================================
// ars_rx_link.sv : receive framing and header capture of one link
// ============================================================================

module ars_rx_link #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [44:0] beat_header,
  input  logic        credit_held,
  input  logic [5:0]  spare_slot,
  output logic        restart,
  output logic        consume,
  output logic        reuse,
  output logic        release_valid,
  output logic [5:0]  release_slot,
  output logic        cell_active,
  output logic        write_enable,
  output logic [5:0]  write_slot,
  output logic        complete,
  output logic [5:0]  complete_slot,
  output logic        report_valid,
  output logic [8:0]  report_dest,
  output logic [3:0]  report_load,
  output logic        drop,
  output logic        store_valid,
  output logic [5:0]  store_slot,
  output logic [33:0] store_header
);

  logic [5:0] cell_slot;
  logic [2:0] next_word;
  logic       store_pending;
  logic       drop_pending;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic start;
  logic follow;
  logic gap;
  logic discard;
  logic lost;

  assign restart = beat_first && !beat_valid;
  assign start   = beat_first && beat_valid;
  assign follow  = beat_valid && !beat_first && cell_active;

  // The write rotation fixes a cell's macro for every word from its first
  // beat, so an idle beat inside a cell cannot be skipped over. The partial
  // cell is discarded as after a cut.
  assign gap     = !beat_valid && !beat_first && cell_active;

  assign discard = cell_active && (restart || start || gap);
  assign consume = start && credit_held;
  assign lost    = start && !credit_held;
  assign reuse   = consume && cell_active;

  assign release_valid = discard && !reuse;
  assign release_slot  = cell_slot;

  assign complete      = follow && (next_word == 3'd7);
  assign complete_slot = cell_slot;

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  assign write_enable = consume || follow;
  assign write_slot   = (consume && !cell_active) ? spare_slot : cell_slot;

  // --------------------------------------------------------------------------
  // Cell state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_active <= 1'b0;
      next_word   <= 3'd0;
    end else begin
      if (consume) begin
        cell_active <= 1'b1;
        next_word   <= 3'd1;
      end else if (restart || gap || lost || complete) begin
        cell_active <= 1'b0;
      end else if (follow) begin
        next_word <= next_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      cell_slot <= write_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Header capture
  // --------------------------------------------------------------------------

  logic [47:0] captured;
  logic [2:0]  rotation;

  assign rotation = phase + 3'(LINK);

  ars_gated_register #(
    .WIDTH (48)
  ) u_capture (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (consume),
    .d       ({beat_header[44:31], rotation, beat_header[30:0]}),
    .q       (captured)
  );

  assign report_valid = complete && captured[47];
  assign report_load  = captured[46:43];
  assign report_dest  = captured[42:34];

  // --------------------------------------------------------------------------
  // Header store, one turn in eight cycles
  // --------------------------------------------------------------------------

  logic turn;

  assign turn         = (phase == 3'(8 - LINK));
  assign store_valid  = turn && store_pending && !discard;
  assign store_slot   = cell_slot;
  assign store_header = captured[33:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
    end else if (consume) begin
      store_pending <= 1'b1;
    end else if (store_valid || discard) begin
      store_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Drop count
  // --------------------------------------------------------------------------

  // A first beat without credit that also cuts a partial cell is two drops,
  // so the second pulse follows one cycle later.
  logic [1:0] drops;

  assign drops = {1'b0, discard} + {1'b0, lost} + {1'b0, drop_pending};
  assign drop  = (drops != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drops[1];
    end
  end

endmodule
