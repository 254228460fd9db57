.. ===========================================================================
.. r92_slvt_slice_under_top.rst : a slice with an SLVT tree under the top
.. ===========================================================================

===============================================================
Runs r91 and r92: A Slice with an SLVT Tree, under the Top
===============================================================

1. Runs
=======

Run r91 laid out the slice on the RTL of e1b82af with the change judged
in run r90 (a clock tree of SLVT buffers, ``-buf_list`` BUFx2 to BUFx24
in CTS_ARGS) and two spare clusters at the exclude-mask registers of
the select loop. Run r92 laid out the top on r91's views, with the
flow's hold margin at the core inputs set to 0 (PORT_HOLD_MARGIN on the
command line) to see whether the margin is still needed. Both ran on
eight threads, CPUs 0 to 7. The sign-off's slack and electrical checks
ran on each level alone, and ``make check-flat`` on their netlists.

2. Result
=========

The figures are given in the following table.

=================================  ==================  ==================
Figure                             r84 / r86           r91 / r92
=================================  ==================  ==================
Slice cells                        73,332              71,296
Slice utilization, routed          62.8%               61.9%
Slice sign-off setup, hold         +47.2, +10.2 ps     +17.8, +11.4 ps
Top cells                          110,980             115,992
Top global route overflow          26 tracks           38 tracks
Top router violations              0                   0
Top sign-off setup, hold           +11.7, +3.9 ps      -5.9, -0.6 ps
Flat setup, func SS                -8.4 ps             -7.0 ps
Flat hold, func FF                 -1.0 ps             +3.4 ps
Slices' mean against top's, SS     +21 to +29 ps       -22 to +21 ps
Slices' mean against top's, FF     -24 to -41 ps       -21 to +12 ps
Port registers over 30 ps          9 SS, 763 FF        329 SS, 1,123 FF
=================================  ==================  ==================

The slice's SLVT tree removes the corner imbalance between the levels:
each slice now stands on the same side of the top's mean at SS and at
FF, within 22 ps, where before it stood late at one corner and early at
the other. What is left is each level's own spread. ``check-flat``
gives, for ``clk_core`` in the func mode::

    ARRIVAL func slow clk_core/top registers 28546 mean 886.7 min 848.2 max 962.7
    ARRIVAL func slow clk_core/u_slice0 registers 15888 mean 891.6 min 874.2 max 968.2
    ARRIVAL func fast clk_core/top registers 28546 mean 539.4 min 512.7 max 579.8
    FLAT func slow setup -7.0 hold 30.8
    FLAT func fast setup 216.8 hold 3.4

Without the hold margin at the core inputs, the top's own sign-off
misses hold at FF by 0.6 ps (``dev_in0_data[21]`` into an ingress
register) and setup at SS by 5.9 ps (``dev_in3_data[51]`` into an
ingress register). Both endpoints are ingress registers behind a clock
gate copy: at FF the hold endpoint is clocked 107 ps after the register
that the budget counts from, so its input carries four delay cells, and
the setup path at SS carries six hold buffers, 390 ps of them. The
top's tree is built of three Vt flavours (2,000 SLVT, 1,208 LVT and
309 RVT ``clkbuf`` cells), so registers on branches of different mixes
move apart between the corners.

3. Conclusion
=============

The SLVT tree stays in the slice's settings. The margin at the core
inputs stays in the top's settings, since without it the top's own
sign-off misses hold at its inputs. The top's tree of mixed flavours and
the spread of the registers behind the clock gate copies are the next
causes at the top. The RTL changed before these layouts were taken
further, so neither run was signed off as a whole.
