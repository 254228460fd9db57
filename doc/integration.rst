.. ===========================================================================
.. integration.rst : integration notes of Hanley-ARS for the chip
.. ===========================================================================

=============================
Hanley-ARS Integration Notes
=============================

1. Design
=========

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. The chip places eight of them.
Each is the top level ``hanley_ars``, 932.364 x 204.66 um and routed on M1
to M7, which holds four copies of the partition ``ars_slice``,
230.04 x 115.02 um and routed on M1 to M6. The top is placed as one hard
block, and the slice is handed off with it because the top's netlist and
GDS refer to it.

What the ports do cycle by cycle is given in the Hanley-ARS Interface
Specification, and the floorplan and clocking in the Hanley-ARS Design
Plan. These notes give what the chip needs to place the block, clock it,
feed it and test it. Each figure names the run that made it (the run
table and records of ``runs/``). The design is not signed off. The views
are those of stepping A, built from the layouts that the flow gives at
the commit built, and a later layout can differ from the named runs by a
few picoseconds.

2. Views
========

2.1 Contents
------------

``make views`` builds the views of both levels, one folder a level, in
``build/views/ars_slice`` and ``build/views/hanley_ars``. The files of
each folder are given in the following table, where *level* is the
level's name.

==================================  ==========================================
File                                Contents
==================================  ==========================================
*level*\ ``.gds``                   layout of the routed level, the top's
                                    with the slice's in it
*level*\ ``.lef``                   abstract with pins, supply pins and
                                    obstructions
*level*\ ``_slow.lib``              timing model at SS (0.63 V, 100 C)
*level*\ ``_fast.lib``              timing model at FF
*level*\ ``_typical.lib``           timing model at TT
*level*\ ``.v``                     routed netlist
*level*\ ``.spef``                  parasitics of the final extraction
*level*\ ``.func.sdc``              constraints of the functional mode
*level*\ ``.shift.sdc``             constraints of the scan shift mode
``ars_slice_<corner>.insertion``    the slice's mean clock insertion at SS,
                                    FF and TT (section 3.3)
==================================  ==========================================

Each timing model is written from the routed database with its extracted
parasitics and propagated clocks, one corner to a session, since a session
with two corners gives the fast model the slow clock-to-output. Its
constraints are the functional ones without ``set_driving_cell``, which
would otherwise be counted into each input arc. The top's models read
the slice's models of the same corner. The models leave out exceptions
given with ``-to`` or ``-through``, which are the scan outputs' multicycle
paths and the exceptions between the two clocks, so they can read
tighter than the level's timing.

The kit has one set of extraction rules, with a single model, so the flow
writes one SPEF for each level and that SPEF serves every corner.

2.2 Conditions
--------------

The abstracts obstruct each routing layer that the level uses over its
whole outline, M1 to M6 for the slice and M1 to M7 for the top. The chip
can route over the block only on M8 and above.

The register files are the kit's ``fakeregfile_64x64`` and
``fakeregfile_128x64``, which have LEF and a typical timing model but no
layout. Their cells in both GDS files are empty, and the chip must supply
their layout, and a model for each corner, before tape-out (section 9).

The SDC files are the constraints that the sign-off reads. Each sources
``/opt/signoff/sdc.tcl`` of the sign-off installation for
``at_mean_arrival``, which places the port budgets at the mean clock
arrival of the level's registers. It does so only when the Tcl variable
``::clock_tree_built`` is 1 before the file is read, which also makes the
clocks propagated. Without it the budgets count from the clock edge at
the pin, as before the tree is built.

2.3 Stepping B
--------------

Stepping B's views are not built yet. They will come from the routed
databases of its metal-only change, in folders of their own, and
``make views`` will build them beside A's. Its abstracts keep A's pins and
outline, since no cell moves and no port changes (section 10).

3. Clocks
=========

3.1 Clocks and modes
--------------------

Both clocks enter the top on its west edge and each slice on its north
edge. They are given in the following table.

