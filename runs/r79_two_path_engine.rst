.. ===========================================================================
.. r79_two_path_engine.rst : the workload on the two-path reorder engine
.. ===========================================================================

==================================================
Run r79: The Workload on the Two-Path Engine
==================================================

1. Change
=========

The frozen engine did one operation or one release step per cycle, so a
held cell cost two engine cycles, and the workload of run r69 received
708 cells per 1,000 cycles with 32% of its cells held. The two-path
engine (Interface Specification, section 9.4) takes one header or expiry
per cycle on its operation path, whatever the outcome, and releases held
cells on a release path of its own, the two meeting at an egress queue.
Held cells are found by context and whole sequence number, so a cell may
be overtaken by as many later cells as the hold cap of 35 allows.

The first RTL and the first model read three rules differently. The
specification now settles them (commit 15e7074): a flush leaves *e* one
past the last cell it released, at most one expiry is queued a cycle,
and a timer reads 0 in the cycle after its restart. Both sides were
brought to them, and two overtaking cases whose ring reads outlasted
their own idle timeout were mended.

The workload's send rule had kept each flow within 16 cells of its oldest
in flight, the old window's limit. It now lets a flow run up to the hold
cap ahead, with 16 flows a slice in place of 32, which keeps the held
share above a quarter while the links offer cells at the full rate.

2. Results
==========

``make bench`` at commit 2e3da59, seed 1. Every one of the eleven runs
passes::

  workload   FIGURE cells_per_kcycle 997 FIGURE held_share_pct 29 FIGURE held_peak 17
             FIGURE skew_38_cells_per_kcycle 1000 FIGURE skew_39_cells_per_kcycle 1000
  latency    FIGURE first_word_cycles 12

The figures before and after are compared in the following table.

=============================  ===============  ===============
Figure                         r69, frozen      r79, two-path
=============================  ===============  ===============
Receive, least slice           708 per 1,000    997 per 1,000
Held share, least slice        32%              29%
Held at once, most             35               17
Runs passing                   11 of 11         11 of 11
=============================  ===============  ===============

The runs took 73 s together on a loaded machine, over the 40 s that the
sign-off command asks for the gate and mutant repetitions.

3. Not run
==========

The workload at 64 and 96 contexts, gate simulation, the mutant check,
coverage and the engine's layout had not run when this record was
written. With a skew of 40 cycles the workload's own check reads 1,000
cells per 1,000 cycles with eight flushes at the cap and eight late cells
on slice 0, where the plan (section 3.5) derives 889 with every cell in
order; the difference is not yet understood.

Since then: ``make bench-contexts`` at 2e3da59 gives 997 cells per 1,000
cycles at 64 and at 96 contexts, CI on 2e3da59 and ab3b1ee passed the
bench, coverage and mutant checks (survivor 106, a context timer's stop
at 4095, needs a directed case), and run r80 is the first slice layout.
