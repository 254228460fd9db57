.. ===========================================================================
.. r61_slice_signoff.rst : slice sign-off on the RTL frozen again
.. ===========================================================================

=============================================
Runs r60 to r62: Slice Sign-off on the New RTL
=============================================

1. Runs
=======

The machine was replaced, so the slice was built again from the committed
flow. Run r60 is that rebuild on the earlier RTL (23d9b5f), run through a
whole sign-off from a separate checkout, where the lock could not be
compared. It gave the figures of r30 to the picosecond: setup +74.0 ps,
hold +7.3 ps, a drop of 0.475%, and the same two open items, 25 of 30
mutants and 16 of 20 gate simulations.

Three RTL changes followed, each in the reorder engine, and the RTL was
frozen again at b8082ab. Run r61 is the whole sign-off of the slice built
from it, and r62 a run of the electrical and slack checks after a change
of the routed repair.

2. Causes and fixes
===================

A new-sequence rule (interface specification, section 9.4) holds a cell
numbered 1 to 16 that opens a context, since cell 1 of a new sequence
that overtook cell 0 on another link had left first. The overtaking run
of the testbench fails on 23d9b5f and passes from 1a41b38.

Synthesis warned that ``cur_index`` was used before its declaration and
read it as an undriven net of its own, so no expiry after the first
reached contexts 2 to 31 in the netlist. The simulator of the bench took
the later declaration, and the equivalence checker reads the RTL as
synthesis does, so neither saw it. The declaration moved (54b2c25), and
the flow now stops on such a warning.

The links and backpressure runs failed on both netlists from every start
(r30, r60). An unwritten context's window has no reset, and the hold-cap
search counted it as holding, so with its timer run since reset it won
the search and sent a stale slot out as a cell. The RTL simulator starts
that register at zero, so the RTL bench never showed it. A context now
holds only while it is valid (b8082ab)::

  r60  FAIL  gatesim  16 of 20 items passed
       fail synth/test=links: ... dev_out1: cell cd199e42 (source 28 sequence 3812)
  r61  PASS  gatesim  every run from every start (22 items)

Better directed cases in the contexts and aging runs took the mutants
from 25 to 29 of 30. Survivor 17 forces a load-table read enable on,
which no port can show, since every reader takes the table's output only
in the cycle after its own read.

3. Results
==========

The runs are compared in the following table.

=====  ========  =========  ==========  =========  =======  ========  ================
Run    RTL       Checks     Setup (ps)  Hold (ps)  Drop     Mutants   Open
=====  ========  =========  ==========  =========  =======  ========  ================
r60    23d9b5f   all        +74.0       +7.3       0.475%   25 of 30  mutants, gatesim
r61    b8082ab   all        +45.9       +6.4       0.475%   29 of 30  electrical
r62    b8082ab   two        +45.9       +6.4       ..       ..        electrical
=====  ========  =========  ==========  =========  =======  ========  ================

The verdict of r61 also failed gatesim and mutants, on their rows in the
pending list under which nothing failed any more. Those rows are removed::

  FAIL  gatesim  22 of 23 items passed
        fail pending/*: nothing fails under the pending row ars_slice:gatesim: remove the row
  FAIL  mutants  2 of 3 items passed
        fail pending/all: nothing fails under the pending row ars_slice:mutants:all: remove the row
  FAIL  electrical  11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst rebuffer10012/A 0.3373 ns (at most 0.32)

4. Open
=======

Run r61 left 11 pins up to 17 ps over the 320 ps slew limit at SS, on one
chain of repair buffers. The router's extraction after its routed repair
found none over, and run r62, with exact pricing and a 10% slew margin in
that repair, gave the same 11 pins, so that change was taken back. The
chain is to be mended by a scripted ECO on the routed database. Control
mutants 93, 99 and 109 survive with no directed test yet.