=============  ===========  ===========  ========================================
Clock          Mode func    Mode shift   Loads
=============  ===========  ===========  ========================================
``clk_core``   1.25 ns      10 ns        all logic but the ring side of the
                                         register nodes, and all 88 register
                                         files
``clk_ring``   10 ns        10 ns        the ring side of each register node
=============  ===========  ===========  ========================================

The clocks are asynchronous to each other. They meet only in the register
nodes, which cross through a four-phase handshake with two-flop
synchronizers, and in the reset synchronizers. The constraints take 38 ps
of setup and 10 ps of hold uncertainty on both, with 5% on-chip
variation, and twice that on the register files.

3.2 The top's insertion
-----------------------

The top builds one ``clk_core`` tree from its west pin to its own
registers and clock gates, the clock pins of its eight register files
and the clock pins of the four slices. Each clock gate is copied for every
64 neighbouring registers that it gates, so that the tree reaches each
copy low in its branch. Each slice's clock pin is then given a chain of
clock buffers until the slice's registers arrive with the top's at SS.

The arrivals of the present layout are given in the following table,
counted from the ``clk_core`` pin of the top. The flat figures are from
the project's flat timing check on the whole hierarchy, functional mode.

===========================================  ===================  =======
Figure                                       Value                Run
===========================================  ===================  =======
Tree latency at SS, at the tree step         272 to 650 ps        r75
Top's registers, mean, flat, SS              672.4 ps             r75
Top's registers, mean, flat, FF              450.8 ps             r75
Slices' registers, mean of each, flat, SS    666.3 to 679.1 ps    r75
Worst port register from the mean, flat, SS  +26.2 ps             r75
Worst port register from the mean, flat, FF  +31.1 ps             r75
Hold, flat, SS and FF                        +24.4 and -8.4 ps    r75
===========================================  ===================  =======

The chip's tree must take the top as a sink whose registers are clocked
672.4 ps after its pin at SS and 450.8 ps at FF. The port budgets of
section 5 count from that mean, not from the pin, so a chip register
that drives or samples a device or link port must be clocked at the
same mean to keep the budget. The sign-off's bound on port registers is
30 ps from the mean. The balance is made at SS, and at FF the slices'
registers arrive 23 to 39 ps before the top's (run r73), which puts the
worst port register 31.1 ps from the mean (r75). The flat hold misses at
FF are on device inputs into the ingress buffers, whose budget counts
from the mean of all registers in the flat session, about 21 ps earlier
than the mean of the top's registers that the sign-off uses (run r73). Both are open.
``clk_ring`` carries only the ring and its 4 ns budgets, and no insertion
figure of the top is kept for it.

3.3 The slice's insertion
-------------------------

Each slice builds its trees from its north pins. The ``clk_core`` tree
takes all registers and clock gates and the 40 clock pins of the 20
register files, which stand on the same tree as the registers around
them.

A timing model gives only the earliest and latest register of a clock,
and the top has to meet the mean. The flow therefore measures the mean on
the routed slice, with its extracted parasitics and its constraints, one
corner to a session, and writes it to ``ars_slice_<corner>.insertion``
beside the models. For each clock it takes the late and the early
arrival at the clock pin of each edge-triggered register, counted from
the clock port, and gives the mean of the late ones, their least,
greatest and number, and the mean of the early ones. The top's clock
tree reads the SS and FF files. A session with both corners loaded gives
a pin's late arrival at SS and its early arrival at FF, so each slice pin
gets clock buffers while they bring the worse of the two offsets from
the top's mean down, SS judged by late means and FF by early ones, until
both are within 10 ps or a buffer would make the worse one larger. The
means measured on the routed slices of runs r63 and r80 are given in the
following table (late means, and the early mean at FF for r80).

