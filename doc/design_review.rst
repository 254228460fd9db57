.. ===========================================================================
.. design_review.rst : review findings of the plan and their coverage
.. ===========================================================================

=========================
Hanley-ARS Design Review
=========================

1. Findings
===========

The plan of Hanley-ARS was reviewed before design work by working concrete
cases through it. The following table holds the result. Each row gives
the case that failed, its severity, the fix now in the plan, the sections
where the fix stands, and the check that covers it with that check's
status. Sections marked P are those of the Hanley-ARS Design Plan, and
sections marked I those of the Hanley-ARS Interface Specification. Every
finding has a fix, and no target was relaxed by any of them.

The testbench runs are named by their test (``workload``, ``latency``,
``reorder``, ``aging``, ``links``, ``core_reset``, ``ring_reset`` and
``backpressure``, and ``overtaking`` for findings 16 to 20). The Murphi
models run with ``make model``. The status of a testbench run in findings
1 to 14 is that of the ten runs on the RTL of commit 23d9b5f, which all
passed. In findings 15 to 20 it is that of the eleven runs of the
testbench of commit 7642fed on the RTL of commit 1a41b38, which all
passed, and of the new runs on the RTL of 23d9b5f where it is named. The
status of a model is that of ``make model`` at commit 0adb821, whose six
runs passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Sections
     - Covered by
     - Status
   * - 1
     - Ages saturated at 15, so stale entries read as unreachable. Under
       stepping B, a destination with a fresh report of 3 on link 2 and
       stale entries on the other seven links sent every cell to link 2,
       one cell per eight cycles.
     - serious
     - Aging raises a load to 14 at most. A reported 15 reads 15 until its
       age reaches 15, so only a report makes a link read 15.
     - I 8.3
     - ``aging`` (one destination unreported for 16 epochs while another
       reports 15), ``aging`` and ``links`` on stepping B
     - ``aging`` passes; stepping B not built yet
   * - 2
     - A 4-bit epoch stamp wrapped, so a stamp from epoch 12 read as age 0
       at epoch 16. With traffic to destinations 0 to 127 only, the
       scrubber never got macro 0's read port, and the top's stamps had no
       scrubber at all.
     - serious
     - A saturating 4-bit age in both tables, an ager per macro that takes
       free port cycles and starts a late sweep late, so ages only run
       slow, and a refresh of every top entry within 4,096 cycles.
     - P 2.2, I 8.3, I 8.6
     - ``aging`` (destinations 0 to 127 at full rate for 20 epochs with
       reports outstanding), ``make model`` (load-row model)
     - both pass
   * - 3
     - Under stepping B, with links 6 and 7 disabled and links 0 to 5
       reporting 15 for destination 300, S3 had no candidate. In stepping
       A, eight disabled links gave the same empty choice while the top
       kept sending.
     - serious
     - A disabled link reads 15 in S2, so the stepping B rule runs over
       the enabled links. With every link disabled, S3 holds its cell and
       ``cin_nolink`` is high, which the allocator treats as no credit.
     - I 8.5, P 12
     - ``links`` (links disabled one by one down to none in mid-traffic,
       then enabled), on stepping A and B
     - ``links`` passes on stepping A; stepping B not built yet
   * - 4
     - With eight receive slots per link, link 0 held cells S1 to S8
       waiting for S0 behind T1 to T8 on link 3, and link 3 held T1 to T8
       waiting for T0 behind S1 to S8. No credit came back until a hold
       timer expired, and both sources lost order.
     - serious
     - One pool of 64 slots, at most 35 cells held (finding 14), and the
       context that has held longest released across its gap before a
       36th cell would be held.
     - I 9.2, I 9.4
     - ``make model`` (receive message model, checked for deadlock and
       order), ``reorder`` (crossed skew and the model's counterexamples)
     - both pass
   * - 5
     - A core reset at beat 3 of a cell left the far end counting beat 4,
       so every later cell on the link was misframed, and the far end
       returned credits that the reset had already counted back.
     - serious
     - A ``first`` bit on every link in both directions, short cells
       discarded, and a restart code after which both ends rebuild their
       credits from pulses.
     - I 5.1 to 5.3
     - ``core_reset`` (core reset alone in mid-traffic, link partners not
       reset, an access in the first cycle after)
     - passes
   * - 6
     - The first cell after reset read an unwritten group-load row, and
       the four-state simulation showed the allocation, ``cin_valid`` and
       ``lnk_tx_valid`` unknown. A core reset alone also kept old entries
       against a restarted epoch count.
     - serious
     - After every core reset, every table row is written with the initial
       entry in 128 cycles, and all ports stay closed until then.
     - P 4.3, I 7.1
     - four-state reset simulation, ``core_reset`` (an access in the first
       cycle after the sweep)
     - ``core_reset`` passes; the four-state check passes on the RTL
       and cannot build the routed top of run r45, whose decap cells it
       does not model (listed as open)
   * - 7
     - The egress credit loop was longer than the three-entry egress
       buffer, so with the device always ready an egress port moved less
       than one cell per cycle.
     - serious
     - Six entries per egress port and six credits to its slice, which
       cover the six-cycle loop.
     - P 3.4, I 9.5
     - ``workload`` (cells per thousand cycles at least 990 with the
       egress always ready), ``backpressure`` (random egress ready)
     - pass, 998 cells per 1,000 cycles
   * - 8
     - The 2,048 bank inputs ran 585 um across the north strip and needed
       about 87 um of M4 and M6 at 70% use (108 um beside a group-load
       macro), against about 60 um of strip at 5:1.
     - serious
     - The ingress ports, their registers and the four banks form one
       interleaved block in the middle of the strip, so no cut carries
       more than two banks' outputs. The group-load macros stand at the
       ends, where a cut carries one.
     - P 6.2, P 6.4
     - the top's global-route run, with its overflow and congestion map in
       the run record
     - overflow 23,793 at a 69.4 um strip (r33) and 2,892 at 87.5 um (r34), which the top now has
   * - 9
     - The latency table left out a register. The crossbar's output
       register in the top and the ``cin`` register in the slice are two
       stages, so the first beat leaves in cycle 12, not 11.
     - minor
     - The pipeline has both stages. Cycle 12 is four cycles inside the
       limit of 16.
     - I 8.1, P 3.1
     - ``latency`` (first word cycles)
     - passes, 12 cycles
   * - 10
     - Five 512-bit stages per ingress port, the bank registers and the
       egress buffers need far more flops than the 16,000 cells planned
       for the whole top.
     - minor
     - The plan counts the top's registers stage by stage and reports the
       excess with its cause. N_CTX is set from the slice's own count.
     - P 5.1, P 5.4
     - first synthesis of each level, with its cell counts in the run
       table
     - run; slice 49,182 logic cells (r28), top 48,061 against its limit of 48,000 (listed as pending)
   * - 11
     - The ager read destination 5 in cycle t, a report wrote link 6 of
       that row in t+1, and the ager's write in t+2 put the old load back.
     - minor
     - The ager drops from its write mask every byte that a report wrote
       since its read.
     - I 8.3, I 10
     - ``make model`` (load-row model), ``aging`` (directed case)
     - both pass
   * - 12
     - Cell 57 arrived in cycle 990 and waited in the header queue. The
       timer of its context expired in cycle 1,000 and released cell 58
       first, and cell 57 left after it.
     - minor
     - A timer expiry enters the header queue behind every header already
       received.
     - I 9.3
     - ``reorder`` (directed case with a full header queue at expiry),
       ``make model`` (receive message model)
     - both pass
   * - 13
     - A write to the link enable mask took effect in the core, and a ring
       reset came before the acknowledge. A toggle handshake would also
       have taken the reset of its request flop as a new request.
     - minor
     - An access that has reached the core completes there and only its
       response is lost. The crossing uses a four-phase handshake, and the
       ring side waits for the acknowledge to fall after a ring reset.
     - P 4.4, I 7.2
     - ``ring_reset`` (ring reset alone in mid-access, an access in the
       first ring cycle after)
     - passes
   * - 14
     - Found while the receive RTL was tested against the plan's rules.
       With credits granted to the fewest-outstanding link and no cap, six
       idle links held eight credits each. Under crossed skew, links 0 and
       3 spent their credits on cells that were then held, 16 cells were
       held, and the pool was empty, so neither link could deliver the
       cell that closed its gap until a hold timer expired.
     - serious
     - A link gets no new credit while it has four outstanding, and at
       most 35 cells are held, so that seven links at the cap (28 slots)
       still leave a slot for the eighth. The restart code lasts at least
       two cycles, so that a credit granted just before it is taken back
       at both ends.
     - I 9.2, I 9.4
     - ``reorder`` (crossed skew), ``make model`` (receive message model
       at its small size, with the cap scaled)
     - both pass
   * - 15
     - Found in a second review of the plan. The block alone was held in
       core reset for 500 cycles while its partners ran on, and one
       partner restarted while all 64 slots were empty and every link held
       credits. Under the plan's rule of one pulse per free slot, credits
       sent during the reset were lost and the restarted link took 64
       credits while the others kept theirs.
     - serious
     - Already in the specification: no credit is given until cycle *S*,
       a restart code takes back the link's credits at both ends, and no
       link holds more than four.
     - I 5.2, I 5.3, I 9.2
     - ``core_reset/long_reset_partners_run``,
       ``core_reset/one_partner_restarts``, and a check in every run that
       no link holds more than four credits
     - both pass
   * - 16
     - Found in a second review of the plan. Every context held a cell
       behind a gap when a header of a new source reached the head of the
       queue, and the plan gave it no outcome, so waiting would have
       stopped the queue with the headers that close the gaps behind it.
     - serious
     - Already in the specification: with no context free the cell is
       released without one and the queue goes on.
     - I 9.4
     - ``overtaking/contexts_exhausted``
     - passes
   * - 17
     - Found in a second review of the plan. One source at full rate over
       eight links, with one cell 24 cycles late on link 0, was overtaken
       by 21 later cells, more than the window's 16 positions.
     - minor
     - The outcome is specified: the window overrun releases the held
       cells, and the late cell leaves at once and is counted. Order is
       kept only while at most 16 later cells overtake a cell, which is
       now stated. A window over all held cells is not built.
     - I 9.4
     - ``overtaking/skew_past_window``
     - passes (the specified outcome)
   * - 18
     - Found in a second review of the plan. Cell 1 of a new sequence
       overtook cell 0 on another link, found no context, opened one with
       e = 2 and left first, and cell 0 was then late.
     - serious
     - A header without the first flag, numbered 1 to 16, that opens a
       context waits in it at e = 0, and a first flag at e leaves ahead
       of the held cells (RTL of 1a41b38).
     - I 9.4
     - ``overtaking/new_sequence_cell_one_first``,
       ``overtaking/new_sequences_crossed``, ``make model`` (M8, M9, P5)
     - pass on 1a41b38; fail on 23d9b5f
   * - 19
     - Found in a second review of the plan. Links 0 and 1 delivered
       cells that were held behind each other's missing cells, while idle
       links kept the credits for the other 48 slots.
     - serious
     - Already in the specification and the RTL (finding 14).
     - I 9.2, I 9.4
     - ``overtaking/idle_links_crossed_gaps``
     - passes
   * - 20
     - Found in a second review of the plan. A context's expiry was queued
       behind the header that closed its gap and one that opened a new
       gap, and on reaching the engine it flushed the new gap early.
     - serious
     - Already in the specification: an expiry acts only if its timer has
       not restarted since it was queued.
     - I 9.3, I 9.4
     - ``overtaking/expiry_behind_closed_gap``, ``make model`` (M3, P4)
     - passes

2. Two-path reorder engine
==========================

The reorder engine with an operation path and a release path, which find
held cells by context and whole sequence number under the hold cap of 35,
was reviewed from sections 5, 6.4, 9 and 10 of the Interface Specification
and sections 3.5, 5 and 6.1 of the Design Plan. The review worked the
following cases through the rules, cycle by cycle where timing decides the
outcome: the example of section 9.4.6, two sources interleaved, a first
flag that meets its context releasing and holding cells, an expiry that
meets a queued run, the hold cap reached during a run, a duplicate of a
held cell, a late cell at offset 2,048 and above, an idle free that meets
a header, long egress back-pressure with both paths busy, N_CTX of 96 with
contexts that each hold one cell, and a source that restarts its sequence
after an idle gap. The credit count of section 9.2, the queue depths of
section 3.5 and the area table of section 5.6 were recomputed and agree
with the documents.

The following cases were found correct. In the example of section 9.4.6,
21 cells are held by *t + 23* and 21 or 22 after it, each link 0 cell
reaches R2 in the cycle in which the run looks for it, and one cell leaves
per cycle in order. Two interleaved sources keep their order, since a
context whose run waits in the release queue holds every cell that
arrives. A first flag that finds its context releasing, or holding cells,
waits and then restarts the context at *e* = 1. An expiry queued before a
run is requested finds its timer restarted and does nothing. A duplicate
of a held cell leaves at once and the held cell keeps its place, even in
the cycle in which X1 releases it. A late cell leaves at once and is
counted, with *e* unchanged. An idle free is held off by a header in R1 or
R2, and a header still in R0 opens a new context. No queue overflows under
back-pressure, and the hold cap does not deadlock during a run. The hold
cap also allows at most 35 contexts to hold cells, so the case of 96
contexts each holding a cell reduces to 35 of them and the cap (findings
25 and 26). The other cases gave the findings below. The rates in findings
25 and 27 were worked through the rules cycle by cycle for 6,000 cycles.
They were worked before the RTL of the two-path engine existed.

Each fix below now stands in the Interface Specification and the Design
Plan. Where a fix changes what the reorder pipeline model carries, the
model was changed with it and ``make model`` passes (Hanley-ARS Protocol
Models, section 5). The testbench cases were written with the RTL of the
two-path engine, and every run of the bench of commit 2e3da59 passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Sections
     - Covered by
     - Status
   * - 21
     - The hold timer of context C reached ``HOLD_TIMEOUT`` in cycle *c*
       with the header queue empty. Its expiry E1 entered the queue and
       left it for R0 in *c + 2*, so from then no expiry of C was queued
       while C was not yet releasing, and a second expiry E2 entered at
       the end of *c + 2* or *c + 3*. E1 requested a flush in R2 in
       *c + 4*. The flush began in X1 in *c + 6* and first moved *e* in
       *c + 7*, so E2 in R2 found C releasing with its timer not restarted
       and requested a second flush. ``TIMEOUTS`` counted two, and C had
       two requests against the one release queue entry per context. With
       another context's run queued between the two, every cell of C that
       arrived in between was held, and the second flush passed a cell
       that reached R2 two cycles after its successor, which then left
       late.
     - serious
     - An expiry counts as queued from the cycle in which it enters the
       header queue up to and including the cycle in which R2 takes it,
       and a context counts as releasing from the cycle of its request.
       The outcome table has the row "expiry, releasing" with the outcome
       nothing, above the row that requests a flush, and the sentence that
       an expiry never finds its context releasing is gone. The pipeline
       model brought back this case (P10) and its same-cycle form (P11),
       in which the timer queued a second expiry in the cycle of the first
       one's flush request.
     - I 9.4, I 9.4.1, I 9.4.4, I 10
     - ``reorder/expiry_in_pipeline`` (expiries with an empty header
       queue at ``HOLD_TIMEOUT`` 1 and 1024, ``TIMEOUTS`` and ``FLUSHES``
       against the model, and an assertion that no context has two
       release requests), ``reorder/expiry_at_flush_request`` (P11),
       ``make model`` (P10, P11)
     - passes, bench of 2e3da59; ``make model`` passes
   * - 22
     - The example of section 9.4.6 ran with ``dev_out`` ready low for
       2,000 cycles from *t + 30*. Released cells filled the egress queue,
       all 64 slots were in use within about 30 cycles, and no credit was
       granted after that. Link 0 had spent its credits, so cell
       *n + 8j* waited at the link partner while about 21 later cells from
       links 1 to 7 were held. The hold timer expired 1,024 cycles later,
       the flush passed *n + 8j*, and that cell arrived after ready rose
       and left late. Every cell had left its source in time, and the gap
       stayed open only because the slice withheld its credits.
     - serious
     - No timer advances, no expiry is queued and no context is freed in
       a cycle in which the egress read holds a cell and waits for a
       ``cout`` credit. The order conditions of section 9.4.6 are counted
       in cycles without such a wait, so the time a cell waits at its link
       partner during a stall is not part of *F*, and section 9.5 states
       that back-pressure of any length keeps the order.
     - I 6.4, I 9.4.4, I 9.4.6, I 9.5, I 10
     - ``backpressure/long_stall_with_gap`` (the example of section 9.4.6
       with ready low for 2,000 cycles at ``HOLD_TIMEOUT`` 1024, no late
       cell and every cell in order), ``make model`` (timers stopped by
       egress waits in the pipeline model)
     - passes, bench of 2e3da59; ``make model`` passes
   * - 23
     - A restart code on link 3 discarded cell 1,000 of source A, so
       cells 1,001 to 1,010 were held at *e* = 1,000. Source A then
       paused for ``IDLE_TIMEOUT`` (4,095) plus the flight time plus one
       cycle, as section 9.4.6 allows, and began a new sequence. The
       expiry flushed the context about 1,030 cycles after its first hold
       and left *e* = 1,011, so the idle free came about 5,130 cycles
       after the last old cell was held, while the new cell 0 reached R2
       about 4,100 cycles after it. Cell 0 took the row *o* ≥ 2048
       (*o* = 3,085) and left late, and so did cells 1 to 1,010, in
       arrival order, each counted and each restarting the idle timer.
       Had *e* stood at 3,011, cell 1 arriving ahead of cell 0 would have
       been held at offset 1,086, cell 0 would have waited 1,088 cycles
       for the flush (finding 28) and then left late behind cell 1.
     - serious
     - A source starts a new sequence only after an idle gap longer than
       ``HOLD_TIMEOUT`` + ``IDLE_TIMEOUT`` + *F* + *Q*, where *Q*, the
       longest wait of an expiry in the header queue and of its flush, is
       at most about 1,900 cycles (160 queue entries at 96 contexts, and
       35 flushes of at most 34 + 15\ *k* cycles each). Section 9.4.1
       states that a context holding cells behind a lost cell is flushed
       by its expiry one hold timeout after the hold that started its
       timer and freed ``IDLE_TIMEOUT`` after the flush, and its rule for
       a new sequence points to this bound. With the block steps of
       finding 28, the first flag's flush of this case takes 21 cycles.
     - I 9.4.1, I 9.4.6
     - ``overtaking/restart_after_lost_cell`` (a cell discarded at a
       restart code at the end of a burst, then a new sequence after the
       stated gap, with *e* left in the lower and in the upper half, no
       late cell and every cell in order)
     - passes, bench of 2e3da59
   * - 24
     - Source A paused for a gap longer than ``IDLE_TIMEOUT`` but shorter
       than ``IDLE_TIMEOUT`` plus the flight time, too short for a new
       sequence under section 9.4.6, and its context was freed. It went
       on with cells 500 to 507 over the eight links, and cell 501 reached
       R2 a cycle before cell 500. Cell 501 found no context, took one
       with *e* = 502 and left, and cell 500 then left late behind it.
       A source cannot tell whether a gap in this range has freed its
       context, and section 9.4.1 states that a source that goes on in
       mid-sequence keeps its order, which holds only for numbers 1 to 35.
     - serious
     - Section 9.4.6 gives the source three ranges. It goes on in
       mid-sequence only after a gap shorter than ``IDLE_TIMEOUT`` - *F*,
       starts a new sequence only after a gap longer than the bound of
       finding 23, and extends any gap between the two to that bound.
       Section 9.4.1 states that a source first seen in mid-sequence is
       taken by its first header to reach R2. Numbered 1 to 35, that
       header waits one hold timeout and the order is kept. Numbered
       above 35, it opens the context at its number, and the cells that
       it overtook leave late and are counted in ``LATE_CELLS``.
     - I 9.4.1, I 9.4.6
     - ``overtaking/resume_after_gap`` (gaps just inside and outside each
       limit, numbers 1 to 35 and above 35, order and ``LATE_CELLS``
       against the stated outcome)
     - passes, bench of 2e3da59
   * - 25
     - The example of section 9.4.6 with link 0 late by 40 cycles. By
       *t + 39*, 35 cells were held, and *n + 41* waited at the cap in R2
       in *t + 41* and *t + 42* while the run started. The run looked for
       *n + 8* in *t + 48*, but *n + 8* reached R2 only in *t + 50*,
       behind *n + 46* and *n + 47*, so the run ended and the next began
       two cycles later. Two waiting cycles recur in every ten, and 800
       cells are received per 1,000 cycles (889 if the cap counts the
       cell that X1 releases in the same cycle), with order kept and no
       flush, because the release path never falls idle for the choice.
       Where every holding context holds one cell, each further hold
       waits for the choice, X0 and the first flush cycles, about
       N_CTX / 8 + 5 cycles (9 at 32 contexts and 17 at 96), so the rate
       at the cap depends on N_CTX.
     - serious
     - The cap leaves out the cell that X1 releases in the same cycle.
       The candidate is the context with the greatest hold timer among
       those that held cells and were not releasing two cycles earlier,
       from a comparison tree with two register stages at every N_CTX,
       and a header that waits at the cap with the release path idle
       flushes it at once if it still holds cells and is not releasing.
       This is the proposed background choice made exact, so that the
       testbench can predict it. A hold at the cap then costs four cycles
       at 32, 64 and 96 contexts alike. Section 3.5 of the plan derives
       the limit: one cell per cycle while no more than 34 of any 48
       consecutive cells are held, and for one source a link at most 39
       cycles late (*D* - ⌈*D*/8⌉ cells held), with 889 cells per 1,000
       cycles at 40, in order. The tree costs about 160 um2 at 32
       contexts (section 5.6 of the plan).
     - I 9.4.3, I 9.4.6, I 10, P 3.5, P 5.6
     - ``workload/skew_at_cap`` (link 0 late by 38, 39 and 40 cycles,
       1,000, 1,000 and 889 cells per 1,000 cycles),
       ``workload/one_cell_per_context`` (contexts holding one cell each
       up to the cap at N_CTX 32, 64 and 96, four cycles more for each
       hold at the cap at every N_CTX), ``workload`` (rate and peak held
       count at 32, 64 and 96 contexts), ``make model`` (the candidate's
       lag and the cap count in the pipeline model)
     - passes, bench of 2e3da59; ``make model`` passes
   * - 26
     - With N_CTX 96, 35 cells were held in 20 contexts whose timers
       stood below 1,024, and 60 other contexts held nothing, with idle
       timers near 3,000. A header waited at the cap, and the choice took
       the greatest timer, that of an idle context. Its flush ended in its
       first cycle without a release, the cap stayed reached, and the
       choice ran again, up to 60 times at about 15 cycles, so the
       operation path waited about 900 cycles and ``FLUSHES`` counted
       every empty flush. One timer serves both modes of a context, and
       section 9.4.3 does not limit the choice to contexts holding cells.
     - minor
     - The candidate is chosen among the contexts that held cells and
       were not releasing, and is flushed only if it still holds cells,
       so a context that holds nothing is never chosen, whatever its
       timer reads.
     - I 9.4.3
     - ``reorder/cap_with_idle_contexts`` (idle contexts with old timers
       beside holding ones, one flush per cap wait, ``FLUSHES`` against
       the model)
     - passes, bench of 2e3da59
   * - 27
     - Header *x + 1* of context C waited at the cap in R2 while a run of
       C released *x* in cycle *c* and ended, because *x + 1* was not
       held. If the waiting header sees the writes of X1 within cycle
       *c*, as "sees every write to its context as it is made" can be
       read, it finds *e* = *x + 1* and the run ended, releases its cell
       at *o* = 0 in *c*, and both paths write *e* in one cycle, which
       section 9.4.5 rules out. If it sees them from *c + 1*, the cell is
       released in *c + 1*. The cycle of the cell on ``cout`` and the
       rate of finding 25 (800 or 889) differ between the two readings.
     - minor
     - A waiting header takes its context in every cycle as it stood at
       the start of that cycle, as a header that does not wait, so the
       writes of cycle *c* are seen from *c + 1* and the same-cycle rules
       of section 9.4.5 apply to it unchanged. With the cap count of
       finding 25, the header of this case is held in *c* itself, since
       X1's release in *c* leaves 34 cells counted, and the run goes on
       through it by the forward of R2's hold, so *x + 1* leaves one
       cycle after *x*. The pipeline model reads a waiting header so.
     - I 9.4.3, I 9.4.5, I 10
     - ``reorder/wait_at_cap_during_run`` (the cycle of every cell on
       ``cout`` against the model while a header waits at the cap and its
       context's run ends), ``make model``
     - passes, bench of 2e3da59; ``make model`` passes
   * - 28
     - A flush steps over absent numbers one per cycle, so its length is
       set by the offset of its last held cell and not by the cells it
       holds. In finding 23 a single cell at offset 1,086 made a first
       flag's flush last 1,088 cycles. The operation path waited for all
       of them, the 64 slots filled and no link was given a credit. Any
       flush of a cell near offset 2,047, after an expiry or the cap,
       keeps the release path for about 2,049 cycles, with every other
       context's run queued behind it.
     - minor
     - In each flush cycle after the first, with *n* = *e* + 1, *e*
       moves to the last number of the aligned block of 64 that holds
       *n* if no cell of the context is held in that block, else to the
       last number of the aligned block of 8 that holds *n* if that block
       holds none, else to *n*. The tests look at the number that X1's
       compare port already matches and land on a number known to be
       empty, so X1 keeps its look-ahead and no comparator is added, an
       adaptation of the proposed tests on the block of *e*. A flush of
       *k* cells takes at most 34 + 15\ *k* cycles, and one cell at
       offset 2,000 takes 35 to 48 by the alignment of *e*. The block
       tests cost about 25 um2.
     - I 9.4.2, I 9.4.5, P 3.5, P 5.6
     - ``reorder/flush_far_offset`` (one cell held at offset 2,000 and
       flushed by its expiry, 36 cycles from *e* = 0, cells spread over
       several blocks, flush cycles and the wait of another context's run
       against the rule)
     - passes, bench of 2e3da59
   * - 29
     - The new engine adds about 740 um2 of cells, and section 5.6 keeps
       the outline of 230.04 x 115.02 um, so utilization at placement
       rises from 56.1% (run r11) to about 58.9%, against the 56% per
       partition of the statement of work. No placement result can bring
       it back within the same outline.
     - minor
     - The outline stays at 230.04 x 115.02 um. The engine's estimate,
       with the timer tree and block tests of findings 25 and 28, adds
       about 928 um2 at 32 contexts, so utilization at placement is
       estimated at 59.6%, 3.6 points above the 56% of the statement of
       work. The excess is reported with its cause, as the cell count is,
       and the routed figure will come from the first layout. Spares fall
       to about 2.6% of the cell area at placement.
     - P 5.6, P 6.1, P 11
     - the slice's first placement and routing with the new engine
       (utilization in the run table and the floorplan check in CI)
     - to be run; the estimate misses 56%

The counterexamples of the protocol models that concern the two-path
engine, and earlier ones that the testbench lacked, are listed in the
following table. Each is now the testbench case named, and
each is brought back in its model by one change of a constant (Hanley-ARS
Protocol Models, section 6).

=====  ======================================  ==============================================
Case   Testbench case                          What it checks
=====  ======================================  ==============================================
P6     ``reorder/run_meets_hold_ahead``        cells 1, 0 and 2 arriving in cycles 1, 2 and
                                               4: the run that cell 0 requests sees R2's hold
                                               of cell 2 in the cycle in which it releases
                                               cell 1, and releases cell 2 in turn
P7     ``reorder/cell_at_e_during_flush``      cell 0 reaching R2 in the first cycle of its
                                               context's flush joins the flush and leaves
                                               ahead of cell 1
P8     ``reorder/expiry_during_queued_run``    no expiry is queued while the context's run
                                               waits in the release queue
P9     ``reorder/hold_cap_behind_run``         a header at the cap while another context's
                                               run is queued waits for the run, and no
                                               context is flushed
P10    ``reorder/expiry_in_pipeline``          an expiry in R0 to R2 counts as queued, so
                                               the context gets one flush request
P11    ``reorder/expiry_at_flush_request``     no second expiry is queued in the cycle in
                                               which R2 takes the first and requests the
                                               flush
P2     ``reorder/idle_free_meets_hold``        an idle free in the cycle in which R2 holds
                                               a cell in the context is held off
L1     ``aging/report_before_visit``           a report between an epoch boundary and the
                                               sweep's visit reads an age at most one above
                                               the sweeps begun since it
L2     ``aging/late_sweep``                    a byte reported between the visits of a late
                                               sweep reads an age at most two above the
                                               epoch boundaries since the report
=====  ======================================  ==============================================

Every case in this table is written and passes in the bench of commit
2e3da59, on the RTL of the two-path engine.
