.. ===========================================================================
.. r84_slice_regfile_read.rst : the slice with one-cycle read data
.. ===========================================================================

==============================================================
Run r84: The Slice on One-Cycle Register-File Read Data
==============================================================

1. Change
=========

The receive buffer had left a read cell on the register files' outputs
until an egress credit let it out, which needs the read data to hold on
cycles without a read. Neither the kit's timing view nor its model states
that, and the kit's model drives X on such cycles. The buffer now loads
the cell into its ``cout`` register in the cycle after the read, where
it waits with ``cout_valid`` low. ``cout_valid``, the credits and the
egress wait keep their cycles, so the reference model needed no change
(commit 3b175dc).

``make bench-regfile`` had failed 6 of its 11 runs. Two causes stood
behind that count. The receive buffer was one. The other was the test
itself: the models drew their scrambled data from the simulator's global
random numbers, which changed the bench's traffic, and the transmit-side
failures followed the traffic, not the data. With the models drawing
from a generator of their own, every run passes with read data scrambled
in every instance on every cycle without a read, and the bad input, with
every read scrambled, still fails. The links run failed at other seeds
for the same traffic reason. That failure was in the reference model's
credit check (commit 7f8952f).

2. Rebuild
==========

The machine was new, so both levels were first built again from commit
fa6cc62, the RTL of r80. They came out as before: the slice's sign-off
slack gave +58.6 ps setup and +11.9 ps hold (r80: the same), and the top
gave +0.8 ps and +14.7 ps at the flow's end and +6.6 ps and +6.4 ps at
sign-off (r83: the same). The flow repeats exactly from the committed
files at eight threads.

3. Result
=========

The slice was laid out from synthesis on commit 3b175dc. The first try
stopped at the clock step: repair had turned a scan port buffer into an
inverter pair, and the chain reorder, which turns it back into a buffer,
found no buffer named in the slice's settings. The slice now names the
same buffer as the top. The figures are given in the following table.

=====================  ==============  ==============
Figure                 r80             r84
=====================  ==============  ==============
Cells                  73,151          73,332
Cell area              11,489.1 um2    11,472.1 um2
Global route overflow  354 tracks      334 tracks
Router violations      0               0
Flow setup, SS         +38.9 ps        +35.0 ps
Flow hold, FF          +12.3 ps        +10.4 ps
Sign-off setup         +58.6 ps        +47.2 ps
Sign-off hold          +11.9 ps        +10.2 ps
Electrical limits      pass            pass
=====================  ==============  ==============

The flow ran at commit 82808b4 with eight threads on eight cores, and
the sign-off's slack and electrical checks ran alone on the result.

4. Whole sign-off
=================

One whole run of the command on this layout (``make signoff-slice``,
patience 3, CPUs 4 to 14) took 2 h 27 min and ended ``SIGNOFF FAIL`` on
one check, ``record``, whose figures differ from runs/signoff.csv, last
written before the two-path engine::

    FAIL  record       8 of 13 items passed, 0 s
          fail cell_area_um2: 11521, recorded as 10454 (within 209)
          fail synth_cells: 57245, recorded as 49561 (within 991)
    SIGNOFF FAIL ars_slice (not signed off): 28 passed; failed: record

Every other check passed, the constraints audit among them (``sdc``,
``clocks``, ``constrained`` and ``exceptions``, 8,834 s, within the
patience), and the function checks on the RTL of 3b175dc: bench 15 of 15,
gate simulation 22 of 22, coverage, and the mutant check with 27 of 30
and 20 of 20 in control logic caught. Its survivors are 9 (the expiry
flag of context 13 held set), 20 (the release path's expected sequence
left at its value from the start of each release) and 22 (load-table macro 2 read in
every cycle). The record is written only by a run with ``--record``
(``make signoff SIGNOFF_FLAGS=--record``), which the release's run is to
be.

Two things changed under the run while it went. The testbench gained
the hold-timer case on every slice about 40 minutes in, so the bench,
gate simulation and mutant check, which ended after that, may have read
either version. All three pass. The slice's last flow
stages ran again at 13:35 for the top of run r86, with scripts whose
changes do not reach the slice, and their DEF from ``COMPONENTS`` on
equals the one that the run exported at its start.
