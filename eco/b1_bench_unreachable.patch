# =============================================================================
# b1_bench_unreachable.patch : directed cases for links reading 15
# =============================================================================

--- a/tb/hanley_ars_tb.sv
+++ b/tb/hanley_ars_tb.sv
@@ -367,6 +367,7 @@ module hanley_ars_tb;
       if (latency > worst_latency) worst_latency = latency;
       latency_cells++;
     end
+    if (kind == 1) check_choice(c, where);
     cell_kind.delete(tag);
     cell_port.delete(tag);
     cell_born.delete(tag);
@@ -3337,6 +3338,370 @@ module hanley_ars_tb;
   endtask
 
   // --------------------------------------------------------------------------
+  // Unreachable destinations: links whose aged load reads 15 are skipped
+  // unless all eight do
+  // --------------------------------------------------------------------------
+
+  localparam int ONE_DEST      = 200;
+  localparam int SEVERAL_DEST  = 201;
+  localparam int ALL_DEST      = 202;
+  localparam int DISABLED_DEST = 203;
+  localparam int AGED_DEST     = 330;
+  localparam int CASE_DESTS [5] = '{ONE_DEST, SEVERAL_DEST, ALL_DEST, DISABLED_DEST, AGED_DEST};
+
+  localparam int ONE_LOADS      [8] = '{14, 14, 13, 15, 14, 14, 13, 14};
+  localparam int SEVERAL_LOADS  [8] = '{15, 13, 15, 14, 14, 15, 15, 14};
+  localparam int ALL_LOADS      [8] = '{15, 15, 15, 15, 15, 15, 15, 15};
+  localparam int DISABLED_LOADS [8] = '{15, 15, 15, 15, 15, 15, 13, 14};
+  localparam int AGED_LOADS     [8] = '{15, 9, 15, 15, 15, 15, 15, 15};
+
+  string   only_case;
+  choice_t picks [$];
+  int      unlike_a;
+
+  // The link that the select must take for one choice; with skip_fifteen
+  // clear, stepping A's
+  function automatic int rule_choice(choice_t pick, bit skip_fifteen);
+    bit all_fifteen;
+    int best;
+    int best_value;
+    all_fifteen = 1;
+    for (int L = 0; L < LINKS; L++) if (pick.aged[L] != 4'd15) all_fifteen = 0;
+    best       = -1;
+    best_value = 1 << 30;
+    for (int j = 0; j < LINKS; j++) begin
+      int L;
+      L = (pick.rotate + j) % LINKS;
+      if (!pick.enabled[L]) continue;
+      if (skip_fifteen && pick.aged[L] == 4'd15 && !all_fifteen) continue;
+      if (pick.depth[L] + int'(pick.aged[L]) < best_value) begin
+        best       = L;
+        best_value = pick.depth[L] + int'(pick.aged[L]);
+      end
+    end
+    return best;
+  endfunction
+
+  // A watched cell's link on leaving, against the rule applied to the
+  // loads, enables and depths that the model held when it was chosen
+  function automatic void check_choice(cell_t c, int l);
+    ars_ref_model m;
+    choice_t      pick;
+    int unsigned  tag;
+    int           want;
+    int           L;
+    string        what;
+    m   = models.primary();
+    tag = cell_tag(c);
+    if (!m.choices.exists(tag)) return;
+    pick = m.choices[tag];
+    m.choices.delete(tag);
+    L    = l % LINKS;
+    want = rule_choice(pick, 1);
+    what = $sformatf("cell %08h for destination %0d took link %0d of slice %0d", tag, pick.dest, L, l / LINKS);
+    if (want < 0)
+      bench_fail($sformatf("%s, where no link may be taken", what));
+    else if (!pick.enabled[L])
+      bench_fail($sformatf("%s, which is disabled", what));
+    else if (pick.aged[L] == 4'd15 && pick.aged[want] != 4'd15)
+      bench_fail($sformatf("%s, which reads 15, while link %0d reads %0d", what, want, pick.aged[want]));
+    else if (L != want)
+      bench_fail($sformatf("%s at depth %0d and load %0d, where link %0d had depth %0d and load %0d", what,
+                           pick.depth[L], pick.aged[L], want, pick.depth[want], pick.aged[want]));
+    if (rule_choice(pick, 0) != want) unlike_a++;
+    pick.slice = l / LINKS;
+    pick.link  = L;
+    picks.push_back(pick);
+  endfunction
+
+  function automatic bit runs_case(string name);
+    return only_case == "" || only_case == name;
+  endfunction
+
+  function automatic bit loads_landed(int dest, int loads [8]);
+    ars_ref_model m;
+    m = models.primary();
+    for (int s = 0; s < SLICES; s++)
+      for (int L = 0; L < LINKS; L++)
+        if (int'(m.load_table[s][dest >> 7][dest & 127][8*L +: 4]) != loads[L]) return 0;
+    return 1;
+  endfunction
+
+  // Every slice reports one load per link, and the case waits until the
+  // model's tables hold them
+  task automatic report_loads(int dest, int loads [8]);
+    for (int s = 0; s < SLICES; s++)
+      for (int L = 0; L < LINKS; L++) send_report(s, L, dest, loads[L]);
+    for (int waited = 0; !loads_landed(dest, loads); waited++) begin
+      if (waited > 600) bench_fail($sformatf("the reports for destination %0d never landed", dest));
+      wait_cycles(1);
+    end
+  endtask
+
+  task automatic report_link(int L, int dest, int load);
+    for (int s = 0; s < SLICES; s++) send_report(s, L, dest, load);
+  endtask
+
+  // Seven cells in ten for dest from every port at full rate, the others
+  // for destinations 0 to 127, which keeps the queues of every slice deep
+  task automatic start_stream(int dest);
+    picks.delete();
+    unlike_a        = 0;
+    tx_special      = '{dest};
+    tx_special_rate = 700;
+    tx_dest_lo      = 0;
+    tx_dest_hi      = 127;
+    tx_on           = 1;
+  endtask
+
+  task automatic stop_stream();
+    tx_on = 0;
+    for (int waited = 0; ; waited += 16) begin
+      bit busy;
+      busy = 0;
+      for (int i = 0; i < PORTS; i++) if (source[i].queue.size() != 0 || source[i].valid) busy = 1;
+      foreach (cell_kind[tag]) if (cell_kind[tag] == 1) busy = 1;
+      if (!busy) break;
+      if (waited > 4000) bench_fail("transmit cells still inside 4000 cycles after a stream");
+      wait_cycles(16);
+    end
+    tx_special_rate = 0;
+  endtask
+
+  // Cells of dest checked in the last stream, on any link when L is -1,
+  // from slice s or any slice when s is -1
+  function automatic int picks_on(int dest, int s, int L);
+    int count;
+    count = 0;
+    foreach (picks[j])
+      if (picks[j].dest == dest && (s < 0 || picks[j].slice == s) && (L < 0 || picks[j].link == L)) count++;
+    return count;
+  endfunction
+
+  // A case that tests the change must hold a choice that stepping A's rule
+  // would make otherwise
+  function automatic void close_case(string name, bit unlike_a_needed);
+    int deepest;
+    deepest = 0;
+    foreach (picks[j])
+      for (int L = 0; L < LINKS; L++) if (picks[j].depth[L] > deepest) deepest = picks[j].depth[L];
+    $display("case unreachable/%s: %0d choices checked, %0d unlike stepping A's, deepest queue %0d, cycle %0d",
+             name, picks.size(), unlike_a, deepest, cycle);
+    if (unlike_a_needed && unlike_a == 0)
+      bench_fail($sformatf("%s: no choice would differ under stepping A's rule", name));
+  endfunction
+
+  // One link reads 15 and the others 13 or 14
+  task automatic one_unreachable();
+    announce("unreachable/one_link");
+    report_loads(ONE_DEST, ONE_LOADS);
+    start_stream(ONE_DEST);
+    wait_cycles(300);
+    stop_stream();
+    if (picks_on(ONE_DEST, -1, -1) < 200)
+      bench_fail($sformatf("only %0d cells for destination %0d were checked", picks_on(ONE_DEST, -1, -1), ONE_DEST));
+    close_case("one_link", 1);
+  endtask
+
+  // Links 0, 2, 5 and 6 read 15. During the stream link 7 is reported
+  // unreachable, link 5 reachable at 13, and then link 1 unreachable too.
+  task automatic several_unreachable();
+    int seen_seven;
+    int seen_one;
+    announce("unreachable/several_links");
+    report_loads(SEVERAL_DEST, SEVERAL_LOADS);
+    start_stream(SEVERAL_DEST);
+    wait_cycles(80);
+    report_link(7, SEVERAL_DEST, 15);
+    report_link(5, SEVERAL_DEST, 13);
+    wait_cycles(150);
+    report_link(1, SEVERAL_DEST, 15);
+    wait_cycles(150);
+    stop_stream();
+    seen_seven = 0;
+    seen_one   = 0;
+    foreach (picks[j]) begin
+      if (picks[j].aged[7] == 4'd15) seen_seven++;
+      if (picks[j].aged[1] == 4'd15) seen_one++;
+    end
+    if (seen_seven == 0 || seen_one == 0 || picks_on(SEVERAL_DEST, -1, 5) == 0)
+      bench_fail($sformatf("reports during the stream: %0d choices saw link 7 at 15, %0d link 1, %0d took link 5",
+                           seen_seven, seen_one, picks_on(SEVERAL_DEST, -1, 5)));
+    close_case("several_links", 1);
+  endtask
+
+  // Every link reads 15, so queue depth alone decides and every link of
+  // every slice is taken. Reports of 15 land again during the stream.
+  task automatic all_unreachable();
+    announce("unreachable/all_links");
+    report_loads(ALL_DEST, ALL_LOADS);
+    start_stream(ALL_DEST);
+    wait_cycles(80);
+    for (int L = 0; L < 4; L++) report_link(L, ALL_DEST, 15);
+    wait_cycles(80);
+    stop_stream();
+    for (int s = 0; s < SLICES; s++)
+      for (int L = 0; L < LINKS; L++)
+        if (picks_on(ALL_DEST, s, L) == 0)
+          bench_fail($sformatf("no cell for destination %0d took link %0d of slice %0d", ALL_DEST, L, s));
+    close_case("all_links", 0);
+  endtask
+
+  // Every link reads 15 until link 5 is reported at 13 during the stream,
+  // and then at 15 again
+  task automatic all_but_one_unreachable();
+    int reachable;
+    announce("unreachable/all_links_then_one_reachable");
+    start_stream(ALL_DEST);
+    wait_cycles(60);
+    report_link(5, ALL_DEST, 13);
+    wait_cycles(150);
+    report_link(5, ALL_DEST, 15);
+    wait_cycles(100);
+    stop_stream();
+    reachable = 0;
+    foreach (picks[j]) if (picks[j].aged[5] != 4'd15) reachable++;
+    if (reachable == 0) bench_fail("no cell was chosen while link 5 read 13");
+    if (picks_on(ALL_DEST, -1, 5) == picks.size())
+      bench_fail("every cell took link 5, also while all eight links read 15");
+    close_case("all_links_then_one_reachable", 1);
+  endtask
+
+  // Links 6 and 7 of slice 0 are disabled in turn and together under the
+  // stream, then every link of slice 0 while a report of 15 lands on link
+  // 6: the held cells choose by depth alone once the links return
+  task automatic disabled_meanwhile();
+    logic [7:0] masks [4];
+    int         under [4];
+    int         links_seen;
+    int         held;
+    announce("unreachable/link_disabled");
+    report_loads(DISABLED_DEST, DISABLED_LOADS);
+    start_stream(DISABLED_DEST);
+    wait_cycles(40);
+    masks = '{8'h7f, 8'h3f, 8'hbf, 8'hff};
+    foreach (masks[k]) begin
+      ring_write(1, SL_LINK_ENABLE, masks[k]);
+      wait_cycles(150);
+    end
+    ring_write(1, SL_LINK_ENABLE, 8'h00);
+    send_report(0, 6, DISABLED_DEST, 15);
+    wait_cycles(60);
+    ring_write(1, SL_LINK_ENABLE, 8'hff);
+    wait_cycles(60);
+    stop_stream();
+
+    foreach (masks[k]) under[k] = 0;
+    links_seen = 0;
+    held       = 0;
+    foreach (picks[j]) begin
+      if (picks[j].slice != 0) continue;
+      foreach (masks[k]) if (picks[j].enabled == masks[k]) under[k]++;
+      if (picks[j].enabled == 8'hff && picks[j].aged == '1) held++;
+      if (picks[j].enabled == 8'h3f) links_seen |= 1 << picks[j].link;
+      if ((picks[j].enabled == 8'h7f && picks[j].link != 6) || (picks[j].enabled == 8'hbf && picks[j].link != 7))
+        bench_fail($sformatf("under LINK_ENABLE %02h a cell took link %0d of slice 0", picks[j].enabled,
+                             picks[j].link));
+    end
+    for (int k = 0; k < 3; k++)
+      if (under[k] == 0) bench_fail($sformatf("slice 0 chose no cell under LINK_ENABLE %02h", masks[k]));
+    if ($countones(links_seen) < 2)
+      bench_fail($sformatf("with links 6 and 7 disabled slice 0 used only links %b", links_seen[7:0]));
+    if (held == 0) bench_fail("no cell held on slice 0 chose once its links were enabled again");
+    close_case("link_disabled", 1);
+  endtask
+
+  // Link 1 reads 9 and the other seven 15, from reports made at the start
+  // of the run
+  task automatic seven_unreachable();
+    announce("unreachable/seven_links");
+    start_stream(AGED_DEST);
+    wait_cycles(100);
+    stop_stream();
+    if (picks_on(AGED_DEST, -1, 1) != picks.size() || picks.size() == 0)
+      bench_fail($sformatf("%0d of %0d cells for destination %0d took link 1", picks_on(AGED_DEST, -1, 1),
+                           picks.size(), AGED_DEST));
+    close_case("seven_links", 1);
+  endtask
+
+  function automatic int age_of(int s, int L);
+    return int'(models.primary().load_table[s][AGED_DEST >> 7][AGED_DEST & 127][8*L+4 +: 4]);
+  endfunction
+
+  function automatic bit age_reached(int L, int age);
+    for (int s = 0; s < SLICES; s++) if (age_of(s, L) < age) return 0;
+    return 1;
+  endfunction
+
+  // The links of the destination above but 1 and 4 are reported at 15
+  // again, so that once link 4's age reaches 15 it reads 14 beside them,
+  // and link 1 has aged to 14 as well
+  task automatic fifteen_aged();
+    int limit;
+    announce("unreachable/fifteen_ages_to_14");
+    limit = cycle + 20 * MIN_EPOCH;
+    while (!age_reached(4, 6)) begin
+      if (cycle > limit) bench_fail("link 4 of destination 330 never reached age 6");
+      wait_cycles(16);
+    end
+    for (int L = 0; L < LINKS; L++) if (L != 1 && L != 4) report_link(L, AGED_DEST, 15);
+    while (!age_reached(4, 15)) begin
+      if (cycle > limit) bench_fail("link 4 of destination 330 never reached age 15");
+      wait_cycles(16);
+    end
+    for (int s = 0; s < SLICES; s++)
+      for (int L = 0; L < LINKS; L++)
+        if (L != 1 && L != 4 && age_of(s, L) == 15)
+          bench_fail($sformatf("slice %0d link %0d of destination 330 aged to 15 before the probe", s, L));
+
+    start_stream(AGED_DEST);
+    wait_cycles(150);
+    stop_stream();
+    if (picks_on(AGED_DEST, -1, 1) + picks_on(AGED_DEST, -1, 4) != picks.size())
+      bench_fail("a cell for destination 330 left on a link that still read 15");
+    if (picks_on(AGED_DEST, -1, 4) == 0) bench_fail("no cell took link 4 once its 15 had aged to 14");
+    foreach (picks[j])
+      if (picks[j].aged[4] != 4'd14 || picks[j].aged[1] != 4'd14)
+        bench_fail($sformatf("links 4 and 1 read %0d and %0d at the probe", picks[j].aged[4], picks[j].aged[1]));
+    close_case("fifteen_ages_to_14", 1);
+  endtask
+
+  task automatic run_unreachable();
+    // +case=NAME runs one case alone, with the reports that it needs
+    void'($value$plusargs("case=%s", only_case));
+    power_up();
+    unreachable_cases();
+  endtask
+
+  task automatic unreachable_cases();
+    max_cycles = cycle + 30000;
+    foreach (models.cands[i])
+      foreach (CASE_DESTS[j]) models.cands[i].choice_watch[CASE_DESTS[j]] = 1;
+
+    // Receive traffic reports loads below 15 for destinations 0 to 127
+    rx_report_rate = 500;
+    rx_report_lo   = 0;
+    rx_report_hi   = 127;
+    rx_report_load = 14;
+    start_receive(1, 16, 600, 0, 0);
+    wait_cycles(200);
+
+    if (runs_case("seven_links") || runs_case("fifteen_ages_to_14")) report_loads(AGED_DEST, AGED_LOADS);
+    if (runs_case("seven_links")) seven_unreachable();
+    if (runs_case("one_link")) one_unreachable();
+    if (runs_case("several_links")) several_unreachable();
+    if (runs_case("all_links")) all_unreachable();
+    if (runs_case("all_links_then_one_reachable")) begin
+      if (only_case != "") report_loads(ALL_DEST, ALL_LOADS);
+      all_but_one_unreachable();
+    end
+    if (runs_case("link_disabled")) disabled_meanwhile();
+    if (runs_case("fifteen_ages_to_14")) fifteen_aged();
+    drain(4000);
+    check_counters();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Links disabled one by one and enabled again in mid-traffic
   // --------------------------------------------------------------------------
 
@@ -4064,6 +4429,7 @@ module hanley_ars_tb;
       "protocol":     run_protocol();
       "contexts":     run_contexts();
       "overtaking":   run_overtaking();
+      "unreachable":  run_unreachable();
       default:        bench_fail($sformatf("no run named %s", test));
     endcase
     print_summary();
