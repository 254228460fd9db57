// ============================================================================
// ars_rx_header_queue.sv : operation queue of the reorder engine
// ============================================================================

module ars_rx_header_queue #(
  parameter int N_CTX     = 32,
  parameter int CONTEXT_W = $clog2(N_CTX),
  parameter int PAYLOAD_W = (CONTEXT_W > 6) ? CONTEXT_W : 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [7:0]           header_valid,
  input  logic [47:0]          header_slot,
  input  logic                 expiry_valid,
  input  logic [CONTEXT_W-1:0] expiry_context,
  input  logic                 pop,
  output logic                 head_valid,
  output logic                 head_expiry,
  output logic [PAYLOAD_W-1:0] head_payload
);

  // Every slot and every context can have one entry at a time, and one more
  // entry stays free for the expiry bank's write. Sixteen banks take the
  // nine writes of a cycle, one per bank.
  localparam int ROWS    = (64 + N_CTX + 16) / 16;
  localparam int DEPTH   = 16 * ROWS;
  localparam int ROW_W   = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = PAYLOAD_W + 1;

  logic [ENTRY_W-1:0] entry [ROWS][16];
  logic [ROW_W-1:0]   head_row;
  logic [3:0]         head_bank;
  logic [ROW_W-1:0]   tail_row;
  logic [3:0]         tail_bank;
  logic [COUNT_W-1:0] count;

  function automatic logic [ROW_W-1:0] row_after(input logic [ROW_W-1:0] row);
    return (row == ROW_W'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Sources in queue order: headers in link order, then the expiry
  // --------------------------------------------------------------------------

  logic [8:0]         source_valid;
  logic [ENTRY_W-1:0] source_entry [9];
  logic [3:0]         source_bank [9];
  logic [3:0]         written;

  assign source_valid = {expiry_valid, header_valid};

  for (genvar s = 0; s < 8; s++) begin : g_header
    assign source_entry[s] = {1'b0, PAYLOAD_W'(header_slot[6*s +: 6])};
  end

  assign source_entry[8] = {1'b1, PAYLOAD_W'(expiry_context)};

  // The expiry's bank is written whether or not an expiry comes, because
  // its context arrives late in the cycle; only the tail decides.
  logic [8:0] source_write;

  assign source_write = {1'b1, header_valid};

  always_comb begin
    written = 4'd0;
    for (int s = 0; s < 9; s++) begin
      source_bank[s] = tail_bank + written;
      written        = written + 4'(source_valid[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Bank writes; banks below the tail bank take the next row
  // --------------------------------------------------------------------------

  logic [15:0] before_tail;

  assign before_tail = (16'd1 << tail_bank) - 16'd1;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic               bank_write;
    logic [ENTRY_W-1:0] bank_entry;
    logic [ROW_W-1:0]   bank_row;

    always_comb begin
      bank_write = 1'b0;
      bank_entry = '0;
      for (int s = 0; s < 9; s++) begin
        if (source_write[s] && (source_bank[s] == 4'(b))) begin
          bank_write = 1'b1;
          bank_entry = bank_entry | source_entry[s];
        end
      end
    end

    assign bank_row = before_tail[b] ? row_after(tail_row) : tail_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      ars_gated_register #(
        .WIDTH (ENTRY_W)
      ) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bank_write && (bank_row == ROW_W'(r))),
        .d       (bank_entry),
        .q       (entry[r][b])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [4:0] tail_sum;

  assign tail_sum = {1'b0, tail_bank} + {1'b0, written};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_row  <= '0;
      head_bank <= 4'd0;
      tail_row  <= '0;
      tail_bank <= 4'd0;
      count     <= '0;
    end else begin
      if (pop) begin
        head_bank <= head_bank + 4'd1;
        if (head_bank == 4'd15) begin
          head_row <= row_after(head_row);
        end
      end
      tail_bank <= tail_sum[3:0];
      if (tail_sum[4]) begin
        tail_row <= row_after(tail_row);
      end
      count <= count + COUNT_W'(written) - COUNT_W'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign {head_expiry, head_payload} = entry[head_row][head_bank];

  assert property (@(posedge clk) disable iff (rst) (32'(count) + 32'(written)) <= DEPTH);

endmodule
