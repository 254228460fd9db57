// ============================================================================
// ars_link_select.sv : link select stages S1, S2 and S3
// ============================================================================

module ars_link_select (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   link_enable,
  input  logic [3:0]   buffered,
  input  logic [8:0]   head_dest,
  input  logic [8:0]   next_dest,
  input  logic [255:0] table_data,
  input  logic [7:0]   started,
  output logic         lookup,
  output logic [8:0]   lookup_dest,
  output logic         s2_valid,
  output logic [31:0]  s2_aged,
  output logic         advance,
  output logic [7:0]   chosen
);

  logic        s2_fresh;
  logic [31:0] s2_read_aged;
  logic [31:0] s2_held_aged;
  logic        s3_valid;
  logic        hold;
  logic [31:0] s3_aged;
  logic [31:0] s3_aged_next;
  logic [7:0]  s3_exclude;

  // Stage control; only an S3 cell with every link excluded holds
  assign hold    = s3_valid && (&s3_exclude);
  assign advance = s2_valid && !hold;

  // S1: the table is read in the cycle the cell leaves S1
  assign lookup      = (buffered > {3'b000, s2_valid}) && (!s2_valid || !hold);
  assign lookup_dest = s2_valid ? next_dest : head_dest;

  // S2: aged loads of the row read in S1
  ars_link_aging u_aging (
    .row  (table_data[64*head_dest[8:7] +: 64]),
    .aged (s2_read_aged)
  );

  assign s2_aged = s2_fresh ? s2_read_aged : s2_held_aged;

  // The read data is good for one cycle only, so a cell held in S2 keeps
  // its aged loads here.
  always_ff @(posedge clk) begin
    if (s2_fresh && hold) begin
      s2_held_aged <= s2_read_aged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= lookup || (s2_valid && hold);
      s2_fresh <= lookup;
      s3_valid <= hold || s2_valid;
    end
  end

  // S3 aged loads
  assign s3_aged_next = hold ? s3_aged : s2_aged;

  always_ff @(posedge clk) begin
    s3_aged <= s3_aged_next;
  end

  // Exclude mask, reloaded every cycle, also for a held cell
  always_ff @(posedge clk) begin
    s3_exclude <= ~link_enable;
  end

  // S3: select loop
  ars_select_loop u_loop (
    .clk       (clk),
    .rst       (rst),
    .candidate ({8{s3_valid}} & ~s3_exclude),
    .aged_load (s3_aged),
    .started   (started),
    .chosen    (chosen)
  );

endmodule
