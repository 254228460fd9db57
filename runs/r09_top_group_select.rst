.. ===========================================================================
.. r09_top_group_select.rst : group select kept beside its group-load copy
.. ===========================================================================

=========================================
Runs r05 to r09: Top Placement and G2
=========================================

1. Runs
=======

The top was synthesized with the placed slice's timing view (r04: 64,352
cells, 28,115 registers, 11,238 um2 of its own cells) and placed in a
990.63 x 198.18 um outline with the four slices on the link band. Each run
below changed only how the group-select logic is held beside the
group-load copies, except for the constraint change of r07. Timing is at
the slow corner with ideal clocks, so every figure is an estimate.

2. Cause
========

In r05 the worst functional path ran from a group-load macro at the east
end through the G2 aging, then 500 ps of buffers to the ranking compare,
which the placer had put near the allocator in the middle::

  u_table.g_macro[6].u_ram.u_macro/rdata_out[20]    239.8
  ... 9 gates of aging ...                          489.1
  rebuffer18636 ... rebuffer31489 (9 buffers)      1034.6
  _099911_/SN (FAx1)                               1208.9
  g_port[3].u_select.beats[5]$_DFFE_PP_/D          1380.2   -197.2 (VIOLATED)

The plan keeps each port's G1 read, G2 ranking and agers at its copy, so
that only the six ranking bits cross the strip. r07 held the select and
ager registers in regions over the west half of slice 0 and the east half
of slice 3, which only moved the wire to the macro side of the gates
(-402 ps). r08 also held their whole fan-in, which dragged the allocator's
grant logic to the ends (-1,081 ps at ``u_allocator.used``). r09 holds the
registers and just the gates between the copy's macros and those
registers (1,048 gates in the west region, 1,008 in the east).

r07 also gave the scan ports eight cycles in mode ``func``: the slices'
chain outputs reach the top's east edge after up to 1,159 ps, and four
cycles left 962 ps beside the 4 ns budget.

3. Results
==========

The runs are compared in the following table.

========  ==============================  =========  ===========  =========
Run       Group-select placement          WNS (ps)   TNS (ps)     Cells
========  ==============================  =========  ===========  =========
r05       free                            -209.8     -8,091.8     91,069
r07       registers in regions            -452.5     -13,375.8    93,015
r08       registers and fan-in            -1,081.5   -125,199.0   97,923
r09       registers and macro-side gates  -496.4     -4,982.1     95,869
========  ==============================  =========  ===========  =========

4. Paths left for the RTL
=========================

r09 misses on three kinds of path, none of which the placement can mend.

The reset port to slice 3 (-496.4 ps, ``rst_core_n`` to
``u_slice3/rst_core_n``; slices 2 and 1 at -328.5 and -81.1 ps). Inside the
slice, synthesis builds the synchronizer's scan bypass
(``scan_mode ? !rst_n_raw : !stage2_n``) as one OA222 with a consensus term
on ``rst_n_raw``, so with ``scan_mode`` held at 0 the timer still sees a
path from the raw reset through the bypass to every register with a
synchronous reset. The slice's view therefore asks for the reset at its pin
352 ps after the edge, and 900 um of top wiring takes 849 ps. A library
AO22 instantiated in ``ars_reset_sync`` for the bypass, as the clock gate
wrapper does, would leave the raw reset only the synchronizer's two clear
pins.

The G2 ranking of ports 2 and 3 (-173.1 ps at
``g_port[3].u_select.beats[0]``). The occupancy that the ranking adds is
computed in the same cycle from ``u_allocator.used`` through a chain of
six full adders (370 ps) and then crosses the strip through about 750 ps
of buffered wire to the ranking compare at the end. Registering the occupancy, or the
occupancy differences, in the middle removes the adders from this path.

The group-load writes (-111.1 ps at
``u_table.g_macro[1].u_ram.u_macro/wdata_in[35]``). The report slot decode
from ``u_table.u_epoch.phase`` in the middle drives the write enables,
masks and data of all eight macros at both ends in one cycle. A register
of the decoded slot at each end, or a phase counter at each end, leaves
only the short write mux before the macros.

5. After the slice shrank
=========================

With the 32-context slice (r11) the top was synthesized again (r12: 63,956
cells, 28,115 registers) and placed in its new outline of 932.31 x 186.57
um (r13). Spare clusters that fall inside a region now join its group,
since the regions fence out other cells. r13 misses by -305.3 ps (TNS
-10,904 ps), on the same two kinds of path: the G2 ranking of ports 0 and
1 behind the occupancy adders (``g_port[0].u_select.beats[5]``, from
``u_allocator.used[2][1]``), and the reset to slices 3 and 2 (-266.2 and
-131.5 ps). The floorplan check passes on r13.

6. Unchecked
============

The top's cell count (64,352 at synthesis) is above the 48,000 that the
specification's planned size of 32,000 allows a synthesized netlist, mostly
because every ASAP7 flop has only an inverted output and each of the
28,115 registers needs an inverter to keep its polarity. No clock tree,
hold repair or routing was run.