=============  ==========  ==========  ==========  ==========  ===========
Clock          Registers   SS          TT          FF          FF, early
=============  ==========  ==========  ==========  ==========  ===========
``clk_core``   15,366      317.9 ps    229.5 ps    179.6 ps    none
``clk_core``   15,883      324.5 ps    233.4 ps    181.5 ps    154.7 ps
``clk_ring``   67          69.3 ps     51.0 ps     40.6 ps     none
``clk_ring``   67          72.1 ps     52.9 ps     41.8 ps     36.1 ps
=============  ==========  ==========  ==========  ==========  ===========

The rows with 15,883 registers and the second ``clk_ring`` row are r80's;
r63's files gave no early mean.
On r83 the step left the slices 3.7 to 24.3 ps after the top's mean at SS
and 6.6 to 21.8 ps ahead of it at FF, by its own estimate with placement
parasitics.

At SS the slice's ``clk_core`` registers arrive 305 to 378 ps after its
pin (r63; 307 to 382 ps on r80), and these two ends are all that the timing model gives.

The tree builder alone had balanced the slice pins on about 413 ps of
the slice's insertion, more than its registers see on average, which put
the top's registers 72 to 93 ps after the slices' at SS (run r67). The
top's clock tree step depends on the SS and FF files, so a rebuilt slice
rebuilds the top from its clock tree on.

4. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are raw, active-low resets on the top's
west edge. Each is asserted asynchronously and released through a
two-flop synchronizer of its domain, one at the top and one in each
slice, all five fed from the top's pin. The other registers are reset
synchronously from their level's synchronizer, because no ASAP7 scan flop
has an asynchronous reset, so the clock must run while the reset is
asserted. The register files keep their contents.

The constraints bound the release from each reset pin to the
synchronizers to one core period (1.25 ns), with no hold check. A release
taken on different edges at different levels leaves them one cycle apart,
which the design tolerates (Hanley-ARS Design Plan, section 4.2).

The outcome at the ports is given in the Hanley-ARS Interface
Specification, section 7. While the core is in reset, and for the 128
cycles of the table sweep that follow, ``dev_in<i>_ready`` and
``dev_out<e>_valid`` are low, the transmit links send the restart code
and no receive credit is given. The first cycle with ``dev_in0_ready``
high is cycle *S*, from which the ports are open. While the ring is in
reset, ``ring_out_valid`` is low and ring input is lost, and the ring
logic leaves reset two ``clk_ring`` cycles after the release. A reset of
either domain alone leaves the other running.

5. Ports
========

5.1 Pin sides
-------------

The top's pins are placed on alternate tracks, on M5 along the north
and south edges and on M4 along the west and east edges. The sides are
given in the following table.

=====  ======  ==================================================================
Edge   Pins    Ports
=====  ======  ==================================================================
North  4,112   ``dev_in<i>_*`` bit-interleaved over the middle 200 um,
               ``dev_out<e>_*`` over the east half of slice *e*, but
               ``dev_out1`` just west of the ``dev_in`` group and ``dev_out3``
               just west of the east register files
South  4,288   ``lnk_tx_*`` and ``lnk_rx_*``, each straight under the slice pin
               that it serves, in link order from west to east
West   303     ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
               ``ring_in_*``, ``scan_en``, ``scan_mode``, ``scan_in``
East   297     ``ring_out_*``, ``scan_out``
=====  ======  ==================================================================

Link *n* belongs to slice *n / 8*. Within each slice the transmit links
stand under its west half and the receive links under its east half.
The west and east pins stand within the strip above the slices.

5.2 Budgets
-----------

The budgets are the specification's and stand in the constraints of each
mode. Each counts from the mean clock arrival of section 3.2, with a
minimum delay of 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs carry 10 fF, or 5 fF on link ports. The top's budgets are given
in the following table.

