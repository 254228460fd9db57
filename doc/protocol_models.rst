.. ===========================================================================
.. protocol_models.rst : Murphi models of the receive and reorder rules
.. ===========================================================================

==========================================
Hanley-ARS Protocol Models
==========================================

1. Design
=========

The receive credits, the restart code, the reorder contexts and the
load-table ager are checked with three Murphi models. Each model is run at
the smallest size at which its requests collide, by the explicit-state
checker rumur, with ``make model``. The target is not part of CI. It needs
``rumur`` on ``PATH`` (Debian package ``rumur``), builds under
``build/murphi/``, compiles each verifier with ``cc -O2 -mcx16 -pthread``,
runs each verifier with two threads, stops any run after 300 s, and fails
on any error, counterexample or time-out.

The models and the sections of the Hanley-ARS Interface Specification that
they check are given in the following table.

=======================  =======================  =====================================
Model                    File (``murphi/``)       Rules checked (sections)
=======================  =======================  =====================================
receive message model    ``receive_order.m``      credits, restart code, header queue,
                                                  operation outcomes, runs and
                                                  flushes as steps, hold cap, hold
                                                  and idle timers (5, 9.2 to 9.4)
reorder pipeline model   ``reorder_pipeline.m``   header queue, R1 and R2 with their
                                                  bypass, release queue, X0 and X1
                                                  with look-ahead and forwarding,
                                                  egress queue and stalls, hold cap
                                                  and its candidate, timers stopped
                                                  by egress waits, expiries, idle
                                                  free (9.3 to 9.5), cycle by cycle
load-row model           ``load_row.m``           ager and load reports on one row
                                                  (8.3, 10), cycle by cycle
=======================  =======================  =====================================

A constant marked ``-- specified:`` stands for a rule that the
specification states and that a model can also run without. Its committed
value and its marked value are both the stated rule. Set to false
(``AGE_SLACK`` to 0 or 1) in the model that found it, the constant brings
back the counterexample of section 6 that led to the rule. ``make model``
runs every model twice, as committed and with each marked constant set to
its marked value, so that a constant changed for an experiment cannot hide
a departure from the specification. The two runs of each model are at
present the same model.

Three further constants, ``IDLE_AFTER_DRAIN``, ``RESTART_AFTER_FREE`` and
``SEQUENCE_AFTER_IDLE``, are assumptions and carry no mark. They stand for the conditions under
which section 9.4 of the interface specification promises order, which the
hardware does not enforce. ``IDLE_TIMEOUT`` must exceed the longest time
that a cell can spend on the fabric's links and in the header queue, and
the models stand for this by freeing an idle context only once no cell of
its source is on its way. A source must start a new sequence only after an
idle gap longer than ``IDLE_TIMEOUT`` plus that time. The receive model
stands for this by letting a source start a new sequence only once its
context has been freed, after which the source acts as a new one and is
left out. A source whose context was freed after an idle gap starts its
next cell at sequence 0 with the first flag, as the flag is defined, and
the receive model lets it do so at the idle free. Without that, a context
opened by a cell numbered 1 to 16 waits one hold timeout for cells that
have left, which the receive model reports as a wait on a cell that has
left.

2. Receive message model
========================

2.1 Scope and size
------------------

Two sources send cells for one destination over two links. A source hands
each cell to either link, and each link partner keeps its cells in order in
a queue of two and starts the oldest one when it holds a credit, so links
skew against each other but stay in order. The receiver grants credits from
a pooled buffer, takes a slot at the first beat, and queues a header. Each
header queue operation is taken whole, with the outcome given in section
9.4.1 of the interface specification, or waits at the head of the queue.
Each step of a run or flush is a move of its own, so releases interleave
with arrivals, credits and later headers as the release path lets them.
Released cells wait for egress, which drains at any time.

The full design is scaled down as given in the following table.

=======================  ===============  ===============
Quantity                 Design           Model
=======================  ===============  ===============
links                    8                2
receive slots            64               4
credit cap per link      4                1
held cells at most       35               2
contexts                 32               2
sequence space           4,096            8
late from offset         2,048            4
new sequence opened at   1 to 35          1 to 2
cells per source         unbounded        3
partner resets           any              1
=======================  ===============  ===============

