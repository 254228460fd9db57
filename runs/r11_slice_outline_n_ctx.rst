.. ===========================================================================
.. r11_slice_outline_n_ctx.rst : slice outline recomputed at 32 contexts
.. ===========================================================================

==========================================
Run r11: Slice Outline at 32 Contexts
==========================================

1. Change
=========

The reorder RTL was set to 32 contexts, the lowest that the plan allows,
since the slice at 64 contexts held about twice the 27,000 cells that the
plan sizes for. The slice was synthesized again (r10: 49,308 cells, 15,210
registers, 8,094 um2 of cells) and first placed in the outline of r03,
where it filled only 49.7% of the core. The outline was recomputed for 56%
with the scan flops, the spares and the taps, at 230.04 x 115.02 um (4,260
sites by 426 rows), and r11 was placed in it.

2. Results
==========

The two placements of the 32-context slice are compared in the following
table, at the slow corner with ideal clocks.

=========================  ================  ================
Figure                     r03 outline       r11
=========================  ================  ================
Outline (um)               244.62 x 122.31   230.04 x 115.02
Utilization                49.7%             56.1%
Worst setup slack          +64.1 ps          +71.2 ps
Cells                      56,670            56,888
Spares                     2.85%             2.83%
Longest scan chain         323 flops         323 flops
=========================  ================  ================

The floorplan check passes on r11's detailed placement (2.00:1, 56.3% as
the check counts it, every site within 22.1 um of a spare cluster, 48
chains of at most 323 flops). The worst setup path runs from
``u_rx.u_reorder.st_bypass`` to ``u_rx.u_reorder.next_rotation[0]``
through 22 gates of the release engine (+71.2 ps). The top's outline follows the
slice: 932.31 x 186.57 um with slices 234.09 um apart.

3. Open
=======

The figures rest on ideal clocks, estimated wires and a typical-only model
of the register files. Hold (-2.0 ps at the fast corner) is repaired with
the clock tree, which this run did not build.
