.. ===========================================================================
.. r24_slice_global_route.rst : slice pin access and routing congestion
.. ===========================================================================

==============================================
Runs r24 to r27: Slice Global Route
==============================================

1. Pin access
=============

The first global routes of the clock-tree database stopped before any
routing. The router found no access point for 3,715 register file pins,
because the macros were placed on the row grid (0.27 um)
while their pins are on M4 every 0.048 um, so most pins lay between two
tracks. The macro script now puts each macro where its pins lie on the
tracks of their layer. The next route stopped on 42 slice pins on the
north and south edges, each under or beside one of the grid's vertical M5
straps, which ran to the die edge. The core now stops one row short of
the north and south edges, so the straps end 0.27 um inside the die and
every pin has a way out. Placing the pins between the straps was tried
first and refused, since a group of 67 link pins at two-track spacing is
longer than the 4.9 um between two straps.

2. Congestion
=============

With access mended, r24 routed with 1,788 tracks of overflow, 1,189 of
them on M6, in the middle of the transmit buffer and in the link band
under it. Over the register files only M5 and M6 are free, so the stage of
the transmit rotation that crosses between the two macro channels, and
the spread of the rotation's outputs to the link registers in link
order, had only M6 for horizontal wires. The worst gcell edge, at (48.5, 3.4) um,
had 16 tracks for 23 wires. The overflow of r24 by 10 um square, named by
its south-west corner, was as follows (tracks)::

  (50, 0) 265   (60, 0) 260   (40, 0) 154   (50, 10) 107   (60, 10) 94

r25 set the two macro rows of each buffer 5.4 um apart, which gives the
crossing M2 and M4 across the block, and raised the link band from 5.94 to
9.72 um. The overflow fell to 575, now in the receive buffer's second
channel, where both macro columns bring their pins and the egress
rotation runs north. r26 widened the macro channels from 8 to 10 um (345).
A route with 200 rounds in place of 50 ended with the same 345, so the
round limit was not the cause. r27 keeps back capacity by layer, 0.35 on
M2, where the rows' pins are reached, and 0.15 on M6, which has no cell
pins and whose only obstacles, the grid's straps, are already off its
capacity, in place of 0.25 on every layer (132).

3. Results
==========

The runs are compared in the following table, with global-route
parasitics and propagated clocks.

=====  ===================================  ========  ==========  =========  ======  ===========
Run    Change                               Overflow  Setup (ps)  Hold (ps)  Cells   Utilization
=====  ===================================  ========  ==========  =========  ======  ===========
r24    pins on tracks, core inset           1,788     +17.9       +6.3       61,720  58.1%
r25    row channel 5.4 um, link band 9.72   575       +24.7       +7.2       62,159  58.3%
r26    macro channels 10 um                 345       +37.7       +6.8       63,272  58.7%
r27    capacity kept back by layer          132       +38.6       +7.7       63,400  58.7%
=====  ===================================  ========  ==========  =========  ======  ===========

The 132 tracks left lie on 130 gcell edges, one track over on almost all.
Detailed routing of r27 was started on that basis and ended with no
violation after 16 s, and the routed slice read +45.9 ps of setup and
+6.4 ps of hold at the router's extraction.

4. Open
=======

The floorplan changes above (the macro row channel, the 9.72 um link band,
10 um macro channels and the core inset) are not yet in the plan's
floorplan section.
