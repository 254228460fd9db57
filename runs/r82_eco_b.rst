.. ===========================================================================
.. r82_eco_b.rst : stepping B's two changes on the two-path slice
.. ===========================================================================

==================================================
Run r82: Stepping B on the Two-Path Slice
==================================================

1. Run
======

Both changes of stepping B were made on A's routed slice of run r80, copied
as built. ``make eco-b1`` runs ``flow/scripts/eco_b1.tcl`` on A's final
database and writes variant ``b1``, and ``make eco-b2`` runs
``flow/scripts/eco_b2.tcl`` on b1's final database and writes variant
``b2``. Both scripts source ``flow/scripts/eco_spares.tcl``, which finds
the free spares, maps the change's function table onto their gate forms,
reroutes the touched nets and refuses a layout in which any cell of A was
added, moved or given another master. The flow's own final steps then made
each variant's DEF, netlist, parasitics and GDS. ``make equivalence-b``
checks b2's netlist against B's RTL with both patches. Every job ran with
four threads on CPUs 10 to 13. ``make eco-b-cases`` saw the frozen-cell
check fail on A's slice with one register moved, and change 2 fail when
its timeout pattern named the flush pulse, which does not reach the
``TIMEOUTS`` counter.

Change 2 finds its register outputs by RTL name: the timeout pulse (which
must reach the ``TIMEOUTS`` counter), the ring node's request, write,
address and bit 2 of the write data, and the core reset. Every net that is
a function of those outputs alone is then given its truth table by
evaluating cells forward from them, and a net whose table is that of a
name in the change's table serves as a leaf. A's write strobe (request
and write) was found this way, and so were buffered copies of the request,
the write-data bit and the reset, each taken where it lies closest to the
status register. No net of A decodes ``STATUS`` alone, so the decode was
built from the address bits. The flag is a free spare flop, which has QN
alone, so it holds the complement of the flag, and its reset, set and
clear are folded into its input.

2. Spares and nets
==================

The masters used by each change are given in the following table.

=======================  ========  ========  ==============================================
Master                   Change 1  Change 2  Functions
=======================  ========  ========  ==============================================
``NAND2x1_ASAP7_75t_R``  18        7         detectors, all-fifteen tree, inverters
``NOR2x1_ASAP7_75t_R``   8         1         second level of each detector, tree, decode
``AND3x1_ASAP7_75t_R``   4         5         detector of link 6, tree, address decode
``AO22x1_ASAP7_75t_R``   8                   the new exclude mask, one for each link
``OAI22x1_ASAP7_75t_R``            2         the flag's next value, the response bit
``SDFHx1_ASAP7_75t_R``             1         the held-lost flag
Total                    38        16
=======================  ========  ========  ==============================================

The stage logs (``eco_b1.log``, ``eco_b2.log``) list every spare with its
place and function, for example::

  spare_77_6   NOR2x1_ASAP7_75t_R  79.920  83.700  eco_b1_net_17 = aoi{1,1}(eco_b1_net_15, eco_b1_net_16) is fifteen.5
  spare_76_5   NAND2x1_ASAP7_75t_R 75.816  83.970  eco_b1_net_28 = oai{1,1}(eco_b1_net_24, eco_b1_net_27) is !all_fifteen
  spare_74_15  AO22x1_ASAP7_75t_R  80.676  79.650  eco_b1_net_34 = ao{2,2}(fifteen.5, !all_fifteen, mask.5, mask.5) is exclude.5
  spare_82_4   NAND2x1_ASAP7_75t_R 103.572 94.230  eco_b2_net_11 = oai{1,1}(eco_b2_net_9, eco_b2_net_10) is flag_input
  spare_65_1   SDFHx1_ASAP7_75t_R  105.516 105.570 eco_b2_net_0 = flop(eco_b2_net_11) is held_lost

Change 1 routed 86 nets again: the 32 aged-load nets and the 8 old mask
nets, which gained loads, 38 new nets and 8 tie nets whose pins were
freed. Change 2 routed 34: 15 nets of A (the eight address bits, the
write, timeout, request, write-data bit, reset and write strobe, and the
old input of the response bit), 16 new nets and 3 tie nets. Each detailed
route ended with 0 violations and the wiring check with 0 faults, and the
frozen-cell check found all 156,848 cells of A, fillers included, as they
were.

3. Timing
=========

The final reports of A and B, setup at SS and hold at FF on the router's
extraction, are compared in the following table. The first row of B is
the first try of change 1 on r80, before its detectors were built once.

==========================  ===========  ========  =========  ========  ======  ===========
Layout                      Setup (ps)   TNS (ps)  Hold (ps)  Spares    Cells   Area (um2)
==========================  ===========  ========  =========  ========  ======  ===========
A (r80)                     +38.9        0         +12.3                73,151  11,489.1
B, change 1, first try      -26.0        -48.8     +12.3      44        73,151  11,489.1
B, change 1 (b1)            +9.3         0         +12.3      38        73,151  11,489.1
B, both changes (b2)        +9.3         0         +12.3      54        73,151  11,489.1
==========================  ===========  ========  =========  ========  ======  ===========

