.. ===========================================================================
.. r90_slice_slvt_tree.rst : the slice's clock tree of SLVT buffers, judged
..                           at the clock step
.. ===========================================================================

=====================================================
Run r90: The Slice's Clock Tree of SLVT Buffers
=====================================================

1. Run
======

Run r89 found the flat clock imbalance in the trees' Vt (SLVT at the
top, RVT in the slice) and could not move the top to RVT. This run tries
the other way, judged at the slice's clock step: the slice's placement
of r84, copied, with ``-buf_list`` limited to the SLVT buffers BUFx2 to
BUFx24 in the slice's CTS_ARGS, three threads on CPUs 12 to 14. The
insertion is read with placement parasitics at SS and FF by the views'
own script, on this run and on r84's clock step.

2. Result
=========

=========================  ==================  ==================
Figure                     r84, RVT tree       r90, SLVT tree
=========================  ==================  ==================
Clock buffers              1,413               1,140
Tree latency (builder)     349.2 to 372.0 ps   200.2 to 230.2 ps
Mean insertion, SS late    339.3 ps            207.8 ps
Mean insertion, FF late    192.9 ps            132.1 ps
FF over SS                 0.57                0.64
Registers' span at SS      327.2 to 413.6 ps   189.2 to 287.6 ps
Setup, hold after repair   0, +6.2 ps          0, +6.0 ps
=========================  ==================  ==================

The top's registers arrive at FF at 0.68 of their SS time (r86). With
the slice's insertion at 208 ps, the part of the imbalance that the
slice's own tree brings falls from about 38 ps to about 9 ps between the
corners, and the top's tree needs some 130 ps less delay to meet the
slices.

3. Next
=======

The slice is to be laid out again with this tree, and the spare
clusters of stepping B's change 1 at the exclude-mask registers (run
r88), then its views, the top on them, flat timing, and the whole
sign-off of both levels. The span of each level's registers (about
100 ps in the slice) still exceeds the plan's 30 ps and is the next
cause to take up.
