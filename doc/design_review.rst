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