=============================================  =====  ===========  ===========
Ports                                          Mode   Input delay  Output delay
=============================================  =====  ===========  ===========
``dev_in<i>_*``, ``dev_out<e>_*``              func   680 ps       680 ps
``lnk_tx_*``, ``lnk_rx_*``                     func   450 ps       450 ps
``ring_in_*``, ``ring_out_*`` (``clk_ring``)   both   4.0 ns       4.0 ns
``scan_*``                                     func   4.0 ns       4.0 ns
every port but the clocks                      shift  4.0 ns       4.0 ns
=============================================  =====  ===========  ===========

In the functional mode the scan chain ports are given eight core cycles
(the 10 ns shift period) for setup, with hold at the launch edge, since
no register captures them while shift is off. The device ports leave
the top 0.489 ns from pin to register and 0.532 ns from clock to pin
(Hanley-ARS Design Plan, section 7.3). With the present layout the
sign-off's slack check passes over all paths of the top, ports included,
with setup +24.4 ps at SS and hold +9.7 ps at FF (run r75). The slice's
budgets towards the top are derived in the Hanley-ARS Design Plan,
section 7.2, and the slice met them with setup +37.3 ps and hold +6.8 ps
(run r64).

5.3 Register ring
-----------------

The ring runs from ``ring_in`` through the top's node and the four
slices' nodes to ``ring_out``, one byte per ``clk_ring`` cycle. A frame's
hop field has three bits and loses one at each node that it passes, so a
frame reaches at most the eighth node after its master. A ring through
two blocks therefore reaches the first block's five nodes and only the
top and slices 0 and 1 of the second. A chip that chains several blocks
needs a ring, or a master, for each block. The master must wait for each
frame to return before it sends the next (Hanley-ARS Interface
Specification, section 6.2).

6. Slice placement
==================

The top places its four slices in a row in link order, each in
orientation R0, with the slice's origin at 234.096 *s* um east and 2.16
um north of the top's origin for slice *s*. The rules of the placement
are given in the following table.

============================  ==============================================
Rule                          Value
============================  ==============================================
Orientation                   R0 only, so that link pins stay in link order
Pitch                         234.096 um, a whole number of M5 tracks, so
                              that the slice pins and the link pins under
                              them stand on the top's tracks
Channel between slices        4.056 um (at most 8 um), with no rows and no
                              cells
Link band                     eight rows under the slices, one buffer per
                              link port under the slice pin that it serves
Top's wiring over a slice     M7 only, vertical, mostly supply straps
Slice supply pins             M6 stripes, which the top's M7 straps land on
============================  ==============================================

The channel is set by the slice pitch and has stood at 4.056 um since
run r45. Over the slices the top has only M7, which is vertical, so every
horizontal wire of the top runs in the strip above the slices or in the
link band. A change of the slice's outline moves all of these
figures.

7. Supply
=========

7.1 Grid
--------

The slice's grid ends on M6, whose stripes are its supply pins. The top's
grid ends on M7, with 0.544 um straps 0.256 um apart, a VDD and VSS pair
every 1.6 um, over the whole top. The chip feeds the top through bumps on
those straps only.

7.2 Bumps
---------

The bump pattern is an assumption of the Hanley-ARS Design Plan, section
9.3, which the chip has to confirm. The bumps stand in columns 40 um
apart, with VDD and VSS alternating every 20 um along each column, so
that each net has a bump every 40 um in x and in y. The first VDD bump
stands 24 um east and 16 um north of the top's south-west corner. Each
bump lands on an 18 um pad whose vias reach all M7 straps of its net
under it, at 2.7 um intervals along each strap. The sign-off's feed points are
written from that pattern by ``scripts/bump_sources.py`` into
``signoff/hanley_ars.bumps.toml``, and the chip's own pattern can be
written by the same script with other arguments. Of the lattices
tried, this one gave the least drop at the slices on both nets (run
r45).

7.3 IR drop
-----------

The specification's static IR-drop limit of 3% per rail is shared out
between the levels, since their drops add. The shares and the results are
given in the following table, at the typical corner (0.7 V), with
1.2 mW for each 64x64 and 1.6 mW for each 128x64 register file.

