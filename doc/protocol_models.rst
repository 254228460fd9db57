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
stops any run after 300 s, and fails on any error, counterexample or
time-out.

The models are given in the following table. Sections named I are those of
the Hanley-ARS Interface Specification.

=======================  =======================  ===================================
Model                    File (``murphi/``)       Rules checked
=======================  =======================  ===================================
receive message model    ``receive_order.m``      credits, restart code, header
                                                  queue, context outcomes, hold cap,
                                                  hold and idle timers (I 5, I 9)
reorder pipeline model   ``reorder_pipeline.m``   header queue, R1 and R2 with their
                                                  bypass, release of held cells,
                                                  timers, idle free, egress stall (I
                                                  9.3 to 9.5), cycle by cycle
load-row model           ``load_row.m``           ager and load reports on one row (I
                                                  8.3, I 10), cycle by cycle
=======================  =======================  ===================================

A constant marked ``-- specified:`` in a model stands for a rule change or
an assumption that the model needed. The committed value is the change.
``make model`` runs every model twice, as committed and with each such
constant set to its specified value, which is the rule as I states it
today. The specified runs fail until I takes the changes of section 7.

2. Receive message model
========================

2.1 Scope and size
------------------

Two sources send cells for one destination over two links. A source hands
each cell to either link, and each link partner keeps its cells in order in
a queue of two and starts the oldest one when it holds a credit, so links
skew against each other but stay in order. The receiver grants credits from
a pooled buffer, takes a slot at the first beat, and queues a header. Each
header queue operation is taken whole, with the outcome of the table in
I 9.4. Released cells wait for egress, which drains at any time.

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
window                   16               2
late from offset         2,048            4
cells per source         unbounded        4
partner resets           any              1
=======================  ===============  ===============

The hold cap keeps the design's relation, in which the other links at their
credit cap and the held cells leave one slot: 4 - 1 - 1 = 2 as
64 - 28 - 1 = 35.

The model leaves out the beats of a cell and the framing of I 5.1 (a cell
arrives whole, and a cell cut by a partner reset takes a slot that the
restart code returns), the wire delay, the spacing of one credit grant per
cycle (a credit goes out as soon as a slot is in the pool), the egress
credits, the slice's own core reset, a second destination, and contexts
running out. Two assumptions stand for timing that the model does not
have. The skew keeps every cell of a source within half the sequence space
of its next number, and a partner's reset outlasts the round trip of every
credit already sent to it, which the restart code of at least two cycles
and the partner's own reset give.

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
hold cap                        at most two cells are held
no wait on a cell that left     a context holding cells expects a cell that
                                is still on its way or was lost
progress                        with cells inside, a move other than a hold
                                timer is possible, unless a context expects
                                a lost cell, and no state before the end of
                                traffic is without a move
==============================  ===========================================

The order property that holds is the one I should state. Cells of one
source leave in sequence order, except that a cell whose number its context
has passed leaves when it arrives and is counted in ``LATE_CELLS``. A
context passes a number without its cell only when it is taken by a later
cell (or none is free), at a first flag, at a window overrun, at a hold-cap
flush and at an expiry.

3. Reorder pipeline model
=========================

3.1 Scope and size
------------------

The model is clocked. One rule firing is one cycle, in which R2 computes
and writes back, R1 looks up and reads, the issue stage fills R1, the
timers count, and the cycle's arrival and expiries enter the header queue.
Two sources send three cells each, which arrive in any order, at most one
per cycle. Two contexts, four slots, a hold cap of two, a window of two, a
sequence space of eight, and ``HOLD_TIMEOUT`` and ``IDLE_TIMEOUT`` of 2
cycles are used. In any cycle the engine may wait for want of an egress
credit. Links, credits and lost cells are left to the message model, and
so are two cells completing in one cycle.

3.2 Pipeline rules decided by the model
---------------------------------------

I gives the operations but not the pipeline, so the model fixes the
following rules, which I or the plan must carry.

- R1 looks up the header's context in the table as it stands at the start
  of the cycle. When R2 writes a context in the same cycle, R1 takes R2's
  new value if the header's source and destination match R2's (for an
  expiry or a release step, if the context number matches). No other path
  bypasses the table.
