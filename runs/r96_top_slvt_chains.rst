.. ===========================================================================
.. r96_top_slvt_chains.rst : SLVT buffers at the top's clock, stopped
.. ===========================================================================

==================================================
Runs r95 and r96: SLVT Buffers at the Top's Clock
==================================================

1. Runs
=======

With the slice's tree in SLVT (r91), the top's tree of three flavours
(2,000 SLVT, 1,208 LVT and 309 RVT ``clkbuf`` cells in r92) was the next
suspect for the spread of the top's port registers between the corners.
Run r95 built the top's tree, its macro branches and the delay chains
at the slices' clock pins of SLVT buffers only (``-buf_list`` as in the
slice, MACRO_CLOCK_BUFFER and BLOCK_CLOCK_BUFFER in SLVT), on r93's
views, four threads on CPUs 8 to 10 and 14. Run r96 changed only the
chains at the slices' pins to SLVT (BLOCK_CLOCK_BUFFER), eight threads
on CPUs 0 to 7.

2. Result
=========

Both stopped at global route with the whole top congested::

    r95  [INFO GRT-9038] Overflow: 390646 tracks on 352311 gcell edges, 269780 edges short of tracks.
    r96  [INFO GRT-9038] Overflow: 498934 tracks on 446543 gcell edges, 374301 edges short of tracks.

against 27 tracks in r94, whose first routes overflowed 214,052 tracks
where r96's overflowed 901,709. At the clock step r96's chains had put
the slices within -8.2 to +2.4 ps of the top's mean at SS and -11.5 to
+1.0 ps at FF (r94: -5.8 to +10.6 and -15.8 to -4.4), with the same
timing repair as r94 (-795 ps at a clock gate's enable before repair,
+37 ps after). What made global routing fail was not found. The
committed settings were kept, and r94 stays the top's layout.
