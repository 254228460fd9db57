# =============================================================================
# b2_bench_held_lost.patch : directed cases for the HELD_LOST flag
# =============================================================================

--- a/tb/hanley_ars_tb.sv
+++ b/tb/hanley_ars_tb.sv
@@ -267,6 +267,7 @@ module hanley_ars_tb;
   // Ring accesses as the core side sees them
   int          ring_seen_sent;
   int          ring_seen_started;
+  int          ring_sent_at;
   bit          ring_track;
   int          ring_node;
   int          ring_addr;
@@ -478,6 +479,7 @@ module hanley_ars_tb;
   function automatic void ring_events_before();
     if (u_ring.frames_sent != ring_seen_sent) begin
       ring_seen_sent = u_ring.frames_sent;
+      ring_sent_at   = cycle;
       if (ring_track && !models.window_open) models.open_write(ring_node, ring_addr, ring_data);
       void'(models.primary().read_register(ring_node, ring_addr, ring_low));
     end
@@ -749,7 +751,7 @@ module hanley_ars_tb;
 
   function automatic bit model_register(int node, int addr);
     if (node == 0) return addr == TOP_EPOCH_LENGTH;
-    return addr == SL_LINK_ENABLE || addr == SL_EPOCH_LENGTH ||
+    return addr == SL_STATUS || addr == SL_LINK_ENABLE || addr == SL_EPOCH_LENGTH ||
            addr == SL_HOLD_TIMEOUT || addr == SL_IDLE_TIMEOUT;
   endfunction
 
@@ -825,6 +827,13 @@ module hanley_ars_tb;
         bench_fail($sformatf("SCRATCH reads %h, expected %h", value, scratch));
       scratch = value;
     end
+    else if (node != 0 && addr == SL_STATUS) begin
+      // HELD_LOST may have been set after the read sampled it
+      models.require_status(node - 1, value, ring_sent_at);
+      if (models.failed)
+        bench_fail($sformatf("node %0d STATUS reads %h, no model candidate agrees (%s)", node, value,
+                             models.last_message));
+    end
     else if (model_register(node, addr)) begin
       // Candidates that differ only in when an earlier write landed are
       // settled by the value read
@@ -3702,6 +3711,284 @@ module hanley_ars_tb;
   endtask
 
   // --------------------------------------------------------------------------