- A release of more than one cell runs as release steps. From the cycle
  after the operation that begins it, the issue stage sends one step per
  cycle into R1 in place of a queue entry, and each step releases one cell
  in R2. A step that reaches R2 after its release has ended does nothing,
  so each release ends with one idle cycle.
- The issue stage takes a release step first, then a retaken operation,
  then the head of the header queue.
- An operation that reaches R2 while a release is in progress, and needs a
  release of its own, is taken again after it. A header that finds the
  hold cap starts the flush of the longest holder and is taken again after
  it. Two retake entries are enough.
- An R2 write to a context cancels the idle free of that context in the
  same cycle.
- While the engine waits for egress, R1 and R2 hold their operations, and
  the timers and the header queue go on.
- An expiry found in the cycle in which R2 restarts the same timer is still
  queued. With the pending bit of section 7 it then does nothing.

3.3 Properties
--------------

The model checks ownership, data and order as in section 2.2, and also
that the held count equals the cells in the tables, that the hold cap
holds, and that no two contexts belong to one source. Deadlock is checked
as a liveness property: from every reachable state, a state in which every
cell has left can be reached.

4. Load-row model
=================

The model holds one row of two bytes (two links) with two load values and
ages 0 to 15, as I 8.3 gives them after the initial sweep (load 0, age 0).
In each cycle a lookup or refresh read may hold the read port, a report may
write a byte of this row or another row of the macro (holding the write
port), the ager's sweep may reach the row, and an epoch may end. A sweep
that has not reached the row when an epoch ends starts its next sweep late.
The ager reads in a cycle *c* with a free read port and writes in the first
cycle *w > c* without a report, dropping every byte that a report wrote in
cycles *c* to *w - 1*. The read port returns the row as it was before a
write of the same cycle, which is why a report in cycle *c* must be
dropped too.

Three properties are checked. No report is lost (every load equals the
last report of its byte), an age is at most one above the number of sweeps
that began after its report, and an age is at most two above the number of
epoch boundaries since its report. The same rules hold for the group-load
tables of the top, where a report is written in one slot in four.

5. Results
==========

The runs below were made on this machine with 15 threads, by ``make
model``, which took 2 min 4 s with the builds. The counterexample runs of
section 6 take under 20 s each. A specified run stops at the first
counterexample that its threads meet, which can change from run to run
(M5 and M7 have both been seen for the receive model).

============================  ==========  ==========  ======  ==========
Run                           States      Rules       Time    Result
============================  ==========  ==========  ======  ==========
receive_order                 7,067,150   23,611,164  47 s    pass
reorder_pipeline              825,620     2,570,152   32 s    pass
load_row                      2,360,528   63,694,944  18 s    pass
receive_order, specified      -           -           < 1 s   fails, M5
reorder_pipeline, specified   -           -           < 1 s   fails, P1
load_row, specified           -           -           < 1 s   fails, L1
============================  ==========  ==========  ======  ==========

Larger sizes were run once and cut because they come close to or pass the
five-minute limit. The receive model with five slots and a credit cap of
two explored 16,380,618 states in 183 s, and with sources that start a
second sequence after their context is freed it explored 20,856,773
states in 211 s. Both passed, and neither is part of ``make model``. The
pipeline model with four cells per source, before the egress stall was
added, explored 7,428,612 states in 315 s and passed. Hold timeouts of 1
and 3 cycles with idle timeouts of 1 and 3 passed in the pipeline model as
well.

6. Counterexamples
==================

Each counterexample is listed in the following table with the rule change
it calls for and the testbench case that should carry it, named as test
and case of the testbench.

====  =========================================  ========================  ======================================
No.   Case                                       Change                    Testbench case
====  =========================================  ========================  ======================================
M1    With credits granted to the fewest-        the credit cap, since     ``links/restart_idle_partner``
      outstanding link and no cap, link 0's      added to I 9.2
      partner restarted, the pool went to link
      1, whose partner had nothing to send, and
      a cell on link 0 never got a credit.
M2    With one held cell more than the cap       none, as it confirms 35   ``reorder/hold_cap_crossed_skew``
      (three of four slots), the held cells and  as the largest safe cap
      link 0's capped credit took every slot,
      and the cells that closed both gaps
      waited on link 1 until a hold timer.
