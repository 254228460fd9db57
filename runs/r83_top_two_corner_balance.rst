.. ===========================================================================
.. r83_top_two_corner_balance.rst : the top on the two-path slice
.. ===========================================================================

===================================================================
Run r83: The Top on the Two-Path Slice, Balanced at SS and FF
===================================================================

1. Run
======

The top was laid out again from synthesis on the slice of run r80 (the
two-path reorder engine), whose views were made again one corner to a
session (``make views-slice``). The slices' clock-pin chains were sized
for both corners at once: the top's clock step reads each pin's late
arrival at SS and early arrival at FF, and the slice's insertion files
now give the early mean beside the late one. Every other setting is that
of r77, the port hold margin of 25 ps and the last repair's 12 ps
included. Flow at commit b72a760, six threads on six cores.

The slice's insertion means on r80 are given in the following table.

=============  ===========  ===========  ============
Clock          SS, late     FF, late     FF, early
=============  ===========  ===========  ============
``clk_core``   324.5 ps     181.5 ps     154.7 ps
``clk_ring``   72.1 ps      41.8 ps      36.1 ps
=============  ===========  ===========  ============

2. Balance
==========

At the clock step each slice's ``clk_core`` pin took three or four
buffers, 13 in all, and ``clk_ring`` none. The slices' registers then
stood from the top's mean as given below (positive is later), by the
step's own estimate with placement parasitics.

==========  ===========  ===========
Slice       SS           FF
==========  ===========  ===========
u_slice0    +6.5 ps      -15.6 ps
u_slice1    +24.3 ps     -17.0 ps
u_slice2    +3.7 ps      -21.8 ps
u_slice3    +12.7 ps     -6.6 ps
==========  ===========  ===========

Balanced at SS alone (r77), the slices had stood within 7 ps of the top
at SS and 23 to 39 ps ahead of it at FF.

3. Results
==========

==========================  ==========  ==========  ==========  =========
Run                         Setup       Hold        Slew pins   Cells
==========================  ==========  ==========  ==========  =========
r77, flow's final report    +9.7 ps     +12.5 ps                106,663
r77, sign-off               +14.0 ps    +13.4 ps    0
r83, flow's final report    +0.8 ps     +14.7 ps                106,522
r83, sign-off               +6.6 ps     +6.4 ps     0
==========================  ==========  ==========  ==========  =========

The sign-off ran slack and electrical only (both PASS), with the slice's
own run of the same two checks on r80 beside it (PASS, +58.6 ps setup,
+11.9 ps hold). The clock step gave 470 input ports a delay cell for hold.

4. Not concluded
================

Flat timing on these layouts (``make check-flat``, now reading the
sign-off's parasitics by their corner names) did not give a verdict.
The four sessions ran side by side; the two in func mode ended after
reading parasitics without a report, and the two in shift mode read
13,852 unannotated drivers and left 72,256 registers reached by no clock
edge, which r77's sessions, run by hand on the router's own parasitics,
did not. Whether the FF balance holds on the routed top is therefore not
yet measured. The whole sign-off of either level has not run on r80 or
r83.
