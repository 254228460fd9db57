// ============================================================================
// ars_tx_buffer.sv : transmit buffer, slot queues and link starts
// ============================================================================

module ars_tx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   phase,
  input  logic         choose,
  input  logic [7:0]   chosen,
  input  logic [511:0] cell_data,
  input  logic [7:0]   credit,
  input  logic [7:0]   restart_seen,
  output logic [7:0]   started,
  output logic [7:0]   reading,
  output logic [511:0] read_data,
  output logic         cin_credit
);

  logic [7:0]   write_link;
  logic         write;
  logic [511:0] write_cell;
  logic [511:0] write_rotated;
  logic [2:0]   rotation;
  logic [63:0]  free;
  logic [63:0]  released;
  logic [63:0]  unclaimed;
  logic [63:0]  allocation;
  logic [63:0]  allocation_next;
  logic [5:0]   free_slot;
  logic [5:0]   free_slot_next;
  logic [2:0]   push_rotation [8];
  logic [5:0]   head_slot [8];
  logic [5:0]   tail_slot [8];
  logic [7:0]   append;
  logic [7:0]   last_word;
  logic [5:0]   read_slot [8];
  logic [5:0]   append_slot;
  logic [8:0]   successor_table [64];
  logic [8:0]   successor;
  logic [55:0]  link_reads;
  logic [55:0]  macro_reads;
  logic [3:0]   freed;
  logic [6:0]   unreturned;
  logic [6:0]   owed_credits;

  // Write stage, the cycle after S3
  ars_gated_register #(.WIDTH(512)) u_write_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (choose),
    .d       (cell_data),
    .q       (write_cell)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_link <= 8'd0;
    end else begin
      write_link <= chosen;
    end
  end

  assign write = |write_link;

  // Slot for the next write, chosen a cycle ahead. A slot freed in this
  // cycle is left for the cycle after, and the top's credits leave one
  // free slot beside it.
  assign unclaimed = write ? (free & ~allocation) : free;

  ars_first_set #(.WIDTH(64)) u_allocate (
    .request (unclaimed),
    .grant   (allocation_next),
    .index   (free_slot_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      allocation <= 64'd1;
      free_slot  <= 6'd0;
    end else begin
      allocation <= allocation_next;
      free_slot  <= free_slot_next;
    end
  end

  // Links
  for (genvar link = 0; link < 8; link++) begin : g_link
    ars_tx_link #(.LINK(3'(link))) u_link (
      .clk           (clk),
      .rst           (rst),
      .phase         (phase),
      .push          (write_link[link]),
      .push_slot     (free_slot),
      .push_rotation (push_rotation[link]),
      .serve         (phase == 3'(link)),
      .successor     (successor),
      .credit        (credit[link]),
      .restart       (restart_seen[link]),
      .head_slot     (head_slot[link]),
      .tail_slot     (tail_slot[link]),
      .append        (append[link]),
      .started       (started[link]),
      .reading       (reading[link]),
      .last_word     (last_word[link]),
      .read_slot     (read_slot[link])
    );
  end

  // Rotation and queue tail of the written cell
  always_comb begin
    rotation    = 3'd0;
    append_slot = 6'd0;
    for (int link = 0; link < 8; link++) begin
      rotation    = rotation | ({3{write_link[link]}} & push_rotation[link]);
      append_slot = append_slot | ({6{append[link]}} & tail_slot[link]);
    end
  end

  // Successor of each queued slot, read by one link per cycle in turn
  always_ff @(posedge clk) begin
    if (|append) begin
      successor_table[append_slot] <= {rotation, free_slot};
    end
  end

  assign successor = successor_table[head_slot[phase]];

  // Free slots, returned after word 7 is read
  always_comb begin
    released = 64'd0;
    freed    = 4'd0;
    for (int link = 0; link < 8; link++) begin
      if (last_word[link]) begin
        released[read_slot[link]] = 1'b1;
      end
      freed = freed + {3'd0, last_word[link]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= {64{1'b1}};
    end else begin
      free <= unclaimed | released;
    end
  end

  // Credit pulses to the top. Slots freed together are returned one per
  // cycle.
  assign owed_credits = unreturned + {3'd0, freed};

  always_ff @(posedge clk) begin
    if (rst) begin
      unreturned <= 7'd0;
      cin_credit <= 1'b0;
    end else begin
      unreturned <= owed_credits - {6'd0, (owed_credits != 7'd0)};
      cin_credit <= (owed_credits != 7'd0);
    end
  end

  // Write rotator: word k of the cell goes to macro (k + rotation) mod 8
  ars_word_rotate #(.WIDTH(64)) u_write_rotate (
    .data_in  (write_cell),
    .amount   (rotation),
    .data_out (write_rotated)
  );

  // Read ports: macro m serves link (m - phase) mod 8
  always_comb begin
    for (int link = 0; link < 8; link++) begin
      link_reads[7*link +: 7] = {reading[link], read_slot[link]};
    end
  end

  ars_word_rotate #(.WIDTH(7)) u_read_rotate (
    .data_in  (link_reads),
    .amount   (phase),
    .data_out (macro_reads)
  );

  // Macros
  for (genvar m = 0; m < 8; m++) begin : g_macro
    ars_ram_64x64 u_ram (
      .clk     (clk),
      .rd_en   (macro_reads[7*m+6]),
      .rd_addr (macro_reads[7*m +: 6]),
      .rd_data (read_data[64*m +: 64]),
      .wr_en   (write),
      .wr_addr (free_slot),
      .wr_data (write_rotated[64*m +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  assert property (@(posedge clk) disable iff (rst) !write || ((free & allocation) != 64'd0));

endmodule
