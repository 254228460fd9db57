.. ===========================================================================
.. r93_slice_receive_mends.rst : the slice and top on the mended receive side
.. ===========================================================================

=================================================================
Runs r93 and r94: The Slice and Top on the Mended Receive Side
=================================================================

1. Runs
=======

Run r93 laid out the slice on the RTL of commit 0aeabf4, with the flow of
commit 61592cb (that of r91: SLVT clock tree, spare clusters at the
exclude-mask registers). In that RTL the receive side hands every link
that needs a spare slot its own free slot in the same cycle, grants
credit ties in turn after the last grant and takes the restart code
before cycle *S*, the link data is zero from the first cycle of a core
reset, and the ring node keeps the first response of an access. Run r94
laid out the top on r93's views with the committed settings (the hold
margin of 25 ps at the core inputs).
Both ran on eight threads, CPUs 0 to 7. The sign-off's slack and
electrical checks ran on each level alone, and ``make check-flat`` on
their netlists.

2. Result
=========

The figures are given in the following table.

================================  ==================  ==================
Figure                            r91 / r92           r93 / r94
================================  ==================  ==================
Slice synthesis, cells            57,245 (r84)        60,283
Slice cells, routed               71,296              74,212
Slice utilization, routed         61.9%               63.2%
Slice global route overflow       419 tracks          374 tracks
Slice sign-off setup, hold        +17.8, +11.4 ps     +20.9, +10.5 ps
Top cells, routed                 115,992             116,455
Top global route overflow         38 tracks           27 tracks
Top sign-off setup, hold          -5.9, -0.6 ps       +16.3, +13.0 ps
Router violations, both levels    0                   0
Flat setup, func SS               -7.0 ps             +10.6 ps
Flat hold, func FF                +3.4 ps             +10.5 ps
Port registers over 30 ps         329 SS, 1,123 FF    7 SS, 0 FF
================================  ==================  ==================

The sign-off's checks, run alone on each level, gave::

    ars_slice   PASS  slack  45 of 45 items passed, 328 s
                figures: period_ns=1.25 setup_slack_ns=0.020882 hold_slack_ns=0.010464
    hanley_ars  PASS  slack  45 of 45 items passed, 449 s
                figures: period_ns=1.25 setup_slack_ns=0.016289 hold_slack_ns=0.012966

Flat timing passes setup and hold in both modes at both corners for the
first time. The slices' means stand 0.3 to 19.5 ps after the top's at
SS and 6.6 to 13.9 ps before it at FF::

    ARRIVAL func slow clk_core/top registers 28547 mean 730.5 min 714.9 max 809.4
    ARRIVAL func slow clk_core/u_slice2 registers 15892 mean 750.0 min 728.0 max 823.2
    ARRIVAL func slow clk_core port registers 13043 mean 737.3 worst u_slice2/u_tx.u_port.lnk_tx_data[78]$_SDFF_PP0_ +30.1, 7 over 30 ps
    ARRIVAL func fast clk_core port registers 13043 mean 471.7 worst u_table.g_macro[3].u_ager.u_buffer.g_inverted.q_n[34]$_DFF_P_ +17.5, 0 over 30 ps
    FLAT func slow setup 10.6 hold 28.5
    FLAT func fast setup 260.4 hold 10.5

The new spare hand-out is 30 cells deep from the free map, against 16,
and synthesis estimated the slice's clock met with 2 ps to spare. After
layout the slice's worst paths are still in the reorder engine.

3. Whole sign-off runs
======================

The slice's whole run with ``--record`` (``make signoff-slice
SIGNOFF_FLAGS=--record``, CPUs 0 to 7, 42 min) passed all 28 design
checks and wrote its figures to runs/signoff.csv. It failed only
``record``, whose pending row had nothing left to excuse; with the row
removed, the run again gave::

    SIGNOFF PASS ars_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check caught 29 of 30 mutants and all 20 in control logic,
coverage reached 99.9% of lines and 99.8% of branches, and IR drop was
0.52% (VDD). The top's whole run on r94 (CPUs 0 to 13) passed the 23
checks that reported, among them slack, electrical, bench, gate
simulation (22 of 22), coverage, mutants (49 caught, 1 proved
equivalent, survivor 109 in control logic), LVS, DRC and IR
drop (1.92% VDD, 1.82% VSS). Its constraints audit, in the func and shift
modes at SS, had not finished after 100 minutes, when the run was
stopped, so the audit, levels and record checks gave no verdict.

4. Open
=======

Seven link data registers of ``u_slice2`` stand up to 30.1 ps after the
whole block's mean at SS, 0.1 ps over the plan's 30 ps. The slice's own
registers span 95 ps at SS (728.0 to 823.2 ps in ``u_slice2``), and its
link data registers sit at the late end. Both levels' whole sign-off
runs are still to come on these layouts.
