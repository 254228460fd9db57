.. ===========================================================================
.. r78_eco_b1.rst : stepping B change 1 on the slice's spares
.. ===========================================================================

==============================================
Run r78: Stepping B, Change 1 on Placed Spares
==============================================

1. Run
======

Change 1 of stepping B excludes a link whose aged load reads 15 unless all
eight links read 15. It was made on the routed slice of run r63 (A's
layout, taken as built) by ``make eco-b1``, which runs the change script
``flow/scripts/eco_b1.tcl`` on A's final database and writes variant
``b1``. The flow's own final report and GDS steps then made B's DEF,
netlist, parasitics and GDS. ``make equivalence-b1`` checks B's netlist
against B's RTL, which ``make rtl-b`` builds from ``eco/``. Every job used
four threads on four cores.

The script finds the 32 bits of ``u_tx.u_select.s3_aged`` and the eight
of ``u_tx.u_select.s3_exclude`` by name pattern, takes the nets at their
data inputs, and finds the free spares by connectivity (outputs unloaded,
every input on a net driven by a cell whose function is 0). Each spare
master is matched by its Liberty function against two-level AND-OR
forms, and the change's function table is mapped onto those forms for
the fewest stages, then the fewest gates. The leaves are given a depth
from their setup slack in A, so that stages may be spent on the exclude
mask, which arrives about 200 ps before the aged loads.

2. Spares and nets
==================

The change took 53 of the 2,184 placed spare cells, from four of the six
clusters next to S2 (73, 74, 76 and 77), two lattice clusters (40 and 53)
and the three clusters next to the status register (81 to 83). The
masters used are given in the following table.

=======================  =====  ============================================
Master                   Used   Functions
=======================  =====  ============================================
``NAND2x1_ASAP7_75t_R``  28     first level of each 15 detector, inverters
``NOR2x1_ASAP7_75t_R``   7      second level of each 15 detector
``AND3x1_ASAP7_75t_R``   10     the all-fifteen tree, two copies of its root
``OAI22x1_ASAP7_75t_R``  8      the new exclude mask, one for each link
=======================  =====  ============================================

The cell, place and function of every spare stand in the stage's log
(``results/asap7/ars_slice/b1/eco_b1.log``), for example::

  spare_74_6   NOR2x1_ASAP7_75t_R   83.862 76.680  eco_b1_net_5 = aoi{1,1}(eco_b1_net_3, eco_b1_net_4) is fifteen.0
  spare_82_19  AND3x1_ASAP7_75t_R  111.132 82.080  eco_b1_net_30 = oa{1,1,1}(eco_b1_net_12, eco_b1_net_22, eco_b1_net_29) is all_fifteen
  spare_83_12  OAI22x1_ASAP7_75t_R 107.460 85.860  eco_b1_net_32 = oai{2,2}(!fifteen.0, all_fifteen, eco_b1_net_31, eco_b1_net_31) is exclude.0

103 nets were routed again: the 32 aged-load nets and the 8 exclude-mask
nets of A, which gained loads, 53 new nets and 10 tie-low nets whose pins
were freed. The incremental global route took 2.5 s and the detailed route
12 s, ending with 0 violations, and the wiring check found 0 faults. The
frozen-cell check found all 144,399 cells of A with their master, place
and orientation unchanged, and no cell added. In B's final DEF the
components, pins and special nets are identical to A's, byte for byte,
and only the 103 nets above differ from A's routing.

3. Timing
=========

The final reports of A and B, at SS for setup and FF for hold, with the
router's extraction, are compared in the following table.

=========  ===========  ==========  =========  ===============  ======  ===========
Layout     Setup (ps)   TNS (ps)    Hold (ps)  Slew violators   Cells   Area (um2)
=========  ===========  ==========  =========  ===============  ======  ===========
A (r63)    +28.4        0           +7.9       0                63,168  10,405.4
B (r78)    -68.1        -498.8      +7.9       0                63,168  10,405.4
=========  ===========  ==========  =========  ===============  ======  ===========