M3    An expiry was queued, the gap closed       expiry pending bit        ``reorder/expiry_after_gap_closed``
      before it was taken, the idle timer freed
      the context, and the expiry reached a
      free context (or one retaken by another
      source, whose cells it would release
      early).
M4    An expiry freed its context, the passed    the expiry keeps the      ``reorder/late_cell_after_expiry``
      cell then arrived and took a new context   context
      with e one past it, below cells that had
      left, and the next cell was held until
      the hold timer.
M5    Cell 1 overtook cell 0 (first flag) and    a first flag behind e is  ``reorder/first_cell_overtaken``
      took the context with e = 2. Cell 0 set e  late
      back to 1, and cell 2 was held waiting
      for cell 1, which had left.
M6    The idle timer freed a context while a     a floor on IDLE_TIMEOUT   ``reorder/idle_free_cell_in_flight``
      cell of its source was still on a link.
      That cell took a new context behind cells
      that had left, and the next cell was held
      until the hold timer.
M7    A source started a new sequence before     a rule for sources        ``reorder/new_sequence_stale_context``
      its context was freed. Cell 1 of the new
      sequence matched the old e and left
      before cell 0.
P1    Two headers of one source with no context  the bypass matches        ``reorder/back_to_back_new_source``
      came in consecutive cycles. The second     source and destination
      missed the lookup in R1, a bypass by
      context number did not apply, and it took
      a second context.
P2    The idle timer of a context ran out in     an R2 write cancels the   ``reorder/idle_free_meets_hold``
      the cycle in which R2 held a cell in it,   idle free
      after an egress stall. The free won, and
      the held cell's slot was lost.
P3    An expiry reached R2 in the cycle after    operations taken again    ``reorder/expiry_during_release``
      an in-order cell had begun to release      after a release
      held cells of the same context. I has no
      rule for a second release.
P4    As M3, with the expiry found in the cycle  expiry pending bit        ``reorder/expiry_after_gap_closed``
      in which a release step emptied the
      context.
L1    A report came after an epoch boundary and  the bound of section 7    ``aging/report_before_visit``
      before the sweep reached its row, and the
      sweep aged it to 1 with no boundary since
      the report.
L2    A sweep ran past the next boundary, the    the bound of section 7    ``aging/late_sweep``
      next sweep started late right after it,
      and a byte reported between the two
      visits read age 2 with no boundary since
      the report.
L3    With only reports after the ager's read    none, as I 8.3 already    ``aging/report_in_ager_read_cycle``
      cycle dropped, a report in the read cycle  drops cycles c to w - 1
      was overwritten with the old load.
====  =========================================  ========================  ======================================

M1 was found against an earlier version of I 9.2. M1 and M2 are reproduced
by setting ``CREDIT_CAP`` to ``SLOTS`` or ``HOLD_CAP`` one higher in the
receive model, and L3 by setting ``MASK_FROM_READ_CYCLE`` to false. Every
other case is the specified run of its constant.

7. Changes for the interface specification
==========================================

The committed models pass with the following changes, which I does not yet
have.

- I 9.4, expiry: at most one expiry of a context is queued. It is queued
  when the timer reaches ``HOLD_TIMEOUT`` and no expiry of that context is
  queued. While it is queued the context is not freed by the idle timer.
  When it is taken it does nothing if the timer has restarted since or no
  cell is held. Otherwise the held cells are released in order, and the
  context stays until its idle timer frees it.
- I 9.4, first flag: the row applies when *o* < 2048. A first cell with
  *o* ≥ 2048 is late.
- I 6.4: ``IDLE_TIMEOUT`` needs a floor above the longest time a cell can
  spend on a link and in the header queue, or I must accept M6. The model
  assumes it.
- I 3: a source starts a new sequence only after an idle gap longer than
  ``IDLE_TIMEOUT`` plus the fabric's skew, or I must accept M7. The model
  assumes it.
- I 9.3 and 9.4: the pipeline rules of section 3.2.
- I 8.3: "Ages therefore never run fast" is not true of a count of epochs.
  What holds is that an age is at most one above the sweeps of its macro
  that began after the report, so at most two above the epoch boundaries
  since the report.
- I 9: the order property of section 2.2.
