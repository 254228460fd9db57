.. ===========================================================================
.. r19_top_estimates.rst : placed timing on wire estimates by layer
.. ===========================================================================

=====================================================
Runs r15 to r19: RTL Fixes and Wire Estimates by Layer
=====================================================

1. Changes
==========

Two RTL changes followed r13. The reset synchronizer's scan bypass is now
an instantiated and-or-invert cell, so the raw reset reaches only the
synchronizer's clear pins with ``scan_mode`` at 0. The top registers the
occupancy differences in the allocator and gives each end of the strip its
own report writer and slot phase. With these, r17 no longer misses on the
reset or the group-load writes, but still on the G2 ranking::

  u_allocator.occupancy_gap[29]$_SDFF_PP0_/QN        87.9
  ... 3 buffers, INV, AO32 ...                      419.8
  15 buffers (BUFx2) across the strip              1274.0
  ... 5 gates of the compare ...
  g_port[0].u_select.beats[3]$_DFFE_PP_/D          1414.5   -233.9 (VIOLATED)

The 400 um from the allocator to the west end took about 870 ps, about
2.2 ps/um, against 0.45 to 0.55 ps/um for a repeated M4 or M6 wire in the
plan's budget. The placement estimate priced every signal wire at the
platform's single figure, the average of all layers, which is 1.6 times
the resistance of M4 and 2.7 times that of M6. From r18 on, the flow's
estimates follow the kit's extraction rules, so that each net is priced on
the layers that it will be routed on, as sign-off's extraction prices it.
The same estimate serves the placement report.

2. Results
==========

Both levels were placed again with the new estimate (r18, r19), with the
RTL of the day. The runs are compared in the following table.

=========  ===========  =====================  ===========  ===========
Run        Level        Estimate               WNS (ps)     TNS (ps)
=========  ===========  =====================  ===========  ===========
r15        slice        average of layers      +59.9        0
r17        top          average of layers      -233.9       -1,487.0
r18        slice        by layer               +70.4        0
r19        top          by layer               +1.3         0
=========  ===========  =====================  ===========  ===========

3. Worst paths
==============

The top's worst path in r19 stays at the west end of the strip, from a
group-load macro of port 1 through the G2 aging and the pairwise compare
(19 gates after the macro's 240 ps read) to
``g_port[1].u_select.beats[3]``, with +1.3 ps. The slice's worst path runs
from ``u_rx.u_reorder.state[2]`` to ``u_rx.u_reorder.next_slot[3]``
through 21 gates of the release engine, with +70.4 ps.

4. Open
=======

All figures rest on ideal clocks, placement estimates and a typical-only
register file model. The top's margin of 1.3 ps is within the error of the
estimate, and the G2 path keeps no room for the clock tree's skew. The
global route will show whether the long strip wires get the upper layers
that the estimate now assumes.
