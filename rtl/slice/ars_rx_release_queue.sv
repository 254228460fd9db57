// ============================================================================
// ars_rx_release_queue.sv : run and flush requests between the paths
// ============================================================================

module ars_rx_release_queue #(
  parameter int N_CTX     = 32,
  parameter int CONTEXT_W = $clog2(N_CTX)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [CONTEXT_W-1:0] push_context,
  input  logic                 push_flush,
  input  logic [5:0]           push_slot,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [CONTEXT_W-1:0] head_context,
  output logic                 head_flush,
  output logic [5:0]           head_slot
);

  // Each context has at most one request queued or in progress
  localparam int DEPTH   = N_CTX;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int ENTRY_W = CONTEXT_W + 7;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0]   count;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ars_gated_register #(
      .WIDTH (ENTRY_W)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && (tail == INDEX_W'(i))),
      .d       ({push_context, push_flush, push_slot}),
      .q       (entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= next_index(tail);
      end
      if (pop) begin
        head <= next_index(head);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = (count != '0);
  assign {head_context, head_flush, head_slot} = entry[head];

  assert property (@(posedge clk) disable iff (rst) !push || (32'(count) < DEPTH) || pop);

endmodule