The first try missed setup on seven of the eight exclude-mask inputs,
by up to 26.0 ps. The tree mapper shares nothing between outputs, so it
built two detectors in both polarities: the aged loads of links 0 and 1
each drove an AND3 as well as a NAND2, and the mask of link 1 took an
inverter of the all-fifteen term (38 ps) that the others did without. Each
detector is now built once, true, and the all-fifteen tree from the eight
of them, inverted, before the mask is mapped. No report of slew, load or
fan-out violators was printed for either variant.

B's worst path is the exclude mask of link 5, from a load-table macro
through the aging logic, with 9.3 ps to spare::

  _086622_/Y (OAI22xp33_ASAP7_75t_R)   126.0   68.2 1211.1   aged load bit 21, 2 loads
  spare_77_4/Y (NAND2x1_ASAP7_75t_R)    51.5   50.7 1262.5
  spare_77_6/Y (NOR2x1_ASAP7_75t_R)     37.0   37.3 1299.8   fifteen.5
  spare_77_2/Y (NAND2x1_ASAP7_75t_R)    38.1   31.1 1331.0
  spare_76_7/Y (NOR2x1_ASAP7_75t_R)     32.3   32.2 1363.4
  spare_76_4/Y (NAND2x1_ASAP7_75t_R)    77.1   48.6 1412.1   !all_fifteen, 4 loads
  spare_74_15/Y (AO22x1_ASAP7_75t_R)    45.8   68.3 1481.4   exclude.5
  s3_exclude[5]/D                                    1482.0   required 1491.3

The other masks have 12.1 to 25.4 ps, and A's worst path, the select
loop's depth counter at +38.9 ps, is unchanged. The aged-load drivers are
still ``OAI22xp33`` cells, and the first NAND2 of each detector takes
about 50 ps from their slow edge (126 ps). Change 2's paths start at
registers: the flag's input has +610.7 ps of setup and +47.4 ps of hold
slack, and the response bit's input +247.8 ps and +33.4 ps.

The mapping on r80's spares met timing, so A's layout was not changed
for B and no slice run was made. The margin of 9.3 ps rests on the
S2 clusters standing between the two groups of aged-load registers (x =
66 to 70 um and 85 to 89 um) and within 12 um of the exclude-mask
registers, which r80's placement happened to give. If a later A moves
them apart, the first change to make is a dense group of two clusters
at the exclude-mask registers (``{u_tx.u_select.s3_exclude*} 2`` in
``SPARE_DENSE``), then drive on the aged-load nets.

4. Equivalence
==============

B's slice netlist is **not** proved equal to B's RTL, so the equivalence
check of B fails. Every job left the same nine points undecided within
its first three minutes: the next state of the eight exclude-mask bits
and of bit 2 of the ring node's response register, the two registers
whose input the changes rewired. Everything else closed on the ladder of
synthesis stages, as A's netlist does against A's RTL in under a minute.
The jobs are given in the following table. Each was stopped by hand once
the list of open points had settled, since r78's job with the same list
gave no answer at its budget of an hour.

============================================================  =========  ==========================
Job                                                           Stopped    Points left open
============================================================  =========  ==========================
A's stages with both changes carried in, new logic at the     3 min      no stage used: a name
head of each module                                                      read before its
                                                                         declaration
as above, new logic after every declaration (``hints_b.py``)  9 min      the nine above
as above, aged loads and response bit as plain flops on       4 min      the nine above
their next-state nets
as above, the new nets under the reference's names            4 min      the nine above
(``s3_aged_next``, ``reads_fifteen``, ``all_fifteen``)
as above, unreset registers coupled                           at once    refused: coupling needs
                                                                         mode reset and x free
as above, mode reset, unreset registers coupled, x of the     8 min      all 1,023 outputs
reference free
============================================================  =========  ==========================

The changes themselves are small and their stages were checked by hand
against the function table (section 2), but no job here is a proof. Why
the checker does not close these points is not known. Both read
registers that no reset sets (the held aged loads and enables, the
address and response registers) in the first cycle after the reset, and
both are rewired at a register input that A's stages hold as an enable or
a mux, which the spares now read from its output net.

5. Hand-over reports
====================

``make spare-use-b`` and ``make xor-slice-b`` ran on this pair (A's slice
of r80 and variant b2), with A's copy and B's variants taken into the
main build unchanged. The spare-use report reads the three DEFs in full
and lists 38 spares for change 1 and 16 for change 2, 54 in all, with
2,130 left free, 84 of them within 25 um of the select loop and 624 near
the reorder timers and the status register. The XOR report compares the
two GDS in 259 s::

  Base layers that differ: 0
  PASS xor ars_slice: every base layer and cell as in A, 10 routing and via layers differ

The layers that differ are M2 to M6 and V1 to V5 (M2 534 polygons, V2
769, M3 442, M4 223, M6 37). Its bad input, A with one scan flop moved by
a site, fails with "cell placements differ".

6. Open
=======

- B's netlist is not proved equal to B's RTL (section 4), and the
  equivalence target has not been seen to fail on a bad input, since it
  has not passed.
- B has had no sign-off run and no gate simulation with A's testbench.
- The timing above is the router's own extraction at both corners. The
  sign-off's slack check has not run on B.
- A's layout was copied from the build of run r80, not rebuilt, and make
  was told to take A's final database as built.
