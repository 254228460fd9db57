// ============================================================================
// ars_tx_link.sv : slot queue, credits and cell start of one link
// ============================================================================

module ars_tx_link #(
  parameter logic [2:0] LINK = 3'd0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] phase,
  input  logic       push,
  input  logic [5:0] push_slot,
  output logic [2:0] push_rotation,
  input  logic       serve,
  input  logic [8:0] successor,
  input  logic       credit,
  input  logic       restart,
  output logic [5:0] head_slot,
  output logic [5:0] tail_slot,
  output logic       append,
  output logic       started,
  output logic       reading,
  output logic       last_word,
  output logic [5:0] read_slot
);

  logic [9:0] lead;
  logic [9:0] spacing;
  logic       queued;
  logic       head_ready;
  logic [2:0] head_rotation;
  logic [6:0] credits;
  logic [6:0] credits_next;
  logic [2:0] word;
  logic       candidate;
  logic [5:0] candidate_slot;
  logic [2:0] candidate_rotation;
  logic       start;
  logic       pop;
  logic       bypass;
  logic       single;
  logic       take_push;
  logic       take_successor;

  // lead holds E(L) less the current cycle. The cell in the write stage was
  // chosen in the previous cycle, so it starts lead cycles after this one,
  // or one cycle after it when lead is 0.
  assign spacing       = (lead == 10'd0) ? 10'd1 : lead;
  assign push_rotation = phase + spacing[2:0] + LINK;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead <= 10'd0;
    end else if (push) begin
      lead <= spacing + 10'd7;
    end else if (lead != 10'd0) begin
      lead <= lead - 10'd1;
    end
  end

  // Credits. A restart code clears them and wins over a pulse in the same
  // cycle.
  always_comb begin
    credits_next = credits + {6'd0, credit} - {6'd0, started};
    if (restart) begin
      credits_next = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 7'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // Start of the next cell, decided a cycle ahead. A cell written this
  // cycle to a link with an empty queue can start in the next one.
  assign candidate          = head_ready || (!queued && push);
  assign candidate_slot     = head_ready ? head_slot : push_slot;
  assign candidate_rotation = head_ready ? head_rotation : push_rotation;

  assign start = candidate && (candidate_rotation == (phase + 3'd1 + LINK)) && (!reading || last_word) && (credits_next != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      reading <= 1'b0;
    end else begin
      started <= start;
      if (start) begin
        reading <= 1'b1;
      end else if (last_word) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word      <= 3'd0;
      read_slot <= candidate_slot;
    end else begin
      word <= word + 3'd1;
    end
  end

  assign last_word = reading && (word == 3'd7);

  // Slot queue as a linked list. After a pop the head register keeps the
  // popped slot until this link's turn on the shared successor read, which
  // comes within eight cycles, before the link can start again.
  assign pop            = start && head_ready;
  assign bypass         = start && !head_ready;
  assign single         = (head_slot == tail_slot);
  assign take_push      = push && !bypass && (!queued || (pop && single));
  assign take_successor = serve && queued && (!head_ready || (pop && !single));
  assign append         = push && !bypass && queued && !(pop && single);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued     <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      if (take_push) begin
        queued <= 1'b1;
      end else if (pop && single) begin
        queued <= 1'b0;
      end
      if (take_push || take_successor) begin
        head_ready <= 1'b1;
      end else if (pop) begin
        head_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_push) begin
      head_slot     <= push_slot;
      head_rotation <= push_rotation;
    end else if (take_successor) begin
      head_slot     <= successor[5:0];
      head_rotation <= successor[8:6];
    end
    if (push && !bypass) begin
      tail_slot <= push_slot;
    end
  end

endmodule
