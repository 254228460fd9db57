// ============================================================================
// ars_rx_reorder.sv : header queue, reorder contexts and release engine
// ============================================================================

module ars_rx_reorder #(
  parameter int N_CTX = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  complete,
  input  logic [47:0] complete_slot,
  input  logic        store_valid,
  input  logic [5:0]  store_slot,
  input  logic [33:0] store_header,
  input  logic        read_ready,
  output logic        read_enable,
  output logic [5:0]  read_slot,
  output logic [2:0]  read_rotation,
  input  logic [11:0] hold_timeout,
  input  logic [11:0] idle_timeout,
  output logic        flush,
  output logic        timeout,
  output logic        late
);

  localparam int CONTEXT_W = $clog2(N_CTX);
  localparam int PAYLOAD_W = (CONTEXT_W > 6) ? CONTEXT_W : 6;
  // Seven links at the credit cap hold 28 slots, so 35 held cells still
  // leave a slot for the link that must deliver the cell closing a gap.
  localparam int HOLD_CAP  = 35;

  // --------------------------------------------------------------------------
  // Header queue, written at the end of the cycle after beat 7
  // --------------------------------------------------------------------------

  logic [7:0]           queued;
  logic [47:0]          queued_slot;
  logic                 expiry_valid;
  logic [CONTEXT_W-1:0] expiry_context;
  logic                 pop;
  logic                 head_valid;
  logic                 head_expiry;
  logic [PAYLOAD_W-1:0] head_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 8'h00;
    end else begin
      queued <= complete;
    end
  end

  always_ff @(posedge clk) begin
    queued_slot <= complete_slot;
  end

  ars_rx_header_queue #(
    .N_CTX (N_CTX)
  ) u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .header_valid   (queued),
    .header_slot    (queued_slot),
    .expiry_valid   (expiry_valid),
    .expiry_context (expiry_context),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_expiry    (head_expiry),
    .head_payload   (head_payload)
  );

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic [5:0]           fetch_slot;
  logic [33:0]          fetch_header;
  logic                 hold_valid;
  logic [5:0]           hold_slot;
  logic [CONTEXT_W-1:0] hold_context;
  logic                 unhold_valid;
  logic [5:0]           unhold_slot;
  logic [CONTEXT_W-1:0] search_context;
  logic [3:0]           search_sequence;
  logic [5:0]           found_slot;
  logic [2:0]           found_rotation;

  ars_rx_slot_table #(
    .CONTEXT_W (CONTEXT_W)
  ) u_slots (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .store_valid     (store_valid),
    .store_slot      (store_slot),
    .store_header    (store_header),
    .fetch_slot      (fetch_slot),
    .fetch_header    (fetch_header),
    .hold_valid      (hold_valid),
    .hold_slot       (hold_slot),
    .hold_context    (hold_context),
    .unhold_valid    (unhold_valid),
    .unhold_slot     (unhold_slot),
    .search_context  (search_context),
    .search_sequence (search_sequence),
    .found_slot      (found_slot),
    .found_rotation  (found_rotation)
  );

  // --------------------------------------------------------------------------
  // R0: queue head, then its header from the slot table
  // --------------------------------------------------------------------------

  logic                 fetch_valid;
  logic                 fetch_expiry;
  logic [PAYLOAD_W-1:0] fetch_payload;
  logic                 fetch_move;

  logic                 lookup_valid;
  logic                 lookup_expiry_op;
  logic [CONTEXT_W-1:0] lookup_context;
  logic [5:0]           lookup_slot;
  logic [33:0]          lookup_header;
  logic                 accept;

  assign fetch_move = fetch_valid && (lookup_valid ? accept : read_ready);
  assign pop        = head_valid && (!fetch_valid || fetch_move);
  assign fetch_slot = fetch_payload[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (pop) begin
      fetch_valid <= 1'b1;
    end else if (fetch_move) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fetch_expiry  <= head_expiry;
      fetch_payload <= head_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (fetch_move) begin
      lookup_valid <= 1'b1;
    end else if (accept) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      lookup_expiry_op <= fetch_expiry;
      lookup_context   <= CONTEXT_W'(fetch_payload);
      lookup_slot      <= fetch_payload[5:0];
      lookup_header    <= fetch_header;
    end
  end

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  logic [17:0]          match_key;
  logic [N_CTX-1:0]     match;
  logic [N_CTX-1:0]     valid;
  logic [N_CTX-1:0]     holding;
  logic [N_CTX-1:0]     expiring;
  logic [11:0]          expected [N_CTX];
  logic [15:0]          window [N_CTX];
  logic [13*N_CTX-1:0]  timers;
  logic [N_CTX-1:0]     expired;
  logic [N_CTX-1:0]     protect;
  logic [N_CTX-1:0]     queue_expiry;
  logic                 expiry_taken;
  logic [N_CTX-1:0]     free_grant;
  logic [CONTEXT_W-1:0] cur_index;

  logic                 write;
  logic [CONTEXT_W-1:0] write_index;
  logic                 write_new;
  logic [11:0]          write_expected;
  logic [15:0]          write_window;
  logic                 restart;
  logic [CONTEXT_W-1:0] restart_index;
  logic [17:0]          op_key;

  for (genvar c = 0; c < N_CTX; c++) begin : g_context
    ars_rx_context u_context (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .lookup_key    (match_key),
      .match         (match[c]),
      .write         (write && (write_new ? free_grant[c] : (write_index == CONTEXT_W'(c)))),
      .write_key     (write_new),
      .key_data      (op_key),
      .expected_data (write_expected),
      .window_data   (write_window),
      .restart_timer (restart && (write_new ? free_grant[c] : (restart_index == CONTEXT_W'(c)))),
      .queue_expiry  (queue_expiry[c]),
      .expiry_taken  (expiry_taken && (cur_index == CONTEXT_W'(c))),
      .protect       (protect[c]),
      .hold_timeout  (hold_timeout),
      .idle_timeout  (idle_timeout),
      .valid         (valid[c]),
      .expected      (expected[c]),
      .window        (window[c]),
      .holding       (holding[c]),
      .timer         (timers[13*c +: 13]),
      .expired       (expired[c]),
      .expiring      (expiring[c])
    );
  end

  // Expiry operations, lowest context first when several expire together
  ars_first_set #(
    .WIDTH (N_CTX)
  ) u_expiry (
    .request (expiring),
    .grant   (queue_expiry),
    .index   (expiry_context)
  );

  assign expiry_valid = |expiring;

  // Lowest free context
  logic [CONTEXT_W-1:0] free_index;
  logic                 free_any;

  ars_first_set #(
    .WIDTH (N_CTX)
  ) u_free (
    .request (~valid),
    .grant   (free_grant),
    .index   (free_index)
  );

  assign free_any = !(&valid);

  // --------------------------------------------------------------------------
  // R1: match on source and destination, read the context
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    R2_IDLE,
    R2_OP,
    R2_STEP,
    R2_CAP_WAIT,
    R2_CAP_READ,
    R2_CAP_START
  } r2_state_t;

  r2_state_t state;

  logic                 retake;
  logic                 cap_read;
  logic                 lookup_by_index;
  logic [CONTEXT_W-1:0] index_lookup;
  logic [N_CTX-1:0]     select;
  logic                 r1_hit;
  logic [CONTEXT_W-1:0] r1_index;
  logic [11:0]          r1_expected;
  logic [15:0]          r1_window;
  logic                 r1_expired;
  logic [CONTEXT_W-1:0] victim;
  logic                 victim_last;

  assign cap_read        = (state == R2_CAP_READ);
  assign match_key       = retake ? op_key : lookup_header[17:0];
  assign lookup_by_index = cap_read || (!retake && lookup_expiry_op);
  assign index_lookup    = cap_read ? victim : lookup_context;

  for (genvar c = 0; c < N_CTX; c++) begin : g_select
    assign select[c] = lookup_by_index ? (valid[c] && (index_lookup == CONTEXT_W'(c))) : match[c];
  end

  always_comb begin
    r1_index    = '0;
    r1_expected = 12'd0;
    r1_window   = 16'd0;
    for (int c = 0; c < N_CTX; c++) begin
      r1_index    = r1_index | ({CONTEXT_W{select[c]}} & CONTEXT_W'(c));
      r1_expected = r1_expected | ({12{select[c]}} & expected[c]);
      r1_window   = r1_window | ({16{select[c]}} & window[c]);
    end
  end

  assign r1_hit     = |select;
  assign r1_expired = |(select & expired);

  // --------------------------------------------------------------------------
  // R2 registers
  // --------------------------------------------------------------------------

  logic                 op_expiry;
  logic [5:0]           op_slot;
  logic [33:0]          op_header;

  logic                 st_hit;
  logic [CONTEXT_W-1:0] st_index;
  logic [11:0]          st_expected;
  logic [15:0]          st_window;
  logic                 st_expired;
  logic                 st_bypass;

  logic                 last_valid;
  logic [CONTEXT_W-1:0] last_index;
  logic [11:0]          last_expected;
  logic [15:0]          last_window;
  logic                 last_expired;

  logic [11:0] op_sequence;
  logic        op_first;
  logic [2:0]  op_rotation;

  assign op_key      = op_header[17:0];
  assign op_sequence = op_header[29:18];
  assign op_first    = op_header[30];
  assign op_rotation = op_header[33:31];

  logic bypass;
  logic load_r2;

  assign load_r2 = accept || retake || cap_read;

  always_ff @(posedge clk) begin
    if (load_r2) begin
      st_hit      <= r1_hit;
      st_index    <= r1_index;
      st_expected <= r1_expected;
      st_window   <= r1_window;
      st_expired  <= r1_expired;
      st_bypass   <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_expiry <= lookup_expiry_op;
      op_slot   <= lookup_slot;
      op_header <= lookup_header;
    end
  end

  logic                 cur_hit;
  logic [11:0]          cur_expected;
  logic [15:0]          cur_window;
  logic                 cur_expired;

  assign cur_hit      = st_bypass ? last_valid    : st_hit;
  assign cur_index    = st_bypass ? last_index    : st_index;
  assign cur_expected = st_bypass ? last_expected : st_expected;
  assign cur_window   = st_bypass ? last_window   : st_window;
  assign cur_expired  = st_bypass ? last_expired  : st_expired;

  always_ff @(posedge clk) begin
    if (write) begin
      last_valid    <= 1'b1;
      last_index    <= write_new ? free_index : write_index;
      last_expected <= write_expected;
      last_window   <= write_window;
      last_expired  <= cur_expired && !restart;
    end else if (state == R2_OP) begin
      last_valid    <= cur_hit;
      last_index    <= cur_index;
      last_expected <= cur_expected;
      last_window   <= cur_window;
      last_expired  <= cur_expired && !restart;
    end
  end

  // --------------------------------------------------------------------------
  // R2: operation cases
  // --------------------------------------------------------------------------

  logic [11:0] offset;
  logic        at_expected;
  logic        in_window;
  logic        behind;
  logic [3:0]  position;
  logic        taken;
  logic        holds;

  assign offset      = st_bypass ? (op_sequence - last_expected) : (op_sequence - st_expected);
  assign at_expected = (offset == 12'd0);
  assign in_window   = ((offset[11:4] == 8'd0) && (offset[3:0] != 4'd0)) || (offset == 12'd16);
  assign behind      = offset[11];
  assign position    = offset[3:0] - 4'd1;
  assign taken       = cur_window[position];
  assign holds       = (cur_window != 16'd0);

  logic take_free;
  logic case_open;
  logic case_new;
  logic case_pass;
  logic case_first;
  logic case_next;
  logic case_hold;
  logic case_duplicate;
  logic case_jump;
  logic case_late;
  logic case_expire;
  logic in_order;
  logic expiry_acts;

  // A first flag behind e is late like any other cell. One at e is released
  // like any cell at e, so that cell 0 of a new sequence leaves ahead of
  // the later cells that opened its context and wait there.
  assign in_order       = !op_expiry && cur_hit && !op_first;
  assign take_free      = !op_expiry && !cur_hit && free_any;
  assign case_open      = take_free && !op_first && in_window;
  assign case_new       = take_free && !case_open;
  assign case_pass      = !op_expiry && !cur_hit && !free_any;
  assign case_first     = !op_expiry && cur_hit && op_first && !behind && !at_expected;
  assign case_next      = !op_expiry && cur_hit && at_expected;
  assign case_hold      = (in_order && in_window && !taken) || case_open;
  assign case_duplicate = in_order && in_window && taken;
  assign case_jump      = in_order && !at_expected && !in_window && !behind;
  assign case_late      = !op_expiry && cur_hit && behind;
  assign case_expire    = op_expiry;

  // An expiry acts only on cells held since its timer ran out
  assign expiry_acts    = case_expire && cur_expired && holds;

  logic [5:0] held_count;
  logic       op_flush;
  logic       op_cap;
  logic       op_hold;
  logic       op_consecutive;
  logic       op_release;
  logic       op_commit;

  assign op_flush       = ((case_first || case_jump) && holds) || expiry_acts;
  assign op_cap         = case_hold && (held_count == 6'(HOLD_CAP));
  assign op_hold        = case_hold && (held_count != 6'(HOLD_CAP));
  assign op_consecutive = case_next && cur_window[0];
  assign op_release     = case_new || case_pass || case_duplicate || case_late || case_next ||
                          ((case_first || case_jump) && !holds);
  assign op_commit      = (state == R2_OP) && read_ready;

  // --------------------------------------------------------------------------
  // R2: release steps
  // --------------------------------------------------------------------------

  // Consecutive mode: work_expected is the sequence of the next cell and
  // work_window holds the positions after it. Flush mode: work_expected is
  // the base, the next cell sits at next_offset past base + 1, and
  // work_window holds the positions not yet taken.
  logic                 work_flush;
  logic [1:0]           work_kind;
  logic [CONTEXT_W-1:0] work_index;
  logic [11:0]          work_expected;
  logic [15:0]          work_window;
  logic [5:0]           next_slot;
  logic [2:0]           next_rotation;
  logic [3:0]           next_offset;
  logic                 next_header;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_EXPIRY = 2'd1;
  localparam logic [1:0] KIND_VICTIM = 2'd2;

  logic stepping;
  logic step_commit;
  logic step_more;
  logic step_last_held;
  logic step_final;

  assign stepping       = (state == R2_STEP);
  assign step_commit    = stepping && read_ready;
  assign step_more      = work_flush ? (work_window != 16'd0) : work_window[0];
  assign step_last_held = !next_header && !step_more;
  assign step_final     = next_header || (step_last_held && !(work_flush && (work_kind == KIND_HEADER)));

  // Search for the next held cell
  logic [11:0] search_base;
  logic [15:0] search_bits;
  logic        search_flush;
  logic [15:0] first_bit;
  logic [3:0]  first_offset;

  assign search_base  = stepping ? work_expected : cur_expected;
  assign search_bits  = stepping ? work_window : cur_window;
  assign search_flush = stepping ? work_flush : ((state == R2_CAP_START) || !case_next);

  ars_first_set #(
    .WIDTH (16)
  ) u_next_held (
    .request (search_bits),
    .grant   (first_bit),
    .index   (first_offset)
  );

  assign search_context  = stepping ? work_index : cur_index;
  assign search_sequence = search_base[3:0] + 4'd1 + (search_flush ? first_offset : 4'd0);

  logic start_steps;
  logic continue_steps;

  assign start_steps    = (op_commit && (op_flush || op_consecutive)) || (state == R2_CAP_START);
  assign continue_steps = step_commit && !next_header && step_more;

  always_ff @(posedge clk) begin
    if (start_steps || continue_steps) begin
      work_window   <= search_flush ? (search_bits & ~first_bit) : (search_bits >> 1);
      work_expected <= search_flush ? search_base : (search_base + 12'd1);
      next_slot     <= found_slot;
      next_rotation <= found_rotation;
      next_offset   <= first_offset;
    end else if (step_commit && step_last_held) begin
      next_slot     <= op_slot;
      next_rotation <= op_rotation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_header <= 1'b0;
    end else if (start_steps) begin
      next_header <= 1'b0;
    end else if (step_commit && step_last_held) begin
      next_header <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_steps) begin
      work_flush <= search_flush;
      work_index <= cur_index;
      if (state == R2_CAP_START) begin
        work_kind <= KIND_VICTIM;
      end else if (case_expire) begin
        work_kind <= KIND_EXPIRY;
      end else begin
        work_kind <= KIND_HEADER;
      end
    end
  end

  // Bypass: an operation whose context R2 works on in the same cycle takes
  // that context's state at the end of the cycle instead of the one it read.
  logic                 r2_owns;
  logic [CONTEXT_W-1:0] r2_context;

  assign r2_owns    = ((state == R2_OP) && cur_hit) || (state == R2_STEP);
  assign r2_context = (state == R2_STEP) ? work_index : cur_index;
  assign bypass     = (r1_hit && r2_owns && (r1_index == r2_context)) ||
                      (!lookup_by_index && !r1_hit && (state == R2_OP) && take_free && (match_key == op_key));

  // --------------------------------------------------------------------------
  // R2: context writes, timers, releases
  // --------------------------------------------------------------------------

  // A header with no context takes the lowest free context through its
  // one-hot grant (write_new), which keeps the index encoder off the write
  // and restart enables.
  always_comb begin
    write          = 1'b0;
    write_index    = cur_index;
    write_new      = 1'b0;
    write_expected = op_sequence + 12'd1;
    write_window   = 16'd0;
    restart        = 1'b0;
    restart_index  = cur_index;

    if (op_commit) begin
      write_new = !cur_hit;
      if (case_new) begin
        write   = 1'b1;
        restart = 1'b1;
      end else if ((case_first || case_jump) && !holds) begin
        write   = 1'b1;
        restart = 1'b1;
      end else if (case_next) begin
        write        = !op_consecutive;
        write_window = cur_window >> 1;
        restart      = 1'b1;
      end else if (op_hold) begin
        write          = 1'b1;
        write_expected = cur_expected;
        write_window   = cur_window | (16'd1 << position);
        restart        = !holds;
      end else if (case_late) begin
        restart = !holds;
      end
    end else if (step_commit) begin
      write_index   = work_index;
      restart       = 1'b1;
      restart_index = work_index;
      if (!work_flush) begin
        write          = !step_more;
        write_expected = work_expected + 12'd1;
        write_window   = work_window >> 1;
      end else if (next_header) begin
        write = 1'b1;
      end else if (!step_more && (work_kind != KIND_HEADER)) begin
        write          = 1'b1;
        write_expected = work_expected + 12'd2 + 12'(next_offset);
      end
    end
  end

  assign read_enable   = (op_commit && op_release) || step_commit;
  assign read_slot     = stepping ? next_slot : op_slot;
  assign read_rotation = stepping ? next_rotation : op_rotation;

  assign hold_valid    = op_commit && op_hold;
  assign hold_slot     = op_slot;
  assign hold_context  = cur_hit ? cur_index : free_index;
  assign unhold_valid  = step_commit && !next_header;
  assign unhold_slot   = next_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= 6'd0;
    end else if (hold_valid) begin
      held_count <= held_count + 6'd1;
    end else if (unhold_valid) begin
      held_count <= held_count - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // R2 sequence
  // --------------------------------------------------------------------------

  logic r2_free;

  assign retake  = step_commit && step_final && (work_kind == KIND_VICTIM);
  assign r2_free = ((state == R2_IDLE) && read_ready) ||
                   (op_commit && !op_flush && !op_cap && !op_consecutive) ||
                   (step_commit && step_final && (work_kind != KIND_VICTIM));
  assign accept  = lookup_valid && r2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= R2_IDLE;
    end else begin
      case (state)
        R2_OP: begin
          if (op_commit && op_cap) begin
            state <= R2_CAP_WAIT;
          end else if (start_steps) begin
            state <= R2_STEP;
          end else if (r2_free) begin
            state <= accept ? R2_OP : R2_IDLE;
          end
        end
        R2_STEP: begin
          if (retake) begin
            state <= R2_OP;
          end else if (r2_free) begin
            state <= accept ? R2_OP : R2_IDLE;
          end
        end
        R2_CAP_WAIT: begin
          if (victim_last) begin
            state <= R2_CAP_READ;
          end
        end
        R2_CAP_READ: begin
          state <= R2_CAP_START;
        end
        R2_CAP_START: begin
          state <= R2_STEP;
        end
        default: begin
          if (accept) begin
            state <= R2_OP;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Hold cap victim, the greatest hold timer in the cap cycle
  // --------------------------------------------------------------------------

  ars_rx_victim #(
    .N_CTX (N_CTX)
  ) u_victim (
    .clk     (clk),
    .rst     (rst),
    .start   (op_commit && op_cap),
    .holding (holding),
    .timer   (timers),
    .last    (victim_last),
    .victim  (victim)
  );

  // --------------------------------------------------------------------------
  // Contexts that operations refer to are kept from the idle free
  // --------------------------------------------------------------------------

  // The registers of a context in a release sequence still show its held
  // cells, so only R1's context, the one in R2's operation and that of a
  // header waiting through a hold cap flush need the mark.
  logic                 capping;
  logic                 cap_hit;
  logic [CONTEXT_W-1:0] cap_index;
  logic                 r1_busy;
  logic                 r2_keeps;
  logic [CONTEXT_W-1:0] r2_index;

  assign capping  = (state == R2_CAP_WAIT) || (state == R2_CAP_READ) || (state == R2_CAP_START) ||
                    (stepping && (work_kind == KIND_VICTIM));
  assign r1_busy  = lookup_valid || retake || cap_read;
  assign r2_keeps = (capping && cap_hit) || ((state == R2_OP) && cur_hit);
  assign r2_index = capping ? cap_index : cur_index;

  always_ff @(posedge clk) begin
    if (op_commit && op_cap) begin
      cap_hit   <= cur_hit;
      cap_index <= cur_index;
    end
  end

  for (genvar c = 0; c < N_CTX; c++) begin : g_protect
    assign protect[c] = (r1_busy && select[c]) || (r2_keeps && (r2_index == CONTEXT_W'(c)));
  end

  // --------------------------------------------------------------------------
  // Expiries taken, counter pulses
  // --------------------------------------------------------------------------

  logic expiry_release;

  assign expiry_taken   = op_commit && case_expire;
  assign expiry_release = op_commit && expiry_acts;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush   <= 1'b0;
      timeout <= 1'b0;
      late    <= 1'b0;
    end else begin
      flush   <= (op_commit && op_flush && !case_expire) || (state == R2_CAP_START);
      timeout <= expiry_release;
      late    <= op_commit && case_late;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !hold_valid || (held_count < 6'(HOLD_CAP)));

endmodule