==========  ===========  ===============  ===============  =======
Level       Share        VDD              VSS              Run
==========  ===========  ===============  ===============  =======
ars_slice   1% (7 mV)    0.47%            0.44%            r64
hanley_ars  2% (14 mV)   1.93%            1.82%            r67
==========  ===========  ===============  ===============  =======

The top's analysis draws each slice's current at a few points of its M6
pins, with the 133.65 mW that the slice's sign-off measured (run
r64). It feeds the grid at the M7 points of section 7.2, so no drop of
the bumps, the package or the chip's layers is counted in the top's
share. The drop of the present layout (run r75) has not been measured.

8. Test
=======

8.1 Modes
---------

The two modes are given in the following table. Only these two are
constrained and signed off, and a capture mode with ``scan_mode`` at 1 and
``scan_en`` at 0 is not timed.

=======  =========  ===========  ===================================================
Mode     scan_en    scan_mode    Behaviour
=======  =========  ===========  ===================================================
func     0          0            normal operation at 800 MHz
shift    1          1            chains shift at 100 MHz on both clocks, clock gates
                                 are open, and the raw reset pins drive the
                                 registers through the synchronizers' bypass
=======  =========  ===========  ===================================================

The tester must hold the reset pins steady during shift, since they
reach the registers directly in scan mode.

8.2 Chains
----------

The top has 288 chains. Chains 0 to 94 are the top's on ``clk_core``
and chain 95 the top's on ``clk_ring``. Chains 96 + 48 *s* to
143 + 48 *s* are those of slice *s*, whose last (143, 191, 239 and 287)
is the slice's ``clk_ring`` chain. No chain crosses a clock domain, so no
lockup latch is used. The chains hold 63 to 323 flops each against a
limit of 400, and all of them shift correctly in the project's scan
shift simulation on the routed netlists (runs r63 and r67).

The flops are ``SDFHx1_ASAP7_75t_R``, which has only an inverted output,
so a chain inverts at each flop. The two flops of each synchronizer stay
off the chains. The chains are stitched by location after
placement, and their order is that of the routed netlist, since the
views hold no separate chain description.

9. Register files
=================

The top holds eight ``fakeregfile_128x64`` and each slice sixteen
``fakeregfile_64x64`` and four ``fakeregfile_128x64``, 88 in all. Each
is one-read one-write, with a bit-masked write that lands at the end of
the cycle. The design relies on the conditions given in the following
table, which any register file put in their place must meet.

==========================================  ==========================================
Condition                                   Where the design relies on it
==========================================  ==========================================
Read data valid in the cycle after the      every read; the design takes the data in
read, and in that cycle only                that cycle and needs no hold after it, as
                                            ``make bench-regfile`` shows with the data
                                            changed at random on every other cycle
A read of a row in the cycle of its write   load-table lookup beside a report
returns the old entry                       (Hanley-ARS Interface Specification,
                                            section 10)
Contents kept through a reset, with no      the tables are swept after a core reset,
reset pin                                   and no buffer slot is read before it is
                                            written
Input setup and hold of 50 ps, read data    timing of the paths at the macros
218 ps after the clock (typical)            (Hanley-ARS Design Plan, section 7.1)
Power of 1.2 mW (64x64) and 1.6 mW          IR-drop analysis of both levels
(128x64)
Pins on one M4 edge, orientation R0 or MY   placement, and the M5 straps laid over
                                            the macros
==========================================  ==========================================

Their timing model is for the typical corner only. The constraints derate
the macros by 10% early and late, twice the cells' 5%, so every figure
near them is an estimate until a model of each corner replaces it. Their
clock pins (``rclk`` and ``wclk``) take a leaf buffer of their own on the
register tree, balanced with the registers around them.

10. Stepping B
==============

Stepping B ships beside A and has the same ports, pins, outline,
register addresses and timing budgets. Its two changes are made in metal
on spare cells placed in A, so no cell is added or moved and B's
front-end and cell layers XOR clean against A's. The top level is
unchanged. The behaviour of both changes is given in the Hanley-ARS
Interface Specification, section 11.

