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

3. Sign-off
===========

The top's whole sign-off has not run on r101. Its timing checks ran
alone (``signoff run signoff/hanley_ars.toml --only
slack,electrical,parasitics,corners``) and passed::

  PASS  slack        45 of 45 items passed, 1573 s
  figures: period_ns=1.25 setup_slack_ns=0.006577 hold_slack_ns=0.014349

Its logic and layout checks then ran alone (``--only
drc,lvs,ir,power,placement,grid,routing,macros,structure,size,equiv,crossings``).
Size, structure, placement, equivalence, crossings (the ring node's new
synchronizer among them), grid, macros, LVS, power and routing passed::

  PASS  lvs          7 of 7 items passed, 2298 s
  PASS  power        4 of 4 items passed, 2372 s
  PASS  routing      6 of 6 items passed, 2455 s

DRC and IR drop had given no verdict when the run was stopped, and are
unchecked on r101.

4. Flat timing
==============

``make check-flat`` read both levels' sign-off netlists and parasitics
(the slice's whole run on r99 and the top's timing run on r101)::

  FLAT func slow setup 4.9 hold 29.1      PASS func slow
  FLAT func fast setup 268.2 hold 10.6    PASS func fast
  ARRIVAL func slow clk_core port registers 13031 mean 589.4 worst ... +23.0, 0 over 30 ps
  ARRIVAL shift slow clk_core port registers 21034 mean 589.4
          worst u_slice0/u_tx.u_table.g_macro[1].u_ager.row[0]$_SDFF_PP0_ +47.2, 189 over 30 ps
  FAIL shift slow: clock arrival ... is +47.2 ps from its clock's mean, over 30 ps
  FLAT shift fast setup 1110.7 hold 10.6  PASS shift fast

Setup and hold pass in both modes at both corners, and the func mode's
port registers all stand within 30 ps of the mean, where r94 had seven
at up to +30.1 ps. The shift mode's port registers, which include the
scan chains' ends, do not: 189 stand over 30 ps at SS. Their paths were
not read, so the cause is open.
