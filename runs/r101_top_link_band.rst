.. ===========================================================================
.. r101_top_link_band.rst : the top on r99's slice, link band before routing
.. ===========================================================================

=========================================================
Runs r100 and r101: the Top on r99's Slice
=========================================================

1. Runs
=======

Run r100 laid out the top on r99's slice views and the RTL of commit
16ec91b (``make views-slice route-top gds``, eight threads on CPUs 0 to
7). It stopped at global route::

    [INFO GRT-9038] Overflow of the first routes: 275014 tracks on 120647 gcell edges, ...
    Total         10761291       3784259           35.17%            12 /  2 / 4036
    [ERROR GRT-0116] Global routing finished with congestion.

All of the overflow lay in the link band, 2.16 um tall, under slices 0
and 2. The nets there ran from the link input buffers in the band up to
hold buffers that the clock step's repair had put above the slices, at
y = 117.7 um, and back down to the slices' pins::

    net3338: input3338/Y (BUFx3) at 168.0, 0.5   hold58819/A (HB1xp67) at 167.9, 117.7
    net66039: hold66518/Y (HB1xp67) at 203.0, 117.7   u_slice0/lnk_rx_data[398] at 0.0, 2.2

Repair cells join no placement group, so the legalizer keeps them out
of the exclusive band. The script that brings them into the band
(``link_band_keep.tcl``) ran only after global route, which r94 had
passed with 27 tracks of overflow and r100 never finished. It now runs
at the start of the global route stage too (commit 4457197). Run r101
went on from the clock step's database with that change.

2. Result
=========

In r101 the script moved 58 repair cells into the band before the
route and 71 after it. Global route ended at 595 tracks of overflow,
and detailed routing with no violation.

=================================  ============  ============
Figure                             r94           r101
=================================  ============  ============
Setup, worst (SS)                  +16.6 ps      +3.4 ps
Hold, worst (FF)                   +14.0 ps      +14.7 ps
Global route overflow              27            595
Detailed route violations          0             0
Cells                              116,455       110,380
=================================  ============  ============

The worst setup path ends at an ingress cell register of port 3
(``g_port[3].u_ingress.u_cell_g1.g_inverted.q_n[482]``).