B misses setup by 68.1 ps, on the eight exclude-mask inputs alone (-59.3
to -68.1 ps). Every other endpoint keeps A's slack, the next being +28.2
ps. The worst path runs from a load-table macro through the S2 aging
logic to the aged-load input of bit 20, and from there through the new
logic::

  _082785_/Y (OAI22xp33_ASAP7_75t_R)   205.5  107.5 1251.2   aged load bit 20, 2 loads
  spare_73_5/Y (NAND2x1_ASAP7_75t_R)    55.7   36.2 1288.7
  spare_73_9/Y (NOR2x1_ASAP7_75t_R)     64.9   47.4 1336.3   fifteen.5
  spare_77_18/Y (AND3x1_ASAP7_75t_R)    87.5   80.9 1417.9
  spare_82_19/Y (AND3x1_ASAP7_75t_R)    97.1   91.9 1511.6   all_fifteen
  spare_83_13/Y (OAI22x1_ASAP7_75t_R)   53.7   46.9 1559.7   exclude.1
  s3_exclude[1]/D                                    1560.3   required 1492.2

In A the aged-load inputs had 280 ps of setup slack and the exclude mask
487 ps. Two things take more than that. The aged-load nets are driven by
``OAI22xp33`` cells, and the extra load of a spare about 10 um away adds
about 70 ps to them, since no spare cluster lies among the select
registers (they stand between the S2 clusters at x = 76 to 86 um and the
status-register clusters at x = 105 to 111 um). The all-fifteen tree then spans
both groups of clusters, and its AND3 stages took 81 and 92 ps on those
wires.

Other mappings and placements were tried on the same database, all
within the rule that only spares and routes may change. They are given
in the following table. The weighted refinement was not kept, since its
best figure gained 1.2 ps at one weight and lost at the others.

==============================================================  ==========
Try                                                             Setup (ps)
==============================================================  ==========
fewest stages, each gate at the spare nearest its inputs         -153.8
as above, one spare buffer for the eight-load all-fifteen net   -165.5
fewest stages, placement refined by half-perimeter wire length   -69.4
fewest gates first (31 spares), refined                         -125.4
each detector built in one polarity only, refined                -85.2
fewest stages, refined, all-fifteen root copied (this run)       -68.1
as this run, aged-load nets weighted 4 or 10 in the refinement  -66.9 to -77.9
==============================================================  ==========

4. Equivalence
==============

B's slice netlist is **not** proved equal to B's RTL, so the equivalence
check of this stage fails. The tries are given in the following table.
The first four ran against the reference of B's RTL copy.

=====================================================  ==========  ===================================
Job                                                    Time        Outcome
=====================================================  ==========  ===================================
``make equivalence-b1``: A's synthesis stages as        25 min      stopped by hand, no verdict; only
hints, registers free                                               the eight ``s3_exclude`` bits were
                                                                    still open, from the first minutes
stages of a synthesis of B's RTL as hints               43 min      no answer at the budget, 10,369
                                                                    points unproved
registers paired by name                                12 min      no answer, registers that no name
                                                                    pairs (``cin_credit`` first)
A's stages, mode settled in place of the reset          15 min      no answer at the budget
A's routed netlist against A's RTL, as the first job   50 s        equivalent
=====================================================  ==========  ===================================

The second to fifth jobs were made by hand and are not in the
repository. The verdict of the second::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
  used up its share at 2544 s; no-proof no relation between the registers was found

The first job proves A's routed netlist in 50 s, so the stall comes with
the change, on the registers that it feeds. As a diagnosis only, the 53
spare cells were cut out of B's netlist between the 40 leaf nets and the
eight exclude-mask inputs, and a SAT miter of the open synthesis suite
proved them equal to the patch's function in under a second. The same miter failed once the term
``~all_fifteen`` was taken out of the reference. This covers the new
logic alone, not the slice, and it is not part of the flow.

5. XOR and Spare Use
====================

The hand-over reports of stepping B were first run on this old pair of
run r78, with A's slice of run r63 and B's stage ``b1`` as they stand,
by ``make xor-slice-b`` and ``make spare-use-b`` on two cores. They are
not B's final reports, which will come from the slice of run r80 once
both changes are made on it. B's GDS of this build was streamed at 23:30
and its DEF and database written at 23:57, so the XOR reads the wiring
of an earlier try of the stage than the spare-use report does, and its
routing counts are those of that try.