The hold cap keeps the design's relation, in which the other links at their
credit cap and the held cells leave one slot, so 4 - 1 - 1 = 2 stands for
64 - 28 - 1 = 35.

The model leaves out the beats of a cell and the framing of section 5.1 of
the interface specification. A cell arrives whole, and a cell cut by a
partner reset takes a slot that the restart code returns. Also left out are
the wire delay, the spacing of one credit grant per cycle (a credit goes
out as soon as a slot is in the pool), the egress credits, the slice's own
core reset, a second destination and contexts running out. Time is not
modelled, so a hold timer may expire at any moment while it runs. With
three cells per source no cell is held at an offset above 2, and a first
flag never finds cells held, so those outcomes are left to the pipeline
model and the testbench. The model with four cells per source passed the
earlier engine. For this engine it was stopped at 1,200 s with 21 million
states explored and no error.

Besides the two assumptions of section 1, two assumptions stand for timing
that the model does not have. The skew keeps every cell of a source within
half the sequence space of its next number. A partner's reset outlasts the
round trip of every credit already sent to it, which the restart code of at
least two cycles and the partner's own reset give.

2.2 Properties
--------------

The model checks the properties in the following table in every reachable
state. An operation that a state does not expect (a first beat with no
credit outstanding, a restart code that is already on, an expiry that
reaches a free context or another source's context, a full header queue)
is an error.

==============================  ===========================================
Property                        Check
==============================  ===========================================
ownership                       every slot is free, or named by exactly one
                                header queue entry, context position or
                                egress entry
no slot lost                    free slots equal the pool plus the credits
                                outstanding
data                            a released slot holds the cell that its
                                header or context position names
order                           a cell leaves only after every earlier cell
                                of its source has left, was lost, or was
                                passed by its context
hold cap                        at most two cells are held in contexts
                                that are not releasing
no wait on a cell that left     a context holding cells expects a cell that
                                is still on its way or was lost
progress                        with cells inside, a move other than a hold
                                timer is possible (a header at the head of
                                the queue counts only if it need not wait),
                                unless a context expects a lost cell, and no
                                state before the end of traffic is without a
                                move
==============================  ===========================================

The order property is the one that section 9.4 of the interface
specification states. A number counts as passed when its context moved past
it without its cell, and the cell then leaves as a late cell.

3. Reorder pipeline model
=========================

3.1 Scope and size
------------------

The model is clocked. One rule firing is one cycle, in which R2 decides
and writes, X1 releases on the contexts as R2 left them, X0 takes a
request, R1 looks up with the bypass, the issue stage fills R1, the timers
count, the egress read takes the head of the egress queue unless it
stalls, and the cycle's releases, arrival and expiries join their queues.
Source 0 sends three cells and source 1 two, which arrive in any order, at
most one per cycle. Two contexts, four slots, a hold cap of two, a
sequence space of eight, cells late from offset 4, and ``HOLD_TIMEOUT``
and ``IDLE_TIMEOUT`` of 2 cycles are used. In any cycle the egress read
may stall for want of a credit, and in a cycle in which it stalls with a
cell in the egress queue no timer advances. Links, credits and lost cells
are left to the message model, and so are two cells completing in one
cycle. The hold cap's candidate is taken from the contexts as they stood
two cycles before, as in the specification. R0 is left out, since it only
delays every operation by one cycle, and an expiry counts as queued until
R2 takes it. A flush moves *e* by one number per cycle. The block steps
of section 9.4.2 are left out, because with the model's three cells from
a source no flush has an empty aligned block ahead of a held cell, even
with blocks scaled to two and four numbers, and the testbench covers
them.

The message model takes a header or an expiry whole in one move, and a
release step in another, so the rules that concern cycles (an expiry
queued until R2 takes it, the timers stopped by egress waits, the cap
count of X1's release in the same cycle, and a waiting header reading its
context as at the start of the cycle) have no counterpart in it.

3.2 Pipeline
------------

The model carries the engine of section 9.4 of the interface
specification. R2 acts first in a cycle. X1 then sees the cell that R2
held and the held count that results, through a forward of R2's hold to
the number that X1 is at and to the one that it looks ahead to. R1 looks
up in the contexts as they stood at the start of the cycle and takes the
writes of R2 (matched by source and destination) and of X1 (matched by
context number). A header that waits in R2 looks its context up again in
every cycle, as the context stood at the start of that cycle, and its cap
count leaves out the cell that X1 releases in the same cycle.

The specification leaves the following details to the design, and the
model fixes them as below.

- X1 holds the slot of the cell at *e*, found by the previous cycle's
  look-ahead or, for a run, carried by the request. A flush has no such
  slot, so it spends its first cycle probing *e*.
- X0 takes a request in a cycle in which X1 is idle or ends, so its
  first step follows in the next cycle.
- Released cells of one cycle enter the egress queue with X1's first, and
  the egress read takes only entries made in earlier cycles.

3.3 Properties
--------------

The model checks ownership and order as in section 2.2, checking order
when a cell leaves the egress queue. It also checks that at most two
cells are held in contexts that are not releasing, that no two contexts
belong to one source, that a context that is not releasing holds nothing
at *e*, that every held cell lies less than 4 ahead of *e*, that the
release path works only on a context that is releasing and finds every
cell of a run held, and that no expiry finds its context releasing with
its timer not restarted. Deadlock is checked as a liveness property, in
that from every reachable state a state in which every cell has left can
be reached.

The following steps were checked to be reached, each by an invariant that
fails on it: a flush stepping over a number without its cell, a cell
joining a release at *e*, a header waiting at the hold cap, a run looking
ahead to a held cell, a flush after an expiry, a full egress queue, a hold
let through by X1's release of the same cycle, a flush of the hold cap's
candidate, a candidate that no longer holds cells when a header waits, an
expiry held off by an egress wait, and an expiry that finds its context
releasing with its timer restarted. Two release requests queued at once
and a first flag that waits for its context's flush are not reached at
this size.

4. Load-row model
=================

The model holds one row of two bytes (two links) with two load values and
ages 0 to 15, as section 8.3 of the interface specification gives them
after the initial sweep (load 0, age 0). In each cycle a lookup or refresh
read may hold the read port, a report may write a byte of this row or
another row of the macro (holding the write port), the ager's sweep may
reach the row, and an epoch may end. A sweep that has not reached the row
when an epoch ends starts its next sweep late. The ager reads in a cycle
*c* with a free read port and writes in the first cycle *w > c* without a
report, dropping every byte that a report wrote in cycles *c* to *w - 1*.
The read port returns the row as it was before a write of the same cycle,
which is why a report in cycle *c* must be dropped too.

Three properties are checked. No report is lost (every load equals the
last report of its byte), an age is at most one above the number of sweeps
that began after its report, and an age is at most two above the number of
epoch boundaries since its report. The same rules hold for the group-load
tables of the top, where a report is written in one slot in four.

5. Results
==========

The runs of ``make model`` are given in the following table. They were
made on this machine with two threads (``taskset -c 8-10``), and the
whole target took about 490 s with the builds.

============================  ==========  ============  ======  ==========
Run                           States      Rules fired   Time    Result
============================  ==========  ============  ======  ==========
receive_order                 2,310,710   8,005,493     99 s    pass
reorder_pipeline              210,576     597,184       17 s    pass
load_row                      2,360,528   63,694,944    102 s   pass
receive_order, specified      2,310,710   8,005,493     114 s   pass
reorder_pipeline, specified   210,576     597,184       23 s    pass
load_row, specified           2,360,528   63,694,944    68 s    pass
============================  ==========  ============  ======  ==========

The pipeline model reached 446,843 states before the timers stopped in
egress waits. With ``TIMERS_STOP_IN_EGRESS_WAIT`` set false it reaches
442,194 and passes, and with ``CAP_COUNTS_X1_RELEASE`` set false it
reaches 210,999 and passes, since neither rule guards a property that
the model checks.

Larger sizes were run once outside ``make model`` and are given in the
following table. They are left out of the target because they pass its
limit at two threads.

=====================================================  ==========  =======  ==========
Run                                                    States      Time     Result
=====================================================  ==========  =======  ==========
reorder_pipeline, three cells from each source         1,889,650   252 s    pass
receive_order, four cells per source                   over 21     1,200 s  stopped, no
                                                       million              error met
=====================================================  ==========  =======  ==========

The pipeline run of three cells from each source was made on the model
as committed with ``SHORT_SOURCE`` set to 2, at two threads. It reached
3,663,678 states before the timers stopped in egress waits.

6. Counterexamples
==================

Each counterexample is listed in the following table with the rule that it
led to and the testbench case that carries it or is to carry it, named as
test and case of the testbench. Sections are those of the interface specification.

====  =========================================  ========================  ======================================
No.   Case                                       Rule                      Testbench case
====  =========================================  ========================  ======================================
M1    With credits granted to the fewest-        credit cap of four per    ``links/restart_idle_partner``
      outstanding link and no cap, link 0's      link (9.2)
      partner restarted, the pool went to link
      1, whose partner had nothing to send, and
      a cell on link 0 never got a credit.
M2    With one held cell more than the cap       35 held cells as the      ``reorder/hold_cap_crossed_skew``
      (three of four slots), the held cells and  largest safe cap (9.2)
      link 0's capped credit took every slot,
      and the cells that closed both gaps
      waited on link 1 until a hold timer.
M3    An expiry was queued, the gap closed       one queued expiry per     ``reorder/expiry_after_gap_closed``
      before it was taken, the idle timer freed  context, acting only if
      the context, and the expiry reached a      its timer ran on (9.4)
      free context (or one retaken by another
      source, whose cells it would release
      early).
M4    An expiry freed its context, the passed    the expiry keeps the      ``reorder/late_cell_after_expiry``
      cell then arrived and took a new context   context (9.4)
      with e one past it, below cells that had
      left, and the next cell was held until
      the hold timer.
M5    Cell 1 overtook cell 0 (first flag) and    a first flag behind e is  ``reorder/first_cell_overtaken``
      took the context with e = 2. Cell 0 set e  late (9.4)
      back to 1, and cell 2 was held waiting
      for cell 1, which had left.
M6    The idle timer freed a context while a     the ``IDLE_TIMEOUT``      ``reorder/idle_free_cell_in_flight``
      cell of its source was still on a link.    condition of the order
      That cell took a new context behind cells  property (9.4)
      that had left, and the next cell was held
      until the hold timer.
M7    A source started a new sequence before     the idle-gap condition    ``reorder/new_sequence_stale_context``
      its context was freed. Cell 1 of the new   of the order property
      sequence matched the old e and left        (9.4)
      before cell 0.
M8    Cell 1 of a new sequence overtook cell 0   a header without the      ``reorder/new_sequence_overtaken``
      on the other link, found no context, took  first flag, numbered 1
      one with e = 2 and left before cell 0.     to 16, that opens a
                                                 context waits in it at
                                                 e = 0 (9.4)
M9    As M8 with the rule, cell 0 came with the  a first flag at the       ``reorder/new_sequence_overtaken``
      first flag, released the held cell 1       expected number leaves
      ahead of itself and set e to 1, and cell   ahead of the held cells
      2 waited for cell 1, which had left.       (9.4)
P1    Two headers of one source with no context  the bypass matches        ``reorder/back_to_back_new_source``
      came in consecutive cycles. The second     source and destination
      missed the lookup in R1, a bypass by       (9.4)
      context number did not apply, and it took
      a second context.
P2    The idle timer of a context ran out in     an operation in the       ``reorder/idle_free_meets_hold``
      the cycle in which R2 held a cell in it,   engine holds off the
      after an egress stall. The free won, and   idle free (9.4)
      the held cell's slot was lost.
P3    An expiry reached R2 in the cycle after    operations taken again    ``reorder/expiry_during_release``
      an in-order cell had begun to release      after a release (earlier
      held cells of the same context, and a      engine only)
      second release began while the first
      ran.
P4    As M3, with the expiry found in the cycle  one queued expiry per     ``reorder/expiry_after_gap_closed``
      in which a release step emptied the        context (9.4)
      context.
P5    As M8, in the pipeline.                    as M8 (9.4)               ``reorder/new_sequence_overtaken``
P6    Cells 1, 0 and 2 of one source arrived in  the release path sees     ``reorder/run_meets_hold_ahead``
      cycles 1, 2 and 4. The run that cell 0     R2's hold of the same
      requested released cell 1 in the cycle in  cycle (9.4.2, 9.4.5)
      which R2 held cell 2, its look-ahead
      missed cell 2, and the run ended with
      cell 2 held at e.
P7    Cell 1 was held in a new context and its   a cell at e of a context  ``reorder/cell_at_e_during_flush``
      timer expired. The flush spent its first   that is releasing joins
      cycle finding nothing at 0, cell 0         the release (9.4.1)
      reached R2 in that cycle, was released
      and set e to 1, and the flush then
      stepped past 1 with cell 1 still held.
P8    Cell 0 of a source requested a run of its  no expiry is queued for   ``reorder/expiry_during_queued_run``
      held cell 1. The timer that cell 0's       a context that is
      release restarted expired while the run    releasing (9.4.4)
      waited in the release queue, and the
      expiry reached R2 with the run queued.
P9    Cell 2 of source 0 found the hold cap      the hold cap's choice     ``reorder/hold_cap_behind_run``
      while a run of source 1 was queued.        waits for the release
      Source 0's context was flushed at once     path to fall idle
      and passed cell 0, although the run freed  (9.4.3)
      a place a cycle later, and an expiry of
      that context then found the flush queued.
P10   Cells 1 and 2 of a source were held in a   an expiry counts as       ``reorder/expiry_in_pipeline``
      new context at e = 0 and its timer         queued until R2 takes it
      expired. The expiry left the header queue  (9.4.4)
      for R1, so a second one was queued in the
      next cycle. The first requested a flush,
      and the second reached R2 in the flush's
      first cycle and found the context
      releasing with its timer not restarted.
P11   Cell 1 of each source was held in a new    an expiry counts as       ``reorder/expiry_at_flush_request``
      context at e = 0, and both timers          queued in the cycle in
      expired. In the cycle in which R2 took     which R2 takes it, and a
      context 0's expiry and requested its       context as releasing in
      flush, the timer, still at the timeout,    the cycle of its request
      queued a second expiry, which reached R2   (9.4, 9.4.4)
      before the flush had moved e.
L1    A report came after an epoch boundary and  the age bound (8.3)       ``aging/report_before_visit``
      before the sweep reached its row, and the
      sweep aged it to 1 with no boundary since
      the report.
L2    A sweep ran past the next boundary, the    the age bound (8.3)       ``aging/late_sweep``
      next sweep started late right after it,
      and a byte reported between the two
      visits read age 2 with no boundary since
      the report.
L3    With only reports after the ager's read    a report in the read      ``aging/report_in_ager_read_cycle``
      cycle dropped, a report in the read cycle  cycle is dropped too
      was overwritten with the old load.         (8.3)
====  =========================================  ========================  ======================================

The testbench does not yet have the cases of P2, P3, P6 to P11, L1 and
L2. P6 to P11 need the RTL of the two-path engine, which is not yet
written. P3 belongs to the earlier engine, whose single path made an
operation wait for a release, and has no counterpart in this one.

Each case is brought back by one change of a constant, as given in the
following table. Every such run fails within 35 s, M2 taking the
longest.

=========  ======================  ==========================================  ======================================
Case       Model                   Change                                      Failure
=========  ======================  ==========================================  ======================================
M1         ``receive_order``       ``CREDIT_CAP`` set to ``SLOTS``             progress
M2         ``receive_order``       ``HOLD_CAP`` one higher                     not brought back (see below)
M3         ``receive_order``       ``EXPIRY_PENDING_BIT`` false                expiry finds its context releasing
M4         ``receive_order``       ``EXPIRY_KEEPS_CONTEXT`` false              not brought back (see below)
M5         ``receive_order``       ``FIRST_BEHIND_IS_LATE`` false              no wait on a cell that left
M6         ``receive_order``       ``IDLE_AFTER_DRAIN`` false                  no wait on a cell that left
M7         ``receive_order``       ``RESTART_AFTER_FREE`` false                order
M8         ``receive_order``       ``NEW_SEQUENCE_WAITS`` false                order
M9         ``receive_order``       ``FIRST_AT_EXPECTED_IN_ORDER`` false        not brought back (see below)
P1         ``reorder_pipeline``    ``BYPASS_BY_KEY`` false                     one context per source
P2         ``reorder_pipeline``    ``IDLE_YIELDS_TO_ENGINE`` false             every used slot has one owner
P4         ``reorder_pipeline``    ``EXPIRY_PENDING_BIT`` false                expiry finds its context releasing
P5         ``reorder_pipeline``    ``NEW_SEQUENCE_WAITS`` false                order
P6         ``reorder_pipeline``    ``FORWARD_HOLD`` false                      nothing held at e unless releasing
P7         ``reorder_pipeline``    ``JOIN_WHILE_RELEASING`` false              held cells lie ahead of e
P8         ``reorder_pipeline``    ``NO_EXPIRY_WHILE_RELEASING`` false         expiry finds its context releasing
P9         ``reorder_pipeline``    ``CAP_AFTER_RELEASES`` false                expiry finds its context releasing
P9         ``receive_order``       ``CAP_AFTER_RELEASES`` false                expiry finds its context releasing
P10        ``reorder_pipeline``    ``EXPIRY_QUEUED_UNTIL_R2`` false            expiry finds its context releasing
P11        ``reorder_pipeline``    ``EXPIRY_HELD_OFF_SAME_CYCLE`` false        expiry finds its context releasing
L1         ``load_row``            ``AGE_SLACK`` set to 0                      age against epoch boundaries
L2         ``load_row``            ``AGE_SLACK`` set to 1                      age against epoch boundaries
L3         ``load_row``            ``MASK_FROM_READ_CYCLE`` false              no report lost
=========  ======================  ==========================================  ======================================

Each run of a reorder case above fails within 20 s with two threads, and
the load-row cases were last run on the earlier models. With the expiry
now asking for a flush, M3 and P4 first fail on an expiry that finds its
context releasing, before the free context that they found with the
earlier engine. M2, M4 and M9 were not brought back. M2 and M4 need four
cells per source, and at that size neither was found within 300 s. M9
does not arise with this engine as the model judges it, because a first
flag at *e* taken as a first flag now asks for a flush, which passes the
cell's own number, and the model takes every number that a flush steps
over as passed. The rules of M2, M4 and M9 stay in the specification, and
their testbench cases stand. ``JOIN_WHILE_RELEASING`` set false passes
in the message model, because a release step there looks at *e* and acts
on it in one move, so no header can reach *e* in between.

A run stops at the first counterexample that its threads meet, which can
differ from run to run. M1 was found against an earlier credit rule of
section 9.2 and is kept to guard the cap.

7. Rules taken from the models
==============================

The rules in the following table came from the models and now stand in the
interface specification. ``make model`` checks each of them at the models'
sizes, except the two conditions of the order property, which the models
assume.

==========  =============================================================  ==========
Section     Rule                                                           Cases
==========  =============================================================  ==========
9.2         at most four credits outstanding per link, and at most 35      M1, M2
            held cells
9.4         one expiry of a context queued at a time, holding off the      M3, P4
            idle free, and acting only if the timer has not restarted
            since and cells are held
9.4         an expiry leaves the context to its idle timer                 M4
9.4         a first flag with *o* ≥ 2048 makes the cell late               M5
9.4         a header without the first flag, numbered 1 to 35, that        M8, M9, P5
            opens a context waits in it at e = 0, and a first flag at
            the expected number leaves ahead of the held cells
9.4         the operation path's bypass by source and destination, and     P1, P2
            the idle free held off by an operation in R1 or R2
9.4         the release path sees R2's hold of the same cycle, and a       P6, P7
            cell at e of a context that is releasing joins the release
9.4         no expiry is queued for a context that is releasing, and the   P8, P9
            hold cap's choice waits for the release path to fall idle
9.4.4       an expiry counts as queued up to and including the cycle in    P10, P11
            which R2 takes it, and a context as releasing from the cycle
            of its request
9.4         the order property and its conditions on ``IDLE_TIMEOUT`` and  M6, M7
            on the source's idle gap
8.3         an age at most one above the sweeps begun since the report,    L1, L2
            and at most two above the epoch boundaries
==========  =============================================================  ==========
