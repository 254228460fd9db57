.. ===========================================================================
.. r69_receive_held.rst : workload receive traffic with held cells
.. ===========================================================================

=================================================
Run r69: Workload Receive Traffic with Held Cells
=================================================

1. Traffic
==========

Until this run the workload received every flow on one link with no
jitter, so no cell arrived ahead of an earlier cell of its flow and the
reorder engine released every cell on arrival. The 998 cells per 1,000
cycles it measured never exercised the engine's hold and release steps.

Each slice now receives 32 flows (sources 64\ *s* to 64\ *s* + 31,
destination 400 + *s*) spread over all eight of its links. Each cell
belongs to a random flow and goes to the link where it will wait least
once its path delay has passed. Every link has a path delay of 0 to 48
cycles, which moves one cycle in four towards a goal drawn anew every
1,024 cycles, the 32 links' draws staggered over that time. A flow sends
cell *n* only while cell *n* - 16 or a later one is the oldest of the flow
still on its way, so no cell is overtaken by more than 16 later cells of
its flow (Interface Specification, section 9.4). Flows run without idle
gaps, and a flow's first cell goes ahead alone. A cell counts as held
when it arrives while an earlier cell of its flow is still on its way.
The link partners offer cells at the full rate: in the steady window of
4,000 cycles no link stood idle with a receive credit in hand.

2. Results
==========

The workload was run with ``make bench`` at commit 79f59d5 (testbench) on
the frozen RTL, with seed 1. The lines of the run::

  steady state over 4000 cycles: transmit 3997 3995 3997 3996, receive 2984 2834 2965 2991
  FIGURE cells_per_kcycle 708
  FIGURE held_share_pct 32
  links idle with a receive credit in hand and no cell ready: 0 of 128000 link-cycles
  reorder: flushes 33 47 29 23, timeouts 0 0 0 0, late 45 60 40 28

The figures before and after are compared in the following table. Rates
are over the steady window, hold-cap flushes and late cells over the
whole run.

=============================  ==================  ==================
Figure                         Pinned, 583a6d6     Spread, r69
=============================  ==================  ==================
Receive, least slice           1,000 per 1,000     708 per 1,000
Transmit, least slice          998 per 1,000       998 per 1,000
Held share, by slice           0                   32, 37, 33, 32%
Held at once, mean and most    0                   18 to 24, 35
Hold-cap flushes, by slice     0                   33, 47, 29, 23
Late cells, by slice           0                   45, 60, 40, 28
FIGURE cells_per_kcycle        998                 708
=============================  ==================  ==================

With a fraction *h* held, the engine moves at most 1/(1 + *h*) cell per
cycle (Design Plan, section 3.5), that is 758 to 730 per 1,000 cycles for
these slices. The measured rates lie 2 to 3% below that, because every
slice reaches the hold cap of 35 and each cap flush stalls the engine
while it searches for the longest holder. The run misses the throughput
target of 990, which stands in signoff/pending. The bench itself does not
compare the rate with the target.

The cap flushes pass numbers whose cells are still on their way, and
those cells leave late, although the traffic keeps every condition for
order of section 9.4. That section's list of conditions does not name
the hold cap.

3. Reference model
==================

The traffic first showed the model and the design apart on an expiry
(path delays of up to 96 cycles)::

  BENCH FAIL: workload: model mismatch at cycle 2517 (S+2366): dev_out1:
  cell 01003c09 (source 91 sequence 72) where the model releases 01001fdd
  (source 90 sequence 47)

The model let a hold pass through R1 and R2 beside a running release, so
its engine ran ahead of the design's, and it restarted a hold timer only
at the operation, not at the last step of a consecutive release after
it. Both now follow section 9.4 (commit cccb028), and the model also
keeps the context of a header that waits through a hold-cap release. All
eleven runs pass with the corrected model.

4. Reorder contexts
===================

``make bench-contexts`` builds the bench with N_CTX at 64 and at 96 and
runs the same workload (seed 1, commit 79f59d5). The figures are given in
the following table.

======  ================  ============  ==================
N_CTX   cells_per_kcycle  Held share    Hold-cap flushes
======  ================  ============  ==================
32      708               32%           33, 47, 29, 23
64      672               32%           30, 40, 13, 43
96      674               32%           30, 24, 35, 24
======  ================  ============  ==================

The rate at 64 and 96 contexts is about 5% below that at 32, not within
the 1% expected. The hold-cap search reads eight contexts a cycle, so
each cap flush stalls the engine longer with more contexts, and the
workload flushes some 30 times per slice in 4,000 cycles. The slice
counts at 64 and 96 were not synthesized.

5. Not run
==========

The sign-off command was not run, so its bench, gate simulation, coverage
and mutant checks have not judged this bench. The eleven runs of
``make bench`` took 38.4 s together, close to the 40 s that the design's
bench settings allow. The power figure that the
sign-off takes from the workload's activity will change with the
traffic.
