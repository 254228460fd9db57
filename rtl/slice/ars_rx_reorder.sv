// ============================================================================
// ars_rx_reorder.sv : reorder engine, operation and release paths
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

  // A header without the first flag that opens a context at e = 0
  localparam int EARLY_MAX = 35;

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
  logic [30:0]          fetch_header;
  logic [5:0]           egress_slot;
  logic [2:0]           egress_rotation;
  logic                 hold_valid;
  logic [5:0]           hold_slot;
  logic [CONTEXT_W-1:0] hold_context;
  logic                 unhold_valid;
  logic [5:0]           unhold_slot;
  logic [CONTEXT_W-1:0] r2_index;
  logic [11:0]          r2_sequence;
  logic [11:0]          r2_next;
  logic                 op_held;
  logic                 next_held;
  logic [5:0]           next_slot;
  logic [CONTEXT_W-1:0] probe_context;
  logic [11:0]          probe_number;
  logic                 probe_held;
  logic [5:0]           probe_slot;
  logic                 block8_held;
  logic                 block64_held;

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
    .egress_slot     (egress_slot),
    .egress_rotation (egress_rotation),
    .hold_valid      (hold_valid),
    .hold_slot       (hold_slot),
    .hold_context    (hold_context),
    .unhold_valid    (unhold_valid),
    .unhold_slot     (unhold_slot),
    .op_context      (r2_index),
    .op_sequence     (r2_sequence),
    .op_next         (r2_next),
    .op_held         (op_held),
    .next_held       (next_held),
    .next_slot       (next_slot),
    .release_context (probe_context),
    .release_probe   (probe_number),
    .probe_held      (probe_held),
    .probe_slot      (probe_slot),
    .block8_held     (block8_held),
    .block64_held    (block64_held)
  );

  // --------------------------------------------------------------------------
  // R0: queue head, then its header from the slot table
  // --------------------------------------------------------------------------

  // The operation path moves as one, and stops only while R2 waits
  logic                 advance;
  logic                 fetch_valid;
  logic                 fetch_expiry;
  logic [PAYLOAD_W-1:0] fetch_payload;

  assign pop        = head_valid && advance;
  assign fetch_slot = fetch_payload[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fetch_expiry  <= head_expiry;
      fetch_payload <= head_payload;
    end
  end

  // --------------------------------------------------------------------------
  // R1 registers
  // --------------------------------------------------------------------------

  logic                 lookup_valid;
  logic                 lookup_expiry;
  logic [CONTEXT_W-1:0] lookup_context;
  logic [5:0]           lookup_slot;
  logic [30:0]          lookup_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fetch_valid) begin
      lookup_expiry  <= fetch_expiry;
      lookup_context <= CONTEXT_W'(fetch_payload);
      lookup_slot    <= fetch_payload[5:0];
      lookup_header  <= fetch_header;
    end
  end

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  logic [N_CTX-1:0]     match;
  logic [N_CTX-1:0]     valid;
  logic [12*N_CTX-1:0]  expected;
  logic [6*N_CTX-1:0]   held;
  logic [N_CTX-1:0]     releasing;
  logic [12*N_CTX-1:0]  timers;
  logic [N_CTX-1:0]     expired;
  logic [N_CTX-1:0]     expiring;
  logic [N_CTX-1:0]     qualified;

  logic [N_CTX-1:0]     allocate;
  logic [N_CTX-1:0]     op_target;
  logic                 op_expected_write;
  logic [11:0]          op_expected;
  logic                 op_hold;
  logic                 op_restart;
  logic [N_CTX-1:0]     request_select;
  logic                 request;
  logic [CONTEXT_W-1:0] request_context;
  logic [N_CTX-1:0]     queue_expiry;
  logic                 expiry_taken;
  logic [N_CTX-1:0]     protect;
  logic                 egress_wait;
  logic [N_CTX-1:0]     r2_select;
  logic [17:0]          r2_key;

  logic [N_CTX-1:0]     release_active;
  logic                 release_expected_write;
  logic [11:0]          release_expected;
  logic                 release_valid;
  logic [5:0]           release_slot;
  logic                 release_finish;

  assign egress_wait = !read_ready;

  for (genvar c = 0; c < N_CTX; c++) begin : g_context
    ars_rx_context u_context (
      .clk                    (clk),
      .rst                    (rst),
      .scan_en                (scan_en),
      .lookup_key             (lookup_header[17:0]),
      .match                  (match[c]),
      .allocate               (allocate[c]),
      .key_data               (r2_key),
      .op_expected_write      (op_expected_write && op_target[c]),
      .op_expected            (op_expected),
      .release_expected_write (release_expected_write && release_active[c]),
      .release_expected       (release_expected),
      .hold                   (op_hold && op_target[c]),
      .unhold                 (release_valid && release_active[c]),
      .op_restart             (op_restart && op_target[c]),
      .release_restart        (release_active[c]),
      .request                (request && request_select[c]),
      .finish                 (release_finish && release_active[c]),
      .queue_expiry           (queue_expiry[c]),
      .expiry_taken           (expiry_taken && r2_select[c]),
      .protect                (protect[c]),
      .egress_wait            (egress_wait),
      .hold_timeout           (hold_timeout),
      .idle_timeout           (idle_timeout),
      .valid                  (valid[c]),
      .expected               (expected[12*c +: 12]),
      .held                   (held[6*c +: 6]),
      .releasing              (releasing[c]),
      .timer                  (timers[12*c +: 12]),
      .expired                (expired[c]),
      .expiring               (expiring[c]),
      .qualified              (qualified[c])
    );
  end

  // One expiry enters the queue per cycle, lowest context first. A context
  // whose release is requested in this cycle is passed over for the next
  // one at its timeout. The two lowest are found from the timers alone and
  // the request only picks between them, which keeps R2's outcome off the
  // priority chain.
  logic [N_CTX-1:0]     expiry_first;
  logic [CONTEXT_W-1:0] expiry_first_index;
  logic [N_CTX-1:0]     expiry_second;
  logic [CONTEXT_W-1:0] expiry_second_index;
  logic                 expiry_passed;
  logic [N_CTX-1:0]     expiry_grant;

  ars_first_set #(
    .WIDTH (N_CTX)
  ) u_expiry_first (
    .request (expiring),
    .grant   (expiry_first),
    .index   (expiry_first_index)
  );

  ars_first_set #(
    .WIDTH (N_CTX)
  ) u_expiry_second (
    .request (expiring & ~expiry_first),
    .grant   (expiry_second),
    .index   (expiry_second_index)
  );

  assign expiry_passed  = request && (request_context == expiry_first_index);
  assign expiry_grant   = expiry_passed ? expiry_second : expiry_first;
  assign expiry_context = expiry_passed ? expiry_second_index : expiry_first_index;
  assign expiry_valid   = |expiry_grant;
  assign queue_expiry   = expiry_grant;

  // Lowest free context
  logic [N_CTX-1:0]     free_grant;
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
  // R1: match on source and destination
  // --------------------------------------------------------------------------

  // A header whose key R2 gives a new context in this cycle takes that
  // context, since the match cannot see it yet.
  logic                 allocating;
  logic [N_CTX-1:0]     expiry_select;
  logic                 key_bypass;
  logic [N_CTX-1:0]     r1_select;
  logic [CONTEXT_W-1:0] r1_index;

  for (genvar c = 0; c < N_CTX; c++) begin : g_expiry_select
    assign expiry_select[c] = (lookup_context == CONTEXT_W'(c));
  end

  assign key_bypass = !lookup_expiry && allocating && (r2_key == lookup_header[17:0]);

  always_comb begin
    if (lookup_expiry) begin
      r1_select = expiry_select;
    end else if (key_bypass) begin
      r1_select = free_grant;
    end else begin
      r1_select = match;
    end
  end

  always_comb begin
    r1_index = '0;
    for (int c = 0; c < N_CTX; c++) begin
      r1_index = r1_index | ({CONTEXT_W{r1_select[c]}} & CONTEXT_W'(c));
    end
  end

  // --------------------------------------------------------------------------
  // R2 registers
  // --------------------------------------------------------------------------

  logic       r2_valid;
  logic       r2_expiry;
  logic       r2_hit;
  logic [5:0] r2_slot;
  logic       r2_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && lookup_valid) begin
      r2_expiry   <= lookup_expiry;
      r2_hit      <= |r1_select;
      r2_select   <= r1_select;
      r2_index    <= r1_index;
      r2_slot     <= lookup_slot;
      r2_key      <= lookup_header[17:0];
      r2_sequence <= lookup_header[29:18];
      r2_next     <= lookup_header[29:18] + 12'd1;
      r2_first    <= lookup_header[30];
    end
  end

  // --------------------------------------------------------------------------
  // R2: its context as it stands at the start of the cycle
  // --------------------------------------------------------------------------

  logic [11:0] r2_expected;
  logic [5:0]  r2_held;
  logic        r2_releasing;
  logic        r2_expired;

  always_comb begin
    r2_expected  = 12'd0;
    r2_held      = 6'd0;
    r2_releasing = 1'b0;
    r2_expired   = 1'b0;
    for (int c = 0; c < N_CTX; c++) begin
      r2_expected  = r2_expected | ({12{r2_select[c]}} & expected[12*c +: 12]);
      r2_held      = r2_held | ({6{r2_select[c]}} & held[6*c +: 6]);
      r2_releasing = r2_releasing | (r2_select[c] && releasing[c]);
      r2_expired   = r2_expired | (r2_select[c] && expired[c]);
    end
  end

  // --------------------------------------------------------------------------
  // R2: outcome
  // --------------------------------------------------------------------------

  logic [11:0] offset;
  logic        at_expected;
  logic        behind;
  logic        ahead;
  logic        holding;
  logic        early;

  assign offset      = r2_sequence - r2_expected;
  assign at_expected = (r2_sequence == r2_expected);
  assign behind      = offset[11];
  assign ahead       = !at_expected && !behind;
  assign holding     = (r2_held != 6'd0);
  assign early       = !r2_first && (r2_sequence != 12'd0) && (r2_sequence <= 12'(EARLY_MAX));

  logic header;
  logic hit;
  logic case_open;
  logic case_new;
  logic case_pass;
  logic case_late;
  logic first_ahead;
  logic case_first_release;
  logic case_first_wait;
  logic case_first_flush;
  logic in_sequence;
  logic case_next;
  logic case_join;
  logic case_duplicate;
  logic case_hold;
  logic case_expire;

  assign header             = r2_valid && !r2_expiry;
  assign hit                = header && r2_hit;
  assign case_open          = header && !r2_hit && free_any && early;
  assign case_new           = header && !r2_hit && free_any && !early;
  assign case_pass          = header && !r2_hit && !free_any;
  assign case_late          = hit && behind;
  assign first_ahead        = hit && r2_first && ahead;
  assign case_first_release = first_ahead && !holding && !r2_releasing;
  assign case_first_wait    = first_ahead && r2_releasing;
  assign case_first_flush   = first_ahead && holding && !r2_releasing;
  assign in_sequence        = hit && !behind && !first_ahead;
  assign case_next          = in_sequence && at_expected && !r2_releasing;
  assign case_join          = in_sequence && at_expected && r2_releasing && !op_held;
  assign case_duplicate     = in_sequence && !(at_expected && !r2_releasing) && op_held;
  assign case_hold          = in_sequence && ahead && !op_held;
  assign case_expire        = r2_valid && r2_expiry && !r2_releasing && r2_expired && holding;

  // Hold cap, leaving out the cell that X1 releases in this cycle
  logic [6:0] held_total;
  logic       release_due;
  logic       cap_full;
  logic       capped;
  logic       waiting;
  logic       done;

  assign cap_full = (held_total > 7'(HOLD_CAP)) || ((held_total == 7'(HOLD_CAP)) && !release_due);
  assign capped   = (case_open || case_hold) && cap_full;
  assign waiting  = case_first_wait || case_first_flush || capped;
  assign done     = r2_valid && !waiting;
  assign advance  = !r2_valid || !waiting;

  logic op_release;
  logic run;

  // Releases, runs and allocations never wait, so they need no done term,
  // which keeps the cap count off their paths.
  assign op_release = case_new || case_pass || case_late || case_first_release || case_next || case_duplicate;
  assign run        = case_next && next_held;
  assign allocating = case_new || (case_open && !cap_full);

  // --------------------------------------------------------------------------
  // R2: context writes
  // --------------------------------------------------------------------------

  logic advancing;

  assign advancing         = case_new || case_first_release || case_next;
  assign op_target         = r2_hit ? r2_select : free_grant;
  assign allocate          = allocating ? free_grant : '0;
  assign op_expected_write = allocating || case_first_release || case_next;
  assign op_expected       = case_open ? 12'd0 : r2_next;
  assign op_hold           = ((case_open || case_hold) && !cap_full) || case_join;
  assign op_restart        = allocating || (done && r2_hit && (advancing || !holding));
  assign expiry_taken      = r2_valid && r2_expiry;

  assign hold_valid   = op_hold;
  assign hold_slot    = r2_slot;
  assign hold_context = r2_hit ? r2_index : free_index;

  // --------------------------------------------------------------------------
  // Release requests, from R2 and the hold cap
  // --------------------------------------------------------------------------

  // The cap flushes its candidate once the release path has nothing queued
  // or in progress, and only if it still holds cells and is not releasing.
  logic                 candidate_valid;
  logic [CONTEXT_W-1:0] candidate;
  logic                 candidate_holds;
  logic                 release_busy;
  logic                 request_waiting;
  logic                 cap_request;
  logic                 request_flush;

  ars_rx_timer_tree #(
    .N_CTX (N_CTX)
  ) u_tree (
    .clk             (clk),
    .rst             (rst),
    .qualified       (qualified),
    .timer           (timers),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  assign candidate_holds = candidate_valid && qualified[candidate];
  assign cap_request     = capped && !release_busy && !request_waiting && candidate_holds;
  assign request         = run || case_first_flush || case_expire || cap_request;
  assign request_context = cap_request ? candidate : r2_index;
  assign request_flush   = !run;

  for (genvar c = 0; c < N_CTX; c++) begin : g_request
    assign request_select[c] = (request_context == CONTEXT_W'(c));
  end

  // --------------------------------------------------------------------------
  // Release queue and release path
  // --------------------------------------------------------------------------

  logic                 queue_pop;
  logic [CONTEXT_W-1:0] queue_context;
  logic                 queue_flush;
  logic [5:0]           queue_slot;

  ars_rx_release_queue #(
    .N_CTX (N_CTX)
  ) u_release_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (request),
    .push_context (request_context),
    .push_flush   (request_flush),
    .push_slot    (next_slot),
    .pop          (queue_pop),
    .head_valid   (request_waiting),
    .head_context (queue_context),
    .head_flush   (queue_flush),
    .head_slot    (queue_slot)
  );

  ars_rx_release_path #(
    .N_CTX (N_CTX)
  ) u_release (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (request_waiting),
    .request_context (queue_context),
    .request_flush   (queue_flush),
    .request_slot    (queue_slot),
    .request_pop     (queue_pop),
    .expected        (expected),
    .held            (held),
    .probe_context   (probe_context),
    .probe_number    (probe_number),
    .probe_held      (probe_held),
    .probe_slot      (probe_slot),
    .block8_held     (block8_held),
    .block64_held    (block64_held),
    .hold_valid      (hold_valid),
    .hold_context    (hold_context),
    .hold_sequence   (r2_sequence),
    .hold_slot       (r2_slot),
    .busy            (release_busy),
    .release_due     (release_due),
    .active          (release_active),
    .expected_write  (release_expected_write),
    .expected_next   (release_expected),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .finish          (release_finish)
  );

  assign unhold_valid = release_valid;
  assign unhold_slot  = release_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_total <= 7'd0;
    end else begin
      held_total <= held_total + 7'(op_hold) - 7'(release_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Contexts named by an operation are kept from the idle free
  // --------------------------------------------------------------------------

  logic [N_CTX-1:0] r1_named;
  logic [N_CTX-1:0] r2_named;

  assign r1_named = lookup_valid ? (lookup_expiry ? expiry_select : match) : '0;
  assign r2_named = (r2_valid && r2_hit) ? r2_select : '0;
  assign protect  = r1_named | r2_named;

  // --------------------------------------------------------------------------
  // Egress queue and read
  // --------------------------------------------------------------------------

  logic egress_valid;

  ars_rx_egress_queue u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .release_push (release_valid),
    .release_slot (release_slot),
    .op_push      (op_release),
    .op_slot      (r2_slot),
    .pop          (read_enable),
    .head_valid   (egress_valid),
    .head_slot    (egress_slot)
  );

  assign read_enable   = egress_valid && read_ready;
  assign read_slot     = egress_slot;
  assign read_rotation = egress_rotation;

  // --------------------------------------------------------------------------
  // Counter pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flush   <= 1'b0;
      timeout <= 1'b0;
      late    <= 1'b0;
    end else begin
      flush   <= case_first_flush || cap_request;
      timeout <= case_expire;
      late    <= case_late;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !request || !(|(request_select & releasing)));

endmodule