+  // HELD_LOST: bit 2 of a slice's STATUS, set by an expiry that flushes
+  // held cells and cleared by writing 1
+  // --------------------------------------------------------------------------
+
+  localparam int LOST_DEST = 52;
+
+  task automatic expect_flag(string what, bit want);
+    logic [31:0] value;
+    ring_access(1, 0, SL_STATUS, 0, value);
+    if (value[2] != want) bench_fail($sformatf("%s: HELD_LOST of slice 0 reads %0d", what, value[2]));
+  endtask
+
+  // X expects 1 and holds 2 and 3 until its expiry flushes them
+  task automatic flush_held_cells(int x, int from);
+    flow_cells(0, x, LOST_DEST, from, from, 0);
+    flow_cells(0, x, LOST_DEST, from + 2, from + 3, 0);
+    wait_cycles(20);
+    wait_quiet(0, 400);
+  endtask
+
+  // The flag sets with the count in TIMEOUTS, a write of 0 to bit 2 leaves
+  // it, and a write of 1 clears it
+  task automatic flag_set_by_expiry();
+    localparam int X = 170;
+    engine_counts_t counts;
+    announce("held_lost/expiry_flushes_held_cells");
+    expect_flag("after reset", 0);
+    read_engine_counts(counts);
+    ring_write(1, SL_HOLD_TIMEOUT, 50);
+    watch_flow(X, LOST_DEST);
+    flush_held_cells(X, 0);
+    expect_order(X, LOST_DEST, '{0, 2, 3});
+    expect_counts("an expiry of held cells", counts, 0, 1, 0);
+    expect_flag("after the expiry's flush", 1);
+
+    announce("held_lost/clearing_write");
+    ring_write(1, SL_STATUS, 32'hffff_fffb);
+    expect_flag("after a write of 0 to bit 2", 1);
+    ring_write(1, SL_STATUS, 32'h0000_0004);
+    expect_flag("after a write of 1 to bit 2", 0);
+    ring_write(1, SL_STATUS, 32'h0000_0004);
+    expect_flag("after a second write of 1 to bit 2", 0);
+    ring_write(1, SL_HOLD_TIMEOUT, 1024);
+  endtask
+
+  // Expiries that request no flush leave the flag clear. G's first flag
+  // waits in R2 while G's flush passes its far cells, and behind it the
+  // header queue takes Q's cell 1, P's cell 1, P's expiry and Q's expiry in
+  // that order. P expects 1 and holds 3, so its cell 1 restarts its timer
+  // and P's expiry does nothing. Q expects 1 and holds 2, its cell 1 runs
+  // 2, and Q's expiry finds Q holding nothing. G's flush is requested by a
+  // first flag and leaves the flag clear as well.
+  task automatic flag_kept_clear();
+    localparam int G    = 171;
+    localparam int P    = 172;
+    localparam int Q    = 173;
+    localparam int HOLD = 100;
+    engine_counts_t counts;
+    ars_ref_model   m;
+    int             sent;
+    int             latency;
+    int             held_g;
+    int             held_p;
+    int             places [4];
+    bit             together;
+    announce("held_lost/expiries_without_flush");
+    free_contexts();
+    for (int f = G; f <= Q; f++) watch_flow(f, LOST_DEST);
+    send_rx(0, make_rx_cell(G, LOST_DEST, 4095, 1, 0, 0, 0), 0);
+    flow_cells(1, P, LOST_DEST, 0, 0, 0);
+    flow_cells(2, Q, LOST_DEST, 0, 0, 0);
+    wait_quiet(0, 400);
+    expect_flag("before the expiries", 0);
+    read_engine_counts(counts);
+    ring_write(1, SL_HOLD_TIMEOUT, HOLD);
+
+    sent = cycle;
+    flow_cells(0, G, LOST_DEST, 500, 500, 0);
+    flow_cells(1, P, LOST_DEST, 3, 3, 0);
+    flow_cells(2, Q, LOST_DEST, 2, 2, 0);
+    flow_cells(3, G, LOST_DEST, 1000, 1000, 0);
+    flow_cells(4, G, LOST_DEST, 1500, 1500, 0);
+    flow_cells(5, G, LOST_DEST, 2040, 2040, 0);
+    hold_start_of(G, LOST_DEST, held_g);
+    hold_start_of(P, LOST_DEST, held_p);
+    latency = held_g - sent;
+
+    // P's expiry enters the queue in cycle held_p + 1 + HOLD and Q's in the
+    // next; the cells 1 enter 12 and 6 cycles before P's
+    send_rx(6, make_rx_cell(G, LOST_DEST, 2045, 1, 0, 0, 0), held_g + HOLD - 20 - latency - cycle);
+    send_rx(2, make_rx_cell(Q, LOST_DEST, 1, 0, 0, 0, 0), held_p + 1 + HOLD - 9 - latency - cycle);
+    send_rx(1, make_rx_cell(P, LOST_DEST, 1, 0, 0, 0, 0), held_p + 1 + HOLD - 3 - latency - cycle);
+
+    together = 0;
+    for (int w = 0; w < HOLD + 150 && !together; w++) begin
+      wait_cycles(1);
+      m         = models.primary();
+      places[0] = queue_place(0, 0, Q, LOST_DEST, 1);
+      places[1] = queue_place(0, 0, P, LOST_DEST, 1);
+      places[2] = queue_place(1, m.find_context(0, P, LOST_DEST), 0, 0, 0);
+      places[3] = queue_place(1, m.find_context(0, Q, LOST_DEST), 0, 0, 0);
+      together  = places[0] >= 0 && places[1] >= 0 && places[2] >= 0 && places[3] >= 0 && m.r2_waiting[0];
+    end
+    if (!together) bench_fail("the cells 1 and the expiries of P and Q never stood in the header queue together");
+    if (!(places[0] < places[1] && places[1] < places[2] && places[2] < places[3]))
+      bench_fail($sformatf("queue places: Q's cell 1 %0d, P's cell 1 %0d, P's expiry %0d, Q's expiry %0d", places[0],
+                           places[1], places[2], places[3]));
+
+    wait_departed(Q, LOST_DEST, 3, 300);
+    flow_cells(3, P, LOST_DEST, 2, 2, 0);
+    wait_quiet(0, 400);
+    expect_order(G, LOST_DEST, '{4095, 500, 1000, 1500, 2040, 2045});
+    expect_order(P, LOST_DEST, span(0, 3));
+    expect_order(Q, LOST_DEST, span(0, 2));
+    expect_counts("expiries without a flush", counts, 1, 0, 0);
+    expect_flag("after expiries without a flush", 0);
+    ring_write(1, SL_HOLD_TIMEOUT, 1024);
+  endtask
+
+  // One experiment of the sweep. A ring edge is taken as the origin, Y
+  // holds its next cell from shift cycles after it, and the access starts
+  // on the next falling ring edge, so the access is performed in the same
+  // core cycle in every experiment while Y's expiry moves one cycle per
+  // shift. The result is bit 2 read by the access, whether TIMEOUTS read by
+  // it has counted the flush, or bit 2 after a clearing write.
+  localparam int SWEEP_Y        = 175;
+  localparam int SWEEP_HOLD     = 16;
+  localparam int SWEEP_STATUS   = 0;
+  localparam int SWEEP_TIMEOUTS = 1;
+  localparam int SWEEP_CLEAR    = 2;
+
+  int sweep_next;
+
+  task automatic sweep_once(int kind, int shift, output bit result);
+    logic [31:0] earlier;
+    logic [31:0] value;
+    ring_write(1, SL_STATUS, 32'h4);
+    ring_access(1, 0, SL_TIMEOUTS, 0, earlier);
+    wait_cycles(20);
+    @(posedge clk_ring);
+    send_rx(0, make_rx_cell(SWEEP_Y, LOST_DEST, sweep_next, 0, 0, 0, 0), shift);
+    sweep_next += 2;
+    case (kind)
+      SWEEP_STATUS: begin
+        ring_access(1, 0, SL_STATUS, 0, value);
+        result = value[2];
+      end
+      SWEEP_TIMEOUTS: begin
+        ring_access(1, 0, SL_TIMEOUTS, 0, value);
+        result = (value != earlier);
+      end
+      default: begin
+        ring_access(1, 1, SL_STATUS, 32'h4, value);
+        wait_quiet(0, 400);
+        ring_access(1, 0, SL_STATUS, 0, value);
+        result = value[2];
+      end
+    endcase
+    wait_quiet(0, 400);
+  endtask
+
+  // The flush moves across the cycle in which a STATUS read is performed.
+  // The last shift whose read returns the flag puts the flush in the cycle
+  // before the read, and there TIMEOUTS read by the same access has
+  // counted it. At the next shift the flush falls in the read's own cycle,
+  // and neither is seen. A read and a write sent on the same ring edge are
+  // performed in one core cycle, so a clearing write at the first shift
+  // clears the flag, and at the second meets the flush and leaves it set.
+  task automatic flag_sweep();
+    localparam int WIDEST = 128;
+    int lo;
+    int hi;
+    bit seen;
+    bit counted_lo;
+    bit counted_hi;
+    bit left_lo;
+    bit left_hi;
+    announce("held_lost/read_and_clear_at_the_flush");
+    ring_write(1, SL_HOLD_TIMEOUT, SWEEP_HOLD);
+    watch_flow(SWEEP_Y, LOST_DEST);
+    flow_cells(0, SWEEP_Y, LOST_DEST, 0, 0, 0);
+    wait_quiet(0, 400);
+    sweep_next = 2;
+
+    lo = 0;
+    hi = WIDEST;
+    sweep_once(SWEEP_STATUS, lo, seen);
+    if (!seen) bench_fail("a flush well before the STATUS read was not seen");
+    sweep_once(SWEEP_STATUS, hi, seen);
+    if (seen) bench_fail("a flush well after the STATUS read was seen");
+    while (hi - lo > 1) begin
+      int mid;
+      mid = (lo + hi) / 2;
+      sweep_once(SWEEP_STATUS, mid, seen);
+      if (seen) lo = mid;
+      else hi = mid;
+    end
+    sweep_once(SWEEP_TIMEOUTS, lo, counted_lo);
+    sweep_once(SWEEP_TIMEOUTS, hi, counted_hi);
+    sweep_once(SWEEP_CLEAR, lo, left_lo);
+    sweep_once(SWEEP_CLEAR, hi, left_hi);
+    $display("case held_lost/read_and_clear_at_the_flush: shift %0d: TIMEOUTS counted %0d, flag after a clear %0d; shift %0d: %0d, %0d",
+             lo, counted_lo, left_lo, hi, counted_hi, left_hi);
+    if (!counted_lo || counted_hi)
+      bench_fail($sformatf("TIMEOUTS read with the flag: counted %0d where the flag read 1, %0d where it read 0",
+                           counted_lo, counted_hi));
+    if (left_lo || !left_hi)
+      bench_fail($sformatf("a clearing write left the flag %0d after the flush's cycle and %0d in it", left_lo, left_hi));
+    ring_write(1, SL_STATUS, 32'h4);
+    ring_write(1, SL_HOLD_TIMEOUT, 1024);
+  endtask
+
+  // The ring reset alone leaves the flag. A clearing write cut inside its
+  // frame is lost; one cut while the node performs it may be performed,
+  // and the read that follows settles which. The core reset clears the
+  // flag along with TIMEOUTS.
+  task automatic flag_over_resets();
+    localparam int X = 176;
+    bit          got;
+    logic [31:0] value;
+    announce("held_lost/resets");
+    ring_write(1, SL_HOLD_TIMEOUT, 50);
+    watch_flow(X, LOST_DEST);
+    flush_held_cells(X, 0);
+    expect_flag("after the expiry's flush", 1);
+
+    ring_reset_pulse(4, 2);
+    expect_flag("in the first ring cycle after a ring reset", 1);
+
+    u_ring.send({5'b00001, 3'd1}, 8'(SL_STATUS), 32'h4, 3);
+    ring_reset_pulse(4, 2);
+    expect_flag("after a clearing write cut inside its frame", 1);
+
+    ring_node      = 1;
+    ring_addr      = SL_STATUS;
+    ring_data      = 32'h4;
+    ring_track     = 1;
+    u_ring.send({5'b00001, 3'd1}, 8'(SL_STATUS), 32'h4);
+    repeat (2) @(posedge clk_ring);
+    ring_reset_pulse(3, 2);
+    ring_must_land = 0;
+    u_ring.send({5'b00000, 3'd1}, 8'(SL_STATUS), 0);
+    u_ring.wait_response(200, got);
+    if (!got) bench_fail("no ring response to the STATUS read after the ring reset");
+    @(posedge clk_core);
+    @(posedge clk_core);
+    value = {u_ring.response[5], u_ring.response[4], u_ring.response[3], u_ring.response[2]};
+    models.require_status(0, value, ring_sent_at);
+    if (models.failed) bench_fail($sformatf("no model candidate reads STATUS %h: %s", value, models.last_message));
+    ring_must_land = 1;
+    $display("case held_lost/resets: a clearing write cut by the ring reset left the flag %0d", value[2]);
+
+    flush_held_cells(X, 4);
+    expect_flag("after a second flush", 1);
+    core_reset(30);
+    wait_open();
+    expect_flag("after the core reset", 0);
+    ring_read(1, SL_TIMEOUTS);
+  endtask
+
+  task automatic run_held_lost();
+    // +case=NAME runs one case alone
+    void'($value$plusargs("case=%s", only_case));
+    power_up();
+    held_lost_cases();
+  endtask
+
+  task automatic held_lost_cases();
+    max_cycles = cycle + 45000;
+    if (runs_case("expiry_flushes_held_cells")) flag_set_by_expiry();
+    if (runs_case("expiries_without_flush")) flag_kept_clear();
+    if (runs_case("read_and_clear_at_the_flush")) flag_sweep();
+    if (runs_case("resets")) flag_over_resets();
+    drain(3000);
+    check_reorder_counters(0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Links disabled one by one and enabled again in mid-traffic
   // --------------------------------------------------------------------------
 
@@ -4430,6 +4717,8 @@ module hanley_ars_tb;
       "contexts":     run_contexts();
       "overtaking":   run_overtaking();
       "unreachable":  run_unreachable();
+      "held_lost":    run_held_lost();
+      "stepping_b":   begin run_unreachable(); held_lost_cases(); end
       default:        bench_fail($sformatf("no run named %s", test));
     endcase
     print_summary();