The XOR took 194 s. The cells and base layers of B equal A's. The
routing and via layers that differ are listed with the merged polygons
of the XOR::

  Cells: 144399 placements in 1 parent cells of A, vias aside; 0 only in A and 0 only in B, by master, place and orientation
  Routing and via layers that differ: 10
    M2 20/0 506 polygons, 4.829 um2, 0 texts
    V1 21/0 624 polygons, 0.202 um2, 0 texts
    V2 25/0 761 polygons, 0.247 um2, 0 texts
    M3 30/0 421 polygons, 5.126 um2, 0 texts
    V3 35/0 279 polygons, 0.121 um2, 0 texts
    M4 40/0 210 polygons, 10.011 um2, 0 texts
    V4 45/0 150 polygons, 0.086 um2, 0 texts
    M5 50/0 116 polygons, 5.655 um2, 0 texts
    V5 55/0 86 polygons, 0.066 um2, 0 texts
    M6 60/0 42 polygons, 10.014 um2, 0 texts
  Base layers that differ: 0
  PASS xor ars_slice: every base layer and cell as in A, 10 routing and via layers differ

M1 does not differ although V1 does, since the new cuts land on the
cells' own M1 pins. On the bad input, a copy of A with one scan flop
moved by one site, the XOR fails on the placement and on 14 base
layers::

  ars_slice    A only u_rx.u_reorder.u_queue.g_bank[10].g_row[0].u_entry.q[6]$_DFF_P_ SDFHx1_ASAP7_75t_R at (114.102, 59.108) N
  ars_slice    B only u_rx.u_reorder.u_queue.g_bank[10].g_row[0].u_entry.q[6]$_DFF_P_ SDFHx1_ASAP7_75t_R at (114.156, 59.108) N
  FAIL xor ars_slice: 2 cell placements differ
  FAIL xor ars_slice: base layer fin 2/0 10 polygons, 0.004 um2, 0 texts

The spare-use report took 35 s. It finds 2,184 free spares in A and the
same 53 used and 103 nets routed again as the stage's own log, with no
net whose wires changed but not its pins. Its first lines for the
change, and the nearest clusters left free beside the select loop::

  Change b1: build/flow/ars_slice/results/asap7/ars_slice/b1/6_final.def
    spares used: 53, by master: AND3x1_ASAP7_75t_R 10, NAND2x1_ASAP7_75t_R 28, NOR2x1_ASAP7_75t_R 7, OAI22x1_ASAP7_75t_R 8
    spare_40_2       NAND2x1_ASAP7_75t_R       88.992    66.690 N      eco_b1_net_16 = (!_048818_) | (!_048819_)
    spare_74_6       NOR2x1_ASAP7_75t_R        83.862    76.680 FS     eco_b1_net_5 = (!eco_b1_net_3 & !eco_b1_net_4)
    spare_82_19      AND3x1_ASAP7_75t_R       111.132    82.080 S      eco_b1_net_30 = (eco_b1_net_12 & eco_b1_net_22 & eco_b1_net_29)
    nets: 53 added, 0 removed, 50 with other pins, 103 routed again
  Free spares within 25 um of select loop (u_tx.u_select.s2_*, u_tx.u_select.s3_*): 84 cells in x 47.3 to 101.9 um, y 73.0 to 84.9 um
    cluster     x_um     y_um nearest_um  free
         51     67.1     86.4        2.2    26
         52     86.3     86.5        2.9    26
         74     85.0     76.3        3.3    18
  PASS spare use: 2 DEFs read in full, 53 spares used in all, 2131 left free

The same report on B's DEF cut off halfway fails with ``cannot be read
in full``.

B's top was made by ``make gds-top-b``, whose merge of A's routed top
(run r77) with B's slice GDS took 74 s. Its XOR against A's top
(``make xor-top-b``) found all 545,963 placements of the top and the
slice as in A, but the flat XOR of its layers, in tiles on two threads,
had not ended after 24 minutes and was stopped, so the top has no
verdict. Comparing the slice's cell once, rather than flat in each of
its four places, is the next try.

6. Open
=======

- Setup misses by 68.1 ps at the eight exclude-mask inputs. A placement
  of the spares driven by slack rather than by wire length is the next
  try, and it adds or moves no cell.
- B's netlist is not proved equal to B's RTL (section 4). The open points
  are the eight exclude-mask registers, whose next state in B reads the
  aged loads and so registers that no reset sets. Why the checker finds
  no relation there is not known. The committed job was stopped before
  its budget of an hour, and the equivalence target has not yet been
  seen to fail on a bad input, since it has not passed.
- B has had no sign-off run and no run of A's testbench on its netlist.
- The top's XOR has no verdict on its layers (section 5).
- A's layout was copied from the build of run r63, not rebuilt, and make
  was told to take A's final database as built.
