.. ===========================================================================
.. r40_top_route.rst : top clock tree, scan enable, copies and grid
.. ===========================================================================

===============================================================
Runs r40 to r46: Top Clock Tree, Routing Faults and Supply Drop
===============================================================

1. Runs
=======

The top was laid out again on the routed views of the slice as rebuilt on
this machine, whose view gives an insertion delay of 260 ps early and
362 ps late at SS, from the synthesis of the same RTL (48,147 cells).
Each run took the top from placement to the routed and repaired database
in about 15 minutes on four cores, so that each fix below was judged on a
routed layout. Runs r40 to r45 used the slice of the RTL frozen at
23d9b5f. The slice was then rebuilt on the RTL frozen at b8082ab, whose
pins stand elsewhere on its north edge (1,177 of 2,235 signal pins
moved), and r45 no longer met the slice's views: the sign-off's
extraction could not order 1,893 nets at the slices' pins. Run r46 is r45
again on the new views.

2. Clock tree
=============

The tree of r40 reached the slices' clock pins at 405 to 444 ps and the
top's flops at 750 to 780 ps at SS with placement wires, so the top's
flops were balanced to the slices' flops, as the plan asks. Two groups
stood apart. The ager buffers at both ends arrived at 731 to 933 ps, and
the group-load macros at 833 to 861 ps. The group-select regions at the
ends held 2,781 and 2,802 cells but not one clock buffer, since clock and
repair buffers join no group and the legalizer keeps them out. The flops
there were clocked from outside the regions. The figures of 352 to 911 ps
given for r38 count the slices' clock pins among the registers.

From r41 the two regions are taken off once global placement has put the
group select beside its copies. The tree's own skew fell from 211.6 to
15.7 ps (r42), and by the timer the top's registers lie 200 ps apart over
all paths and edges, derates included, against 290 ps in r40.

The hold buffers do not come from skew. Port budgets count from the mean
clock arrival, which the early derate shortens and the late derate
lengthens at the capturing flop, so an input port's path misses hold by
about a tenth of the tree's latency at FF (476 ps), plus the uncertainty::

  dev_in0_data[24] (in)                          418.2
  input269/Y (BUFx2_ASAP7_75t_R)                 432.1
  ...g_buffer[0].u_entry.q[24]$_DFF_P_/CLK       495.4   (485.4 + 10.0 uncertainty)
  library hold time                                7.4
  slack                                          -70.5 (VIOLATED)

Of 11,427 ends under the 6 ps margin before repair in r40, 4,096 were the
skid-buffer entries behind the device inputs and 2,046 the G1 stage
behind the bypass. Many further hold buffers came from padding: at a
margin of 0 or more the router also pads ends that meet hold narrowly.
Repair on the global routes put in 9,585 buffers for 6 ends that missed
(r41) and 10,757 for 384 (r42), and the routed repair 4,244 for 2 (r42)
and 5,610 for none (r44). From r43 the global routes are repaired to
-0.5 ps, which put in 1,910 buffers for 7 ends in r44, and from r45 the
routed database to -0.01 ps.

3. Scan enable and repair
=========================

The scan enable is held constant in both modes, so timing repair took its
tree as free. After the clock tree of r40 one buffer at x 817 um drove
loads from x 210 um, with 3.3 ns of slew on the egress registers' scan
enables. From r41 the top builds the tree itself after detailed placement,
halving the 28,277 loads by place down to leaves of at most 24 loads
within 40 um (4,163 buffers), and no later step may change it.

Repair on the global routes is on again from r41, with the router's
crosstalk cures turned off. It put in 151 buffers on 150 nets in r41 and
265 on 264 nets in r44, where r34 had buffered 32,706 nets.

4. Routing faults at the east copies
====================================

