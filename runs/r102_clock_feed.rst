.. ===========================================================================
.. r102_clock_feed.rst : both levels with the register files' feeding nets
..                       resized, the top's slew ECO, and B on the new slice
.. ===========================================================================

=====================================================================
Runs r102 and r103: Register Files' Clock Feed, Both Levels, and B
=====================================================================

1. Cause
========

The project's flat timing check (``make check-flat``) on the slice of
r99 and the top of r101 put 189 port registers over the plan's 30 ps
from the whole block's mean clock arrival, in shift mode at SS, worst
+47.2 ps. A session of the same timer on the same netlists and
parasitics, with a short script that was not kept, listed every port
register over 30 ps with the input that reaches it, and the leaf buffers
and tree above them:

- all 189 are port registers only in shift mode, where the reset bypass
  lets ``rst_core_n`` reach their synchronous reset; 188 of them are in
  the slices' transmit side (the load table's ager rows, the transmit
  buffer, the table's refresh registers, the schedule's sweep row), and
  one is a top register, ``g_port[3].u_select.read_last``;
- the func mode puts none of them at the ports, so it passed;
- in each slice they hang on seven leaf buffers, six of them fed by one
  net, ``clkbuf_6_0__f_clk_core`` (a BUFx5), and the seventh by
  ``clkbuf_6_1__f_clk_core`` (a BUFx6f).

Each register file's leaf buffer joins the tree after it is built, on the
net that feeds the nearest leaf of flops. ``clkbuf_6_0__f`` drove six
such buffers (BUFx12f, 2.3 fF each) beside its own six leaves, and took
50 ps where the other level-6 buffers took about 25. The leaves under it
stood 20 ps further down a wire that the added buffers lengthened. At the
top, ``clkbuf_13_7__f`` (a BUFx2) drove three register files' buffers
and the leaf of ``read_last``. So the branches that the builder had
balanced came 20 to 50 ps late once the register files joined them.

2. Change
=========

Commit 3a414eb: before the register files join, the clock step reads
the latest arrival at each feeding net's own loads; after they join, the
net's driver takes the smallest buffer of ``CLOCK_FEED_BUFFERS`` that
brings those loads back to within 2 ps of it, or else the one that comes
nearest. Both levels run the same script.

3. Runs
=======

Slice r102 went from the clock step to GDS at commit 3a414eb (``make
route-slice``, eight threads on CPUs 0 to 7); the top r102 from
synthesis on its views (``make route-top``, eight threads on CPUs 7 to
14). The clock step resized six feeding nets in the slice and three in
the top::

    clock_tree_after: clkbuf_6_0__f_clk_core BUFx5_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, its leaves at 197.8 ps before the register files, 221.6 with them, 203.5 resized
    clock_tree_after: clkbuf_6_1__f_clk_core BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, its leaves at 192.2 ps before the register files, 213.3 with them, 201.6 resized
    clock_tree_after: clkbuf_12_0__f_clk_core BUFx2_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL, its leaves at 582.4 ps before the register files, 614.1 with them, 580.0 resized

The top's sign-off timing checks, run alone on r102 (``--only
slack,electrical,parasitics,corners``), failed one pin's slew at SS::

    slew/func/SS  1 pins over; worst load_slew58559/A 0.342 ns (at most 0.32)

The router's timer read the same pin at 240 ps, on a two-pin net of
83 um and 39 fF driven by a BUFx3, inside the last repair's 15% margin.
Commit 09843b0 gives the top's ECO stage a list of drivers to swap
before its last repair (``ECO_DRIVERS``); that net's driver takes a
BUFx6f. Top r103 is the ECO stage and the stages after it run again on
r102's routed database.

