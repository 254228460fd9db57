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
  output logic         choose,
  output logic [7:0]   chosen
);

  logic        s1_read;
  logic        s1_advance;
  logic        read_fresh;
  logic [1:0]  read_macro;
  logic [31:0] read_aged;
  logic [31:0] s1_held_aged;
  logic        s2_first;
  logic        s2_first_read;
  logic [31:0] s2_first_aged;
  logic [31:0] s2_held_aged;
  logic [7:0]  s2_held_enable;
  logic [7:0]  s2_enable;
  logic        s3_valid;
  logic        hold;
  logic [31:0] s3_aged;
  logic [31:0] s3_aged_next;
  logic [7:0]  exclude_enable;
  logic [7:0]  s3_exclude;

  // Stage control. Only an S3 cell with every link excluded holds.
  assign hold       = s3_valid && (&s3_exclude);
  assign advance    = s2_valid && !hold;
  assign choose     = s3_valid && !hold;
  assign s1_advance = (buffered > {3'b000, s2_valid}) && (!s2_valid || !hold);

  // S1: the table is read in the cell's first cycle in S1
  assign lookup      = (buffered > {3'b000, s2_valid}) && !s1_read;
  assign lookup_dest = s2_valid ? next_dest : head_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_read    <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      s1_read    <= !s1_advance && (s1_read || lookup);
      read_fresh <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      read_macro <= lookup_dest[8:7];
    end
  end

  ars_link_aging u_aging (
    .row  (table_data[64*read_macro +: 64]),
    .aged (read_aged)
  );

  // The read data is on the macro output for one cycle only, so a cell
  // that stays in S1 or S2 keeps what it read or computed there.
  always_ff @(posedge clk) begin
    if (read_fresh && !s2_first_read) begin
      s1_held_aged <= read_aged;
    end
  end

  // S2: aged loads and link enables of the cell's first cycle in S2; a
  // disabled link reads 15
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      if (link_enable[link]) begin
        s2_first_aged[4*link +: 4] = s2_first_read ? read_aged[4*link +: 4] : s1_held_aged[4*link +: 4];
      end else begin
        s2_first_aged[4*link +: 4] = 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_first && hold) begin
      s2_held_aged   <= s2_first_aged;
      s2_held_enable <= link_enable;
    end
  end

  assign s2_aged   = s2_first ? s2_first_aged : s2_held_aged;
  assign s2_enable = s2_first ? link_enable : s2_held_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid      <= 1'b0;
      s2_first      <= 1'b0;
      s2_first_read <= 1'b0;
      s3_valid      <= 1'b0;
    end else begin
      s2_valid      <= s1_advance || (s2_valid && hold);
      s2_first      <= s1_advance;
      s2_first_read <= s1_advance && lookup;
      s3_valid      <= hold || s2_valid;
    end
  end

  // S3 aged loads
  assign s3_aged_next = hold ? s3_aged : s2_aged;

  always_ff @(posedge clk) begin
    s3_aged <= s3_aged_next;
  end

  // Exclude mask. A held cell takes the enables of the previous cycle, a
  // new one those of its first cycle in S2. The mask is registered on its
  // own, so that a change of the exclude rule stays ahead of the loop.
  assign exclude_enable = hold ? link_enable : s2_enable;

  always_ff @(posedge clk) begin
    s3_exclude <= ~exclude_enable;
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
