.. ===========================================================================
.. r88_eco_b_on_r84.rst : stepping B's stages on A's slice of r84
.. ===========================================================================

===============================================
Run r88: Stepping B on A's Slice of Run r84
===============================================

1. Run
======

Both ECO stages, B's equivalence and the spare-use report ran on A's
slice of run r84 (``make eco-b1 eco-b2 equivalence-b spare-use-b``, eight
threads on CPUs 0 to 7), with the scripts of run r87.

2. Result
=========

=============================  ==================  ==================
Figure                         r87 (A of r80)      r88 (A of r84)
=============================  ==================  ==================
Spares used, change 1          38                  39
Spares used, change 2          15                  19
Spares left free               2,131               2,126
Router violations              0                   0
Setup, router's extraction     +9.3 ps             -67.7 ps
Hold, router's extraction      +12.3 ps            +10.4 ps
B's RTL against B's synthesis  EQUIVALENT          EQUIVALENT
Synthesis against ECO netlist  EQUIVALENT          EQUIVALENT
=============================  ==================  ==================

The bad input of the equivalence target, one crossed gate input before
``s3_exclude[3]``, fails as it should. The setup miss is change 1's: the
worst endpoints are ``u_tx.u_select.s3_exclude[5]``, ``[3]`` and ``[7]``
(-67.7, -64.0 and -60.5 ps, TNS -389 ps). Run r82 had found the same
miss on the slice of r78 (-68.1 ps) and noted that r80's margin rested on
spare clusters that its placement happened to leave between the two
groups of aged-load registers. A's placement of r84 left them further
off.

The XOR report of B's slice against A's (``make xor-slice-b``, 262 s)
passes: no base layer and no cell differs (155,841 placements), and ten
routing and via layers do (M2 505 polygons, V1 595, V2 675, M3 378, V3
238, M4 171, V4 112, M5 80, V5 48, M6 24). Its bad input, A with one
scan flop moved by a site, fails with "cell placements differ". The
spare-use report lists 58 spares used and 2,126 left free, 84 of them
within 25 um of the select loop and 624 near the reorder timers and the
status register.

3. Next
=======

A's slice is to carry a dense group of spare clusters at the exclude-mask
registers (``{u_tx.u_select.s3_exclude*} 2`` in SPARE_DENSE), so that
change 1 lands beside the loop whatever the placement. That changes A's
layout and waits for its next run.
