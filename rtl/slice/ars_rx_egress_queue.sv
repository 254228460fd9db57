// ============================================================================
// ars_rx_egress_queue.sv : released slots waiting for the egress read
// ============================================================================

module ars_rx_egress_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       release_push,
  input  logic [5:0] release_slot,
  input  logic       op_push,
  input  logic [5:0] op_slot,
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_slot
);

  // One entry for every receive slot, so the queue never fills
  logic [5:0] entry [64];
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] count;

  // The release path's cell goes ahead of the operation path's
  logic [5:0] tail_next;

  assign tail_next = tail + 6'd1;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic at_tail;
    logic after_tail;
    logic first_write;
    logic second_write;

    assign at_tail      = (tail == 6'(i));
    assign after_tail   = (tail_next == 6'(i));
    assign first_write  = release_push && at_tail;
    assign second_write = op_push && (release_push ? after_tail : at_tail);

    ars_gated_register #(
      .WIDTH (6)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (first_write || second_write),
      .d       (first_write ? release_slot : op_slot),
      .q       (entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 6'd0;
      tail  <= 6'd0;
      count <= 7'd0;
    end else begin
      tail  <= tail + 6'(release_push) + 6'(op_push);
      head  <= head + 6'(pop);
      count <= count + 7'(release_push) + 7'(op_push) - 7'(pop);
    end
  end

  assign head_valid = (count != 7'd0);
  assign head_slot  = entry[head];

  assert property (@(posedge clk) disable iff (rst) (32'(count) + 32'(release_push) + 32'(op_push)) <= 64 + 32'(pop));

endmodule