===================================  ===============  ===============
Figure (router's extraction)         Slice r99        Slice r102
===================================  ===============  ===============
Setup, worst (SS)                    +6.3 ps          +15.6 ps
Hold, worst (FF)                     +11.2 ps         +10.6 ps
Global route overflow                661              178
Detailed route violations            0                0
Cells, cell area (um2)               74,129, 11,628   73,364, 11,604
Utilization                          63.2%            63.1%
Spare reach, farthest site           20.0 um          20.0 um
Aged-load inputs, worst D slack      +354.7 ps        +364.4 ps
===================================  ===============  ===============

===================================  ===============  ===============
Figure (router's extraction)         Top r101         Top r103
===================================  ===============  ===============
Setup, worst (SS)                    +3.4 ps          +7.3 ps
Hold, worst (FF)                     +14.7 ps         +14.9 ps
Global route overflow                595              6,787
Detailed route violations            0                0
Cells                                110,380          112,261
Spare reach, farthest site           22.8 um          22.5 um
===================================  ===============  ===============

The top's overflow is against the capacity that the global router keeps
back for detailed routing (every edge over it still had free tracks),
in the top's logic above slices 1 and 2 (x from 300 to 500 um, y from 100
to 175 um); detailed routing ended with no violation. Of the forty nets
that cross the most of its edges, most join chains of the setup repair's
buffers and inverters (``rebuffer*``, ``load_slew*``); why the repair
strung more of them there than in r101 was not read.

The project's Vt-mix and spare checks, run again on r103's DEF, give the
top 5.0% SLVT and 3.48% spares with every site within 22.5 um, as on
r102.

The slice alone, from the router's netlist and extraction in shift mode
at SS (the project's flat timing script with the slice as the top), put
its latest register 22.2 ps after the slice's mean, where r99's stood
41.5 ps after it, and its port registers within 16.9 ps of it (r99:
+39.2 ps).

4. Flat timing
==============

``make check-flat`` on the slice's sign-off netlist of r102 and the top's
of r103 passes setup and hold and every clock arrival, in both modes at
both corners::

    ARRIVAL func slow clk_core port registers 13033 mean 665.5 worst u_slice1/u_rx.u_reorder.u_slots.g_slot[23].u_header.q[27]$_DFF_P_ +27.6, 0 over 30 ps
    FLAT func slow setup 7.2 hold 27.3
    ARRIVAL shift slow clk_core port registers 21032 mean 665.5 worst u_slice1/u_tx.u_buffer.g_link[5].u_link.reading$_SDFFE_PP0P_ +29.1, 0 over 30 ps
    ARRIVAL func fast clk_core port registers 13033 mean 450.7 worst g_bank[2].u_bank.u_output.g_inverted.q_n[486]$_DFF_P_ +25.4, 0 over 30 ps
    FLAT func fast setup 253.5 hold 10.2

The func mode's worst port register moved from +23.0 ps (r99, r101) to
+27.6 ps, inside the bound. The worst in shift mode, +29.1 ps, leaves
0.9 ps. The check's third bad input, the kit's clock gate with its test
enable at 1, no longer failed on this machine's timer; it stays as a
case that must pass, and a gate held shut is the bad input for registers
that no edge reaches (commit fdff2bb).

5. Sign-off
===========

The slice's whole sign-off on r102 (``make signoff-slice
SIGNOFF_FLAGS=--record``, CPUs 0 to 7, with the top's flow and B's runs
beside it) passed every check and wrote its figures to runs/signoff.csv::

  SIGNOFF PASS ars_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.03201 hold_slack_ns=0.010167 power_mw=130.47 synth_cells=60678
  ir           drop/VDD 0.47271 % (at most 1), drop/VSS 0.457 % (at most 1)
  mutants      29 of 30 caught, 20 of 20 in control logic; survivor 23 (rtl/slice/ars_load_table.sv:99)
  coverage     lines 99.896 %, branches 99.772 %

The bench's runs took 115 s together, with the machine loaded.

The top's timing checks, run alone on r103, passed first. Its whole
sign-off (``make signoff-top SIGNOFF_FLAGS=--record``, CPUs 0 to 11,
with the project's checks and a local CI run beside it) then ran from
05:07 to 08:45, the constraints audit most of that, and passed every
check, the levels check on the slice's passing run among them::

  SIGNOFF PASS hanley_ars: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.007436 hold_slack_ns=0.014431 power_mw=612.47 synth_cells=48124 excepted_endpoints=1488
  ir           drop/VDD 1.9227 % (at most 2), drop/VSS 1.8196 % (at most 2)
  clocks       port_skew/func/SS/clk_core 0.01503 ns (at most 0.0625), 0 of 8395 port registers over
  mutants      30 of 30 caught (1 others proved equivalent), 20 of 20 in control logic
  coverage     lines 99.917 %, branches 99.819 %
  levels       ars_slice: build/signoff/ars_slice/report.json says PASS

Both runs used the testbench of commit cd9c646. A first start of the
top's run was stopped after a few minutes, since the pending list still
held the levels row, which a passing levels check would have failed.

6. Stepping B on r102
=====================

``make eco-b1 eco-b2 equivalence-b spare-use-b xor-slice-b`` (CPUs 8 to
14) ran both changes on A's slice of r102. Both stages routed clean from
spares alone, 63 used and 2,173 left free. Change 1's exclude-mask
registers meet setup by +33.3 ps at the router's extraction (r99:
+18.8 ps), and change 2's slice by +15.6 ps. Both proofs of
``equivalence-b`` gave EQUIVALENT and its bad input NOT-EQUIVALENT; the
XOR finds every base layer and cell as in A.