Moving slice 3's egress pins off the east copies (r41) left the faults
where they were: 669 of the 681 faults of r41 stood on two vertical lines,
x 894.3 um and 913.0 um, the pin edges of the middle pair of the east
copies::

  Cut Spacing   net:_029461_        (894.264, 180.928) on V5
  Cut Short     net:_028341_ ...    (894.288, 173.312) on V5
  Corner Spacing net:_028767_ net:VDD (912.974, 170.424) on M4

The west copies, alike but for their x, routed clean, and the pins of
their middle pair met the M5 tracks otherwise than those at the east.
From r42 the east copies stand 864 um east of the west ones, 20 times
43.2 um, the least common multiple of the site width, the M3, M5 and M7
track pitches and the M5 strap pitch, so that both ends meet tracks and
straps alike. Detailed routing of r42 ended with no fault.

5. Supply drop
==============

In r42 the sign-off found VSS at 2.81% with the slices drawing nothing,
since the top's run had no slice report. With the slices' 133.57 mW of
run r30 in the router's own analysis (sign-off's layer resistances, the
powers of the sign-off's report and bump pads of 16 um), the drop at the
old grid was 2.74% on VDD and 3.25% on VSS. The worst points were the
corner group-load macro (6 mW each: 4.4 mW by their model and the
specification's 1.6 mW), the channel cells beside it at the north edge,
and the south-west corner, which no VSS bump reached within 30 um.

The top's grid therefore changed in r43 and r44. The register files' own
M5 straps stand every 1.08 um in place of 2.16, and the M7 straps, which
carry each slice's current down to its M6 pins, every 1.6 um in place of
2.688, covering two thirds of M7. At 1.344 um (r43) no M7 track was left
for the clock of the link band's spare flops over the slices, and global
routing failed with 202 tracks over on M7. Halving the strip's M5 pitch to
2.7 um (r41) took the global-route overflow from about 5,400 to 10,226
tracks and was taken back. The bump lattice starts 4 um east and 16 um
north of the south-west corner. The router's analysis gave the following
drops for the options tried, with the slices' power.

======================================================  ========  ========
Grid and bumps                                          VDD (%)   VSS (%)
======================================================  ========  ========
r42 grid, lattice at (10, 10)                           2.74      3.25
register-file M5 at 1.08 um                             2.61      2.94
and strip M6 at 2.7 um                                  2.43      2.06
and M7 at 1.344 um, lattice at (10, 10)                 1.95      2.54
M7 at 1.344 um, lattice at (4, 16)                      1.77      1.91
M7 at 1.6 um, lattice at (4, 16) (r44)                  1.94      1.97
======================================================  ========  ========

The same analysis read VSS 0.36 points above the sign-off's on r42, with
the same powers and no slice current. It did not foretell the slices. The
sign-off on r44 read::

  fail drop/VDD: 4.0623 % (at most 2), 28.4 mV at u_slice2 (602.625, 53.046)
  fail drop/VSS: 2.0487 % (at most 2), 14.3 mV at u_slice0 (134.334, 53.002)

The sign-off draws each slice's current at a few points of its M6 pins,
so that the drop at a slice turns on how far the nearest bump columns
stand from those points, and differed from slice to slice by up to a
factor of two. The analysis was then repeated in OpenROAD, as the sign-off
runs it, which read the slices within 2 mV of the sign-off (29.8 and
13.0 mV at the same bumps). On r45's layout it gave the following worst
slice drops for bump lattices with 18 um pads, the first VDD bump 16 um
north of the south edge.

==========================================================  ========  ========
Bumps                                                       VDD (mV)  VSS (mV)
==========================================================  ========  ========
VSS 20 um east and north of VDD, first VDD bump at x 4 um   24.4      11.1
VSS 20 um east and north of VDD, first VDD bump at x 24 um  9.5       27.9
VSS 20 um north of VDD in the same column, x 24 um          9.5       11.1
==========================================================  ========  ========

For the sign-off of r46 the bumps stand in columns 40 um apart, VDD and
VSS alternating every 20 um along each column, with 18 um pads, so that
each net keeps a bump every 40 um in x and y. The top's 2% is 14 mV.

6. Results
==========

The runs are compared in the following table, with the router's figures
of the stage reached.

=====  ===================================  ==============  ========  ======  ==========  =========  ========
Run    Change                               Stage           Overflow  Faults  Setup (ps)  Hold (ps)  Cells
=====  ===================================  ==============  ========  ======  ==========  =========  ========
r40    routed slice views                   clock tree      ..        ..      -40.9       +6.8       100,239
r41    regions off, scan enable tree,       route           10,226    681     -186.8      +3.3       ..
       repair on global routes, M5 2.7 um
r42    east copies 864 um from the west,    route           5,410     0       +6.0        +9.2       117,344
       M5 back to 5.4 um
r43    M7 1.344 um, register-file M5        global route    1,012     ..      ..          ..         ..
       1.08 um
r44    M7 1.6 um                            route           27        0       +16.1       +7.6       110,416
r45    exact routed repair, no hold         route           27        0       +16.1       +3.4       104,876
       padding
r46    r45 on the slice of b8082ab          route           52        0       +13.4       +1.1       106,829
r47    scan-enable leaves to the routed     route           52        0       +14.0       +7.8       112,766
       repair, 3 ps of hold kept there
r48    a buffer put back on dev_out1_ready  route           52        0       -17.3       +7.8       112,767
=====  ===================================  ==============  ========  ======  ==========  =========  ========

A dot marks a figure that the run did not reach or did not report.

7. Sign-off of r46
==================

Run r46 was signed off with every check but drc and the function checks
(bench, coverage, mutants, gatesim), which were left to their owners. The
report reads as follows (items shortened)::

  PASS  lock, design, structure, equiv, grid, rtl, macros, power, parasitics, corners
  FAIL  placement    4 of 5 items passed: pending/legal: nothing fails under the pending row
  FAIL  crossings    7 of 8 items passed: pending/reset/*: nothing fails under the pending row
  FAIL  lvs          7 of 8 items passed: pending/shorts: nothing fails under the pending row
  FAIL  routing      6 of 7 items passed: pending/*: nothing fails under the pending row
  OPEN  slack        43 of 45 items passed: hold/func/FF: -0.001511 ns, dev_in2_data[278] to
                     g_port[2].u_ingress.g_buffer[1].u_entry.q[278]$_DFF_P_/D; 2 of 62071 endpoints miss
  OPEN  electrical   10 of 13 items passed: slew/func/SS: 1 pins over; worst
                     g_bank[0].u_bank.u_output.u_gate.u_icg/SE 0.3258 ns; port_buffers: dev_out1_ready

The drop analysis read VDD at 1.92% (13.5 mV at the corner group-load
macro), with the slices at 3.8 to 10.1 mV, and VSS at 1.84% (12.9 mV at
slice 0). Placement, crossings, LVS, routing and the drop pass, and their
pending rows are taken off.

The router read the two device inputs at +1.1 ps of hold, and the
scan-enable leaf under its limit, since the leaf nets were kept from
repair. From r47 the routed repair keeps 3 ps of hold and may mend the
scan-enable leaves. In r48 a buffer was put back on ``dev_out1_ready``
on the routed database, which hold repair had left on a logic gate, and
the port's path lost 17 ps of setup, so r48 was taken back and the port
stands in the pending list.

8. Timing of r47
================

Run r47 was signed off for slack and electrical limits alone, and its
timing reports read +12.8 ps of setup at SS and +7.6 ps of hold at FF in
the functional mode, so the two device inputs are mended. The same
scan-enable leaf reads 327.1 ps of slew, which the router's extraction
put inside its 15% margin, so the routed repair left it. The drop, LVS
and routing were not run again on r47, which adds 5,937 hold buffers to
r46, and drc was run on neither.
