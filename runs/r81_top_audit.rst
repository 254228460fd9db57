.. ===========================================================================
.. r81_top_audit.rst : the top's constraints audit on an idle machine
.. ===========================================================================

==================================================
Run r81: The Top's Constraints Audit, Machine Idle
==================================================

1. Run
======

The sign-off's four constraint checks (``sdc``, ``clocks``,
``constrained`` and ``exceptions``) ran alone on the routed top of run
r77 (commit 0251a1b, on the slice views of r63), from a checkout of
commit 7915a71 with copies of r77's netlist, DEF and GDS and of the
slice views it was built on::

  signoff run signoff/hanley_ars.toml --only sdc,clocks,constrained,exceptions --out ...

The patience was 5, so each tool had 300 minutes. Nothing else ran on
the machine, apart from a few single-thread jobs of under a minute. The
run took 12,297 s (3 h 25 min).

2. Where the time goes
======================

After the timing sessions of each mode and corner (about 13 minutes), the
audit of each mode walks every one of the top's 8,998 signal ports twice,
once with the path exceptions held back and once with them applied. The
two modes run side by side. The rate, read from the audit's own output
every five minutes, depends on the kind of port, as the following table
gives.

=====================================  =======  ===================
Ports                                  Count    Seconds a port
=====================================  =======  ===================
``dev_in*`` and ``lnk_rx*`` inputs     4,200    1.1 (func), 1.2 (shift)
``dev_out*`` and ``lnk_tx*`` outputs   4,200    0.2
=====================================  =======  ===================

Each pass took 85 to 96 minutes in either mode. Run r67, in a
whole sign-off, read about 0.7 s a port as an average over both kinds;
r68 read 1.9 s a port on the inputs with the machine loaded.

3. Result
=========

The four checks passed every item. Each reported FAIL only on its
pending row, which nothing failed under any more, and those rows are
removed. Some of the figures are given below::

  figures: timed_endpoints=1.3389e+05 exceptions=16 excepted_endpoints=1484
           max_delays_ns=1.25 multicycles=15
  clocks       port_skew/func/SS/clk_core  0.014317 ns (at most 0.0625), 0 of 8390 port registers over
  constrained  input_delay/func            0 inputs have no set_input_delay
  exceptions   paths                       0 of 16 exceptions match no path in any mode

The exceptions check notes that the func-mode multicycle paths on the
scan ports (``constraints/hanley_ars.func.sdc``, the four
``set_multicycle_path`` lines) are not proved by the sign-off and need the
project's proof or assertion. The testbench gives it: every run toggles
``scan_in`` at random on every cycle, with an assertion that ``scan_en``
stays low.

The verdict holds for r77. The top is to be laid out again on the slice
with the two-path reorder engine, whose pins are unchanged, and a whole
sign-off of that layout takes this audit's 3.4 hours on top of its other
checks.
