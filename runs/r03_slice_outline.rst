.. ===========================================================================
.. r03_slice_outline.rst : slice outline set from the first placement
.. ===========================================================================

=====================================
Run r03: Slice Outline from Placement
=====================================

1. Runs
=======

The first synthesis of the full slice RTL (r01, 64 reorder contexts) gave
60,847 cells, 17,647 registers and 14,569 um2 with the register files,
against the plan's estimate of 27,000 cells. The outline was first sized
from that netlist, with the scan flops' extra area and the spares added, at
240.30 x 120.15 um (r02). The placed design then held 58.2% of the core,
counted as at sign-off (cells, spares, taps and macros), because setup
repair and the port buffers added about 500 um2. The outline was enlarged
to 244.62 x 122.31 um (4,530 sites by 453 rows, still 2:1) for r03.

2. Results
==========

Both placements are given in the following table, at the slow corner with
ideal clocks, 5% derates, 10% on the register files and 38 ps of setup
uncertainty. Hold is at the fast corner, before the clock tree.

=========================  ================  ================
Figure                     r02               r03
=========================  ================  ================
Outline (um)               240.30 x 120.15   244.62 x 122.31
Utilization                58.2%             56.0%
Worst setup slack          +71.5 ps          +51.9 ps
Total negative slack       0                 0
Worst hold slack (ideal)   +1.0 ps           +2.5 ps
Cells                      68,761            69,265
Cell area                  11,719 um2        11,664 um2
SLVT share                 3.3%              2.9%
Spares                     2.05%, 72         2.41%, 84
                           clusters          clusters
Longest scan chain         374 flops         374 flops
=========================  ================  ================

In r02 the spares sat at 2.05% of the cell area, too close to 2% for the
cells that the clock tree and hold repair will add, so r03 uses a 12 x 6
lattice. The floorplan check passes on r03 (outline 2.00:1, every site
within 21.3 um of a cluster, no pin out of place, 20 register files in
facing pairs, 48 chains of at most 374 flops).

3. Worst paths
==============

The worst setup paths of r03 end at the group-load report register::

  u_tx.u_report.gload_load[1]$_SDFF_PP0_/D   1171.02  1119.15   51.87 (MET)
  u_tx.u_report.gload_load[0]$_SDFF_PP0_/D   1167.73  1115.41   52.32 (MET)

They start at the load-table macro's read port (240 ps to data out with the
derate) and run through the S2 aging and the least-of-eight to the report
register. In r02 the worst path ran from ``u_rx.u_reorder.last_window[1]``
to ``u_rx.u_reorder.next_rotation[1]`` through 27 gates of the release
engine (+71.5 ps), which is the deepest logic of the slice.

4. Early sign-off
=================

The early sign-off run on r03's DEF first failed its ``sdc`` check,
because the slice's limits give no port budgets and the configuration gave
none either::

  fail input_delay/func: cin_data[0], ... no [[timing.port]] gives input_ns

The slice's configuration now holds the budgets of the plan (0.55 ns to
and from the top, 0.50 ns on the links, 4.0 ns elsewhere, and 4.0 ns on
every port in shift mode), and the shift constraints give every output the
10 fF of those entries. The rerun passed lock, taps, constraints,
exceptions and the SDC checks (SIGNOFF PARTIAL, the best verdict of an
early run).

5. Open
=======

Timing here rests on ideal clocks and estimated wires, and the register
files have a typical view only, so every figure is an estimate. The reorder
RTL changed after r03, and later placements of the same outline held
17,389 core flops and 54.7% of the core.
