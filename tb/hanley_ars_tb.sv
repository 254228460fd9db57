// ============================================================================
// hanley_ars_tb.sv : self-checking top-level testbench of Hanley-ARS
// ============================================================================

`timescale 1ns/1ps

module hanley_ars_tb;

  import ars_tb_pkg::*;
  import ars_model_pkg::*;
  import ars_link_pkg::*;
  import ars_port_pkg::*;

  // ==========================================================================
  // Clocks, resets, run selection
  // ==========================================================================

  string test;
  real   core_period;
  real   ring_period;
  int    seed;
  int    max_cycles;

  logic  clk_core;
  logic  clk_ring;
  logic  rst_core_n;
  logic  rst_ring_n;

  initial begin
    test        = "workload";
    core_period = 1.25;
    seed        = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    // Every ring period stays within 1% of the specified 10 ns; the small
    // offsets move the ring edges across the core edges from run to run.
    case (test)
      "reorder":    ring_period = 9.93;
      "aging":      ring_period = 10.07;
      "core_reset": ring_period = 9.96;
      "ring_reset": ring_period = 10.04;
      default:      ring_period = 10.0;
    endcase
    void'($urandom(seed * 7919 + test.len() * 104729));
  end

  initial begin
    clk_core = 1'b0;
    #(0.001);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(0.37);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          in_valid  [PORTS];
  cell_t         in_data   [PORTS];
  logic          in_ready  [PORTS];
  logic          out_valid [PORTS];
  cell_t         out_data  [PORTS];
  logic          out_ready [PORTS];
  logic [2047:0] lnk_tx_data;
  logic [31:0]   lnk_tx_valid;
  logic [31:0]   lnk_tx_first;
  logic [31:0]   lnk_tx_credit;
  logic [2047:0] lnk_rx_data;
  logic [31:0]   lnk_rx_valid;
  logic [31:0]   lnk_rx_first;
  logic [31:0]   lnk_rx_credit;
  logic [7:0]    ring_in_data;
  logic          ring_in_valid;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          scan_en;
  logic [287:0]  scan_in;
  logic [287:0]  scan_out;

  hanley_ars dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .dev_in0_valid  (in_valid[0]),
    .dev_in0_data   (in_data[0]),
    .dev_in0_ready  (in_ready[0]),
    .dev_in1_valid  (in_valid[1]),
    .dev_in1_data   (in_data[1]),
    .dev_in1_ready  (in_ready[1]),
    .dev_in2_valid  (in_valid[2]),
    .dev_in2_data   (in_data[2]),
    .dev_in2_ready  (in_ready[2]),
    .dev_in3_valid  (in_valid[3]),
    .dev_in3_data   (in_data[3]),
    .dev_in3_ready  (in_ready[3]),
    .dev_out0_valid (out_valid[0]),
    .dev_out0_data  (out_data[0]),
    .dev_out0_ready (out_ready[0]),
    .dev_out1_valid (out_valid[1]),
    .dev_out1_data  (out_data[1]),
    .dev_out1_ready (out_ready[1]),
    .dev_out2_valid (out_valid[2]),
    .dev_out2_data  (out_data[2]),
    .dev_out2_ready (out_ready[2]),
    .dev_out3_valid (out_valid[3]),
    .dev_out3_data  (out_data[3]),
    .dev_out3_ready (out_ready[3]),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_first   (lnk_tx_first),
    .lnk_tx_credit  (lnk_tx_credit),
    .lnk_rx_data    (lnk_rx_data),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_first   (lnk_rx_first),
    .lnk_rx_credit  (lnk_rx_credit),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ars_ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Scan inputs in the functional mode
  // ==========================================================================

  // Every chain input toggles at random in every core cycle of every run,
  // with scan_en held low, and every run must still match the model. The
  // functional mode's multicycle paths from scan_in rest on this: in RTL
  // simulation scan_in reaches no register, so the toggling tests them in
  // the gate-level simulation of the netlists, where the chain inputs reach
  // the scan flops. +scan_in_still holds them at 0. The generator is a
  // bench-only xorshift, so that the traffic draws the same numbers as
  // before.
  bit              scan_toggle;
  longint unsigned scan_state;

  function automatic logic [287:0] scan_word();
    logic [319:0] word;
    for (int k = 0; k < 5; k++) begin
      scan_state ^= scan_state << 13;
      scan_state ^= scan_state >> 7;
      scan_state ^= scan_state << 17;
      word[64*k +: 64] = scan_state;
    end
    return word[287:0];
  endfunction

  initial begin
    scan_en     = 1'b0;
    scan_in     = '0;
    scan_toggle = !$test$plusargs("scan_in_still");
    scan_state  = 64'h9e37_79b9_7f4a_7c15;
  end

  always @(posedge clk_core) begin
    assert (scan_en === 1'b0) else bench_fail("scan_en is not held low in a functional run");
    if (scan_toggle) scan_in <= scan_word();
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ars_model_set      models;
  ars_obs            obs;
  ars_link_partner   partner [ALL_LINKS];
  ars_ingress_driver source  [PORTS];
  ars_egress_sink    sink    [PORTS];

  int          cycle;
  bit          reset_seen;
  int          reset_edges;
  logic [3:0]  first_transfers;
  int          first_credit [ALL_LINKS];
  int          first_beat   [ALL_LINKS];
  int          code_last    [ALL_LINKS];
  int          busy_at_reset;
  int          released_at;
  int unsigned next_tag;
  bit          finishing;

  // Scoreboard: every cell by its tag
  int          cell_kind  [int unsigned];
  int          cell_port  [int unsigned];
  int          cell_born  [int unsigned];
  bit          cell_lost  [int unsigned];
  bit          cell_done  [int unsigned];
  int          tx_out;
  int          rx_out;
  int          lost_count;
  int          cut_count;
  int          link_cells [ALL_LINKS];

  // Sequence numbers of watched flows as they leave on dev_out, and the
  // cycles in which they leave
  int          departed    [int][$];
  int          departed_at [int][$];

  // Figures
  int          window_from;
  int          window_to;
  int          tx_window [SLICES];
  int          rx_window [SLICES];
  int          worst_latency;
  int          latency_cells;

  // Transmit traffic
  bit          tx_on;
  int          tx_rate [PORTS];
  int          tx_dest_lo;
  int          tx_dest_hi;
  int          tx_special [$];
  int          tx_special_rate;

  // Receive traffic
  bit          rx_on [SLICES];
  int          rx_rate [SLICES];
  int          rx_flows;
  bit          rx_pin;
  int          rx_skew [ALL_LINKS];
  int          rx_jitter;
  int          rx_backlog;
  bit          rx_link_pause [ALL_LINKS];
  int          rx_report_rate;
  int          rx_report_lo;
  int          rx_report_hi;
  int          rx_report_load;
  int          flow_seq [SLICES][64];
  int          flow_ready [SLICES][64];
  int          flow_next [SLICES];

  // Receive traffic spread over every link of a slice, each link behind a
  // path delay of its own that drifts during the run
  bit          rx_spread;
  int          rx_delay_max;
  int          rx_delay      [ALL_LINKS];
  int          rx_delay_goal [ALL_LINKS];
  int          flow_count    [SLICES][64];
  int          flow_out      [SLICES][64][$];
  int          spread_flow   [int unsigned];
  int          spread_number [int unsigned];
  int          rx_arrived    [SLICES];
  int          rx_held       [SLICES];
  longint      held_sum      [SLICES];
  int          held_most     [SLICES];

  // Ring accesses as the core side sees them
  int          ring_seen_sent;
  int          ring_seen_started;
  bit          ring_track;
  int          ring_node;
  int          ring_addr;
  logic [31:0] ring_data;
  bit          ring_must_land;
  logic [31:0] ring_low;
  logic [31:0] ring_high;
  logic [31:0] scratch;
  logic [31:0] scratch_other;

  // ==========================================================================
  // Failure and messages
  // ==========================================================================

  function automatic void bench_fail(string text);
    $display("BENCH FAIL: %s: %s", test, text);
    $error("%s", text);
    $finish;
  endfunction

  // ==========================================================================
  // Cells
  // ==========================================================================

  function automatic cell_t random_cell();
    cell_t c;
    for (int k = 0; k < 16; k++) c[32*k +: 32] = $urandom;
    c[511:480] = next_tag;
    next_tag++;
    return c;
  endfunction

  function automatic cell_t make_tx_cell(int dest);
    cell_t c;
    c       = random_cell();
    c[8:0]  = dest[8:0];
    return c;
  endfunction

  function automatic cell_t make_rx_cell(int source, int dest, int seq_number, bit first,
                                         bit rep_valid, int rep_dest, int rep_load);
    cell_t c;
    c = random_cell();
    c[63:0] = make_header(dest, source, seq_number, first, rep_dest, rep_load, rep_valid, c[63:46]);
    c[31]   = $urandom_range(1);
    return c;
  endfunction

  // A receive cell with a random load report, or none
  function automatic cell_t make_rx_traffic(int source, int dest, int seq_number, bit first);
    bit rep;
    rep = ($urandom_range(999) < rx_report_rate);
    return make_rx_cell(source, dest, seq_number, first, rep,
                        $urandom_range(rx_report_hi, rx_report_lo), $urandom_range(rx_report_load));
  endfunction

  function automatic void send_rx(int link, cell_t c, int delay);
    if (models.primary().tracing())
      $display("bench %0d: queue on link %0d cell %08h source %0d seq %0d not before %0d (backlog %0d, credits %0d)",
               cycle, link, cell_tag(c), cell_source(c), cell_sequence(c), cycle + delay, partner[link].backlog(),
               partner[link].credits);
    partner[link].queue_cell(c, cycle + delay);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void expect_cell(cell_t c, int kind, int port);
    int unsigned tag;
    tag = cell_tag(c);
    cell_kind[tag] = kind;
    cell_port[tag] = port;
    cell_born[tag] = cycle;
  endfunction

  // kind 1 leaves on link where, kind 2 on dev_out where; at is the cycle
  // of its last beat
  function automatic void deliver_cell(cell_t c, int kind, int where, int at);
    int unsigned tag;
    string       place;
    tag   = cell_tag(c);
    if (kind == 1) place = $sformatf("link %0d in cycle %0d", where, at);
    else place = $sformatf("dev_out%0d in cycle %0d", where, at);
    if (!cell_kind.exists(tag)) begin
      if (cell_lost.exists(tag)) bench_fail($sformatf("cell %08h, lost in a core reset, came out on %s", tag, place));
      else if (cell_done.exists(tag)) bench_fail($sformatf("cell %08h came out twice, again on %s", tag, place));
      else bench_fail($sformatf("unknown cell %08h on %s", tag, place));
      return;
    end
    if (cell_kind[tag] != kind)
      bench_fail($sformatf("cell %08h went the wrong way, out on %s", tag, place));
    if (kind == 2 && cell_port[tag] != where)
      bench_fail($sformatf("cell %08h received on slice %0d left on %s", tag, cell_port[tag], place));
    if (kind == 1 && test == "latency") begin
      int latency;
      latency = (at - 7) - cell_born[tag];
      if (latency > worst_latency) worst_latency = latency;
      latency_cells++;
    end
    cell_kind.delete(tag);
    cell_port.delete(tag);
    cell_born.delete(tag);
    cell_done[tag] = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Departure order of watched flows, against the outcome that the case
  // works out from the specification
  // --------------------------------------------------------------------------

  typedef int number_list_t [$];

  function automatic int flow_key(int src, int dest);
    return src * 512 + dest;
  endfunction

  function automatic void watch_flow(int src, int dest);
    departed[flow_key(src, dest)]    = {};
    departed_at[flow_key(src, dest)] = {};
  endfunction

  function automatic void note_departure(cell_t c);
    int key;
    key = flow_key(cell_source(c), cell_dest(c));
    if (departed.exists(key)) begin
      departed[key].push_back(cell_sequence(c));
      departed_at[key].push_back(cycle);
    end
  endfunction

  // The cycle in which cell q of a watched flow left, or -1
  function automatic int departure_cycle(int src, int dest, int q);
    int key;
    key = flow_key(src, dest);
    foreach (departed[key][j]) if (departed[key][j] == q) return departed_at[key][j];
    return -1;
  endfunction

  function automatic number_list_t span(int from, int to);
    number_list_t numbers;
    for (int q = from; q <= to; q++) numbers.push_back(q);
    return numbers;
  endfunction

  function automatic string list_text(number_list_t numbers);
    string text;
    text = "";
    foreach (numbers[j]) text = {text, $sformatf(" %0d", numbers[j])};
    return text;
  endfunction

  // A long list is shown from a few places before its first difference
  function automatic void expect_order(int src, int dest, number_list_t want);
    number_list_t seen;
    int           from;
    seen = departed[flow_key(src, dest)];
    if (seen == want) return;
    from = 0;
    while (from < seen.size() && from < want.size() && seen[from] == want[from]) from++;
    from = (from > 4) ? from - 4 : 0;
    if (seen.size() + want.size() <= 64)
      bench_fail($sformatf("source %0d destination %0d left as%s, expected%s", src, dest, list_text(seen),
                           list_text(want)));
    else
      bench_fail($sformatf("source %0d destination %0d: %0d cells left, %0d expected, from place %0d as%s, expected%s",
                           src, dest, seen.size(), want.size(), from, list_text(seen[from:from + 11]),
                           list_text(want[from:from + 11])));
  endfunction

  function automatic void lose_in_flight();
    foreach (cell_kind[tag]) begin
      cell_lost[tag] = 1;
      lost_count++;
    end
    cell_kind.delete();
    cell_port.delete();
    cell_born.delete();
  endfunction

  // ==========================================================================
  // Per-cycle bench: sample, model, scoreboard, drivers
  // ==========================================================================

  function automatic void sample();
    obs.cycle = cycle;
    obs.rst   = !rst_core_n;
    for (int i = 0; i < PORTS; i++) begin
      obs.in_ready[i]  = in_ready[i];
      obs.in_valid[i]  = in_valid[i];
      obs.in_data[i]   = in_data[i];
      obs.out_valid[i] = out_valid[i];
      obs.out_ready[i] = out_ready[i];
      obs.out_data[i]  = out_data[i];
    end
    obs.tx_valid  = lnk_tx_valid;
    obs.tx_first  = lnk_tx_first;
    obs.tx_credit = lnk_tx_credit;
    obs.rx_valid  = lnk_rx_valid;
    obs.rx_first  = lnk_rx_first;
    obs.rx_credit = lnk_rx_credit;
    for (int l = 0; l < ALL_LINKS; l++) begin
      obs.tx_data[l] = lnk_tx_data[64*l +: 64];
      obs.rx_data[l] = lnk_rx_data[64*l +: 64];
    end
  endfunction

  function automatic void ring_events_before();
    if (u_ring.frames_sent != ring_seen_sent) begin
      ring_seen_sent = u_ring.frames_sent;
      if (ring_track && !models.window_open) models.open_write(ring_node, ring_addr, ring_data);
      void'(models.primary().read_register(ring_node, ring_addr, ring_low));
    end
  endfunction

  function automatic void ring_events_after();
    if (u_ring.responses_started != ring_seen_started) begin
      ring_seen_started = u_ring.responses_started;
      models.close_write(ring_must_land);
      void'(models.primary().read_register(ring_node, ring_addr, ring_high));
    end
  endfunction

  function automatic void transmit_traffic();
    for (int i = 0; i < PORTS; i++) begin
      int dest;
      if (!tx_on || source[i].queue.size() >= 2) continue;
      if (tx_rate[i] < 1000 && $urandom_range(999) >= tx_rate[i]) continue;
      if (tx_special.size() != 0 && $urandom_range(999) < tx_special_rate)
        dest = tx_special[$urandom_range(tx_special.size() - 1)];
      else
        dest = $urandom_range(tx_dest_hi, tx_dest_lo);
      source[i].queue.push_back(make_tx_cell(dest));
    end
  endfunction

  function automatic void receive_traffic();
    for (int s = 0; s < SLICES; s++) begin
      int f;
      int l;
      if (!rx_on[s]) continue;
      if (rx_rate[s] < 1000 && $urandom_range(999) >= rx_rate[s]) continue;
      if (rx_spread) begin
        repeat (2) spread_cell(s);
        continue;
      end
      f = flow_next[s];
      flow_next[s] = (flow_next[s] + 1) % rx_flows;
      if (cycle < flow_ready[s][f]) continue;
      if (rx_pin || flow_seq[s][f] == 0) l = s*LINKS + (f % LINKS);
      else l = s*LINKS + $urandom_range(LINKS - 1);
      if (rx_link_pause[l] || partner[l].backlog() >= rx_backlog) continue;
      // A flow's first cell goes alone, so that no later cell of the flow
      // overtakes it; the directed cases cover that
      if (flow_seq[s][f] == 0) begin
        send_rx(l, make_rx_traffic(64*s + f, 400 + s, 0, 1), 0);
        flow_ready[s][f] = cycle + 60;
      end
      else
        send_rx(l, make_rx_traffic(64*s + f, 400 + s, flow_seq[s][f], 0),
                rx_skew[l] + (rx_jitter > 0 ? $urandom_range(rx_jitter) : 0));
      flow_seq[s][f] = (flow_seq[s][f] + 1) % 4096;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Spread receive traffic
  // --------------------------------------------------------------------------

  localparam int PATH_PHASE = 1024;
  localparam int PATH_STEP  = 4;

  // Each link's delay moves one cycle in PATH_STEP towards a goal drawn
  // anew once per PATH_PHASE, the links' draws staggered over the phase.
  // The delay moves slowly so that cells already queued on a link cover
  // the gap while its delay grows.
  function automatic void path_delays();
    for (int l = 0; l < ALL_LINKS; l++) begin
      if (cycle % PATH_PHASE == l * (PATH_PHASE / ALL_LINKS)) rx_delay_goal[l] = $urandom_range(rx_delay_max);
      if (cycle % PATH_STEP == 0 && rx_delay[l] != rx_delay_goal[l])
        rx_delay[l] += (rx_delay[l] < rx_delay_goal[l]) ? 1 : -1;
    end
  endfunction

  // A flow may send cell n only while its oldest cell in flight is
  // n - HOLD_CAP or later, since no more cells of it could be held
  function automatic int open_flow(int s);
    int start;
    start = $urandom_range(rx_flows - 1);
    for (int k = 0; k < rx_flows; k++) begin
      int f;
      f = (start + k) % rx_flows;
      if (cycle < flow_ready[s][f]) continue;
      if (flow_out[s][f].size() != 0 && flow_count[s][f] - flow_out[s][f][0] > HOLD_CAP) continue;
      return f;
    end
    return -1;
  endfunction

  // One cell of a random flow, on the link where it will wait least once
  // its path delay has passed, as the upstream element's link select
  // would place it. A link takes no cell that would wait 8 * rx_backlog
  // cycles or more there.
  function automatic void spread_cell(int s);
    int    f;
    int    l;
    int    least;
    int    start;
    cell_t c;
    f = open_flow(s);
    if (f < 0) return;
    l     = -1;
    least = 0;
    start = $urandom_range(LINKS - 1);
    for (int k = 0; k < LINKS; k++) begin
      int m;
      int wait_here;
      m         = s*LINKS + (start + k) % LINKS;
      wait_here = 8 * partner[m].backlog() - rx_delay[m];
      if (rx_link_pause[m] || wait_here >= 8 * rx_backlog) continue;
      if (l < 0 || wait_here < least) begin
        l     = m;
        least = wait_here;
      end
    end
    if (l < 0) return;

    // A flow's first cell goes ahead alone, as in the pinned traffic
    c = make_rx_traffic(64*s + f, 400 + s, flow_seq[s][f], flow_seq[s][f] == 0);
    if (flow_seq[s][f] == 0) flow_ready[s][f] = cycle + 60;
    send_rx(l, c, rx_delay[l]);
    spread_flow[cell_tag(c)]   = 64*s + f;
    spread_number[cell_tag(c)] = flow_count[s][f];
    flow_out[s][f].push_back(flow_count[s][f]);
    flow_count[s][f]++;
    flow_seq[s][f] = (flow_seq[s][f] + 1) % 4096;
  endfunction

  // A cell is held when it arrives while an earlier cell of its flow is
  // still on the way. Cells complete in one cycle in link order, as the
  // header queue takes them.
  function automatic void note_arrival(cell_t c);
    int unsigned tag;
    int          s;
    int          f;
    int          number;
    tag = cell_tag(c);
    if (!spread_flow.exists(tag)) return;
    s      = spread_flow[tag] / 64;
    f      = spread_flow[tag] % 64;
    number = spread_number[tag];
    spread_flow.delete(tag);
    spread_number.delete(tag);
    if (cycle >= window_from && cycle < window_to) begin
      rx_arrived[s]++;
      if (flow_out[s][f][0] != number) rx_held[s]++;
    end
    foreach (flow_out[s][f][j])
      if (flow_out[s][f][j] == number) begin
        flow_out[s][f].delete(j);
        break;
      end
  endfunction

  always @(posedge clk_core) begin
    ars_ref_model lead;
    bit           open_now;

    sample();
    ring_events_before();
    models.step(obs);
    if (models.failed)
      bench_fail($sformatf("model mismatch at %s", models.last_message));
    ring_events_after();
    lead     = models.primary();
    open_now = lead.open && !obs.rst;

    // Outputs are judged only once the first core reset has held for two
    // edges: before that, gate-level runs start from random register values
    if (obs.rst && reset_edges < 2) reset_edges++;

    // Device ports
    for (int i = 0; i < PORTS && reset_edges >= 2; i++) begin
      cell_t moved;
      if (source[i].step(cycle, in_ready[i], moved)) expect_cell(moved, 1, i);
      if (out_valid[i] && out_ready[i]) begin
        deliver_cell(out_data[i], 2, i, cycle);
        note_departure(out_data[i]);
        rx_out++;
        if (cycle >= window_from && cycle < window_to) rx_window[i]++;
      end
      sink[i].step(cycle, out_valid[i], out_data[i], open_now);
      if (sink[i].error != "") bench_fail(sink[i].error);
    end

    // Link partners
    for (int l = 0; l < ALL_LINKS && reset_edges >= 2; l++) begin
      partner[l].step(cycle, lnk_tx_valid[l], lnk_tx_first[l], lnk_tx_data[64*l +: 64], lnk_rx_credit[l]);
      if (partner[l].error != "") bench_fail(partner[l].error);
      while (partner[l].received.size() != 0) begin
        int at;
        at = partner[l].received_at.pop_front();
        deliver_cell(partner[l].received.pop_front(), 1, l, at);
        tx_out++;
        link_cells[l]++;
        if (at - 7 >= window_from && at - 7 < window_to) tx_window[l / LINKS]++;
      end
      while (partner[l].cut_cells.size() != 0) begin
        void'(partner[l].cut_cells.pop_front());
        cut_count++;
      end
      while (partner[l].sent.size() != 0 && partner[l].sent_at[0] <= cycle) begin
        cell_t c;
        c = partner[l].sent.pop_front();
        void'(partner[l].sent_at.pop_front());
        expect_cell(c, 2, l / LINKS);
        note_arrival(c);
        if (!open_now) begin
          cell_lost[cell_tag(c)] = 1;
          cell_kind.delete(cell_tag(c));
          lost_count++;
        end
      end
    end

    // A core reset loses every cell inside the design
    if (obs.rst && !reset_seen) begin
      lose_in_flight();
      busy_at_reset = $countones(obs.tx_valid);
    end
    reset_seen = obs.rst;
    for (int l = 0; l < ALL_LINKS; l++) if (obs.rx_first[l] && !obs.rx_valid[l]) code_last[l] = cycle;

    // First transfers after cycle S
    if (obs.rst) begin
      for (int l = 0; l < ALL_LINKS; l++) begin
        first_credit[l] = -1;
        first_beat[l]   = -1;
      end
    end
    else if (lead.open) begin
      if (lead.start_cycle == cycle)
        for (int i = 0; i < PORTS; i++) first_transfers[i] = in_valid[i] && in_ready[i];
      for (int l = 0; l < ALL_LINKS; l++) begin
        if (first_credit[l] < 0 && lnk_rx_credit[l]) first_credit[l] = cycle;
        if (first_beat[l] < 0 && lnk_rx_valid[l] && lnk_rx_first[l]) first_beat[l] = cycle;
      end
    end

    if (rx_spread && cycle >= window_from && cycle < window_to)
      for (int s = 0; s < SLICES; s++) begin
        held_sum[s] += lead.held_total[s];
        if (lead.held_total[s] > held_most[s]) held_most[s] = lead.held_total[s];
      end

    transmit_traffic();
    if (rx_spread) path_delays();
    receive_traffic();

    for (int i = 0; i < PORTS; i++) begin
      in_valid[i]  <= source[i].valid;
      in_data[i]   <= source[i].data;
      out_ready[i] <= sink[i].ready;
    end
    for (int l = 0; l < ALL_LINKS; l++) begin
      lnk_tx_credit[l]          <= partner[l].credit_out;
      lnk_rx_valid[l]           <= partner[l].valid_out;
      lnk_rx_first[l]           <= partner[l].first_out;
      lnk_rx_data[64*l +: 64]   <= partner[l].data_out;
    end

    cycle++;
    if (cycle > max_cycles) bench_fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
  end

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  function automatic bit model_register(int node, int addr);
    if (node == 0) return addr == TOP_EPOCH_LENGTH;
    return addr == SL_LINK_ENABLE || addr == SL_EPOCH_LENGTH ||
           addr == SL_HOLD_TIMEOUT || addr == SL_IDLE_TIMEOUT;
  endfunction

  function automatic bit counter_register(int node, int addr);
    if (node == 0) return addr >= TOP_INGRESS;
    return addr >= SL_TX_CELLS;
  endfunction

  function automatic string access_name(bit write);
    string name;
    if (write) name = "write";
    else name = "read";
    return name;
  endfunction

  // One frame at a time: cases that run side by side take turns
  bit ring_busy;

  task automatic ring_access(input int node, input bit write, input int addr, input logic [31:0] data,
                             output logic [31:0] value);
    while (ring_busy) @(posedge clk_core);
    ring_busy = 1;
    ring_frame(node, write, addr, data, value);
    ring_busy = 0;
  endtask

  // One frame and its response. The response must show done, the hop count
  // used up, the node's verdict on the address and the data of section 6.
  task automatic ring_frame(input int node, input bit write, input int addr, input logic [31:0] data,
                            output logic [31:0] value);
    logic [7:0]  command;
    logic [31:0] want;
    bit          exists;
    bit          got;
    logic [7:0]  response [6];

    ring_node      = node;
    ring_addr      = addr;
    ring_data      = data;
    ring_track     = write && model_register(node, addr);
    ring_must_land = 1;
    command        = {2'b00, 1'b0, 1'b0, write, 3'(node)};
    u_ring.send(command, 8'(addr), data);
    u_ring.wait_response(200, got);
    if (!got) bench_fail($sformatf("no ring response to the %s of node %0d address %02h",
                                   access_name(write), node, addr));
    @(posedge clk_core);
    @(posedge clk_core);
    response = u_ring.response;
    value    = {response[5], response[4], response[3], response[2]};
    exists   = models.primary().read_register(node, addr, want);
    if (node == 0 && addr == TOP_SCRATCH) want = scratch;

    if (response[0] != {2'b00, !exists, 1'b1, write, 3'd0} || response[1] != 8'(addr))
      bench_fail($sformatf("ring response %02h %02h to command %02h address %02h", response[0], response[1],
                           command, addr));
    if (!exists) begin
      if (value != 0) bench_fail($sformatf("ring error response carries data %h", value));
      return;
    end
    if (write) begin
      if (value != data) bench_fail($sformatf("ring write response data %h, sent %h", value, data));
      if (node == 0 && addr == TOP_SCRATCH) scratch = data;
      return;
    end
    if (counter_register(node, addr)) begin
      if (value < ring_low || value > ring_high)
        bench_fail($sformatf("node %0d register %02h reads %0d, model %0d to %0d", node, addr, value,
                             ring_low, ring_high));
    end
    else if (node == 0 && addr == TOP_SCRATCH) begin
      if (value != scratch && value != scratch_other)
        bench_fail($sformatf("SCRATCH reads %h, expected %h", value, scratch));
      scratch = value;
    end
    else if (model_register(node, addr)) begin
      // Candidates that differ only in when an earlier write landed are
      // settled by the value read
      models.require(node, addr, value);
      if (models.failed)
        bench_fail($sformatf("node %0d register %02h reads %h, no model candidate agrees (%s)", node, addr,
                             value, models.last_message));
    end
    else if (value != want)
      bench_fail($sformatf("node %0d register %02h reads %h, model %h", node, addr, value, want));
  endtask

  task automatic ring_write(int node, int addr, logic [31:0] data);
    logic [31:0] value;
    ring_access(node, 1, addr, data, value);
  endtask

  task automatic ring_read(int node, int addr);
    logic [31:0] value;
    ring_access(node, 0, addr, 0, value);
  endtask

  // A frame whose hop count passes every node
  task automatic ring_pass_through(int hop);
    bit got;
    ring_track = 0;
    u_ring.send({2'b00, 1'b0, 1'b0, 1'b0, 3'(hop)}, 8'h02, 32'h1234_5678);
    u_ring.wait_response(200, got);
    if (!got) bench_fail("no ring response to a frame with hop 5 or more");
    if (u_ring.response[0] != {5'b00000, 3'(hop - 5)} || u_ring.response[2] != 8'h78)
      bench_fail($sformatf("frame with hop %0d left as %02h", hop, u_ring.response[0]));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_open();
    int limit;
    limit = 0;
    while (!(models.primary().open && rst_core_n)) begin
      @(posedge clk_core);
      limit++;
      if (limit > 2000) bench_fail("cycle S never came: dev_in0_ready stayed low");
    end
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(12);
    @(posedge clk_ring);
    #0.2;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    wait_open();
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    wait_cycles(cycles);
    #0.1;
    rst_core_n  = 1'b1;
    released_at = cycle;
  endtask

  // Receive traffic on the slices from first_slice up
  function automatic void start_receive(bit pin, int flows, int rate, int jitter, int first_slice);
    rx_pin     = pin;
    rx_flows   = flows;
    rx_jitter  = jitter;
    rx_backlog = 2;
    for (int s = first_slice; s < SLICES; s++) begin
      rx_on[s]   = 1;
      rx_rate[s] = rate;
    end
  endfunction

  function automatic void stop_traffic();
    tx_on = 0;
    for (int s = 0; s < SLICES; s++) rx_on[s] = 0;
  endfunction

  // Drain: every cell that went in must come out, and the model must agree
  // that nothing is left inside
  task automatic drain(int limit);
    string what;
    int    waited;
    stop_traffic();
    for (int i = 0; i < PORTS; i++) begin
      sink[i].rate       = 1000;
      sink[i].stall_from = 0;
      sink[i].stall_to   = 0;
    end
    waited = 0;
    while (1) begin
      bit queues_empty;
      wait_cycles(16);
      waited += 16;
      queues_empty = 1;
      for (int i = 0; i < PORTS; i++) if (source[i].queue.size() != 0 || source[i].valid) queues_empty = 0;
      for (int l = 0; l < ALL_LINKS; l++) if (partner[l].backlog() != 0) queues_empty = 0;
      if (queues_empty && cell_kind.size() == 0 && models.primary().idle(what)) break;
      if (waited > limit) begin
        string list;
        int    shown;
        list  = "";
        shown = 0;
        foreach (cell_kind[tag]) begin
          if (shown < 6) list = {list, $sformatf(" %08h (kind %0d, born %0d)", tag, cell_kind[tag], cell_born[tag])};
          shown++;
        end
        void'(models.primary().idle(what));
        bench_fail($sformatf("%0d cells never came out after %0d cycles of drain:%s; model: %s",
                             cell_kind.size(), waited, list, what));
      end
    end
  endtask

  function automatic void print_summary();
    ars_ref_model m;
    m = models.primary();
    $display("cells: %0d transmit, %0d receive, %0d lost in resets, %0d cut on links; model candidates at most %0d over %0d ring writes",
             tx_out, rx_out, lost_count, cut_count, models.max_cands, models.forks);
    $display("reorder: flushes %0d %0d %0d %0d, timeouts %0d %0d %0d %0d, late %0d %0d %0d %0d; ager and report races %0d",
             m.flushes[0], m.flushes[1], m.flushes[2], m.flushes[3],
             m.timeouts[0], m.timeouts[1], m.timeouts[2], m.timeouts[3],
             m.late_cells[0], m.late_cells[1], m.late_cells[2], m.late_cells[3],
             m.ager_races[0] + m.ager_races[1] + m.ager_races[2] + m.ager_races[3]);
    $display("ages ahead of their boundaries: by one %0d %0d %0d %0d, by two %0d %0d %0d %0d",
             m.ages_ahead_one[0], m.ages_ahead_one[1], m.ages_ahead_one[2], m.ages_ahead_one[3],
             m.ages_ahead_two[0], m.ages_ahead_two[1], m.ages_ahead_two[2], m.ages_ahead_two[3]);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Every register of every node, against the model after reset
  task automatic check_registers();
    ring_read(0, TOP_STATUS);
    ring_read(0, TOP_EPOCH_LENGTH);
    ring_read(0, TOP_SCRATCH);
    ring_write(0, TOP_SCRATCH, 32'hA5C3_0F1E);
    ring_read(0, TOP_SCRATCH);
    ring_write(0, TOP_EPOCH_LENGTH, 32'd17);
    ring_read(0, TOP_EPOCH_LENGTH);
    ring_read(0, 8'h07);
    for (int s = 1; s <= SLICES; s++) begin
      ring_read(s, SL_STATUS);
      ring_read(s, SL_LINK_ENABLE);
      ring_read(s, SL_HOLD_TIMEOUT);
      ring_read(s, SL_IDLE_TIMEOUT);
    end
    wait_epoch_start();
    ring_write(3, SL_EPOCH_LENGTH, 32'd1536);
    ring_read(3, SL_EPOCH_LENGTH);
    ring_write(0, TOP_EPOCH_LENGTH, 32'd2048);
    // The epoch length keeps its value through the node's other accesses,
    // whose data differ from it: a SCRATCH write whose low half would be a
    // valid epoch length, and reads, whose frames carry data 0
    ring_write(0, TOP_SCRATCH, 32'h3C5A_0C00);
    ring_read(0, TOP_EPOCH_LENGTH);
    ring_read(0, TOP_SCRATCH);
    ring_read(0, TOP_EPOCH_LENGTH);
    ring_write(3, SL_STATUS, 32'hffff_ffff);
    ring_read(3, SL_STATUS);
    ring_read(4, 8'h3c);
    ring_pass_through(5);
    ring_pass_through(7);

    // Values below the floors: an epoch under 1024 and timeouts of 0
    ring_write(2, SL_EPOCH_LENGTH, 32'd100);
    ring_read(2, SL_EPOCH_LENGTH);
    ring_write(2, SL_HOLD_TIMEOUT, 32'hffff_f000);
    ring_read(2, SL_HOLD_TIMEOUT);
    ring_write(2, SL_IDLE_TIMEOUT, 32'd0);
    ring_read(2, SL_IDLE_TIMEOUT);
    ring_write(2, SL_HOLD_TIMEOUT, 32'd1024);
    ring_write(2, SL_IDLE_TIMEOUT, 32'd4095);
    wait_epoch_start();
    ring_write(3, SL_EPOCH_LENGTH, 32'd1024);
    ring_write(0, TOP_EPOCH_LENGTH, 32'd1024);
  endtask

  // Epoch-length writes are made early in an epoch, so that wherever in
  // their window they land, no boundary moves
  task automatic wait_epoch_start();
    while (!(models.primary().top_epoch_count inside {[20:120]} &&
             models.primary().slice_epoch_count[2] inside {[20:120]}))
      @(posedge clk_core);
  endtask

  task automatic check_counters();
    for (int i = 0; i < PORTS; i++) begin
      ring_read(0, TOP_INGRESS + i);
      ring_read(0, TOP_EGRESS + i);
    end
    for (int s = 1; s <= SLICES; s++) begin
      ring_read(s, SL_TX_CELLS);
      ring_read(s, SL_RX_CELLS);
    end
  endtask

  // Isolated cells on an idle fabric, through every port and link
  task automatic run_latency();
    max_cycles = 20000;
    power_up();
    fork
      check_registers();
      begin
        for (int n = 0; n < 64; n++) begin
          int port;
          port = n % PORTS;
          source[port].queue.push_back(make_tx_cell($urandom_range(511)));
          wait_cycles(40);
        end
      end
    join
    drain(2000);
    check_counters();
    $display("FIGURE first_word_cycles %0d", worst_latency);
    if (latency_cells != 64) bench_fail($sformatf("%0d of 64 latency cells measured", latency_cells));
  endtask

  function automatic int links_idle_with_credit();
    int count;
    count = 0;
    for (int l = 0; l < ALL_LINKS; l++) count += partner[l].idle_with_credit;
    return count;
  endfunction

  // Sustained traffic on every port in both directions. Each slice receives
  // 16 flows spread over its eight links, whose path delays differ by up
  // to 48 cycles and drift, so that cells overtake earlier cells of their
  // flow and are held. With 32 flows a flow sends too seldom for its
  // cells to pass one another, and only 17% are held.
  task automatic run_workload();
    int idle_from;
    int idle_cycles;
    int least_share;
    int peak_held;
    int flows;
    max_cycles = 20000;
    power_up();
    tx_on = 1;
    flows        = 16;
    rx_delay_max = 48;
    void'($value$plusargs("rx_flows=%d", flows));
    void'($value$plusargs("rx_delay_max=%d", rx_delay_max));
    start_receive(0, flows, 1000, 0, 0);
    rx_backlog   = 3;
    rx_spread    = 1;
    for (int l = 0; l < ALL_LINKS; l++) begin
      rx_delay[l]      = $urandom_range(rx_delay_max);
      rx_delay_goal[l] = rx_delay[l];
    end
    window_from = cycle + 1000;
    window_to   = cycle + 5000;
    wait_cycles(1000);
    idle_from = links_idle_with_credit();
    wait_cycles(4000);
    idle_cycles = links_idle_with_credit() - idle_from;
    wait_cycles(200);
    drain(3000);
    check_counters();

    begin
      int least;
      least = 1 << 30;
      for (int s = 0; s < SLICES; s++) begin
        if (tx_window[s] < least) least = tx_window[s];
        if (rx_window[s] < least) least = rx_window[s];
      end
      $display("steady state over %0d cycles: transmit %0d %0d %0d %0d, receive %0d %0d %0d %0d",
               window_to - window_from, tx_window[0], tx_window[1], tx_window[2], tx_window[3],
               rx_window[0], rx_window[1], rx_window[2], rx_window[3]);
      $display("FIGURE cells_per_kcycle %0d", (least * 1000) / (window_to - window_from));
    end

    least_share = 100;
    peak_held   = 0;
    for (int s = 0; s < SLICES; s++) begin
      int share;
      share = (rx_arrived[s] == 0) ? 0 : (100 * rx_held[s]) / rx_arrived[s];
      $display("held share: slice %0d %0d of %0d cells arrived ahead of an earlier cell of their flow (%0d%%)",
               s, rx_held[s], rx_arrived[s], share);
      $display("held at once: slice %0d %0d on average, %0d at most", s, held_sum[s] / (window_to - window_from),
               held_most[s]);
      if (share < least_share) least_share = share;
      if (held_most[s] > peak_held) peak_held = held_most[s];
    end
    $display("FIGURE held_share_pct %0d", least_share);
    $display("FIGURE held_peak %0d", peak_held);
    $display("links idle with a receive credit in hand and no cell ready: %0d of %0d link-cycles",
             idle_cycles, ALL_LINKS * (window_to - window_from));
    if (idle_cycles * 100 > ALL_LINKS * (window_to - window_from))
      bench_fail("the link partners left more than 1% of their link-cycles idle with a credit in hand");
    if (least_share < 25)
      bench_fail($sformatf("only %0d%% of the received cells were held, where the workload holds a quarter",
                           least_share));
    skew_at_cap();
    one_cell_per_context();
    drain(2000);
  endtask

  // The counters of slice s that the engine cases judge, read through the
  // ring
  typedef struct {
    logic [31:0] flushes;
    logic [31:0] timeouts;
    logic [31:0] late;
  } engine_counts_t;

  task automatic read_engine_counts(output engine_counts_t counts, input int s = 0);
    ring_access(s + 1, 0, SL_FLUSHES, 0, counts.flushes);
    ring_access(s + 1, 0, SL_TIMEOUTS, 0, counts.timeouts);
    ring_access(s + 1, 0, SL_LATE_CELLS, 0, counts.late);
  endtask

  // The model's counts, which every ring read of a counter is checked
  // against, for a case that leaves the ring to the cases beside it
  function automatic engine_counts_t model_engine_counts(int s);
    engine_counts_t counts;
    ars_ref_model   m;
    m               = models.primary();
    counts.flushes  = m.flushes[s];
    counts.timeouts = m.timeouts[s];
    counts.late     = m.late_cells[s];
    return counts;
  endfunction

  task automatic expect_counts(string name, engine_counts_t earlier, int flushes, int timeouts, int late,
                               int s = 0);
    engine_counts_t after;
    read_engine_counts(after, s);
    if (after.flushes - earlier.flushes != flushes || after.timeouts - earlier.timeouts != timeouts ||
        after.late - earlier.late != late)
      bench_fail($sformatf("%s counted %0d flushes, %0d timeouts and %0d late cells, not %0d, %0d and %0d", name,
                           after.flushes - earlier.flushes, after.timeouts - earlier.timeouts,
                           after.late - earlier.late, flushes, timeouts, late));
  endtask

  // Finding 22: the example of the specification's order section, one
  // source at the full rate over eight links with link 0 late by 24
  // cycles, while dev_out0 is not ready for 2,000 cycles. The slice keeps
  // its credits, cells wait at the link partners past the hold timeout,
  // and every cell must still leave in order, none late and none flushed.
  task automatic long_stall_with_gap();
    localparam int SOURCE = 90;
    localparam int DEST   = 50;
    localparam int CELLS  = 320;
    engine_counts_t counts;
    int             start_at;
    announce("backpressure/long_stall_with_gap");
    ring_write(1, SL_HOLD_TIMEOUT, 1024);
    watch_flow(SOURCE, DEST);
    flow_cells(0, SOURCE, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    read_engine_counts(counts);
    start_at = cycle + 4;
    for (int k = 1; k <= CELLS; k++)
      send_rx(k % LINKS, make_rx_cell(SOURCE, DEST, k, 0, 0, 0, 0), start_at + k + ((k % LINKS == 0) ? 24 : 0) - cycle);
    sink[0].stall_from = start_at + 30;
    sink[0].stall_to   = start_at + 2030;
    wait_cycles(2100);
    wait_quiet(0, 1200);
    expect_order(SOURCE, DEST, span(0, CELLS));
    expect_counts("the long stall with a gap", counts, 0, 0, 0);
  endtask

  // Finding 25: one source at the full rate over the eight links of slice
  // 0, with link 0 late by 38, 39 and 40 cycles. Up to 39 the held count
  // stays below the cap, no header waits, and a cell leaves in every
  // cycle. At 40 the count reaches the cap and headers wait for the run,
  // with every cell in order and no flush. The rate at 40 is printed but
  // not judged: the model recovers one cell per cycle once the header
  // queue has taken up the skew, where the plan's stepping gives 889.
  task automatic skew_at_cap();
    localparam int SOURCE = 96;
    localparam int DEST   = 62;
    localparam int CELLS  = 1200;
    announce("workload/skew_at_cap");
    free_contexts();
    for (int skew = 38; skew <= 40; skew++) begin
      engine_counts_t counts;
      int             src;
      int             start_at;
      int             rate;
      int             waits;
      src = SOURCE + skew - 38;
      watch_flow(src, DEST);
      flow_cells(0, src, DEST, 0, 0, 0);
      wait_quiet(0, 400);
      read_engine_counts(counts);
      waits    = models.primary().cap_waits[0];
      start_at = cycle + 4;
      for (int k = 1; k <= CELLS; k++)
        send_rx(k % LINKS, make_rx_cell(src, DEST, k, 0, 0, 0, 0), start_at + k + ((k % LINKS == 0) ? skew : 0) - cycle);
      wait_cycles(start_at + CELLS + 200 - cycle);
      wait_quiet(0, 1500);
      waits = models.primary().cap_waits[0] - waits;
      rate  = 0;
      foreach (departed_at[flow_key(src, DEST)][j])
        if (departed_at[flow_key(src, DEST)][j] >= start_at + 200 && departed_at[flow_key(src, DEST)][j] < start_at + 1200)
          rate++;
      $display("FIGURE skew_%0d_cells_per_kcycle %0d", skew, rate);
      $display("case workload/skew_at_cap: link 0 late by %0d cycles, %0d cycles of headers waiting at the cap", skew,
               waits);
      expect_order(src, DEST, span(0, CELLS));
      expect_counts($sformatf("a skew of %0d cycles", skew), counts, 0, 0, 0);
      if (skew < 40 && (rate < 995 || waits != 0))
        bench_fail($sformatf("link 0 late by %0d cycles gave %0d cells per 1,000 cycles and %0d waits at the cap",
                             skew, rate, waits));
      if (skew == 40 && waits == 0) bench_fail("link 0 late by 40 cycles never brought a header to the cap");
    end
  endtask

  // Finding 25: 32 contexts hold one cell each at offset 1 and the three
  // youngest a second, 35 in all. Each of eight further holds, into the
  // youngest context, flushes the oldest one-cell context and waits four
  // cycles at the cap for it: X0, the flush's first cycle, the step over e
  // and the release. The passed cells 0 of the flushed contexts are late.
  task automatic one_cell_per_context();
    localparam int FIRST = 200;
    localparam int DEST  = 63;
    localparam int MORE  = 8;
    engine_counts_t counts;
    int             waits;
    int             victims [$];
    announce("workload/one_cell_per_context");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, 4095);
    clear_cap_victims();
    read_engine_counts(counts);
    for (int k = 0; k < CONTEXTS; k++) begin
      watch_flow(FIRST + k, DEST);
      send_rx(k % LINKS, make_rx_cell(FIRST + k, DEST, 1, 0, 0, 0, 0), 2 + 2 * k);
    end
    wait_held(CONTEXTS, "cells held one to a context");
    for (int k = 0; k < MORE; k++) victims.push_back(models.primary().find_context(0, FIRST + k, DEST));
    for (int k = CONTEXTS - 3; k < CONTEXTS; k++) flow_cells(k % LINKS, FIRST + k, DEST, 2, 2, 0);
    wait_held(HOLD_CAP, "cells held up to the cap");
    waits = models.primary().cap_waits[0];
    flow_cells(7, FIRST + CONTEXTS - 1, DEST, 3, 2 + MORE, 0);
    wait_cycles(8 * MORE + 40);
    wait_held(HOLD_CAP, "cells held after the holds at the cap");
    if (models.primary().cap_waits[0] - waits != 4 * MORE)
      bench_fail($sformatf("%0d holds at the cap waited %0d cycles, not four each", MORE,
                           models.primary().cap_waits[0] - waits));
    for (int c = 0; c < CONTEXTS; c++)
      if (models.primary().cap_victim[0][c] != (c inside {victims}))
        bench_fail($sformatf("context %0d was %0sflushed by the cap", c, models.primary().cap_victim[0][c] ? "" : "not "));
    for (int k = 0; k < CONTEXTS; k++) flow_cells(k % LINKS, FIRST + k, DEST, 0, 0, 0);
    wait_quiet(0, 800);
    for (int k = 0; k < CONTEXTS; k++) begin
      if (k < MORE) expect_order(FIRST + k, DEST, '{1, 0});
      else if (k == CONTEXTS - 1) expect_order(FIRST + k, DEST, span(0, 2 + MORE));
      else if (k >= CONTEXTS - 3) expect_order(FIRST + k, DEST, span(0, 2));
      else expect_order(FIRST + k, DEST, span(0, 1));
    end
    expect_counts("holds at the cap, one cell to a context", counts, MORE, 0, MORE);
    ring_write(1, SL_HOLD_TIMEOUT, 1024);
  endtask

  // Random egress back-pressure, slow link partners and skewed links
  task automatic run_backpressure();
    max_cycles = 30000;
    power_up();
    for (int i = 0; i < PORTS; i++) begin
      sink[i].rate = 350 + 150 * i;
      tx_rate[i]   = 800;
    end
    for (int l = 0; l < ALL_LINKS; l++) begin
      partner[l].set_slots(2 + l % 5);
      partner[l].drain_max = 40;
      rx_skew[l]           = 3 * (l % 7);
    end
    tx_on          = 1;
    rx_report_rate = 400;
    start_receive(0, 12, 700, 6, 0);
    wait_cycles(2000);
    sink[1].stall_from = cycle + 10;
    sink[1].stall_to   = cycle + 700;
    sink[3].stall_from = cycle + 300;
    sink[3].stall_to   = cycle + 500;
    wait_cycles(3000);
    drain(6000);
    long_stall_with_gap();
    drain(2000);
    spare_for_late_credit();
    spare_kept_by_cut();
    order_under_stalls();
    drain(2000);
    check_counters();
  endtask

  // Waits until the partners of the given links of slice s have used every
  // credit and still hold cells, which leaves the slot pool empty
  task automatic wait_pool_used(int s, int first, int last);
    int still;
    int waited;
    still  = 0;
    waited = 0;
    while (still < 40) begin
      bit settled;
      wait_cycles(1);
      waited++;
      if (waited > 2000) begin
        string list;
        list = "";
        for (int L = first; L <= last; L++)
          list = {list, $sformatf(" link %0d %0d credits %0d queued", s*LINKS + L, partner[s*LINKS + L].credits,
                                  partner[s*LINKS + L].backlog())};
        bench_fail($sformatf("slice %0d never used up its slot pool:%s", s, list));
      end
      settled = 1;
      for (int L = first; L <= last; L++)
        if (partner[s*LINKS + L].credits != 0 || partner[s*LINKS + L].sending ||
            partner[s*LINKS + L].backlog() == 0)
          settled = 0;
      still = settled ? still + 1 : 0;
    end
  endtask

  task automatic wait_partner_idle(int l);
    for (int w = 0; partner[l].backlog() != 0; w++) begin
      if (w > 400) bench_fail($sformatf("link %0d never sent its cells", l));
      wait_cycles(1);
    end
  endtask

  // Slice 2 with dev_out2 stalled and the slot pool empty. Links 0 to 4
  // and 7 are idle, link 4 down to one credit. Link 4 starts cell A in T
  // on that credit, link 7's partner restarts in T+4 and returns its four
  // credits, links 0 to 3 start cells in T+5, and link 4 is granted a
  // credit in T+6, while A is in its last beats. Link 4 needs a spare in
  // T+7 and T+8, when links 0 to 3 and then link 5 need spares too, and B
  // follows A back to back on the new credit.
  task automatic spare_for_late_credit();
    localparam int S    = 2;
    localparam int SRC  = 320;
    localparam int DEST = 70;
    int base;
    int start;
    announce("backpressure/spare_for_late_credit");
    base = S * LINKS;
    for (int L = 0; L < 7; L++) watch_flow(SRC + L, DEST);
    sink[S].stall_from = cycle + 1;
    sink[S].stall_to   = 1 << 30;
    flow_cells(base + 5, SRC + 5, DEST, 0, 39, 0);
    flow_cells(base + 6, SRC + 6, DEST, 0, 39, 0);
    wait_pool_used(S, 5, 6);
    flow_cells(base + 4, SRC + 4, DEST, 0, 2, 0);
    wait_partner_idle(base + 4);
    wait_cycles(20);
    if (partner[base + 4].credits != 1) bench_fail($sformatf("link %0d holds %0d credits before cell A, not one",
                                                             base + 4, partner[base + 4].credits));

    start = cycle + 10;
    send_rx(base + 4, make_rx_cell(SRC + 4, DEST, 3, 0, 0, 0, 0), start - cycle);
    send_rx(base + 4, make_rx_cell(SRC + 4, DEST, 4, 0, 0, 0, 0), 0);
    for (int L = 0; L < 4; L++) send_rx(base + L, make_rx_cell(SRC + L, DEST, 0, 1, 0, 0, 0), start + 5 - cycle);
    partner[base + 7].restart_for = 2;
    partner[base + 7].restart_at  = start + 4;
    wait_cycles(100);
    sink[S].stall_to = cycle;
    wait_quiet(S, 3000);
    for (int L = 0; L < 4; L++) expect_order(SRC + L, DEST, '{0});
    expect_order(SRC + 4, DEST, span(0, 4));
    expect_order(SRC + 5, DEST, span(0, 39));
    expect_order(SRC + 6, DEST, span(0, 39));
  endtask

  // Slice 3 with dev_out3 stalled and the slot pool empty, links 0 to 6
  // holding no credit and link 7 two. Link 7 sends cell A and cuts it at
  // beat 5 with the first beat of B, on its last credit. The cut returns a
  // slot to the pool, whose credit goes to another link with the free map
  // otherwise empty, so link 7's spare must come back with it.
  task automatic spare_kept_by_cut();
    localparam int S    = 3;
    localparam int SRC  = 330;
    localparam int DEST = 71;
    int base;
    announce("backpressure/spare_kept_by_cut");
    base = S * LINKS;
    for (int L = 0; L < LINKS + 3; L++) watch_flow(SRC + L, DEST);
    sink[S].stall_from = cycle + 1;
    sink[S].stall_to   = 1 << 30;
    for (int L = 0; L < 7; L++) flow_cells(base + L, SRC + L, DEST, 0, 15, 0);
    wait_pool_used(S, 0, 6);
    flow_cells(base + 7, SRC + 7, DEST, 0, 1, 0);
    wait_partner_idle(base + 7);
    wait_cycles(20);
    if (partner[base + 7].credits != 2) bench_fail($sformatf("link %0d holds %0d credits before the cut, not two",
                                                             base + 7, partner[base + 7].credits));
    partner[base + 7].cut_at = 5;
    send_rx(base + 7, make_rx_cell(SRC + 8, DEST, 0, 1, 0, 0, 0), 0);
    send_rx(base + 7, make_rx_cell(SRC + 9, DEST, 0, 1, 0, 0, 0), 0);
    wait_partner_idle(base + 7);
    if (partner[base + 7].cut_at != 0) bench_fail("link 7 of slice 3 never cut its cell");
    wait_cycles(100);
    sink[S].stall_to = cycle;
    wait_quiet(S, 3000);
    for (int L = 0; L < 7; L++) expect_order(SRC + L, DEST, span(0, 15));
    expect_order(SRC + 7, DEST, span(0, 1));
    if (departed[flow_key(SRC + 8, DEST)].size() != 0) bench_fail("the cell cut on link 7 of slice 3 came out");
    expect_order(SRC + 9, DEST, '{0});
  endtask

  // One source on each slice, cell j on link j mod 8 and due in cycle
  // t0 + j, while dev_out stalls in bursts. Each slot freed during a
  // stall must not go to the same low links every time, or cells wait
  // behind the higher links' cells until the hold cap flushes past them.
  task automatic order_under_stalls();
    localparam int SRC   = 73;
    localparam int DEST  = 80;
    localparam int CELLS = 800;
    engine_counts_t counts [SLICES];
    int             start_at;
    announce("backpressure/order_under_stalls");
    for (int s = 0; s < SLICES; s++) begin
      watch_flow(SRC, DEST + s);
      counts[s] = model_engine_counts(s);
    end
    start_at = cycle + 4;
    for (int j = 0; j < CELLS; j++)
      for (int s = 0; s < SLICES; s++)
        send_rx(s*LINKS + j % LINKS, make_rx_cell(SRC, DEST + s, j, j == 0, 0, 0, 0), start_at + j - cycle);
    sink[0].rate = 500;
    sink[1].rate = 300;
    for (int t = 0; t < CELLS + 400; t += 200) begin
      sink[2].stall_from = start_at + t;
      sink[2].stall_to   = start_at + t + 20 + 8 * (t % 23);
      sink[3].stall_from = start_at + t + 60;
      sink[3].stall_to   = start_at + t + 180;
      wait_cycles(200);
    end
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 4000);
    for (int s = 0; s < SLICES; s++) begin
      expect_order(SRC, DEST + s, span(0, CELLS - 1));
      expect_counts($sformatf("order under stalls on slice %0d", s), counts[s], 0, 0, 0, s);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reorder: directed cases on slice 0, skewed random traffic on the others
  // --------------------------------------------------------------------------

  // Cells of one flow, in the order given, on one link of slice 0
  task automatic flow_cells(int link, int src, int dest, int from, int to, int delay);
    for (int q = from; q <= to; q++)
      send_rx(link, make_rx_cell(src, dest, q % 4096, q == 0, 0, 0, 0), delay);
  endtask

  task automatic wait_quiet(int s, int limit);
    int waited;
    waited = 0;
    while (1) begin
      bit busy;
      busy = 0;
      for (int L = 0; L < LINKS; L++) if (partner[s*LINKS + L].backlog() != 0) busy = 1;
      // A partner is done with a cell a cycle before its last beat arrives
      if (!busy && !models.primary().receiving(s) && models.primary().header_wait[s].size() == 0 &&
          models.primary().header_queue[s].size() == 0 && models.primary().engine_quiet(s) &&
          models.primary().expect_out[s].size() == 0 && models.primary().held_total[s] == 0)
        break;
      wait_cycles(8);
      waited += 8;
      if (waited > limit) bench_fail($sformatf("slice %0d did not settle within %0d cycles", s, limit));
    end
  endtask

  // --------------------------------------------------------------------------
  // Two-path engine cases on slice 0
  // --------------------------------------------------------------------------

  // P10, P11: expiries with the header queue empty. At HOLD_TIMEOUT 1 a
  // timer stands at the timeout from the cycle after its first hold, so
  // only the rules that an expiry counts as queued until R2 takes it, and
  // a context as releasing from its request, keep a second expiry and a
  // second request away. One source expects 1 and holds 2 and 3, two open
  // contexts at e = 0 with cell 1. Each context is flushed once, and each
  // passed cell then leaves late. The same follows at HOLD_TIMEOUT 1024.
  task automatic expiry_in_pipeline();
    localparam int DEST = 19;
    engine_counts_t counts;
    int held_off;
    announce("reorder/expiry_in_pipeline");
    announce("reorder/expiry_at_flush_request");
    for (int f = 330; f <= 333; f++) watch_flow(f, DEST);
    flow_cells(0, 330, DEST, 0, 0, 0);
    flow_cells(1, 333, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    read_engine_counts(counts);
    held_off = models.primary().expiries_held_off[0];

    ring_write(1, SL_HOLD_TIMEOUT, 1);
    flow_cells(1, 330, DEST, 2, 2, 0);
    flow_cells(2, 330, DEST, 3, 3, 0);
    flow_cells(3, 331, DEST, 1, 1, 0);
    flow_cells(4, 332, DEST, 1, 1, 0);
    wait_quiet(0, 400);
    if (models.primary().expiries_held_off[0] == held_off)
      bench_fail("no expiry was held off by its context's own flush request");
    flow_cells(1, 330, DEST, 1, 1, 0);
    flow_cells(3, 331, DEST, 0, 0, 0);
    flow_cells(4, 332, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    expect_order(330, DEST, '{0, 2, 3, 1});
    expect_order(331, DEST, '{1, 0});
    expect_order(332, DEST, '{1, 0});
    expect_counts("expiries at HOLD_TIMEOUT 1", counts, 0, 3, 3);

    read_engine_counts(counts);
    ring_write(1, SL_HOLD_TIMEOUT, 1024);
    flow_cells(5, 333, DEST, 2, 2, 0);
    flow_cells(6, 333, DEST, 3, 3, 0);
    wait_cycles(1100);
    wait_quiet(0, 400);
    flow_cells(5, 333, DEST, 1, 1, 0);
    wait_quiet(0, 400);
    expect_order(333, DEST, '{0, 2, 3, 1});
    expect_counts("an expiry at HOLD_TIMEOUT 1024", counts, 0, 1, 1);
  endtask

  function automatic void clear_cap_victims();
    foreach (models.cands[i])
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CONTEXTS; c++) models.cands[i].cap_victim[s][c] = 0;
  endfunction

  // Finding 26: twenty idle contexts whose idle timers run well past the
  // hold timers of five contexts that hold 35 cells. A header at the cap
  // flushes the oldest holder once, and never an idle context.
  task automatic cap_with_idle_contexts();
    localparam int DEST = 33;
    engine_counts_t counts;
    int             oldest;
    announce("reorder/cap_with_idle_contexts");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, 4095);
    clear_cap_victims();
    for (int f = 0; f < 20; f++) flow_cells(f % LINKS, 340 + f, DEST, 0, 0, 0);
    for (int k = 0; k < 6; k++) begin
      watch_flow(360 + k, DEST);
      flow_cells(k, 360 + k, DEST, 0, 0, 0);
    end
    wait_quiet(0, 400);
    wait_cycles(400);
    read_engine_counts(counts);
    for (int k = 0; k < 5; k++)
      for (int q = 2; q <= 8; q++) send_rx((k + q) % LINKS, make_rx_cell(360 + k, DEST, q, 0, 0, 0, 0), 20 * k);
    wait_held(HOLD_CAP, "cells held by five contexts");
    oldest = models.primary().find_context(0, 360, DEST);
    flow_cells(6, 365, DEST, 2, 2, 0);
    wait_cycles(60);
    for (int c = 0; c < CONTEXTS; c++)
      if (models.primary().cap_victim[0][c] && c != oldest)
        bench_fail($sformatf("the hold cap flushed context %0d, not the oldest holder %0d", c, oldest));
    if (!models.primary().cap_victim[0][oldest]) bench_fail("the hold cap never flushed the oldest holder");
    for (int k = 0; k < 6; k++) flow_cells(k, 360 + k, DEST, 1, 1, 0);
    wait_quiet(0, 600);
    expect_order(360, DEST, '{0, 2, 3, 4, 5, 6, 7, 8, 1});
    for (int k = 1; k < 5; k++) expect_order(360 + k, DEST, span(0, 8));
    expect_order(365, DEST, span(0, 2));
    expect_counts("the cap beside idle contexts", counts, 1, 0, 1);
    ring_write(1, SL_HOLD_TIMEOUT, 200);
  endtask

  // Context D expects 2 and holds 34 cells behind it, and context C holds
  // one.
  task automatic fill_to_cap(int d, int c, int dest, int c_number);
    for (int q = 3; q <= 36; q++) send_rx(q % LINKS, make_rx_cell(d, dest, q, 0, 0, 0, 0), 0);
    send_rx(7, make_rx_cell(c, dest, c_number, 0, 0, 0, 0), 40);
    wait_held(HOLD_CAP, "cells held up to the cap");
  endtask

  // Finding 27 and P9. C's cell 1 requests a run of its cell 2 while 35
  // cells are held, and in the next cycle C's cell 3 waits at the cap with
  // the run queued, so nothing is flushed. In the cycle in which X1
  // releases cell 2, and the run would end, the cap leaves that release
  // out, cell 3 is held, and the run takes it in turn: cell 3 leaves in
  // the cycle after cell 2. Then the same with a header of a third
  // context G, which waits for C's run and is held, with no flush.
  task automatic wait_at_cap_during_run();
    localparam int D    = 370;
    localparam int C    = 371;
    localparam int G    = 372;
    localparam int DEST = 35;
    engine_counts_t counts;
    int             waits;
    int             at_two;
    int             at_three;
    announce("reorder/wait_at_cap_during_run");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, 4095);
    for (int f = D; f <= G; f++) begin
      watch_flow(f, DEST);
      flow_cells(f - D, f, DEST, 0, (f == D) ? 1 : 0, 0);
    end
    wait_quiet(0, 400);
    read_engine_counts(counts);
    fill_to_cap(D, C, DEST, 2);
    waits = models.primary().cap_waits[0];
    send_rx(1, make_rx_cell(C, DEST, 1, 0, 0, 0, 0), 4);
    send_rx(2, make_rx_cell(C, DEST, 3, 0, 0, 0, 0), 4);
    wait_departed(C, DEST, 4, 200);
    at_two   = departure_cycle(C, DEST, 2);
    at_three = departure_cycle(C, DEST, 3);
    if (models.primary().cap_waits[0] == waits) bench_fail("C's cell 3 never waited at the cap");
    if (at_three != at_two + 1)
      bench_fail($sformatf("C's cell 3 left in cycle %0d, cell 2 in cycle %0d", at_three, at_two));

    announce("reorder/hold_cap_behind_run");
    wait_held(HOLD_CAP - 1, "cells held after C's run");
    send_rx(7, make_rx_cell(C, DEST, 5, 0, 0, 0, 0), 0);
    wait_held(HOLD_CAP, "cells held up to the cap");
    waits = models.primary().cap_waits[0];
    send_rx(1, make_rx_cell(C, DEST, 4, 0, 0, 0, 0), 4);
    send_rx(2, make_rx_cell(G, DEST, 2, 0, 0, 0, 0), 4);
    wait_departed(C, DEST, 6, 200);
    wait_held(HOLD_CAP, "cells held with G's cell 2");
    if (models.primary().cap_waits[0] == waits) bench_fail("G's cell 2 never waited at the cap");
    flow_cells(3, G, DEST, 1, 1, 0);
    flow_cells(4, D, DEST, 2, 2, 0);
    wait_quiet(0, 600);
    expect_order(D, DEST, span(0, 36));
    expect_order(C, DEST, span(0, 5));
    expect_order(G, DEST, span(0, 2));
    expect_counts("holds at the cap behind runs", counts, 0, 0, 0);
    ring_write(1, SL_HOLD_TIMEOUT, 200);
  endtask

  // Findings 28 and P8 at HOLD_TIMEOUT 10. F expects 0 and holds cell 2000,
  // whose expiry flush passes 31 empty blocks of 64 and two of 8 and takes
  // 36 cycles. Meanwhile G's cell 1 closes its gap, and G's run waits in
  // the release queue until the flush ends, while its restarted timer
  // passes the timeout without queuing an expiry. F's second flush holds
  // cells spread over blocks and ends on a number that closes a block of
  // 8, and the next number must then leave in order.
  task automatic flush_far_offset();
    localparam int F    = 380;
    localparam int G    = 381;
    localparam int DEST = 37;
    engine_counts_t counts;
    int             hold_from;
    int             held_off;
    int             far;
    int             run;
    int             spread;
    ars_ref_model   m;
    announce("reorder/flush_far_offset");
    announce("reorder/expiry_during_queued_run");
    free_contexts();
    watch_flow(F, DEST);
    watch_flow(G, DEST);
    send_rx(0, make_rx_cell(F, DEST, 4095, 1, 0, 0, 0), 0);
    flow_cells(1, G, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    read_engine_counts(counts);
    ring_write(1, SL_HOLD_TIMEOUT, 10);
    held_off = models.primary().expiries_held_off[0];

    flow_cells(0, F, DEST, 2000, 2000, 0);
    hold_start_of(F, DEST, hold_from);
    send_rx(1, make_rx_cell(G, DEST, 2, 0, 0, 0, 0), hold_from + 12 - cycle);
    send_rx(2, make_rx_cell(G, DEST, 1, 0, 0, 0, 0), hold_from + 12 - cycle);
    wait_quiet(0, 400);
    m   = models.primary();
    far = -1;
    run = -1;
    foreach (m.releases[0][j]) begin
      if (m.releases[0][j].ctx_index == m.find_context(0, F, DEST) && m.releases[0][j].flush) far = j;
      if (m.releases[0][j].ctx_index == m.find_context(0, G, DEST) && !m.releases[0][j].flush) run = j;
    end
    if (far < 0 || run < 0) bench_fail("the far flush or G's run never ran");
    if (m.releases[0][far].ended - m.releases[0][far].started + 1 != 36 || m.releases[0][far].cells != 1)
      bench_fail($sformatf("the flush of cell 2000 from e = 0 took %0d cycles for %0d cells, not 36 for one",
                           m.releases[0][far].ended - m.releases[0][far].started + 1, m.releases[0][far].cells));
    if (m.releases[0][run].requested >= m.releases[0][far].ended ||
        m.releases[0][run].started != m.releases[0][far].ended + 1)
      bench_fail($sformatf("G's run, requested in %0d, started in %0d and not in the cycle after the flush ended (%0d)",
                           m.releases[0][run].requested, m.releases[0][run].started, m.releases[0][far].ended));
    if (m.expiries_held_off[0] == held_off) bench_fail("G's timer never reached the timeout while its run waited");

    flow_cells(3, F, DEST, 1000, 1000, 0);
    flow_cells(3, F, DEST, 2001, 2001, 10);
    wait_quiet(0, 400);
    send_rx(4, make_rx_cell(F, DEST, 2007, 0, 0, 0, 0), 0);
    send_rx(5, make_rx_cell(F, DEST, 2022, 0, 0, 0, 0), 0);
    send_rx(6, make_rx_cell(F, DEST, 2302, 0, 0, 0, 0), 0);
    send_rx(7, make_rx_cell(F, DEST, 3015, 0, 0, 0, 0), 0);
    wait_quiet(0, 600);
    m      = models.primary();
    spread = m.releases[0].size() - 1;
    if (!m.releases[0][spread].flush || m.releases[0][spread].cells != 4 ||
        m.releases[0][spread].ended - m.releases[0][spread].started + 1 > 34 + 15 * 4)
      bench_fail($sformatf("the flush of four spread cells took %0d cycles",
                           m.releases[0][spread].ended - m.releases[0][spread].started + 1));
    flow_cells(4, F, DEST, 3016, 3016, 0);
    flow_cells(5, F, DEST, 2003, 2003, 10);
    wait_quiet(0, 400);
    expect_order(F, DEST, '{4095, 2000, 1000, 2001, 2007, 2022, 2302, 3015, 3016, 2003});
    expect_order(G, DEST, span(0, 2));
    expect_counts("far flushes", counts, 0, 2, 2);
    ring_write(1, SL_HOLD_TIMEOUT, 200);
  endtask

  // P6: cells 1, 0 and 2 reach R2 in cycles t, t + 1 and t + 3. Cell 1
  // opens the context at e = 0, cell 0 requests a run of it, and the run
  // releases cell 1 in the cycle in which R2 holds cell 2, which it must
  // see and release in turn.
  task automatic run_meets_hold_ahead();
    localparam int H    = 385;
    localparam int DEST = 39;
    int forwards;
    announce("reorder/run_meets_hold_ahead");
    watch_flow(H, DEST);
    forwards = models.primary().forwards[0];
    send_rx(0, make_rx_cell(H, DEST, 1, 0, 0, 0, 0), 4);
    send_rx(1, make_rx_cell(H, DEST, 0, 1, 0, 0, 0), 4);
    send_rx(2, make_rx_cell(H + 1, DEST, 0, 1, 0, 0, 0), 4);
    send_rx(3, make_rx_cell(H, DEST, 2, 0, 0, 0, 0), 4);
    wait_quiet(0, 400);
    expect_order(H, DEST, span(0, 2));
    if (models.primary().forwards[0] == forwards) bench_fail("the run never saw R2's hold of the same cycle");
  endtask

  // P7: cell 1 opens a context at e = 0 and expires. Cell 0 reaches R2
  // while the context is releasing and before the flush passes 0, so it
  // joins the flush and leaves ahead of cell 1, and nothing is late.
  task automatic cell_at_e_during_flush();
    localparam int J    = 387;
    localparam int DEST = 41;
    engine_counts_t counts;
    int             hold_from;
    int             joins;
    announce("reorder/cell_at_e_during_flush");
    watch_flow(J, DEST);
    read_engine_counts(counts);
    joins = models.primary().joins[0];
    flow_cells(0, J, DEST, 1, 1, 0);
    hold_start_of(J, DEST, hold_from);
    send_rx(1, make_rx_cell(J, DEST, 0, 1, 0, 0, 0), hold_from + 200 + 6 - 13 - cycle);
    wait_quiet(0, 600);
    expect_order(J, DEST, span(0, 1));
    if (models.primary().joins[0] == joins) bench_fail("cell 0 did not join the flush of its context");
    expect_counts("a cell at e during its flush", counts, 0, 1, 0);
  endtask

  // Place of an operation of slice 0 among R1, R0 and the header queue, in
  // the order in which R2 will take them, or -1
  function automatic int queue_place(bit expiry, int ctx, int src, int dest, int number);
    ars_ref_model m;
    queue_op_t    ops [$];
    m = models.primary();
    if (m.r1_valid[0]) ops.push_back(m.r1_op[0]);
    if (m.r0_valid[0]) ops.push_back(m.r0_op[0]);
    foreach (m.header_queue[0][j]) ops.push_back(m.header_queue[0][j]);
    foreach (ops[j]) begin
      if (expiry && ops[j].expiry && ops[j].ctx_index == ctx) return j;
      if (!expiry && !ops[j].expiry && cell_source(ops[j].data) == src && cell_dest(ops[j].data) == dest &&
          cell_sequence(ops[j].data) == number)
        return j;
    end
    return -1;
  endfunction

  // Interface section 10: a header and a hold expiry of one context are
  // taken in the order in which they entered the header queue. G's first
  // flag waits in R2 while G's flush passes its four far cells, and the
  // queue fills behind it. C and D each expect 1 and hold 2 and 5. C's
  // cell 1 enters ahead of C's expiry, and D's behind D's. Cell 1 of C
  // releases itself and runs 2, and C's expiry then finds C releasing and
  // does nothing. D's expiry flushes D, cell 1 joins the flush, and D's
  // cells 3 and 4 then leave late.
  task automatic expiry_meets_header();
    localparam int G    = 390;
    localparam int C    = 391;
    localparam int D    = 392;
    localparam int DEST = 43;
    localparam int HOLD = 100;
    engine_counts_t counts;
    ars_ref_model   m;
    int             sent;
    int             latency;
    int             held_g;
    int             held_c;
    int             held_d;
    int             places [4];
    int             releasing_before;
    bit             together;
    announce("reorder/header_and_expiry_in_queue_order");
    free_contexts();
    for (int f = G; f <= D; f++) watch_flow(f, DEST);
    send_rx(0, make_rx_cell(G, DEST, 4095, 1, 0, 0, 0), 0);
    flow_cells(1, C, DEST, 0, 0, 0);
    flow_cells(2, D, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    read_engine_counts(counts);
    ring_write(1, SL_HOLD_TIMEOUT, HOLD);
    releasing_before = models.primary().expiries_releasing;

    // Holds, G's first
    sent = cycle;
    flow_cells(0, G, DEST, 500, 500, 0);
    flow_cells(1, C, DEST, 2, 2, 0);
    flow_cells(2, D, DEST, 2, 2, 0);
    flow_cells(3, G, DEST, 1000, 1000, 0);
    flow_cells(4, G, DEST, 1500, 1500, 0);
    flow_cells(5, G, DEST, 2040, 2040, 0);
    flow_cells(1, C, DEST, 5, 5, 0);
    flow_cells(2, D, DEST, 5, 5, 0);
    hold_start_of(G, DEST, held_g);
    hold_start_of(C, DEST, held_c);
    hold_start_of(D, DEST, held_d);
    latency = held_g - sent;

    // G's first flag reaches R2 20 cycles before the expiries; C's cell 1
    // enters the queue 8 cycles before C's expiry, D's 8 cycles after D's
    send_rx(6, make_rx_cell(G, DEST, 2045, 1, 0, 0, 0), held_g + HOLD - 20 - latency - cycle);
    send_rx(1, make_rx_cell(C, DEST, 1, 0, 0, 0, 0), held_c + 1 + HOLD - 5 - latency - cycle);
    send_rx(2, make_rx_cell(D, DEST, 1, 0, 0, 0, 0), held_d + 1 + HOLD + 11 - latency - cycle);

    together = 0;
    for (int w = 0; w < HOLD + 150 && !together; w++) begin
      wait_cycles(1);
      m         = models.primary();
      places[0] = queue_place(0, 0, C, DEST, 1);
      places[1] = queue_place(1, m.find_context(0, C, DEST), 0, 0, 0);
      places[2] = queue_place(1, m.find_context(0, D, DEST), 0, 0, 0);
      places[3] = queue_place(0, 0, D, DEST, 1);
      together  = places[0] >= 0 && places[1] >= 0 && places[2] >= 0 && places[3] >= 0 && m.r2_waiting[0];
    end
    if (!together) bench_fail("C's and D's cells 1 and expiries never stood in the header queue together");
    if (places[0] > places[1] || places[2] > places[3])
      bench_fail($sformatf("queue places: C's cell 1 %0d, C's expiry %0d, D's expiry %0d, D's cell 1 %0d",
                           places[0], places[1], places[2], places[3]));

    wait_departed(D, DEST, 4, 300);
    if (models.primary().expiries_releasing == releasing_before) bench_fail("C's expiry did not find C releasing");
    flow_cells(3, C, DEST, 3, 4, 0);
    flow_cells(4, D, DEST, 3, 4, 0);
    wait_quiet(0, 400);
    expect_order(G, DEST, '{4095, 500, 1000, 1500, 2040, 2045});
    expect_order(C, DEST, span(0, 5));
    expect_order(D, DEST, '{0, 1, 2, 5, 3, 4});
    expect_counts("a header and an expiry of one context", counts, 1, 1, 2);
    ring_write(1, SL_HOLD_TIMEOUT, 200);
  endtask

  // The idle timeout of a context runs out while a header of its own waits
  // at the hold cap. F expects 0 and holds 2000, the oldest holder, and D
  // holds 34 cells behind its cell 2. W's cell 99 opens W, and W's cell 102
  // waits at the cap while the cap's flush of F passes 31 empty blocks of
  // 64. W's timer reaches IDLE_TIMEOUT during the wait, and the header in
  // R2 holds the free off: cell 102 is held in W, and 100 and 101 then
  // release it in order.
  task automatic idle_timeout_at_cap();
    localparam int F    = 393;
    localparam int D    = 394;
    localparam int W    = 395;
    localparam int DEST = 45;
    localparam int IDLE = 16;
    engine_counts_t counts;
    int             opened;
    int             held_at;
    int             kept;
    int             waits;
    announce("reorder/idle_timeout_during_cap_wait");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, 4095);
    for (int f = F; f <= W; f++) watch_flow(f, DEST);
    send_rx(0, make_rx_cell(F, DEST, 4095, 1, 0, 0, 0), 0);
    flow_cells(1, D, DEST, 0, 1, 0);
    wait_quiet(0, 400);
    read_engine_counts(counts);
    flow_cells(0, F, DEST, 2000, 2000, 0);
    wait_held(1, "cell held by F");
    for (int q = 3; q <= 36; q++) send_rx(q % LINKS, make_rx_cell(D, DEST, q, 0, 0, 0, 0), 0);
    wait_held(HOLD_CAP, "cells held up to the cap");
    ring_write(1, SL_IDLE_TIMEOUT, IDLE);

    kept  = models.primary().idle_kept[0];
    waits = models.primary().cap_waits[0];
    flow_cells(4, W, DEST, 99, 99, 0);
    flow_cells(4, W, DEST, 102, 102, 0);
    wait_departed(W, DEST, 1, 200);
    opened = models.primary().ctx_hold_start[0][models.primary().find_context(0, W, DEST)];
    wait_held(HOLD_CAP, "cells held once cell 102 is held");
    held_at = models.primary().ctx_hold_start[0][models.primary().find_context(0, W, DEST)];
    if (held_at - opened <= IDLE + 2 || models.primary().idle_kept[0] == kept)
      bench_fail($sformatf("cell 102 was held %0d cycles after W opened, after %0d cycles at the cap", held_at - opened,
                           models.primary().cap_waits[0] - waits));
    ring_write(1, SL_IDLE_TIMEOUT, 4095);

    flow_cells(5, W, DEST, 100, 101, 0);
    flow_cells(6, D, DEST, 2, 2, 0);
    wait_quiet(0, 600);
    expect_order(F, DEST, '{4095, 2000});
    expect_order(D, DEST, span(0, 36));
    expect_order(W, DEST, span(99, 102));
    expect_counts("the idle timeout during a wait at the cap", counts, 1, 0, 0);
    ring_write(1, SL_HOLD_TIMEOUT, 200);
  endtask

  // An expiry whose timer restarts while it waits in the header queue
  // does nothing, in every context. Each of 32 sources takes a context,
  // expects 1 and holds 3, the holds in consecutive cycles. Each cell 1
  // enters the header queue two cycles before its context's expiry and
  // reaches R2 ahead of it, once the expiry is queued. Cell 1 leaves at e
  // and restarts the timer, and with cell 2 missing no run starts, so
  // every expiry finds its context holding 3 and not releasing. Nothing
  // is flushed, and cell 2 then releases 3 in order.
  task automatic expiry_after_timer_restart();
    localparam int FIRST = 420;
    localparam int DEST  = 47;
    engine_counts_t counts;
    int             hold;
    int             sent;
    int             held_first;
    int             latency;
    int             restarted;
    announce("reorder/expiry_after_timer_restart");
    free_contexts();
    for (int c = 0; c < CONTEXTS; c++) begin
      watch_flow(FIRST + c, DEST);
      flow_cells(c % LINKS, FIRST + c, DEST, 0, 0, 0);
    end
    wait_quiet(0, 400);
    counts    = model_engine_counts(0);
    hold      = models.primary().hold_timeout[0];
    restarted = models.primary().expiries_restarted[0];

    // Context c queues its expiry at the end of cycle held_first + c +
    // hold + 1. Cells 3 and 1 wait at their partners for a later cycle, so
    // that both take the same time to reach R2.
    sent = cycle + 2;
    for (int c = 0; c < CONTEXTS; c++) flow_cells(c % LINKS, FIRST + c, DEST, 3, 3, 2);
    hold_start_of(FIRST, DEST, held_first);
    latency = held_first - sent;
    for (int c = 0; c < CONTEXTS; c++)
      send_rx(c % LINKS, make_rx_cell(FIRST + c, DEST, 1, 0, 0, 0, 0), held_first + hold + 3 - latency - cycle);
    wait_cycles(held_first + hold - cycle);
    for (int w = 0; w < 4 * CONTEXTS && models.primary().expiries_restarted[0] - restarted < CONTEXTS; w++)
      wait_cycles(1);
    if (models.primary().expiries_restarted[0] - restarted != CONTEXTS)
      bench_fail($sformatf("%0d expiries found their timers restarted with cell 3 held, not %0d",
                           models.primary().expiries_restarted[0] - restarted, CONTEXTS));

    for (int c = 0; c < CONTEXTS; c++) flow_cells(c % LINKS, FIRST + c, DEST, 2, 2, 0);
    wait_quiet(0, 400);
    for (int c = 0; c < CONTEXTS; c++) expect_order(FIRST + c, DEST, span(0, 3));
    expect_counts("expiries after their timers restarted", counts, 0, 0, 0);
  endtask

  // A cell at the number at which a flush stands joins it and leaves in
  // that cycle, at every step of the flush. J expects 1 and holds the even
  // cells 2 to 16. Its expiry reaches R2 in cycle t, so its flush stands
  // at n in cycle t + 2 + n. The odd cells 3 to 17 reach R2 on links 0 to
  // 7 in consecutive cycles from t + 8, and cell 9 meets the flush at 9.
  // Arriving up to three cycles earlier or four later, another odd cell
  // would meet the flush at its own number. Cells 3, 5 and 7 come after the
  // flush has passed them and leave late, and 11 to 17 are held ahead of
  // it and released in turn.
  task automatic join_at_later_flush_step();
    localparam int J    = 410;
    localparam int DEST = 49;
    engine_counts_t counts;
    int             hold;
    int             sent;
    int             held_j;
    int             latency;
    int             joins;
    announce("reorder/join_at_later_flush_step");
    watch_flow(J, DEST);
    flow_cells(0, J, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    counts = model_engine_counts(0);
    hold  = models.primary().hold_timeout[0];
    joins = models.primary().joins[0];

    sent = cycle + 2;
    for (int k = 0; k < LINKS; k++) send_rx(k, make_rx_cell(J, DEST, 2 + 2 * k, 0, 0, 0, 0), 2);
    hold_start_of(J, DEST, held_j);
    latency = held_j - sent;
    for (int k = 0; k < LINKS; k++)
      send_rx(k, make_rx_cell(J, DEST, 3 + 2 * k, 0, 0, 0, 0), held_j + hold + 13 - latency - cycle);
    wait_quiet(0, hold + 400);
    if (models.primary().joins[0] != joins + 1)
      bench_fail($sformatf("%0d odd cells joined J's flush, not one", models.primary().joins[0] - joins));
    expect_order(J, DEST, '{0, 2, 4, 6, 3, 5, 8, 7, 9, 10, 11, 12, 13, 14, 15, 16, 17});
    expect_counts("a cell joining a flush at 9", counts, 0, 1, 3);
  endtask

  task automatic run_reorder();
    int ctx;
    int hold_from;
    max_cycles = 40000;
    power_up();
    ring_write(1, SL_IDLE_TIMEOUT, 900);

    // Skewed random receive traffic and transmit traffic on the other slices
    tx_on      = 1;
    for (int i = 0; i < PORTS; i++) tx_rate[i] = 500;
    for (int l = 0; l < ALL_LINKS; l++) rx_skew[l] = (l % 2) ? 24 : 0;
    start_receive(0, 10, 600, 4, 1);

    // Crossed skew: each link holds one flow's cells behind the other's gap
    flow_cells(0, 100, 7, 0, 3, 0);
    flow_cells(0, 101, 7, 0, 3, 0);
    wait_quiet(0, 400);
    flow_cells(0, 100, 7, 5, 12, 0);
    flow_cells(0, 101, 7, 4, 4, 0);
    flow_cells(3, 101, 7, 5, 12, 0);
    flow_cells(3, 100, 7, 4, 4, 0);
    wait_quiet(0, 600);

    // Context exhaustion: 66 new flows beside the two above, then each sends
    // two cells swapped
    for (int f = 0; f < 66; f++) flow_cells(f % 8, 200 + f, 11, 0, 0, 0);
    wait_quiet(0, 800);
    for (int f = 0; f < 66; f++) begin
      flow_cells(f % 8, 200 + f, 11, 2, 2, 0);
      flow_cells(f % 8, 200 + f, 11, 1, 1, 0);
    end
    wait_quiet(0, 1500);

    // Hold timeouts
    ring_write(1, SL_HOLD_TIMEOUT, 200);
    flow_cells(1, 300, 13, 0, 1, 0);
    wait_quiet(0, 400);
    flow_cells(1, 300, 13, 3, 5, 0);
    flow_cells(2, 300, 13, 2, 2, 450);
    flow_cells(2, 300, 13, 6, 7, 460);
    wait_cycles(500);
    wait_quiet(0, 1500);

    // A hold timer and an egress stall: the gap is filled while dev_out0
    // stalls past the hold timeout. The timer stands still in every cycle
    // in which the egress read waits for a credit, so no expiry is queued
    // and cell 1 releases cells 2 and 3 behind it.
    watch_flow(310, 15);
    flow_cells(4, 310, 15, 0, 0, 0);
    wait_quiet(0, 400);
    flow_cells(4, 310, 15, 2, 3, 0);
    ctx = -1;
    for (int w = 0; w < 200 && ctx < 0; w++) begin
      wait_cycles(1);
      ctx = models.primary().find_context(0, 310, 15);
      if (ctx >= 0 && models.primary().held_count(0, ctx) == 0) ctx = -1;
    end
    if (ctx < 0) bench_fail("the expiry case never held its cells");
    hold_from = models.primary().ctx_hold_start[0][ctx];
    wait_cycles(hold_from + 110 - cycle);
    begin
      int timeouts_before;
      int waits_before;
      timeouts_before = models.primary().timeouts[0];
      waits_before    = models.primary().egress_waits[0];
      sink[0].stall_from = cycle + 1;
      sink[0].stall_to   = hold_from + 330;
      flow_cells(5, 311, 15, 0, 11, 0);
      wait_cycles(hold_from + 260 - cycle);
      flow_cells(6, 310, 15, 1, 1, 0);
      wait_quiet(0, 1500);
      expect_order(310, 15, span(0, 3));
      if (models.primary().egress_waits[0] - waits_before < 100 || models.primary().timeouts[0] != timeouts_before)
        bench_fail($sformatf("the stall held the egress read %0d cycles and %0d expiries flushed cells",
                             models.primary().egress_waits[0] - waits_before,
                             models.primary().timeouts[0] - timeouts_before));
    end

    // Window, late, duplicate and first-flag cases on one flow
    flow_cells(2, 320, 17, 0, 2, 0);
    flow_cells(2, 320, 17, 20, 20, 0);
    flow_cells(2, 320, 17, 5, 5, 0);
    flow_cells(2, 320, 17, 23, 23, 0);
    flow_cells(2, 320, 17, 23, 23, 0);
    flow_cells(2, 320, 17, 22, 22, 0);
    flow_cells(2, 320, 17, 21, 21, 0);
    flow_cells(2, 320, 17, 0, 0, 0);
    flow_cells(2, 320, 17, 3, 3, 0);
    flow_cells(2, 320, 17, 0, 0, 0);
    wait_quiet(0, 800);

    // Hold cap with crossed skew: eight flows hold eight cells each, and
    // each flow's missing cell waits behind another flow's held cells
    announce("reorder/hold_cap_crossed_skew");
    for (int f = 0; f < 8; f++) flow_cells(f, 110 + f, 9, 0, 0, 0);
    wait_quiet(0, 400);
    for (int f = 0; f < 8; f++) flow_cells((f + 1) % 8, 110 + f, 9, 2, 9, 0);
    for (int f = 0; f < 8; f++) flow_cells(f, 110 + f, 9, 1, 1, 220);
    wait_quiet(0, 1500);

    free_contexts();
    run_meets_hold_ahead();
    cell_at_e_during_flush();
    expiry_in_pipeline();
    cap_with_idle_contexts();
    wait_at_cap_during_run();
    flush_far_offset();
    expiry_meets_header();
    idle_timeout_at_cap();
    join_at_later_flush_step();
    expiry_after_timer_restart();

    drain(3000);
    ring_read(1, SL_LATE_CELLS);
    ring_read(1, SL_TX_CELLS);
    ring_read(1, SL_RX_CELLS);
    check_reorder_counters(0);
  endtask

  // A flush or expiry of a context with nothing held may or may not count
  task automatic check_reorder_counters(int s);
    ring_read(s + 1, SL_FLUSHES);
    ring_read(s + 1, SL_TIMEOUTS);
  endtask

  // --------------------------------------------------------------------------
  // Contexts: every context of every slice holds a cell in every window
  // position and releases them in order, once with each key bit set and
  // once with it clear
  // --------------------------------------------------------------------------

  function automatic int sweep_source(int f, bit invert);
    return invert ? (~f & 31) : (9'h1e0 | f);
  endfunction

  task automatic context_sweep(bit invert);
    int dest;
    dest = invert ? 0 : 511;

    // First cells in context order, eight to a round in link order, once
    // every link holds its credits
    wait_cycles(60);
    for (int f = 0; f < CONTEXTS; f++)
      for (int s = 0; s < SLICES; s++)
        send_rx(s*LINKS + f % LINKS, make_rx_cell(sweep_source(f, invert), dest, 0, 1, 0, 0, 0), 12 * (f / LINKS));
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 600);
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < CONTEXTS; f++)
        if (models.primary().find_context(s, sweep_source(f, invert), dest) != f)
          bench_fail($sformatf("slice %0d: flow %0d did not take context %0d", s, f, f));

    // Two flows at a time hold cells 2 to 17 in alternate links, so that R1
    // reads one context while R2 writes the other, then cell 1 of each
    // releases all seventeen
    for (int f = 0; f < CONTEXTS; f += 2) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 2 * WINDOW; k++)
          send_rx(s*LINKS + k % LINKS, make_rx_cell(sweep_source(f + k % 2, invert), dest, 2 + k / 2, 0, 0, 0, 0), 0);
        for (int j = 0; j < 2; j++)
          send_rx(s*LINKS + j, make_rx_cell(sweep_source(f + j, invert), dest, 1, 0, 0, 0, 0), 60);
      end
      for (int s = 0; s < SLICES; s++) wait_quiet(s, 600);
    end
  endtask

  // Operations of one slice done, cells held aside
  task automatic wait_settled(int s, int limit);
    ars_ref_model m;
    for (int waited = 0; ; waited++) begin
      bit busy;
      m    = models.primary();
      busy = m.receiving(s) || m.header_wait[s].size() != 0 || m.header_queue[s].size() != 0 ||
             !m.engine_quiet(s) || m.expect_out[s].size() != 0;
      for (int L = 0; L < LINKS; L++) if (partner[s*LINKS + L].backlog() != 0) busy = 1;
      if (!busy) break;
      if (waited > limit) bench_fail($sformatf("slice %0d did not settle within %0d cycles", s, limit));
      wait_cycles(1);
    end
  endtask

  task automatic hold_timeouts(int value);
    for (int s = 1; s <= SLICES; s++) ring_write(s, SL_HOLD_TIMEOUT, value);
  endtask

  // A cell of context c at the first free window position, on the link of
  // slice s that the context's number gives
  function automatic void hold_in(int s, int c, int delay);
    ars_ref_model m;
    int           offset;
    m      = models.primary();
    offset = 1;
    while (m.is_held(s, c, m.ctx_expect[s][c] + offset)) offset++;
    send_rx(s*LINKS + c % LINKS, make_rx_cell(m.ctx_source[s][c], m.ctx_dest[s][c],
                                              (m.ctx_expect[s][c] + offset) % 4096, 0, 0, 0, 0), delay);
  endfunction

  // Every context holds a cell behind a gap and expires; the cell passed
  // by the expiry then arrives late. Context 0 holds last of its group of
  // eight, so its flush waits in the release queue behind seven others
  // while its timer stays past the timeout. Only its releasing flag then
  // keeps a second expiry off it. The cells' order and each slice's
  // TIMEOUTS are checked after.
  task automatic context_expiries();
    int           timeouts_before [SLICES];
    number_list_t passed [SLICES];
    announce("contexts/every_context_expires");
    hold_timeouts(64);
    for (int s = 0; s < SLICES; s++) begin
      timeouts_before[s] = models.primary().timeouts[s];
      for (int c = 0; c < CONTEXTS; c++) passed[s].push_back(models.primary().ctx_expect[s][c]);
    end
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < SLICES; s++) hold_in(s, c, 12 * (c / LINKS) + ((c == 0) ? LINKS : 0));
    wait_cycles(12 * (CONTEXTS / LINKS) + 64 + 80);
    for (int s = 0; s < SLICES; s++) ring_read(s + 1, SL_TIMEOUTS);
    for (int s = 0; s < SLICES; s++) begin
      ars_ref_model m;
      m = models.primary();
      if (m.timeouts[s] - timeouts_before[s] != CONTEXTS)
        bench_fail($sformatf("slice %0d: %0d of %0d contexts expired", s, m.timeouts[s] - timeouts_before[s], CONTEXTS));
      for (int c = 0; c < CONTEXTS; c++)
        send_rx(s*LINKS + c % LINKS, make_rx_cell(m.ctx_source[s][c], m.ctx_dest[s][c], passed[s][c], 0, 0, 0, 0), 0);
    end
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 600);
  endtask

  // Every context in turn is the cap's candidate when a cell would be the
  // 36th held. Each cell goes to a context that the cap has emptied, whose
  // timer then starts last, or else to the youngest holder but the oldest,
  // whose timer a second cell does not restart.
  function automatic int next_holder(int s);
    ars_ref_model m;
    int           oldest;
    int           youngest;
    m        = models.primary();
    for (int c = 0; c < CONTEXTS; c++)
      if (m.ctx_valid[s][c] && m.held_count(s, c) == 0 && !m.ctx_releasing[s][c]) return c;
    oldest   = -1;
    youngest = -1;
    for (int c = 0; c < CONTEXTS; c++)
      if (m.held_count(s, c) != 0 && (oldest < 0 || m.ctx_timer[s][c] > m.ctx_timer[s][oldest])) oldest = c;
    for (int c = 0; c < CONTEXTS; c++)
      if (m.held_count(s, c) != 0 && c != oldest &&
          (youngest < 0 || m.ctx_timer[s][c] <= m.ctx_timer[s][youngest]))
        youngest = c;
    return (youngest >= 0) ? youngest : oldest;
  endfunction

  task automatic cap_victims_in_turn();
    bit done;
    announce("contexts/every_context_cap_victim");
    hold_timeouts(4095);
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < SLICES; s++) hold_in(s, c, 12 * (c / LINKS));
    for (int s = 0; s < SLICES; s++) wait_settled(s, 400);
    for (int c = 0; c < 3; c++)
      for (int s = 0; s < SLICES; s++) hold_in(s, c, 0);
    for (int s = 0; s < SLICES; s++) wait_settled(s, 200);
    done = 0;
    for (int k = 0; k < 160 && !done; k++) begin
      for (int s = 0; s < SLICES; s++) hold_in(s, next_holder(s), 0);
      for (int s = 0; s < SLICES; s++) wait_settled(s, 200);
      done = 1;
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CONTEXTS; c++) done &= models.primary().cap_victim[s][c];
    end
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++)
        if (!models.primary().cap_victim[s][c])
          bench_fail($sformatf("slice %0d: context %0d was never the longest holder at the hold cap", s, c));

    // The missing cells close the gaps of the contexts still holding
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++) begin
        ars_ref_model m;
        m = models.primary();
        if (m.held_count(s, c) != 0)
          send_rx(s*LINKS + c % LINKS, make_rx_cell(m.ctx_source[s][c], m.ctx_dest[s][c], m.ctx_expect[s][c], 0, 0, 0, 0), 0);
      end
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 800);
  endtask

  // A header that would be the 36th held cell waits in R2, and the longest
  // holder is flushed across its gap. Its own context holds nothing, and
  // the egress port stalls while the flush runs, which must hold neither
  // path up: the header is held once the flush releases its first cell,
  // and its flow leaves in order. Every slice runs the case at once, each
  // with sources of its own.
  task automatic cap_flush_keeps_waiting_context();
    localparam int DEST = 60;
    localparam int IDLE = 200;
    int from;
    int holder [SLICES];
    announce("contexts/cap_flush_keeps_waiting_context");
    for (int s = 0; s < SLICES; s++) ring_write(s + 1, SL_IDLE_TIMEOUT, IDLE);
    wait_cycles(IDLE + 50);
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++)
        if (models.primary().ctx_valid[s][c]) bench_fail($sformatf("slice %0d: context %0d was not freed", s, c));

    // The longest holder holds 15 cells, then two more contexts hold 15
    // and 5, which makes 35
    for (int s = 0; s < SLICES; s++)
      for (int k = 1; k <= 3; k++) begin
        watch_flow(cap_source(s, k), DEST);
        send_rx(s*LINKS + k, make_rx_cell(cap_source(s, k), DEST, 0, 1, 0, 0, 0), 0);
      end
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 300);
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 2; q <= 16; q++)
        send_rx(s*LINKS + q % LINKS, make_rx_cell(cap_source(s, 1), DEST, q, 0, 0, 0, 0), 0);
      for (int q = 2; q <= 16; q++)
        send_rx(s*LINKS + q % LINKS, make_rx_cell(cap_source(s, 2), DEST, q, 0, 0, 0, 0), 30);
      for (int q = 2; q <= 6; q++)
        send_rx(s*LINKS + q % LINKS, make_rx_cell(cap_source(s, 3), DEST, q, 0, 0, 0, 0), 60);
    end
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; models.primary().held_total[s] != HOLD_CAP; w++) begin
        if (w > 300) bench_fail($sformatf("slice %0d holds %0d cells, not %0d", s, models.primary().held_total[s], HOLD_CAP));
        wait_cycles(1);
      end
    for (int s = 0; s < SLICES; s++) holder[s] = models.primary().find_context(s, cap_source(s, 1), DEST);

    // Cell 99 opens the waiting flow's context with e = 100 and leaves;
    // cell 102 then finds the cap
    for (int s = 0; s < SLICES; s++) begin
      watch_flow(cap_source(s, 0), DEST);
      send_rx(s*LINKS + 4, make_rx_cell(cap_source(s, 0), DEST, 99, 0, 0, 0, 0), 0);
    end
    for (int s = 0; s < SLICES; s++) wait_departed(cap_source(s, 0), DEST, 1, 200);
    from = cycle;
    for (int s = 0; s < SLICES; s++) begin
      sink[s].stall_from = from + 1;
      sink[s].stall_to   = from + 2 * IDLE;
      send_rx(s*LINKS + 5, make_rx_cell(cap_source(s, 0), DEST, 102, 0, 0, 0, 0), 0);
    end
    wait_cycles(2 * IDLE + 40);
    for (int s = 0; s < SLICES; s++) begin
      send_rx(s*LINKS + 6, make_rx_cell(cap_source(s, 0), DEST, 100, 0, 0, 0, 0), 0);
      send_rx(s*LINKS + 7, make_rx_cell(cap_source(s, 0), DEST, 101, 0, 0, 0, 0), 10);
      send_rx(s*LINKS + 2, make_rx_cell(cap_source(s, 2), DEST, 1, 0, 0, 0, 0), 20);
      send_rx(s*LINKS + 3, make_rx_cell(cap_source(s, 3), DEST, 1, 0, 0, 0, 0), 20);
    end
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 600);

    for (int s = 0; s < SLICES; s++) begin
      number_list_t holder;
      if (holder[s] < 0 || !models.primary().cap_victim[s][holder[s]])
        bench_fail($sformatf("slice %0d: the longest holder was not the hold cap's candidate", s));
      holder = span(2, 16);
      holder.push_front(0);
      expect_order(cap_source(s, 0), DEST, span(99, 102));
      expect_order(cap_source(s, 1), DEST, holder);
      expect_order(cap_source(s, 2), DEST, span(0, 16));
      expect_order(cap_source(s, 3), DEST, span(0, 6));
    end
    for (int s = 0; s < SLICES; s++) ring_write(s + 1, SL_IDLE_TIMEOUT, 4095);
  endtask

  // Flow k of slice s in the case above: 0 waits, 1 is the longest holder
  function automatic int cap_source(int s, int k);
    return 320 + 4 * s + k;
  endfunction

  task automatic run_contexts();
    max_cycles = 30000;
    power_up();
    announce("contexts/every_position_keys_set");
    context_sweep(0);
    core_reset(20);
    wait_open();
    announce("contexts/every_position_keys_clear");
    context_sweep(1);
    context_expiries();
    cap_victims_in_turn();
    cap_flush_keeps_waiting_context();
    drain(2000);
    for (int s = 1; s <= SLICES; s++) ring_read(s, SL_RX_CELLS);
  endtask

  // --------------------------------------------------------------------------
  // Protocol-model counterexamples, each judged by the specification as it
  // stands: the model predicts every cell's order
  // --------------------------------------------------------------------------

  task automatic announce(string name);
    $display("case %s from cycle %0d", name, cycle);
  endtask

  // The hold start of a context that holds cells, from the model
  task automatic hold_start_of(int src, int dest, output int from);
    int ctx;
    ctx = -1;
    for (int w = 0; w < 300 && ctx < 0; w++) begin
      wait_cycles(1);
      ctx = models.primary().find_context(0, src, dest);
      if (ctx >= 0 && models.primary().held_count(0, ctx) == 0) ctx = -1;
    end
    if (ctx < 0) bench_fail($sformatf("source %0d never held a cell", src));
    from = models.primary().ctx_hold_start[0][ctx];
  endtask

  // P2: eight contexts open in consecutive R2 cycles, and each gets cell 2
  // about one idle timeout later, in the reverse order of links. Whatever
  // the phase of the links, one context's idle timer runs out in the cycle
  // in which its cell 2 is in R1 or R2, and the operation must keep it:
  // the cell is held there and cell 1 then releases both in order.
  task automatic idle_free_meets_hold();
    localparam int IDLE  = 200;
    localparam int FIRST = 415;
    localparam int DEST  = 28;
    int opened;
    int holds_before;
    int ctx;
    announce("reorder/idle_free_meets_hold");
    ring_write(1, SL_IDLE_TIMEOUT, IDLE);
    holds_before = models.primary().idle_holds;
    for (int k = 0; k < LINKS; k++) begin
      watch_flow(FIRST + k, DEST);
      flow_cells(k, FIRST + k, DEST, 0, 0, 0);
    end
    ctx = -1;
    for (int w = 0; w < 300 && ctx < 0; w++) begin
      wait_cycles(1);
      ctx = models.primary().find_context(0, FIRST, DEST);
    end
    if (ctx < 0) bench_fail("the idle case never opened its contexts");
    opened = models.primary().ctx_hold_start[0][ctx];
    for (int k = 0; k < LINKS; k++)
      send_rx(LINKS - 1 - k, make_rx_cell(FIRST + k, DEST, 2, 0, 0, 0, 0), opened + IDLE - 13 - cycle);
    wait_cycles(opened + IDLE + 40 - cycle);
    if (models.primary().idle_holds == holds_before)
      bench_fail("no cell was held in a context in the cycle in which its idle timer ran out");
    for (int k = 0; k < LINKS; k++) flow_cells(k, FIRST + k, DEST, 1, 1, 0);
    wait_quiet(0, 600);
    ring_write(1, SL_IDLE_TIMEOUT, 4095);
  endtask

  // A context is freed in the cycle in which its idle timer reads
  // IDLE_TIMEOUT, unless an operation in R1 or R2 names it then. Six
  // contexts open with cell 99 in consecutive cycles, and cell 101 of each
  // reaches R2 IDLE_TIMEOUT - 1 to IDLE_TIMEOUT + 4 cycles after its
  // opening. The timer, restarted by the opening, reads IDLE_TIMEOUT one
  // cycle later than that offset, so the context still stands for cell 101
  // up to an offset of IDLE_TIMEOUT + 2, where cell 101 is in R1 at the
  // timeout. From IDLE_TIMEOUT + 3 on cell 101 opens a new context and
  // cell 100 then leaves late.
  task automatic idle_free_boundary();
    localparam int IDLE  = 60;
    localparam int FIRST = 423;
    localparam int DEST  = 29;
    localparam int FLOWS = 6;
    engine_counts_t counts;
    ars_ref_model   m;
    int             opened [FLOWS];
    int             offset [FLOWS];
    int             sent;
    int             latency;
    int             freed;
    int             at_boundary;
    announce("reorder/idle_free_boundary");
    read_engine_counts(counts);
    ring_write(1, SL_IDLE_TIMEOUT, IDLE);
    for (int k = 0; k < FLOWS; k++) watch_flow(FIRST + k, DEST);
    sent = cycle;
    for (int k = 0; k < FLOWS; k++) flow_cells(k, FIRST + k, DEST, 99, 99, 0);
    wait_departed(FIRST + FLOWS - 1, DEST, 1, 200);
    m = models.primary();
    for (int k = 0; k < FLOWS; k++) opened[k] = m.ctx_hold_start[0][m.find_context(0, FIRST + k, DEST)];
    latency = opened[0] - sent;
    for (int k = 0; k < FLOWS; k++)
      flow_cells(k, FIRST + k, DEST, 101, 101, opened[k] + IDLE - 1 + k - latency - cycle);
    wait_cycles(opened[FLOWS - 1] + IDLE + 2 * FLOWS + 20 - cycle);

    m           = models.primary();
    freed       = 0;
    at_boundary = 0;
    for (int k = 0; k < FLOWS; k++) begin
      offset[k] = m.ctx_hold_start[0][m.find_context(0, FIRST + k, DEST)] - opened[k];
      if (offset[k] > IDLE + 2) freed++;
      if (offset[k] == IDLE + 2 || offset[k] == IDLE + 3) at_boundary++;
    end
    if (at_boundary != 2)
      bench_fail($sformatf("cells 101 reached R2 %0d %0d %0d %0d %0d %0d cycles after their openings", offset[0],
                           offset[1], offset[2], offset[3], offset[4], offset[5]));
    for (int k = 0; k < FLOWS; k++) flow_cells(k, FIRST + k, DEST, 100, 100, 0);
    wait_quiet(0, 400);
    for (int k = 0; k < FLOWS; k++) begin
      number_list_t want;
      want = span(99, 101);
      if (offset[k] > IDLE + 2) want = '{99, 101, 100};
      expect_order(FIRST + k, DEST, want);
    end
    expect_counts("idle frees at the timeout", counts, 0, 0, freed);
    ring_write(1, SL_IDLE_TIMEOUT, 4095);
  endtask

  task automatic run_protocol();
    int hold_from;
    max_cycles = 30000;
    power_up();
    ring_write(1, SL_HOLD_TIMEOUT, 150);
    tx_on = 1;
    for (int i = 0; i < PORTS; i++) tx_rate[i] = 300;
    start_receive(0, 8, 500, 3, 1);

    // P1: two headers of a new source in consecutive cycles take one context
    announce("reorder/back_to_back_new_source");
    flow_cells(0, 400, 21, 0, 0, 0);
    flow_cells(1, 400, 21, 1, 1, 0);
    wait_quiet(0, 400);
    flow_cells(2, 400, 21, 3, 3, 0);
    flow_cells(2, 400, 21, 2, 2, 0);
    wait_quiet(0, 400);

    // M5: cell 1 overtakes the first cell 0, which sets e back to 1
    announce("reorder/first_cell_overtaken");
    flow_cells(0, 401, 22, 1, 1, 0);
    flow_cells(1, 401, 22, 0, 0, 30);
    flow_cells(0, 401, 22, 2, 2, 60);
    flow_cells(3, 402, 22, 0, 0, 90);
    wait_cycles(400);
    wait_quiet(0, 600);

    // M4: a cell passed by an expiry arrives after it, then the next one
    announce("reorder/late_cell_after_expiry");
    flow_cells(0, 403, 23, 0, 1, 0);
    wait_quiet(0, 400);
    flow_cells(0, 403, 23, 3, 4, 0);
    wait_cycles(250);
    wait_quiet(0, 600);
    flow_cells(0, 403, 23, 2, 2, 0);
    flow_cells(0, 403, 23, 5, 5, 20);
    flow_cells(1, 404, 23, 0, 0, 40);
    wait_cycles(400);
    wait_quiet(0, 600);

    // M7: a new sequence starts while the old context stands, and its cell
    // 1 overtakes its cell 0
    announce("reorder/new_sequence_stale_context");
    flow_cells(0, 409, 26, 0, 0, 0);
    wait_quiet(0, 400);
    flow_cells(0, 409, 26, 1, 1, 0);
    flow_cells(1, 409, 26, 0, 0, 20);
    flow_cells(0, 409, 26, 2, 2, 40);
    flow_cells(2, 410, 26, 0, 0, 60);
    wait_cycles(400);
    wait_quiet(0, 600);

    // M6: the idle timer frees a context while a cell of its source is on
    // a slow link
    announce("reorder/idle_free_cell_in_flight");
    ring_write(1, SL_IDLE_TIMEOUT, 20);
    flow_cells(0, 408, 25, 0, 1, 0);
    flow_cells(1, 408, 25, 2, 2, 80);
    flow_cells(0, 408, 25, 3, 3, 50);
    flow_cells(0, 408, 25, 4, 4, 120);
    wait_cycles(300);
    wait_quiet(0, 600);

    // M3: the gap closes while the expiry waits behind it in the queue. Cell
    // 1's header enters the queue about two edges ahead of the expiry, so
    // the expiry finds the run that cell 1 requested still going, or its
    // timer restarted, and does nothing. The queued expiry keeps the short
    // idle timeout from freeing the context meanwhile.
    announce("reorder/expiry_after_gap_closed");
    ring_write(1, SL_IDLE_TIMEOUT, 4);
    wait_cycles(20);
    begin
      int quiet_before;
      quiet_before = models.primary().empty_expiries + models.primary().expiries_releasing;
      flow_cells(3, 405, 24, 0, 0, 0);
      flow_cells(4, 405, 24, 2, 6, 0);
      hold_start_of(405, 24, hold_from);
      flow_cells(0, 411, 24, 100, 104, 0);
      flow_cells(1, 412, 24, 100, 104, 0);
      flow_cells(2, 413, 24, 100, 104, 0);
      flow_cells(5, 407, 24, 100, 104, 0);
      send_rx(6, make_rx_cell(405, 24, 1, 0, 0, 0, 0), hold_from + 150 - 11 - cycle);
      flow_cells(7, 406, 24, 0, 0, 0);
      flow_cells(7, 406, 24, 2, 2, 0);
      wait_cycles(hold_from + 240 - cycle);
      flow_cells(7, 406, 24, 1, 1, 0);
      wait_cycles(300);
      wait_quiet(0, 800);
      if (models.primary().empty_expiries + models.primary().expiries_releasing == quiet_before)
        bench_fail("the expiry case never reached a context after its gap closed");
    end
    ring_write(1, SL_IDLE_TIMEOUT, 4095);

    idle_free_meets_hold();
    idle_free_boundary();

    // P3 of the earlier engine: cell 1 closes the gap before cells 2 and 3
    // and its header enters the queue one edge ahead of the expiry. The
    // run that cell 1 requests holds the expiry off, or the expiry finds
    // the context releasing and does nothing, and cell 5 waits for cell 4.
    announce("reorder/expiry_during_release");
    begin
      int met_before;
      met_before = models.primary().expiries_releasing + models.primary().expiries_held_off[0];
      flow_cells(0, 414, 27, 0, 0, 0);
      wait_quiet(0, 400);
      flow_cells(1, 414, 27, 2, 3, 0);
      flow_cells(1, 414, 27, 5, 5, 0);
      hold_start_of(414, 27, hold_from);
      send_rx(2, make_rx_cell(414, 27, 1, 0, 0, 0, 0), hold_from + 150 - 10 - cycle);
      wait_cycles(hold_from + 200 - cycle);
      if (models.primary().expiries_releasing + models.primary().expiries_held_off[0] == met_before)
        bench_fail("the expiry never met the release of its own context");
      flow_cells(3, 414, 27, 4, 4, 0);
      wait_quiet(0, 600);
    end

    drain(3000);
    ring_read(1, SL_LATE_CELLS);
    check_reorder_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // Overtaking: gaps, skew, credits and queued expiries on slice 0, each
  // checked by the model and by the order in which its flows leave
  // --------------------------------------------------------------------------

  localparam int GAP_DEST = 40;

  // A counter of slice 0, read through the ring and checked against the
  // model on the way
  task automatic read_counter(int addr, output logic [31:0] value);
    ring_access(1, 0, addr, 0, value);
  endtask

  task automatic wait_departed(int src, int dest, int count, int limit);
    for (int w = 0; departed[flow_key(src, dest)].size() < count; w++) begin
      if (w > limit) bench_fail($sformatf("source %0d never sent %0d cells out", src, count));
      wait_cycles(1);
    end
  endtask

  // Slice 0 holds count cells and has no header arriving or queued
  task automatic wait_held(int count, string what);
    ars_ref_model m;
    m = models.primary();
    for (int w = 0; m.held_total[0] != count || m.receiving(0) || m.header_wait[0].size() != 0 ||
                    m.header_queue[0].size() != 0 || m.r0_valid[0] || m.r1_valid[0] || m.r2_valid[0]; w++) begin
      if (w > 600) bench_fail($sformatf("only %0d of %0d %s", m.held_total[0], count, what));
      wait_cycles(1);
      m = models.primary();
    end
  endtask

  // Every context holds one cell behind a gap. A 33rd source then finds
  // none free, so its cell leaves at once, first flag or not, and takes no
  // context; the gaps close after it.
  task automatic contexts_exhausted();
    ars_ref_model m;
    announce("overtaking/contexts_exhausted");
    for (int f = 0; f < CONTEXTS + 2; f++) watch_flow(f, GAP_DEST);
    for (int f = 0; f < CONTEXTS; f++) flow_cells(f % LINKS, f, GAP_DEST, 0, 0, 0);
    wait_quiet(0, 600);
    for (int f = 0; f < CONTEXTS; f++) flow_cells(f % LINKS, f, GAP_DEST, 2, 2, 0);
    wait_held(CONTEXTS, "gaps held");
    flow_cells(0, CONTEXTS, GAP_DEST, 0, 0, 0);
    flow_cells(1, CONTEXTS + 1, GAP_DEST, 5, 5, 0);
    wait_departed(CONTEXTS, GAP_DEST, 1, 200);
    wait_departed(CONTEXTS + 1, GAP_DEST, 1, 200);
    m = models.primary();
    if (m.find_context(0, CONTEXTS, GAP_DEST) >= 0 || m.find_context(0, CONTEXTS + 1, GAP_DEST) >= 0)
      bench_fail("a source took a context while every context held a cell");
    for (int f = 0; f < CONTEXTS; f++) flow_cells(f % LINKS, f, GAP_DEST, 1, 1, 0);
    wait_quiet(0, 800);
    for (int f = 0; f < CONTEXTS; f++) expect_order(f, GAP_DEST, span(0, 2));
    expect_order(CONTEXTS, GAP_DEST, '{0});
    expect_order(CONTEXTS + 1, GAP_DEST, '{5});
  endtask

  // Idle contexts are freed by a short idle timeout before the next case
  task automatic free_contexts();
    ring_write(1, SL_IDLE_TIMEOUT, 32);
    wait_cycles(100);
    ring_write(1, SL_IDLE_TIMEOUT, 4095);
    for (int c = 0; c < CONTEXTS; c++)
      if (models.primary().ctx_valid[0][c]) bench_fail($sformatf("context %0d was not freed", c));
  endtask

  // One source at full rate over eight links. Cell 16 waits 24 cycles on
  // link 0 while links 1 to 7 deliver cells 17 to 37, so 21 cells are held
  // at offsets up to 21. Every one is held under the cap, and cell 16
  // releases them in a run: all leave in order, none late, no flush.
  task automatic skew_past_window();
    localparam int SOURCE = 50;
    localparam int DEST   = GAP_DEST + 1;
    logic [31:0]  late_before;
    logic [31:0]  late_after;
    logic [31:0]  flush_before;
    logic [31:0]  flush_after;
    announce("overtaking/skew_past_window");
    watch_flow(SOURCE, DEST);
    read_counter(SL_LATE_CELLS, late_before);
    read_counter(SL_FLUSHES, flush_before);
    flow_cells(0, SOURCE, DEST, 0, 0, 0);
    wait_quiet(0, 400);
    for (int q = 1; q < 16; q++) send_rx(q % LINKS, make_rx_cell(SOURCE, DEST, q, 0, 0, 0, 0), q - 1);
    send_rx(0, make_rx_cell(SOURCE, DEST, 16, 0, 0, 0, 0), 15 + 24);
    for (int j = 1; j <= 21; j++)
      send_rx(1 + (j - 1) % 7, make_rx_cell(SOURCE, DEST, 16 + j, 0, 0, 0, 0), 15 + j);
    wait_quiet(0, 600);
    read_counter(SL_LATE_CELLS, late_after);
    read_counter(SL_FLUSHES, flush_after);
    expect_order(SOURCE, DEST, span(0, 37));
    if (late_after != late_before || flush_after != flush_before)
      bench_fail($sformatf("a skew of 24 cycles counted %0d late cells and %0d flushes",
                           late_after - late_before, flush_after - flush_before));
  endtask

  // Links 2 to 7 idle at their credit cap. Link 0 carries X11 to X18 and
  // then Y10, link 1 carries Y11 to Y18 and then X10, so each link's last
  // cell closes the gap of the cells held from the other link.
  task automatic idle_links_crossed_gaps();
    localparam int X    = 60;
    localparam int Y    = 61;
    localparam int DEST = GAP_DEST + 2;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    announce("overtaking/idle_links_crossed_gaps");
    watch_flow(X, DEST);
    watch_flow(Y, DEST);
    flow_cells(0, X, DEST, 0, 9, 0);
    flow_cells(1, Y, DEST, 0, 9, 0);
    wait_quiet(0, 400);
    read_counter(SL_TIMEOUTS, timeouts_before);
    flow_cells(0, X, DEST, 11, 18, 0);
    flow_cells(0, Y, DEST, 10, 10, 0);
    flow_cells(1, Y, DEST, 11, 18, 0);
    flow_cells(1, X, DEST, 10, 10, 0);
    wait_quiet(0, 600);
    read_counter(SL_TIMEOUTS, timeouts_after);
    expect_order(X, DEST, span(0, 18));
    expect_order(Y, DEST, span(0, 18));
    if (timeouts_after != timeouts_before) bench_fail("a hold timeout released the crossed gaps");
  endtask

  // A context expects X10 and holds X11, and dev_out0 stalls before its
  // hold timeout. The timer stands still while the egress read waits, and
  // the operation path goes on: X10 releases X10 and X11 during the stall,
  // X13 is held behind a new gap, no expiry is queued, and X12 closes the
  // gap after the stall.
  task automatic expiry_behind_closed_gap();
    localparam int X    = 70;
    localparam int DEST = GAP_DEST + 3;
    localparam int HOLD = 100;
    ars_ref_model m;
    int          hold_from;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    announce("overtaking/expiry_behind_closed_gap");
    ring_write(1, SL_HOLD_TIMEOUT, HOLD);
    watch_flow(X, DEST);
    flow_cells(2, X, DEST, 0, 9, 0);
    wait_quiet(0, 400);
    read_counter(SL_TIMEOUTS, timeouts_before);
    flow_cells(2, X, DEST, 11, 11, 0);
    hold_start_of(X, DEST, hold_from);

    // Ten new sources take the egress credits while dev_out0 stalls
    sink[0].stall_from = hold_from + 20;
    sink[0].stall_to   = hold_from + 180;
    wait_cycles(hold_from + 20 - cycle);
    for (int f = 0; f < 10; f++) flow_cells(3 + f % 5, X + 1 + f, DEST, 0, 0, 0);
    wait_cycles(hold_from + 50 - cycle);
    flow_cells(0, X, DEST, 10, 10, 0);
    flow_cells(1, X, DEST, 13, 13, 0);
    wait_cycles(hold_from + HOLD + 4 - cycle);

    m = models.primary();
    if (m.held_count(0, m.find_context(0, X, DEST)) != 1 || m.ctx_expect[0][m.find_context(0, X, DEST)] != 12)
      bench_fail("X10 did not release X11 during the stall");
    foreach (m.header_queue[0][j])
      if (m.header_queue[0][j].expiry) bench_fail("an expiry was queued while the egress read waited");

    wait_cycles(hold_from + 200 - cycle);
    flow_cells(3, X, DEST, 12, 12, 0);
    wait_quiet(0, 600);
    read_counter(SL_TIMEOUTS, timeouts_after);
    expect_order(X, DEST, span(0, 13));
    if (timeouts_after != timeouts_before)
      bench_fail($sformatf("%0d expiries flushed cells across the stall", timeouts_after - timeouts_before));
    ring_write(1, SL_HOLD_TIMEOUT, 1024);
  endtask

  // A source with no context starts a new sequence and its cell 1 overtakes
  // its cell 0 on another link: cell 1 waits in a context that expects 0.
  // Then two new sequences cross on links 0 and 1, each cell 0 behind the
  // other source's cells 1 to 8.
  task automatic new_sequence_overtaken();
    localparam int DEST = GAP_DEST + 4;
    announce("overtaking/new_sequence_cell_one_first");
    watch_flow(85, DEST);
    flow_cells(0, 85, DEST, 1, 1, 0);
    flow_cells(1, 85, DEST, 0, 0, 30);
    flow_cells(0, 85, DEST, 2, 2, 60);
    wait_cycles(120);
    wait_quiet(0, 400);
    expect_order(85, DEST, span(0, 2));

    announce("overtaking/new_sequences_crossed");
    watch_flow(86, DEST);
    watch_flow(87, DEST);
    flow_cells(0, 86, DEST, 1, 8, 0);
    flow_cells(0, 87, DEST, 0, 0, 0);
    flow_cells(1, 87, DEST, 1, 8, 0);
    flow_cells(1, 86, DEST, 0, 0, 0);
    wait_quiet(0, 600);
    expect_order(86, DEST, span(0, 8));
    expect_order(87, DEST, span(0, 8));
  endtask

  // Every context stands free for longer than the hold timeout and is then
  // opened by a cell 1 that overtook its cell 0. The hold timer counts from
  // that hold, so cell 0 arrives well inside the timeout and no expiry may
  // release cell 1 ahead of it.
  task automatic contexts_opened_after_idle();
    localparam int FIRST_SOURCE = 100;
    localparam int DEST         = GAP_DEST + 5;
    localparam int HOLD         = 200;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    announce("overtaking/contexts_opened_after_idle");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, HOLD);
    read_counter(SL_TIMEOUTS, timeouts_before);
    wait_cycles(HOLD);

    for (int f = 0; f < CONTEXTS; f++) begin
      watch_flow(FIRST_SOURCE + f, DEST);
      flow_cells(f % LINKS, FIRST_SOURCE + f, DEST, 1, 1, 0);
    end
    wait_held(CONTEXTS, "contexts opened by cell 1");
    for (int f = 0; f < CONTEXTS; f++) flow_cells(f % LINKS, FIRST_SOURCE + f, DEST, 0, 0, 0);
    wait_quiet(0, 800);

    read_counter(SL_TIMEOUTS, timeouts_after);
    for (int f = 0; f < CONTEXTS; f++) expect_order(FIRST_SOURCE + f, DEST, span(0, 1));
    if (timeouts_after != timeouts_before)
      bench_fail($sformatf("%0d hold timeouts while cell 0 was on its way", timeouts_after - timeouts_before));
    ring_write(1, SL_HOLD_TIMEOUT, 1024);
  endtask

  // Finding 23: source A expects 1000 and source B 3000 when each loses
  // that cell to an idle beat inside it, with ten later cells held. The
  // expiry flushes each context, leaving e at 1011 and at 3011, and the
  // idle timeout frees it. After the longer gap of the order conditions
  // each starts a new sequence whose cell 1 overtakes cell 0, and every
  // cell leaves in order, none late.
  task automatic restart_after_lost_cell();
    localparam int A    = 150;
    localparam int B    = 151;
    localparam int DEST = GAP_DEST + 6;
    localparam int HOLD = 100;
    localparam int IDLE = 300;
    localparam int GAP  = HOLD + IDLE + 100 + 1900;
    engine_counts_t counts;
    number_list_t   want_a;
    number_list_t   want_b;
    announce("overtaking/restart_after_lost_cell");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, HOLD);
    ring_write(1, SL_IDLE_TIMEOUT, IDLE);
    watch_flow(A, DEST);
    watch_flow(B, DEST);

    // Counts are read before the first cells, because the three ring
    // reads take longer than IDLE and would free the contexts mid-sequence
    read_engine_counts(counts);
    flow_cells(0, A, DEST, 999, 999, 0);
    flow_cells(1, B, DEST, 2999, 2999, 0);
    wait_quiet(0, 400);
    partner[3].gap_next = 1;
    partner[2].gap_next = 1;
    flow_cells(3, A, DEST, 1000, 1000, 0);
    flow_cells(2, B, DEST, 3000, 3000, 0);
    for (int q = 1; q <= 10; q++) begin
      flow_cells(4 + q % 4, A, DEST, 1000 + q, 1000 + q, 4);
      flow_cells(4 + q % 4, B, DEST, 3000 + q, 3000 + q, 4);
    end
    wait_quiet(0, 800);
    wait_cycles(GAP);
    if (models.primary().find_context(0, A, DEST) >= 0 || models.primary().find_context(0, B, DEST) >= 0)
      bench_fail("a context that lost a cell was not freed within the gap");
    flow_cells(0, A, DEST, 1, 1, 0);
    flow_cells(1, A, DEST, 0, 0, 10);
    flow_cells(6, B, DEST, 1, 1, 0);
    flow_cells(7, B, DEST, 0, 0, 10);
    for (int q = 2; q <= 5; q++) begin
      flow_cells(q, A, DEST, q, q, 20);
      flow_cells(q, B, DEST, q, q, 30);
    end
    wait_quiet(0, 600);
    want_a = span(1001, 1010);
    want_a.push_front(999);
    want_b = span(3001, 3010);
    want_b.push_front(2999);
    for (int q = 0; q <= 5; q++) begin
      want_a.push_back(q);
      want_b.push_back(q);
    end
    expect_order(A, DEST, want_a);
    expect_order(B, DEST, want_b);
    expect_counts("a new sequence after a lost cell", counts, 0, 2, 0);
  endtask

  // Finding 24: R pauses for less than IDLE_TIMEOUT less the flight time
  // and goes on in mid-sequence with cell 11 ahead of cell 10, so its
  // context still stands and keeps the order. S and T pause past the idle
  // timeout and lose their contexts. S goes on with 41 ahead of 40: 41
  // opens a context at 42 and 40 is late. T goes on with 11 ahead of 10:
  // 11 opens a context that expects 0, and its expiry flushes 10 to 17 in
  // order one hold timeout later.
  task automatic resume_after_gap();
    localparam int R    = 152;
    localparam int S    = 153;
    localparam int T    = 154;
    localparam int DEST = GAP_DEST + 7;
    localparam int HOLD = 100;
    localparam int IDLE = 300;
    engine_counts_t counts;
    number_list_t   want_s;
    announce("overtaking/resume_after_gap");
    free_contexts();
    ring_write(1, SL_HOLD_TIMEOUT, HOLD);
    ring_write(1, SL_IDLE_TIMEOUT, IDLE);
    watch_flow(R, DEST);
    watch_flow(S, DEST);
    watch_flow(T, DEST);
    read_engine_counts(counts);
    flow_cells(0, R, DEST, 0, 9, 0);
    flow_cells(4, S, DEST, 0, 9, 0);
    flow_cells(5, T, DEST, 0, 9, 0);
    wait_quiet(0, 400);
    wait_cycles(IDLE - 100);
    flow_cells(1, R, DEST, 11, 11, 0);
    flow_cells(2, R, DEST, 10, 10, 10);
    flow_cells(3, R, DEST, 12, 17, 20);
    wait_cycles(150);
    if (models.primary().find_context(0, S, DEST) >= 0 || models.primary().find_context(0, T, DEST) >= 0)
      bench_fail("an idle context was not freed after its idle timeout");
    flow_cells(5, S, DEST, 41, 41, 0);
    flow_cells(6, S, DEST, 40, 40, 10);
    flow_cells(7, S, DEST, 42, 47, 20);
    flow_cells(1, T, DEST, 11, 11, 0);
    flow_cells(2, T, DEST, 10, 10, 10);
    flow_cells(3, T, DEST, 12, 17, 20);
    wait_cycles(HOLD + 100);
    wait_quiet(0, 600);
    want_s = span(0, 9);
    want_s.push_back(41);
    want_s.push_back(40);
    for (int q = 42; q <= 47; q++) want_s.push_back(q);
    expect_order(R, DEST, span(0, 17));
    expect_order(S, DEST, want_s);
    expect_order(T, DEST, span(0, 17));
    expect_counts("sources that pause", counts, 0, 1, 1);
    ring_write(1, SL_HOLD_TIMEOUT, 1024);
    ring_write(1, SL_IDLE_TIMEOUT, 4095);
  endtask

  // A hold timer stops at 4095. Source f of slice s takes context f, and
  // every context holds one cell while dev_out<s> stalls, so every timer
  // stands at 0 until the stall ends and then all count together. With
  // HOLD_TIMEOUT at 4095 they reach it in one cycle and queue their
  // expiries lowest first, one a cycle, so context c waits c cycles on a
  // timer stopped at 4095. A timer that went on past 4095 would wrap to 0
  // and expire 4096 cycles late. Context 0 queues its expiry in the cycle
  // its timer reaches 4095, so its stop is never seen. Every flush passes
  // cell 1, which then leaves late.
  task automatic timer_stops_at_limit(int s);
    localparam int DEST = GAP_DEST + 8;
    int             first_source;
    engine_counts_t counts;
    ars_ref_model   m;
    int             stall_end;
    int             requested [CONTEXTS];
    announce($sformatf("overtaking/hold_timer_stops_at_4095 on slice %0d", s));
    first_source = 200 + 64 * s;
    counts       = model_engine_counts(s);

    // First cells in context order, eight to a round in link order, once
    // every link of the slice holds its credits. The hold timeout is
    // written meanwhile, while the cases of slice 0 leave the ring free.
    for (int w = 0; ; w++) begin
      int short_links;
      short_links = 0;
      for (int L = 0; L < LINKS; L++) short_links += (partner[s*LINKS + L].credits < CREDIT_CAP);
      if (short_links == 0) break;
      if (w > 200) bench_fail($sformatf("slice %0d: %0d links never held their credits", s, short_links));
      wait_cycles(1);
    end
    for (int f = 0; f < CONTEXTS; f++) begin
      watch_flow(first_source + f, DEST);
      send_rx(s*LINKS + f % LINKS, make_rx_cell(first_source + f, DEST, 0, 1, 0, 0, 0), 12 * (f / LINKS));
    end
    ring_write(s + 1, SL_HOLD_TIMEOUT, 4095);
    wait_quiet(s, 600);
    for (int f = 0; f < CONTEXTS; f++)
      if (models.primary().find_context(s, first_source + f, DEST) != f)
        bench_fail($sformatf("slice %0d: source %0d took context %0d, not %0d", s, first_source + f,
                             models.primary().find_context(s, first_source + f, DEST), f));

    // Ten more sources take the egress credits while dev_out<s> stalls.
    // They find no free context, so their cells leave at once.
    sink[s].stall_from = cycle + 1;
    sink[s].stall_to   = cycle + 1000;
    for (int f = 0; f < 10; f++)
      send_rx(s*LINKS + f % LINKS, make_rx_cell(first_source + CONTEXTS + f, DEST, 0, 1, 0, 0, 0), 0);
    for (int w = 0; !models.primary().egress_wait[s]; w++) begin
      if (w > 300) bench_fail($sformatf("slice %0d: the egress read never waited for a credit", s));
      wait_cycles(1);
    end
    for (int f = 0; f < CONTEXTS; f++)
      send_rx(s*LINKS + f % LINKS, make_rx_cell(first_source + f, DEST, 2, 0, 0, 0, 0), 0);
    for (int w = 0; ; w++) begin
      int holding;
      m       = models.primary();
      holding = 0;
      for (int c = 0; c < CONTEXTS; c++) holding += (m.held_count(s, c) == 1);
      if (holding == CONTEXTS) break;
      if (w > 300) bench_fail($sformatf("slice %0d: only %0d contexts held their cells during the stall", s, holding));
      wait_cycles(1);
    end
    if (!m.egress_wait[s]) bench_fail($sformatf("slice %0d: the stall ended before every context held its cell", s));
    sink[s].stall_to = cycle + 2;
    stall_end        = cycle;
    wait_cycles(40);
    m = models.primary();
    for (int c = 1; c < CONTEXTS; c++)
      if (m.ctx_timer[s][c] != m.ctx_timer[s][0])
        bench_fail($sformatf("slice %0d: the timer of context %0d did not start the stall's end with context 0", s, c));

    // Flushes in context order, one a cycle
    wait_cycles(4000);
    for (int f = 0; f < CONTEXTS; f++) wait_departed(first_source + f, DEST, 2, 300);
    m = models.primary();
    for (int c = 0; c < CONTEXTS; c++) requested[c] = -1;
    foreach (m.releases[s][j])
      if (m.releases[s][j].flush && m.releases[s][j].requested > stall_end)
        requested[m.releases[s][j].ctx_index] = m.releases[s][j].requested;
    for (int c = 1; c < CONTEXTS; c++)
      if (requested[c] < 0 || requested[c] - requested[0] != c)
        bench_fail($sformatf("slice %0d: context %0d requested its flush in cycle %0d, context 0 in %0d", s, c,
                             requested[c], requested[0]));

    for (int f = 0; f < CONTEXTS; f++)
      send_rx(s*LINKS + f % LINKS, make_rx_cell(first_source + f, DEST, 1, 0, 0, 0, 0), 0);
    wait_quiet(s, 600);
    for (int f = 0; f < CONTEXTS; f++) expect_order(first_source + f, DEST, '{0, 2, 1});
    expect_counts($sformatf("slice %0d with every hold timer at 4095", s), counts, 0, CONTEXTS, CONTEXTS, s);
    ring_write(s + 1, SL_HOLD_TIMEOUT, 1024);
  endtask

  task automatic run_overtaking();
    max_cycles = 25000;
    power_up();

    // The timers of slices 1 to 3 run to their limit beside the cases of
    // slice 0. Slice 0's own turn comes last, because those cases set its
    // timeouts and fill its contexts.
    fork
      timer_stops_at_limit(1);
      timer_stops_at_limit(2);
      timer_stops_at_limit(3);
      begin
        contexts_exhausted();
        free_contexts();
        skew_past_window();
        idle_links_crossed_gaps();
        expiry_behind_closed_gap();
        new_sequence_overtaken();
        contexts_opened_after_idle();
        restart_after_lost_cell();
        resume_after_gap();
      end
    join
    free_contexts();
    timer_stops_at_limit(0);
    drain(2000);
    ring_read(1, SL_LATE_CELLS);
    check_reorder_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // Aging: destinations 0 to 127 only for 20 epochs, then stale and
  // unreachable-looking entries read back through link choices
  // --------------------------------------------------------------------------

  localparam int STALE_DEST = 300;
  localparam int HIGH_DEST  = 460;

  // A cell on link L of slice s that carries one load report. Each is a
  // sequence of its own, so it leaves at once whether or not its key finds
  // a context. A flow that paused for about IDLE_TIMEOUT would find its
  // context freed or not according to cycles by which the model's engine
  // may lead the design's.
  function automatic void send_report(int s, int L, int dest, int load);
    int q;
    q = flow_seq[s][40 + L];
    flow_seq[s][40 + L] = (q + 1) % 512;
    send_rx(s*LINKS + L, make_rx_cell(500 + L, q, 0, 1, 1, dest, load), 0);
  endfunction

  task automatic report_burst(int s, int dest, logic [7:0] loads_of_15);
    for (int L = 0; L < LINKS; L++) send_report(s, L, dest, loads_of_15[L] ? 15 : 0);
  endtask

  // Phase 3, on every slice. L1: a report lands after a boundary and before
  // the sweep reaches its row. L2: lookups keep macro 0 busy until its sweep
  // runs past the next boundary, a report lands ahead of it, and the owed
  // sweep starts behind it and visits the row again. Link 0 of each row has
  // load 4 and link 1, reported after the visits, load 5, so two boundaries
  // later an age one or two ahead turns link 0's lead into a tie.
  localparam int L1_DEST   = 383;
  localparam int L2_DEST   = 127;
  localparam int NEAR_DEST = 470;

  task automatic wait_slice_epoch(int count);
    while (models.primary().slice_epoch_count[0] != count) @(posedge clk_core);
  endtask

  task automatic probe_cells(int dest);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < PORTS; i++) source[i].queue.push_back(make_tx_cell(dest));
      wait_cycles(24);
    end
  endtask

  task automatic aging_directed();
    ars_ref_model m;
    stop_traffic();
    tx_special_rate = 0;
    wait_cycles(300);

    // Links 2 to 7 of both rows read 15
    for (int s = 0; s < SLICES; s++)
      for (int L = 2; L < LINKS; L++) begin
        send_report(s, L, L1_DEST, 15);
        send_report(s, L, L2_DEST, 15);
      end

    announce("aging/report_before_visit");
    announce("aging/late_sweep");
    wait_slice_epoch(5);
    for (int s = 0; s < SLICES; s++) send_report(s, 0, L1_DEST, 4);
    tx_on      = 1;
    tx_dest_lo = 0;
    tx_dest_hi = 127;
    wait_slice_epoch(600);
    for (int s = 0; s < SLICES; s++) send_report(s, 1, L1_DEST, 5);
    send_report(3, 0, SHORT_DEST, 4);

    // The sweep of macro 0 is still on its way when the next epoch starts
    wait_slice_epoch(5);
    m = models.primary();
    for (int s = 0; s < SLICES; s++) begin
      if (!m.load_ager[s][0].active || m.load_ager[s][0].row > 100)
        bench_fail($sformatf("slice %0d: the sweep of macro 0 was not held past the boundary", s));
      send_report(s, 0, L2_DEST, 4);
    end
    tx_dest_lo = 128;
    tx_dest_hi = 255;
    wait_slice_epoch(700);
    tx_on = 0;
    m = models.primary();
    for (int s = 0; s < SLICES; s++) begin
      if (m.ahead_seen[s][L1_DEST >> 7][L1_DEST & 127][0] != 1)
        bench_fail($sformatf("slice %0d: the report before the sweep's visit is not one age ahead", s));
      if (m.ahead_seen[s][L2_DEST >> 7][L2_DEST & 127][0] != 2)
        bench_fail($sformatf("slice %0d: the report between the late sweep and the owed one is not two ages ahead", s));
      send_report(s, 1, L2_DEST, 5);
    end

    // Loads next to 15: the link with load 11 wins, and 15 stays above 14
    announce("aging/loads_near_unreachable");
    for (int s = 0; s < SLICES; s++)
      foreach (NEAR_LOADS[L]) send_report(s, L, NEAR_DEST, NEAR_LOADS[L]);
    wait_cycles(40);
    probe_cells(NEAR_DEST);

    // Two boundaries after the reports, once the sweeps have passed row 127
    wait_slice_epoch(400);
    probe_cells(L1_DEST);
    probe_cells(L2_DEST);
    wait_cycles(100);
    epoch_shortened();
  endtask

  // Slice 3's epoch is lengthened to 4096 early in an epoch, and set back to
  // 1024 once its count has passed 2000, so a boundary falls where the write
  // lands. Row 5 of macro 3 then ages: link 0, reported three boundaries
  // before with load 4, reaches age 3 and ties with the fresh load 5 of the
  // other links. Cells from port 3, whose ties go to slice 3, watch for the
  // change: before it every cell takes link 0, after it the rotation's next
  // link, which also tells the model's candidates for the landing apart.
  localparam int SHORT_DEST = 389;

  task automatic epoch_shortened();
    announce("aging/epoch_shortened");
    ring_write(4, SL_EPOCH_LENGTH, 4096);
    for (int L = 1; L < LINKS; L++) send_report(3, L, SHORT_DEST, 5);
    while (models.primary().slice_epoch_count[3] < 2000) @(posedge clk_core);
    fork
      ring_write(4, SL_EPOCH_LENGTH, 1024);
      for (int k = 0; k < 40; k++) begin
        source[3].queue.push_back(make_tx_cell(SHORT_DEST));
        wait_cycles(8);
      end
    join
    if (models.primary().slice_epoch_count[3] > 1000)
      bench_fail("the shortened epoch of slice 3 did not end where the write landed");
    $display("case aging/epoch_shortened: %0d model candidates left", models.cands.size());
  endtask

  localparam int NEAR_LOADS [8] = '{15, 14, 11, 12, 15, 15, 15, 15};

  // Slice 0 reports 15 on every link for one destination and the other
  // slices 10. With no lookups to hold its refresh reader back, and no cell
  // for the destination in S2, only slice 0's refresh report brings the 15
  // to the top, so the destination is taken a little ahead of that reader.
  // The probe's cells, each once the one before has left its slice, must
  // then rank slice 0 last, since any other slice reads at most 14.
  task automatic closed_through_refresh();
    int dest;
    int slice0_cells;
    announce("aging/closed_destination_by_refresh");
    dest = (models.primary().refresh_dest[0] + 16) % 512;
    while (dest < 128 || dest inside {STALE_DEST, HIGH_DEST, L1_DEST, NEAR_DEST, SHORT_DEST}) dest = (dest + 1) % 512;
    report_burst(0, dest, 8'hff);
    for (int s = 1; s < SLICES; s++)
      for (int L = 0; L < LINKS; L++) send_report(s, L, dest, 10);
    for (int w = 0; models.primary().refresh_dest[0] != (dest + 1) % 512; w++) begin
      if (w > 4200) bench_fail($sformatf("slice 0's refresh reader never reached destination %0d", dest));
      wait_cycles(1);
    end
    wait_cycles(20);

    slice0_cells = 0;
    for (int L = 0; L < LINKS; L++) slice0_cells -= link_cells[L];
    for (int i = 0; i < PORTS; i++) begin
      source[i].queue.push_back(make_tx_cell(dest));
      wait_cycles(40);
    end
    wait_cycles(20);
    for (int L = 0; L < LINKS; L++) slice0_cells += link_cells[L];
    if (slice0_cells != 0)
      bench_fail($sformatf("a cell for destination %0d, which slice 0 reports closed, took slice 0", dest));
  endtask

  task automatic run_aging();
    int epoch_start;
    max_cycles = 45000;
    power_up();
    epoch_start = cycle;

    tx_on          = 1;
    tx_dest_lo     = 0;
    tx_dest_hi     = 127;
    rx_report_rate = 700;
    rx_report_lo   = 0;
    rx_report_hi   = 127;
    start_receive(1, 24, 800, 0, 0);

    // The stale destination is reported on two links per epoch for four
    // epochs, then never again; the other gets 15 on even links in epoch 6
    for (int e = 0; e < 20; e++) begin
      wait_cycles(epoch_start + e * MIN_EPOCH + 200 - cycle);
      if (e < 4) begin
        for (int s = 0; s < SLICES; s++)
          for (int j = 0; j < 2; j++) send_report(s, 2*e + j, STALE_DEST, 3*e + j);
      end
      if (e == 6)
        for (int s = 0; s < SLICES; s++) report_burst(s, HIGH_DEST, 8'h55);
    end

    // Phase 2: both read back, with the ager and report race aimed at the
    // rows that slice 1's ager is about to take
    wait_cycles(epoch_start + 20 * MIN_EPOCH - cycle);
    tx_dest_hi      = 255;
    tx_special      = '{STALE_DEST, HIGH_DEST};
    tx_special_rate = 60;
    for (int e = 20; e < 23; e++) begin
      for (int b = 0; b < 6; b++) begin
        ars_ref_model m;
        int           row;
        m = models.primary();
        wait_cycles(120);
        row = m.load_ager[1][1].row;
        report_burst(1, 128 + (row + 6) % 128, 8'h7f);
      end
      wait_cycles(epoch_start + (e + 1) * MIN_EPOCH - cycle);
    end
    aging_directed();
    closed_through_refresh();
    drain(4000);
    check_counters();
    if (models.primary().ager_races[1] == 0) bench_fail("no report met the ager on its row");
    if (models.primary().ager_read_races == 0) bench_fail("no report landed in the ager's read cycle of its row");
    $display("case aging/report_in_ager_read_cycle: %0d reports landed in the read cycle of their row",
             models.primary().ager_read_races);
  endtask

  // --------------------------------------------------------------------------
  // Links disabled one by one and enabled again in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_links();
    logic [7:0] masks [8];
    cell_t      cut;
    max_cycles = 40000;
    power_up();
    tx_on          = 1;
    rx_report_rate = 0;
    start_receive(1, 16, 700, 0, 0);
    wait_cycles(400);

    masks = '{8'hfe, 8'hfc, 8'hf8, 8'hf0, 8'he0, 8'hc0, 8'h80, 8'h00};
    foreach (masks[j]) begin
      ring_write(2, SL_LINK_ENABLE, masks[j]);
      wait_cycles(120);
    end
    ring_read(0, TOP_STATUS);
    ring_read(2, SL_STATUS);
    wait_cycles(200);

    // A partner restarts a link of the idle slice, whose other partners
    // have nothing to send, and the link must get credits again
    announce("links/restart_idle_partner");
    rx_link_pause[8] = 1;
    while (partner[8].backlog() != 0) wait_cycles(1);
    wait_cycles(20);
    void'(partner[8].restart(6, cut));
    wait_cycles(60);
    rx_link_pause[8] = 0;

    // A partner restarts inside a cell it sends, and another leaves an idle
    // beat inside one; the receiver discards both cells
    for (int w = 0; w < 400 && !(partner[9].sending && partner[9].send_beat == 3); w++) wait_cycles(1);
    if (partner[9].restart(3, cut)) cut_count++;
    else bench_fail("link 9 never sent a cell to cut");
    partner[10].gap_next = 1;
    wait_cycles(100);
    if (models.primary().rx_drops[1] < 2) bench_fail("slice 1 did not count the two cut cells as drops");
    ring_read(2, SL_RX_DROPS);

    // Every partner cuts a cell at beat 7 with the first beat of the next
    // one, and later at an earlier beat
    announce("links/cell_cut_by_first");
    arm_cuts(7, 300);
    arm_cuts(0, 340);

    // Every partner restarts in mid-traffic and sends a cell in the first
    // cycle after the restart code, before it holds a credit; the receiver
    // drops it
    announce("links/restart_every_partner");
    for (int l = 0; l < ALL_LINKS; l++) begin
      partner[l].queue_next(make_rx_cell(400 + l, 403, 0, 1, 0, 0, 0));
      if (partner[l].restart(2 + l % 3, cut)) cut_count++;
      partner[l].force_next = 1;
      wait_cycles(5);
    end
    wait_cycles(40);
    for (int l = 0; l < ALL_LINKS; l++)
      if (partner[l].sent_without_credit == 0) bench_fail($sformatf("link %0d never sent a cell without a credit", l));
    for (int s = 1; s <= SLICES; s++) ring_read(s, SL_RX_DROPS);

    ring_write(2, SL_LINK_ENABLE, 8'h0f);
    wait_cycles(200);
    ring_write(2, SL_LINK_ENABLE, 8'hff);
    ring_write(3, SL_LINK_ENABLE, 8'h00);
    wait_cycles(150);
    ring_write(3, SL_LINK_ENABLE, 8'h81);
    wait_cycles(150);
    ring_write(3, SL_LINK_ENABLE, 8'hff);
    ring_write(1, SL_LINK_ENABLE, 8'h5a);
    wait_cycles(200);
    ring_write(1, SL_LINK_ENABLE, 8'hff);
    ring_read(0, TOP_STATUS);
    wait_cycles(300);
    held_cells_keep_rows();
    drain(4000);
    check_counters();
  endtask

  // Slice 0 alone is usable, and its links are disabled and enabled again
  // under a stream of cells that alternate between two rows, one favouring
  // link 2 and the other link 5. The cells that wait in S1 and the cin
  // input behind the held S3 cell must each choose by the row that their
  // own lookup read, and the model sees any other choice on the links.
  // Links 2 and 5 are not neighbours in the rotating order, so two cells
  // that fall back to the rotation cannot both take the links of their rows.
  localparam int ROW_DEST [2] = '{150, 151};
  localparam int ROW_LINK [2] = '{2, 5};

  task automatic held_cells_keep_rows();
    ars_ref_model m;
    bit           feeding;
    int           sent;
    announce("links/held_cells_keep_rows");
    for (int L = 0; L < LINKS; L++)
      for (int j = 0; j < 2; j++) send_report(0, L, ROW_DEST[j], (L == ROW_LINK[j]) ? 1 : 12);

    // Slices 1 to 3 are disabled under traffic, whose held cells tell the
    // model where each write landed. Without them every landing cycle
    // stays a candidate, since a disabled slice's group-load reports differ.
    for (int s = 2; s <= SLICES; s++) ring_write(s, SL_LINK_ENABLE, 8'h00);
    tx_on = 0;
    for (int i = 0; i < PORTS; i++) while (source[i].queue.size() != 0 || source[i].valid) wait_cycles(1);
    wait_cycles(40);

    feeding = 1;
    sent    = 0;
    fork
      while (feeding) begin
        if (source[0].queue.size() < 2) begin
          source[0].queue.push_back(make_tx_cell(ROW_DEST[sent % 2]));
          sent++;
        end
        wait_cycles(1);
      end
      begin
        wait_cycles(20);
        ring_write(1, SL_LINK_ENABLE, 8'h00);
        feeding = 0;
      end
    join
    m = models.primary();
    if (!(m.s3_valid[0] && m.s2_valid[0] && m.s1_valid[0] && m.cin_queue[0].size() != 0))
      bench_fail("slice 0 did not hold cells in S3, S2, S1 and its cin input with every link disabled");

    wait_cycles(40);
    ring_write(1, SL_LINK_ENABLE, 8'hff);
    wait_cycles(100);
    for (int s = 2; s <= SLICES; s++) ring_write(s, SL_LINK_ENABLE, 8'hff);
  endtask

  // Each link cuts a cell at beat 7, or at beat 1 to 6 when at is 0, with
  // two cells of a new source queued behind it
  task automatic arm_cuts(int at, int first_source);
    int waited;
    for (int l = 0; l < ALL_LINKS; l++) begin
      partner[l].cut_at = (at != 0) ? at : 1 + l % 6;
      flow_cells(l, first_source + l, 403, 0, 1, 0);
    end
    waited = 0;
    while (1) begin
      string armed;
      armed = "";
      for (int l = 0; l < ALL_LINKS; l++) if (partner[l].cut_at != 0) armed = {armed, $sformatf(" %0d", l)};
      if (armed == "") break;
      wait_cycles(8);
      waited += 8;
      if (waited > 400) bench_fail({"no cell cut by a new first beat on links", armed});
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic, link partners running on
  // --------------------------------------------------------------------------

  task automatic core_reset_case(int length);
    // A ring write that the top's node holds until the core is back
    fork
      begin
        wait_cycles(3);
        ring_write(2, SL_HOLD_TIMEOUT, 700 + length);
      end
      core_reset(length);
    join
    if (busy_at_reset < 8)
      bench_fail($sformatf("only %0d links were sending when the core reset fell", busy_at_reset));
    wait_open();
    first_cycle_ports();
  endtask

  // Every device port transfers in cycle S, and every link partner sends
  // in the cycle after its first credit
  task automatic first_cycle_ports();
    wait_cycles(60);
    if (first_transfers != 4'hf)
      bench_fail($sformatf("dev_in ports %b did not transfer in cycle S", ~first_transfers));
    for (int l = 0; l < ALL_LINKS; l++) begin
      if (first_credit[l] < 0) bench_fail($sformatf("link %0d: no receive credit after the reset", l));
      if (first_beat[l] != first_credit[l] + 1)
        bench_fail($sformatf("link %0d: first credit in %0d, first beat in %0d", l, first_credit[l], first_beat[l]));
    end
  endtask

  task automatic run_core_reset();
    max_cycles = 40000;
    power_up();
    read_meets_core_reset();
    write_meets_core_reset();
    tx_on = 1;
    for (int i = 0; i < PORTS; i++) sink[i].rate = 900;
    start_receive(0, 12, 900, 3, 0);
    wait_cycles(1500);
    core_reset_case(25);
    wait_cycles(1200);
    core_reset_case(40);
    ring_read(2, SL_HOLD_TIMEOUT);
    wait_cycles(800);
    long_core_reset();
    drain(4000);
    check_counters();
    one_partner_restarts();
    restart_code_through_start();
  endtask

  // The block alone stays in reset for 500 cycles in mid-traffic while the
  // partners run on. They return their slots 40 cycles after each cell, so
  // that once traffic resumes the transmit credits bound every link, and a
  // credit lost or given twice moves a link start that the model predicts.
  task automatic long_core_reset();
    int tx_before;
    int rx_before;
    announce("core_reset/long_reset_partners_run");
    for (int l = 0; l < ALL_LINKS; l++) begin
      partner[l].drain_min = 40;
      partner[l].drain_max = 40;
    end
    wait_cycles(300);
    core_reset_case(500);
    tx_before = tx_out;
    rx_before = rx_out;
    wait_cycles(800);
    if (tx_out - tx_before < 400 || rx_out - rx_before < 400)
      bench_fail($sformatf("%0d transmit and %0d receive cells in the 800 cycles after the long core reset",
                           tx_out - tx_before, rx_out - rx_before));
  endtask

  // At rest every link holds four receive credits and every partner has
  // granted the design all its slots, in the partners' counts and the
  // model's
  function automatic void check_credits_settled();
    ars_ref_model m;
    m = models.primary();
    for (int l = 0; l < ALL_LINKS; l++) begin
      if (partner[l].credits != CREDIT_CAP || m.outstanding[l] != CREDIT_CAP)
        bench_fail($sformatf("link %0d at rest: the partner holds %0d receive credits and the model counts %0d",
                             l, partner[l].credits, m.outstanding[l]));
      if (partner[l].granted != partner[l].slots || m.tx_credit[l] != partner[l].slots)
        bench_fail($sformatf("link %0d at rest: %0d of %0d partner slots granted, the model counts %0d transmit credits",
                             l, partner[l].granted, partner[l].slots, m.tx_credit[l]));
    end
  endfunction

  // Every receive slot empty and every link at its credit cap, then link
  // 3's partner alone restarts. Its credits come back to the pool and to
  // link 3 again, and link 3 then carries cells both ways.
  task automatic one_partner_restarts();
    cell_t cut;
    int    sent_before;
    announce("core_reset/one_partner_restarts");
    wait_cycles(60);
    check_credits_settled();
    if (partner[3].restart(4, cut)) bench_fail("link 3's partner was still sending at rest");
    wait_cycles(40);
    check_credits_settled();
    watch_flow(90, 45);
    flow_cells(3, 90, 45, 0, 5, 0);
    sent_before = link_cells[3];
    tx_on = 1;
    wait_cycles(300);
    drain(2000);
    expect_order(90, 45, span(0, 5));
    if (link_cells[3] == sent_before) bench_fail("link 3 sent no cell after its partner restarted");
    wait_cycles(60);
    check_credits_settled();
  endtask

  // The partner of link 0 of every slice sends the restart code from the
  // core reset through cycle S, as a second device released a cycle later
  // would, and the other partners end theirs at S-20. Link 0 is passed
  // over in S and S+1, so its first pulse comes in S+3 or later. Ten cells
  // then follow on every link while dev_out stalls for 800 cycles, and a
  // pulse that the partner counts but the slice does not would drop one.
  task automatic restart_code_through_start();
    localparam int SRC  = 340;
    localparam int DEST = 72;
    int          start_delay;
    int          last_code;
    logic [31:0] drops;
    cell_t       cut;
    announce("core_reset/restart_code_through_start");
    start_delay = models.primary().start_cycle - released_at;
    fork
      core_reset(20);
      begin
        wait_cycles(2);
        for (int l = 0; l < ALL_LINKS; l++) void'(partner[l].restart(1000, cut));
      end
    join
    last_code = released_at + start_delay;
    for (int l = 0; l < ALL_LINKS; l++)
      partner[l].restart_left = last_code - ((l % LINKS == 0) ? 0 : 20) - cycle;
    wait_open();
    for (int l = 0; l < ALL_LINKS; l++)
      if (code_last[l] != models.primary().start_cycle - ((l % LINKS == 0) ? 0 : 20))
        bench_fail($sformatf("link %0d: the partner's restart code ended in cycle %0d, S is %0d", l, code_last[l],
                             models.primary().start_cycle));

    for (int i = 0; i < PORTS; i++) begin
      sink[i].stall_from = cycle;
      sink[i].stall_to   = cycle + 800;
    end
    for (int l = 0; l < ALL_LINKS; l++) begin
      watch_flow(SRC + l, DEST);
      flow_cells(l, SRC + l, DEST, 0, 9, 0);
    end
    wait_cycles(60);
    for (int s = 0; s < SLICES; s++)
      if (first_credit[s*LINKS] < models.primary().start_cycle + 3)
        bench_fail($sformatf("link %0d: first receive credit in cycle %0d, S is %0d", s*LINKS, first_credit[s*LINKS],
                             models.primary().start_cycle));
    wait_cycles(800);
    for (int s = 0; s < SLICES; s++) wait_quiet(s, 2000);
    for (int l = 0; l < ALL_LINKS; l++) expect_order(SRC + l, DEST, span(0, 9));
    for (int s = 0; s < SLICES; s++) begin
      ring_access(s + 1, 0, SL_RX_DROPS, 0, drops);
      if (drops != 0) bench_fail($sformatf("slice %0d counted %0d receive drops", s, drops));
    end
  endtask

  // A read of HOLD_TIMEOUT on slice 1 meets a core reset of six cycles
  // that falls in one of the cycles after the node's acknowledge, so that
  // the read is performed before the reset and again after it while the
  // ring side waits for the acknowledge. The response must carry the value
  // written before the reset or the reset value.
  task automatic read_meets_core_reset();
    announce("core_reset/read_meets_core_reset");
    for (int k = 27; k <= 30; k++) begin
      logic [31:0] written;
      logic [31:0] reset_value;
      logic [31:0] value;
      bit          got;
      written = 600 + k;
      ring_write(2, SL_HOLD_TIMEOUT, written);
      while (ring_busy) @(posedge clk_core);
      ring_busy  = 1;
      ring_track = 0;
      ring_node  = 2;
      ring_addr  = SL_HOLD_TIMEOUT;
      u_ring.send({5'b00000, 3'd2}, 8'(SL_HOLD_TIMEOUT), 0);
      fork
        begin
          wait_cycles(k);
          core_reset(6);
        end
        u_ring.wait_response(200, got);
      join
      if (!got) bench_fail("no ring response to a read that met a core reset");
      wait_open();
      value = {u_ring.response[5], u_ring.response[4], u_ring.response[3], u_ring.response[2]};
      void'(models.primary().read_register(2, SL_HOLD_TIMEOUT, reset_value));
      $display("case core_reset/read_meets_core_reset: reset %0d cycles after the frame, read %0d", k, value);
      if (value != written && value != reset_value)
        bench_fail($sformatf("HOLD_TIMEOUT read across a core reset %0d cycles after the frame gave %h, not %h or %h", k,
                             value, written, reset_value));
      ring_busy = 0;
    end
  endtask

  // Ring writes to slice 2's IDLE_TIMEOUT and HOLD_TIMEOUT and to the top's
  // SCRATCH, then one to IDLE_TIMEOUT of each other slice, each met by a
  // core reset of 40 to 120 cycles. The write's response must carry the
  // data written, and after cycle S the register must read it.
  task automatic write_meets_core_reset();
    int after  [12] = '{2, 3, 4, 6, 7, 9, 11, 12, 13, 7, 7, 7};
    int length [12] = '{40, 65, 90, 120, 40, 65, 90, 120, 40, 65, 65, 65};
    int other  [3]  = '{1, 2, 4};
    int left_in_reset;
    announce("core_reset/write_meets_core_reset");
    left_in_reset = 0;
    for (int i = 0; i < 12; i++) begin
      int          node;
      int          addr;
      int          delay;
      int          started;
      int          waited;
      logic [31:0] written;
      logic [31:0] value;
      bit          got;
      bit          in_reset;
      string       name;
      string       when;

      case (i < 9 ? i % 3 : 3)
        0: begin
          node    = 3;
          addr    = SL_IDLE_TIMEOUT;
          name    = "slice 2 IDLE_TIMEOUT";
          written = 192 + i;
        end
        1: begin
          node    = 3;
          addr    = SL_HOLD_TIMEOUT;
          name    = "slice 2 HOLD_TIMEOUT";
          written = 700 + i;
        end
        2: begin
          node    = 0;
          addr    = TOP_SCRATCH;
          name    = "SCRATCH";
          written = 32'h5ca7_0000 + i;
        end
        default: begin
          node    = other[i - 9];
          addr    = SL_IDLE_TIMEOUT;
          name    = $sformatf("slice %0d IDLE_TIMEOUT", node - 1);
          written = 192 + i;
        end
      endcase

      // The node performs the write 7 + 8 x hop cycles after the frame at
      // this ring period, so the reset falls after[i] cycles after it
      while (ring_busy) @(posedge clk_core);
      ring_busy  = 1;
      ring_track = 0;
      ring_node  = node;
      ring_addr  = addr;
      delay      = 5 + 8 * node + after[i];
      started    = u_ring.responses_started;
      u_ring.send({5'b00001, 3'(node)}, 8'(addr), written);
      fork
        begin
          wait_cycles(delay);
          core_reset(length[i]);
        end
        u_ring.wait_response(200, got);
        begin
          waited = 0;
          while (u_ring.responses_started == started && waited < 1600) begin
            @(posedge clk_core);
            waited++;
          end
          in_reset = !rst_core_n;
        end
      join
      if (!got) bench_fail($sformatf("no ring response to a write of %s that met a core reset", name));
      value = {u_ring.response[5], u_ring.response[4], u_ring.response[3], u_ring.response[2]};
      if (u_ring.response[0] != 8'h18 || u_ring.response[1] != 8'(addr) || value != written)
        bench_fail($sformatf("write of %h to %s met by a core reset: response %02h %02h data %h", written, name,
                             u_ring.response[0], u_ring.response[1], value));
      when = "after it";
      if (in_reset) begin
        when = "in it";
        left_in_reset++;
      end

      // Read back after cycle S
      wait_open();
      u_ring.send({5'b00000, 3'(node)}, 8'(addr), 0);
      u_ring.wait_response(200, got);
      if (!got) bench_fail($sformatf("no ring response to a read of %s", name));
      value = {u_ring.response[5], u_ring.response[4], u_ring.response[3], u_ring.response[2]};
      $display("case core_reset/write_meets_core_reset: %s, reset %0d cycles after the frame for %0d cycles, response %s, read %h",
               name, delay + 1, length[i], when, value);
      if (u_ring.response[0] != 8'h10 || u_ring.response[1] != 8'(addr) || value != written)
        bench_fail($sformatf("%s reads %h after a write of %h met a core reset %0d cycles after the frame (response %02h %02h)",
                             name, value, written, delay + 1, u_ring.response[0], u_ring.response[1]));
      ring_busy = 0;

      // Model and bench follow the register
      if (node == 0) scratch = written;
      else foreach (models.cands[c]) models.cands[c].apply_write(node, addr, written);
    end
    if (left_in_reset == 0) bench_fail("no write's response left during its core reset");
  endtask

  // --------------------------------------------------------------------------
  // Ring reset alone: in a frame, and while a node handles one
  // --------------------------------------------------------------------------

  // After the pin rises, settle ring cycles pass before the next access;
  // 2 is the two-flop synchronizer
  task automatic ring_reset_pulse(int ring_cycles, int settle);
    @(posedge clk_ring);
    #0.2;
    rst_ring_n = 1'b0;
    repeat (ring_cycles) @(posedge clk_ring);
    #0.2;
    rst_ring_n = 1'b1;
    repeat (settle) @(posedge clk_ring);
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    max_cycles = 40000;
    power_up();
    tx_on = 1;
    start_receive(0, 12, 600, 0, 0);
    ring_write(0, TOP_SCRATCH, 32'h1111_2222);
    wait_cycles(300);

    // Cut inside a frame: the write is lost
    u_ring.send({5'b00001, 3'd0}, 8'(TOP_SCRATCH), 32'h3333_4444, 3);
    ring_reset_pulse(4, 2);
    ring_read(0, TOP_SCRATCH);
    if (scratch != 32'h1111_2222) bench_fail("a frame cut by the ring reset was performed");

    // Cut while the node handles a frame: lost, or performed without a
    // response; the next access, in the first ring cycle after the reset,
    // is taken and performed after it
    ring_node      = 4;
    ring_addr      = SL_LINK_ENABLE;
    ring_data      = 32'h3c;
    ring_track     = 1;
    u_ring.send({5'b00001, 3'd4}, 8'(SL_LINK_ENABLE), 32'h3c);
    repeat (2) @(posedge clk_ring);
    ring_reset_pulse(3, 2);
    ring_read_after_reset(4, SL_LINK_ENABLE);

    scratch_other = 32'h5555_6666;
    ring_track    = 0;
    u_ring.send({5'b00001, 3'd0}, 8'(TOP_SCRATCH), 32'h5555_6666);
    repeat (3) @(posedge clk_ring);
    ring_reset_pulse(5, 2);
    ring_read(0, TOP_SCRATCH);
    scratch_other = 0;

    ring_write(4, SL_LINK_ENABLE, 8'hff);
    ring_write(0, TOP_SCRATCH, 32'h7777_8888);
    ring_read(0, TOP_SCRATCH);
    wait_cycles(400);

    // A frame cut short without a reset is dropped
    u_ring.send({5'b00001, 3'd0}, 8'(TOP_SCRATCH), 32'h9999_aaaa, 4);
    ring_read(0, TOP_SCRATCH);

    // A frame that reaches a node still holding another is dropped
    busy_node_case();
    response_behind_passing_frame();

    // The access in the first ring cycle after the reset ends, two ring
    // cycles after the pin rises (interface section 7.2)
    ring_reset_pulse(4, 2);
    ring_read(0, TOP_SCRATCH);
    drain(4000);
    check_counters();
  endtask

  task automatic busy_node_case();
    int start_count;
    bit got;
    start_count = u_ring.responses;
    ring_track  = 0;
    u_ring.send({5'b00000, 3'd4}, 8'(SL_LINK_ENABLE), 0);
    u_ring.send({5'b00000, 3'd4}, 8'(SL_EPOCH_LENGTH), 0);
    u_ring.wait_response(200, got);
    repeat (100) @(posedge clk_ring);
    if (!got || u_ring.responses != start_count + 1 || u_ring.response[1] != 8'(SL_LINK_ENABLE))
      bench_fail($sformatf("two frames for one node gave %0d responses, the last for address %02h",
                           u_ring.responses - start_count, u_ring.response[1]));
  endtask

  // Nodes 0 to 3 in turn each take a read of EPOCH_LENGTH, and a frame with
  // hop 7 follows it one idle cycle later and passes the node while its
  // access crosses to the core. The node sends its response in the first
  // idle cycle after that frame, so the next node sees the passing frame
  // and the response as twelve bytes without a gap. It must take the
  // seventh byte as a command byte, which has done set, and forward the
  // response unchanged, as must every node after it. The read data (1024)
  // has done and hop clear in its first byte, so a node that took a data
  // byte as a command would swallow it.
  task automatic response_behind_passing_frame();
    localparam logic [31:0] PASSING = 32'hc3a5_0f69;
    announce("ring_reset/response_behind_passing_frame");
    ring_track = 0;
    for (int node = 0; node < SLICES; node++) begin
      int          addr;
      int          count;
      logic [31:0] want;
      logic [7:0]  expect_bytes [12];
      addr = (node == 0) ? TOP_EPOCH_LENGTH : SL_EPOCH_LENGTH;
      void'(models.primary().read_register(node, addr, want));
      expect_bytes = '{8'h02, 8'h5a, PASSING[7:0], PASSING[15:8], PASSING[23:16], PASSING[31:24],
                       8'h10, 8'(addr), want[7:0], want[15:8], want[23:16], want[31:24]};
      count = u_ring.bursts;
      u_ring.send({5'b00000, 3'(node)}, 8'(addr), 0);
      u_ring.send({5'b00000, 3'd7}, 8'h5a, PASSING);
      for (int w = 0; u_ring.bursts == count; w++) begin
        if (w > 200) bench_fail($sformatf("nothing came back from the read of node %0d behind a passing frame", node));
        @(posedge clk_ring);
      end
      repeat (20) @(posedge clk_ring);
      if (u_ring.bursts != count + 1 || u_ring.burst.size() != 12)
        bench_fail($sformatf("node %0d: the passing frame and the response came back as %0d runs, the last of %0d bytes",
                             node, u_ring.bursts - count, u_ring.burst.size()));
      foreach (expect_bytes[b])
        if (u_ring.burst[b] != expect_bytes[b])
          bench_fail($sformatf("node %0d: byte %0d of the passing frame and the response is %02h, expected %02h",
                               node, b, u_ring.burst[b], expect_bytes[b]));
      if (want[4:0] != 0) bench_fail("EPOCH_LENGTH no longer has done and hop clear in its first byte");
    end
  endtask

  // A read whose frame enters in the first ring cycle after a reset, while
  // a write to the same register may still land; the value read settles
  // which of the model's candidates stay
  task automatic ring_read_after_reset(int node, int addr);
    bit          got;
    logic [31:0] value;
    ring_node      = node;
    ring_addr      = addr;
    ring_must_land = 0;
    u_ring.send({5'b00000, 3'(node)}, 8'(addr), 0);
    u_ring.wait_response(200, got);
    if (!got) bench_fail("no ring response to the access in the first ring cycle after the reset");
    @(posedge clk_core);
    @(posedge clk_core);
    value = {u_ring.response[5], u_ring.response[4], u_ring.response[3], u_ring.response[2]};
    if (value != 32'hff && value != 32'h3c)
      bench_fail($sformatf("LINK_ENABLE reads %h after a write cut by the ring reset", value));
    models.require(node, addr, value);
    if (models.failed) bench_fail($sformatf("no model candidate reads %h: %s", value, models.last_message));
    ring_must_land = 1;
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    models = new();
    obs    = new();
    for (int l = 0; l < ALL_LINKS; l++) begin
      partner[l]       = new(l);
      rx_skew[l]       = 0;
      rx_delay[l]      = 0;
      rx_delay_goal[l] = 0;
      rx_link_pause[l] = 0;
      first_credit[l]  = -1;
      first_beat[l]    = -1;
      code_last[l]     = -1;
    end
    for (int i = 0; i < PORTS; i++) begin
      source[i]  = new(i);
      sink[i]    = new(i);
      tx_rate[i] = 1000;
      in_valid[i]  = 1'b0;
      in_data[i]   = '0;
      out_ready[i] = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      rx_on[s]     = 0;
      rx_rate[s]   = 1000;
      flow_next[s] = 0;
      rx_arrived[s] = 0;
      rx_held[s]    = 0;
      held_sum[s]   = 0;
      held_most[s]  = 0;
      for (int f = 0; f < 64; f++) begin
        flow_seq[s][f]   = 0;
        flow_ready[s][f] = 0;
        flow_count[s][f] = 0;
      end
    end
    lnk_tx_credit     = '0;
    lnk_rx_valid      = '0;
    lnk_rx_first      = '0;
    lnk_rx_data       = '0;
    rst_core_n        = 1'b1;
    rst_ring_n        = 1'b1;
    cycle             = 0;
    reset_seen        = 0;
    reset_edges       = 0;
    busy_at_reset     = 0;
    released_at       = 0;
    next_tag          = 32'h0100_0000;
    finishing         = 0;
    tx_out            = 0;
    rx_out            = 0;
    lost_count        = 0;
    cut_count         = 0;
    window_from       = 1 << 30;
    window_to         = 1 << 30;
    worst_latency     = 0;
    latency_cells     = 0;
    tx_on             = 0;
    tx_dest_lo        = 0;
    tx_dest_hi        = 511;
    tx_special_rate   = 0;
    rx_flows          = 16;
    rx_pin            = 0;
    rx_jitter         = 0;
    rx_backlog        = 2;
    rx_spread         = 0;
    rx_delay_max      = 0;
    rx_report_rate    = 500;
    rx_report_lo      = 0;
    rx_report_hi      = 511;
    rx_report_load    = 15;
    ring_seen_sent    = 0;
    ring_seen_started = 0;
    ring_track        = 0;
    ring_busy         = 0;
    ring_must_land    = 1;
    scratch           = 0;
    scratch_other     = 0;
    max_cycles        = 50000;
    for (int s = 0; s < SLICES; s++) begin
      tx_window[s] = 0;
      rx_window[s] = 0;
    end

    // Decision trace of the model, printed only
    void'($value$plusargs("trace_from=%d", models.primary().trace_from));
    void'($value$plusargs("trace_to=%d", models.primary().trace_to));
    models.keep_going = $test$plusargs("keep_going");

    // Drop both raw resets after time zero, ahead of the first core edge.
    // A gate-level run can start a pin at 0 already, and the synchronizers
    // reset only on a falling edge of it.
    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.9;
    case (test)
      "latency":      run_latency();
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "reorder":      run_reorder();
      "aging":        run_aging();
      "links":        run_links();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "protocol":     run_protocol();
      "contexts":     run_contexts();
      "overtaking":   run_overtaking();
      default:        bench_fail($sformatf("no run named %s", test));
    endcase
    print_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
