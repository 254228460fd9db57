.. ===========================================================================
.. r31_top_route.rst : top clock tree, link band, strip and routing
.. ===========================================================================

==============================================
Runs r31 to r38: Top Clock Tree and Routing
==============================================

1. Runs
=======

The top was synthesized on the placed slice's views and laid out on the
routed slice's views (slice run r30), whose clock pins carry the slice's
insertion delay (339 ps at the slow corner, 187 ps at the fast one). The
clock tree stage, the scan order by leaf and the hold repair are those of
the slice, with both modes repaired for hold. Each run below changed one
thing that the run before it showed to be wrong.

2. Causes and fixes
===================

r31 placed the top at -17.6 ps with ideal clocks. After the tree, the link
ports missed by 75 ps: the link port buffers stood in the strip, 116 um
above the link pins, and the slice's ``lnk_tx_data`` outputs drove 39 fF
of wire over the slice::

  u_slice0/lnk_tx_data[135] (ars_slice)   39.1 fF  slew 760.3   1167.1
  lnk_tx_data[135] (out)                                        1512.4  -75.0 (VIOLATED)

The row cut had dropped the whole link band, since a row halo of 1 um
below the slices left it three rows, which the cut does not keep. From r32
the halo below the slices is 0.5 um, which keeps five rows.

In r32 repair on the global routes buffered long nets, and the detailed
placer moved the buffers that stood over the slices into the link band.
Their nets could reach the strip only on M7 over the slices, and the
router counted 6,081 nets across the top edge of the band under slices 2
and 3 against 2,582 tracks. From r33 the link band is an exclusive region
that holds only the link port buffers and the band's spares.

r33 overflowed by about 23,800 tracks, nearly all horizontal at x 350 to
400 um, the cut between slice 1's cell input pins and the ingress block,
which carries the banks of slices 0 and 1 and slice 1's egress wiring.
r34 gives the strip 87.5 um in place of 69.4 (758 rows, 4.56:1), and its
global route overflowed by 2,892 tracks. Repair on those routes then
buffered 32,706 nets and raised the overflow to 155,039, so from r35 the
top is not repaired on its global routes, only on its routed database.

Detailed routing of r35 stopped at 1,290 faults, nearly all on M4 at the
pins of the west group-load copies, in 8 um channels. r36 widened the
channels to 10 um as in the slice, and the faults moved to the east
copies (920). r37 moved each copy so that its pins stood on M3 tracks,
which brought faults back at both ends (1,408), and was taken back. r38
lets the copies' own M5 straps reach 1 um beside them, as in the slice,
in place of the 2 um of the top's row halo. Only the east copies keep
faults (661), where the east group-select region, slice 3's egress
buffer and its ``cout`` and ``gload`` pins share the strip's east end.

3. Results
==========

The runs are compared in the following table. Setup and hold are those
of the stage reached, with the wires of that stage.

=====  ==============================  ===============  ========  ==========  ==========  =========
Run    Change                          Stage            Overflow  Faults      Setup (ps)  Hold (ps)
=====  ==============================  ===============  ========  ==========  ==========  =========
r31    routed slice views              clock tree       ..        ..          -75.0       +1.6
r32    link band kept (halo 0.5 um)    global route     1,858,836 ..          -89.1       +6.1
r33    link band exclusive             global route     23,793    ..          ..          ..
r34    strip 87.5 um (758 rows)        global route     2,892     ..          ..          ..
r35    no repair on global routes      detailed route   2,892     1,290       -41.3       -7.7
r36    10 um group-load channels       detailed route   ..        920         ..          ..
r37    copies' pins on M3 tracks       detailed route   ..        1,408       ..          ..
r38    copies' straps 1 um beside      detailed route   ..        661         ..          ..
=====  ==============================  ===============  ========  ==========  ==========  =========

A dot marks a figure that the run did not reach or did not report.

4. Sign-off of r38
==================

The first whole sign-off of the top (r38) ran on its GDS, written by the
GDS step alone, since the final report's extraction refused the 72 shorts
that the routing faults leave. Its report, as far as it had come when
this record was written, reads as follows (items shortened)::

  OPEN  size         1 of 2 items passed: 48037 cells (at most 48000)
  ERROR placement    3 of 4 items passed: check_placement gave no verdict
  FAIL  crossings    5 of 6 items passed: rst_core_n reaches u_slice0.rst_core_n, which is no flip-flop
  FAIL  electrical   1 of 13 items passed: slew/func/SS: 2490 pins over; worst rebuffer9088/A 2.789 ns
  FAIL  slack        42 of 45 items passed: setup/func/SS: -0.004799 ns; hold/func/FF: -0.001525 ns
  FAIL  gatesim      0 of 20 items passed: ars_rx_credit.sv:213: Assertion failed
  FAIL  lvs          6 of 7 items passed: shorts: 2 shorts
  FAIL  ir           0 of 2 items passed: drop/VDD: 8.2277 % (at most 2); drop/VSS: 9.437 %
  PASS  structure, design, coverage, equiv, bench, rtl, grid, parasitics, corners, macros, power, mutants

OpenROAD's check_placement stops with a range error on a database that
holds placement regions, and reports the same database legal without
them. The flow now takes the regions off the final database. The raw
resets reach the slices' reset pins by design, and the configuration now
names the slices' own synchronizers for them. Neither change has been run
through sign-off.

5. Open
=======

The top's clock tree reaches its registers between 352 and 911 ps at the
slow corner, 267 ps apart by the tree's own count, and needed 13,748 to
15,705 hold buffers. The east copies' routing faults, the tree's skew and
the top's slew limits (over 23,000 pins by the router's own extraction
after the first repair round) are not solved.