Change 1 serves downstream elements that report load 15 for a
destination they cannot reach. Each slice's link select skips every link
whose aged load reads 15, unless all eight do. ``cin_nolink`` and the
no-usable-link bits of both levels' ``STATUS`` still depend on
``LINK_ENABLE`` alone, and a slice whose enabled links all read 15 for a
destination reports a group load of 15 and can still be given a cell for
it.

Change 2 makes bit 2 of each slice's ``STATUS`` a sticky flag
(``HELD_LOST``), set when an expiry requests the flush of a reorder
context that still holds cells (the event that ``TIMEOUTS`` counts) and
cleared by writing 1. A flush in the cycle of a clearing write leaves it
set. The core reset clears it, and the ring reset alone does not. Its
flop is a spare flop beside the status register. Software that polls
``TIMEOUTS`` for the same event sees no difference.

No register tells the steppings apart, so the chip must know which it
holds from outside the block (Hanley-ARS Interface Specification, section
11.3).

10.1 XOR report
---------------

The XOR report compares B's GDS of one level with A's. It is made by
``make xor-slice-b`` and ``make xor-top-b`` and written to
``build/checks/eco/xor_<level>.txt``. B's top is A's routed top, whose
DEF the flow merges with B's slice GDS in place of A's
(``make gds-top-b``). The report passes only when every base layer and
every cell placement of B equals A's. Its parts are given in the
following table.

============  ================================================================
Part          Contents
============  ================================================================
Cells         the placements of A, counted in every cell of the hierarchy
              with vias left out, and each placement found in one file
              only: parent, master, lower-left corner (um), orientation
Layers        one row for each layer and purpose of either file: kind,
              polygons of the merged XOR, their area (um2), texts that
              differ
Summary       the routing and via layers that differ, with their counts,
              which give the extent of the change, and the base layers
              that differ
Verdict       ``PASS`` or one ``FAIL`` line for each fault
============  ================================================================

The routing layers are M1 to M9 and V1 to V9, with every purpose. Every
other layer is a base layer: well, fin, gate, gate cut, active, the
selects, LIG, LISD, V0, the Vt layers and the cell boundary. A placement
is the child cell's name, the lower-left corner of its placed box and its
orientation, so a cell that is moved, turned or swapped for another
master fails even where its shapes would cancel in the XOR. The XOR
itself is flat, in tiles of 20 um on two threads.

10.2 Spare-use report
---------------------

The spare-use report reads A's routed DEF of the slice and the DEF of
each change in the order the changes are made. It is made by
``make spare-use-b`` and written to ``build/checks/eco/spare_use.txt``.
A spare is free when no pin is on the nets of its outputs and every
signal input is on a net driven by a cell whose Liberty function is 0.
Clock pins are not counted, since the spare flops hang on the clock
tree. A spare is found in this way by its connections and not by its
name, as the change scripts find it. For each change the report gives
the following.

=================  ===========================================================
Entry              Contents
=================  ===========================================================
Spares used        free before the change and not after it: cell, master,
                   lower-left corner (um), orientation, and the function
                   of each output as its Liberty function over the nets of
                   its pins
Nets               the nets added, removed, connected to other pins, and
                   routed again, each routed net by name
=================  ===========================================================

The report ends with the spares that the last change leaves free within
25 um, in x plus y, of two groups of cells: the select loop
(``u_tx.u_select.s2_*`` and ``s3_*``), and the reorder timers and the
register block (``u_rx.u_reorder.g_context*timer*`` and ``u_regs.*``).
They are listed by cluster, with the distance to the nearest cell of the
group, and counted by master. The report fails on a DEF that it cannot
read in full, that is, one whose COMPONENTS, PINS, NETS or SPECIALNETS
hold another number of statements than they declare, which lacks
``END DESIGN``, or one of whose nets names a cell or pin that the DEF or
its LEF lacks.
