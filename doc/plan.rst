.. ===========================================================================
.. plan.rst : design plan, floorplan and clocking of Hanley-ARS
.. ===========================================================================

=======================
Hanley-ARS Design Plan
=======================

1. Design
=========

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element. A chip holds eight of them for its 256 fabric links.
The block is built in ASAP7 as two levels. The partition ``ars_slice`` is
hardened once and placed four times (``u_slice0`` to ``u_slice3``), and the
top level ``hanley_ars`` holds the logic that the slices share.

On transmit, a cell from one of the four ingress device ports is given a
slice by the top's group select, crosses the top's ingress crossbar, is
given one of the slice's eight links by its link select, and leaves on that
link as eight 64-bit beats. The group select ranks the slices by the group
load of the cell's destination and by how full their transmit buffers are.
The link select ranks the links by the load that downstream elements
reported for the destination, aged by the time since the report, plus the
depth of each link's queue.

On receive, each slice takes cells from its eight links into one buffer,
restores per-source order and sends the cells to the egress device port of
its own index. Load reports carried in received headers update the slice's
load table, and the slice sends the top a group load per destination.

Every slice moves one 512-bit cell per cycle in each direction, which is
409.6 Gb/s at 800 MHz, and each of its links carries one word per cycle.
What is seen at the ports and registers, with the cycle rules a testbench
needs, is given in the Hanley-ARS Interface Specification and is not
repeated here.

1.1 Targets
-----------

The targets of both levels are given in the following table. Every limit
in this plan is the specification's, and none is relaxed.

=============================  ==============================================
Target                         Value
=============================  ==============================================
Core clock                     800 MHz at SS (0.63 V, 100 C), hold also met
                               at FF
Ring clock                     100 MHz, asynchronous to the core clock
Clock uncertainty              setup 38 ps, hold 10 ps
Scan shift                     100 MHz, chains of at most 400 flops
Top port budgets               device ports 0.68 ns, link ports 0.45 ns,
                               ring 4.0 ns
Throughput                     one cell per cycle per slice in each direction
Latency                        first link word within 16 cycles of ingress,
                               without contention
Utilization                    56% per slice, spares included
Slice outline                  2:1, routed on M1 to M6
Top outline                    about 5:1, routed on M1 to M7
Channels between slices        8 um at most
Static IR drop                 3% per rail, 1% in the slice and 2% in the top
Macro power                    1.2 mW per 64x64 and 1.6 mW per 128x64 macro
Vt mix                         SLVT at most 35% of cells
Spare cells                    2% of each level's cell area at least, every
                               site within 25 um of a cluster
=============================  ==============================================

The RTL was first frozen at commit 23d9b5f, after the first layouts of
both levels. It was frozen again at commit b8082ab, after three changes to
the reorder engine. The first holds the early cells of a new sequence
that overtake its first cell (interface specification, section 9.4). The
second declares the current context index ahead of its first use, which
synthesis had taken for an undriven net of its own, so that no expiry
after the first reached contexts 2 to 31 in the netlist. The third counts
a context as holding only while it is valid, since its window has no
reset and an unwritten context could win the hold-cap flush with its
power-up bits, which gate simulation from random starts showed. The
freeze was lifted at commit 2e3da59 for the two-path reorder engine,
which keeps one cell per cycle while a third of the cells are held
(section 3.5). It was declared again at commit 3b175dc, whose receive
buffer takes the register files' read data only in the cycle after the
read, since no register file is known to hold it longer. The slice's
whole sign-off on that RTL (run r84) passed its bench, gate simulation
from random starts and the mutant check. It was lifted once more for
five mends of the receive side and the resets (the spare-slot hand-out,
the tie rule of the receive credits, the restart code before cycle *S*,
the link data in a core reset and the ring node's response) and
declared again at commit 0aeabf4, whose slice's whole sign-off (run r93)
passed the same checks. It was lifted for the ring node's write repeated
after a core reset and declared again at commit 16ec91b, whose slice's
whole sign-off (run r99) passed them too. Each level's
outline, which the flow uses from then on, is given in the following
table. The slice's is that of 56% utilization. The top's was first
932.31 x 186.57 um at 5:1, and its strip did not route there (run r33,
section 5.5), so the top is 4.56:1.

============  ======================  ==============
Level         Die (um)                Die area (um2)
============  ======================  ==============
ars_slice     230.04 x 115.02         26,459.2
hanley_ars    932.364 x 204.66        190,817.6
============  ======================  ==============

2. Units
========

2.1 Top level
-------------

The top's units are listed in the following table in the order a cell
meets them. Storage is counted in 512-bit cells.

======================  ==================================================  ============
Unit                    Function                                            Storage
======================  ==================================================  ============
Ingress (four)          two-entry skid buffer, so that ``dev_in<i>_ready``  5 cells each
                        is a register output, then stages G1, G2 and A
                        with one cell each
Group-load tables       one copy per ingress port in two 128x64 macros,     8 macros
                        every slice's report written into all four copies
Group select (four)     G1 reads the destination's row, G2 ages the four    none
                        loads, adds each slice's transmit occupancy and
                        ranks the slices
Slice allocator         each cycle, gives every ingress cell its            none
                        best-ranked slice that is free, has a credit and
                        has a usable link, with rotating port priority
Ingress crossbar        four 4:1 banks of 513 bits, each with its output    4 cells
                        register driving one slice
Egress (four)           output register and five entries, six credits to    6 cells each
                        the slice of the same index
Register node           first node of the ring, the top's configuration     none
                        and counters
Sweep and agers         initial sweep after a core reset, one ager per      none
                        group-load macro
======================  ==================================================  ============

2.2 Slice
---------

The slice's units are listed in the following table.

======================  ==================================================  ============
Unit                    Function                                            Storage
======================  ==================================================  ============
Cell input              eight-entry buffer behind ``cin``, which holds      8 cells
                        every cell from its arrival to its transmit
                        buffer write
Load table              four 128x64 macros (512 destinations by 8 links of  4 macros
                        load and age), report queue of eight, ager
Link select             S1 reads the table, S2 ages the loads and forms     none
                        the exclude mask, S3 chooses the link and updates
                        the depth counters in one cycle
Transmit buffer         64 slots in eight 64x64 macros, write rotator,      8 macros
                        per-link slot queues, free list, link schedule
Transmit crossbar       512-bit rotation by the cycle count in three        none
                        stages of 2:1 multiplexers, into the link
                        registers
Receive buffer          64 pooled slots in eight 64x64 macros, written      8 macros
                        through the same rotation, receive credits
Reorder                 header queue, N_CTX contexts, slot table with its   1 cell
                        held-cell compares, operation path R0 to R2,
                        release queue and release path X0 and X1, egress
                        queue, egress read and rotation into ``cout``
Group reports           S2's destination and the refresh destination,       none
                        one report in four cycles
Register node           link enable, epoch length, timeouts, counters and   none
                        status
======================  ==================================================  ============

N_CTX is the number of reorder contexts. It is the slice's size parameter
and does not change throughput. It was planned at 64, may lie between 32
and 96, and is 32, set from synthesis (section 5.4).

3. Pipeline and throughput
==========================

3.1 Transmit latency
--------------------

The transmit stages and their cycles are given in the Interface
Specification, section 8.1. Cycles 0 to 4 are in the top and cycles 5 to
11 in the slice. The first word leaves in cycle 12, so the latency target
leaves four cycles in hand. A register added at either level for layout
comes out of those four cycles, and the latency run measures the result.

3.2 Select loop
---------------

S3 cannot be pipelined, because the next cell's choice reads the depth
counters that this cell's choice updates. The loop holds the eight sums of
depth and aged load, the comparison of every pair of links, the one-hot
choice among the links not excluded and the counter update. The register
figures of section 7.1 leave 1.10 ns of logic per cycle
(1.25 - 0.068 - 0.043 - 0.038). The loop is estimated at about 0.5 ns at
SS, and SLVT cells may be used on it. S2 registers both the aged loads and
the exclude mask, so the loop starts from registers and stepping B's first
change lands ahead of it (section 12).

3.3 Transmit slots
------------------

By the rules of the Interface Specification, sections 8.4 and 8.7, a
credit leaves the top's count in the cycle after the grant (cycle 4) and
returns two cycles after the ``cin_credit`` pulse that follows the read of
word 7 (cycle 20). A credit is therefore away for 16 cycles, and at one
cell per cycle 16 of the 64 slots are in flight. The other 48 hold cells
that wait behind busy links.

3.4 Egress credit loop
----------------------

The egress buffer of the top has five entries behind its output register,
and the slice holds its six credits. The cycles of one credit's loop,
counted from a cell on ``cout``, are given in the following table.

=====  ==========================================================
Cycle  Event
=====  ==========================================================
c      the cell is on ``cout`` and uses one of the slice's credits
c+1    the cell is in an egress entry
c+2    the cell is in the output register and is transferred on
       ``dev_out<e>`` with ready high
c+3    ``cout_credit`` pulse
c+5    the credit is back in the slice's count
c+6    the next cell that uses this credit is on ``cout``
=====  ==========================================================

The loop is six cycles, so six credits keep one cell per cycle with none
to spare. Any register added in this loop would cut the egress rate to 6/7
of a cell per cycle. The workload run measures the rate with the device
always ready, and the backpressure run with random ready.

3.5 Receive throughput
----------------------

The links deliver at most one cell per cycle to a slice, and ``cout``
takes at most one. Between them the reorder engine has two paths
(Interface Specification, section 9.4). The operation path takes one
header per cycle whatever its outcome, so a hold costs it no more than a
release. The release path releases one held cell per cycle, and a run
releases a cell in every one of its cycles, since it is requested only
when its first cell is held and it looks one number ahead. Released cells
of both paths meet in the egress queue, which the egress read empties at
one cell per cycle.

When a share *h* of the cells is held, each cell that arrives costs the
operation path one cycle, the release path *h* cycles and the egress read
one cycle. The receive rate is therefore set by the busiest of the three,
which is one cell per cycle for any *h* up to 1 while fewer than 35 cells
are held at once. The earlier engine spent one cycle on every operation
and one on every release step, 1 + *h* cycles per cell. The rates that
follow from the two rule sets are given in the following table, in cells
per 1,000 cycles with the egress always ready. The cases of link 0 are
the worked case of the Interface Specification, section 9.4.6, with one
source over eight links. The figures are derived from the rules, those
near the cap by stepping the rules cycle by cycle over 6,000 cycles.

========================================================  ==========  ==========  ========
Case                                                      Operation   Release     Receive
                                                          path load   path load   rate
========================================================  ==========  ==========  ========
cells in order                                            1.0         0           1,000
a quarter held                                            1.0         0.25        1,000
half held                                                 1.0         0.5         1,000
link 0 late by 24 cycles (7/8 held)                       1.0         0.875       1,000
link 0 late by 39 cycles (34 held)                        1.0         0.875       1,000
link 0 late by 40 cycles (at the cap), cells on schedule  1.0         0.875       889
earlier engine, a quarter held                            1.25        none        800
========================================================  ==========  ==========  ========

The operation path waits only at a first flag whose context holds cells
or is releasing, and at the hold cap. Neither occurs while fewer than 35
cells are held and sequences run on, so both are left out of the steady
state.

The hold cap is the one physical limit on the rate. At one cell per cycle
a cell held for *w* cycles adds one to the held count in each of those
*w* cycles, so the count is the number of cells among the last *W*
received that are still held, where *W* is the longest wait. It stays
below 35, and the rate at one cell per cycle, while fewer than 35 of any
*W* consecutive cells are held. A held cell waits at most for the
difference between its link's delay and that of the earlier cell's link,
so with link delays that differ by up to 48 cycles the rate holds while
no more than 34 of any 48 consecutive cells are held, a held share of
about 70%. The
workload of the testbench holds about a third of its cells, with waits
that average well below 48 cycles, so its count averages far below the
cap. Run r69 reached 35 with the earlier engine, whose slower releases
kept gaps open longer, and the workload run on the new engine has to
show its peak. One source at the full rate over eight links, with link 0
late by *D* cycles, holds *D* - ⌈*D*/8⌉ cells, so *D* may be at most 39.
At 40 the cap is reached, headers wait at the cap while a run ends and
the next begins, and 889 cells are received per 1,000 cycles, in order
and without a flush. This rate assumes a partner whose cells arrive on
schedule whatever the credits. A partner that waits for the slice's
credits falls behind instead (by up to 28 cycles), and the slice then
receives one cell per cycle in order. Counting the cell that X1 releases
in the same cycle gains this case one cycle of skew (without it, 889 per
1,000 at 39 cycles and 800 at 40).

At the cap, the cost of a hold does not depend on N_CTX. The candidate
for a flush is kept by a comparison tree over the contexts' hold timers
in two register stages at every N_CTX, so a header that waits at the cap
with the release path idle requests the flush at once. It then waits for
X0, the flush's first cycle, a step over *e* and the release of the
flushed context's first cell, four cycles more than a hold below the cap
when that cell lies at offset 1. Where every holding context holds one
cell, each hold at the cap costs these four cycles at 32, 64 and 96
contexts alike. The sequential choice that the tree replaces took
N_CTX / 8 cycles more, 4 at 32 contexts and 12 at 96.

The length of a flush is bounded by its cells, not by their offsets. With
the block steps of the Interface Specification, section 9.4.2, a flush of
*k* cells takes at most 34 + 15\ *k* cycles. One cell at offset 2,000
takes 35 to 48 cycles, by the alignment of *e*, against 2,002 with single
steps, so an expiry or a first flag that flushes a far offset keeps the
release path for tens of cycles rather than thousands while every other
context's run waits.

The queues between the paths are sized as follows. Let *L* be the number
of cells in the egress queue and *H* the number held. Each header adds one
to *L + H*, whether its cell is released or held, and each egress read
takes one away. With headers arriving at one per cycle, *L + H* rises only
in a cycle in which the egress queue is empty, so *L* stays below the
largest *H* reached plus one. The egress queue holds one entry for every
slot, and it can never fill. In steady state it holds the cells that were
released in bursts while the held count fell from its peak, and the delay
that it adds is at most that peak in cycles. The release queue holds one
entry per context, since a context has at most one request. The header
queue keeps its depth of one entry for every slot and every context, with
one more for the expiry, rounded up to 16 (112 entries at 32 contexts).

None of these rates or depths depends on N_CTX. R1 matches a header with
every context in one cycle at 32, 64 and 96 contexts alike, and the hold
cap's comparison tree has two register stages at every N_CTX. In the
worked case of the Interface Specification, section 9.4.6, 21 or 22 cells
are held, and the cells in their beats, the header queue, both paths and
the egress queue take about 16 slots more at one cell per cycle. About 26
slots then remain for the links' credits, of which each link can use
four. At 39 cycles of skew, 34 cells are held and about 14 slots remain,
close to two for each link. A link's credit is used about four cycles
after its grant (Interface Specification, section 5.4), and a link needs
a new credit only once in its eight-cycle cell time, so the slots do not
limit the rate before the hold cap does.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are given in the following table. Both enter the top on its
west edge and each slice on its north edge.

=============  ===========  ============  ========================================
Clock          Mode func    Mode shift    Loads
=============  ===========  ============  ========================================
``clk_core``   1.25 ns      10 ns         all logic but the ring side of the
                                          register nodes, and all 88 SRAMs
``clk_ring``   10 ns        10 ns         the ring side of each register node
=============  ===========  ============  ========================================

The clocks are asynchronous. They meet only in the register nodes, which
cross in both directions through a four-phase handshake with two-flop
synchronizers, and in the reset synchronizers.

4.2 Reset synchronizers
-----------------------

Each level has one synchronizer for each of ``rst_core_n`` and
``rst_ring_n``, behind the project's wrapper. The raw reset clears the
synchronizer at once, and its release passes two flops of the domain's
clock. Every other register is reset synchronously from the synchronizer
output, because no ASAP7 scan flop has an asynchronous reset. Cell data
registers have no reset, since only their valid bits decide what happens.
In scan mode the wrapper passes the raw pin to the logic, so that test
patterns control the reset.

In simulation a raw release reaches all five synchronizers between the
same two edges, so every level leaves reset in the same cycle and cycle
*S* is common. In silicon an asynchronous release can be taken on
different edges at different levels, and the levels then leave reset one
cycle apart. The design works with that offset. Each level counts its
schedules from its own *S*, the top sends a slice cells only after the
slice's own ``cin_nolink`` falls, and no cell reaches ``cout`` until long
after the slice's receive credits start.

4.3 Core reset alone
--------------------

While ``rst_core_n`` is asserted, the following holds at the top and in
every slice:

- Every ``clk_core`` register with a reset takes its reset value. This
  clears all valid bits, queues, pointers, stage controls, credit and
  depth counters, contexts, timers, epoch counters, ager states, the core
  side of each register node, and the registers and counters of the
  Interface Specification, sections 6.3 and 6.4.
- Cells in flight are lost. SRAM contents are left as they are.
- The ports behave as given in the Interface Specification, section 7.1.
- The ring domain keeps running, and an access taken by a node waits for
  the core (Interface Specification, section 7.3).

After the release, each level's sweep writes the initial entry into every
row of the load-table and group-load macros, all macros in parallel, and
cycle *S* follows. The transmit and receive buffers are not swept, because
no slot is read before a cell is written into it.

4.4 Ring reset alone
--------------------

While ``rst_ring_n`` is asserted, every ``clk_ring`` register of every
node takes its reset value. This clears each node's frame bytes, hop and
command state and the request flop of its handshake. The ``clk_core``
domain is not disturbed. An access whose request had reached the core is
performed there, and the core side lowers its acknowledge when it sees the
request fall. After the release, each node waits for that acknowledge to
be low before it takes the next frame. The outcome at the ports is given
in the Interface Specification, section 7.2.

A reset of both domains together is the two cases above at once.

4.5 Modes
---------

In mode ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In mode
``shift`` both are held at 1 and both clocks run at 100 MHz. In shift the
clock gates are open through their scan enable, and the reset comes from
the raw pins.

5. Size
=======

Every count and area in this section is an estimate, to be replaced by the
first synthesis of each level and recorded with that run.

5.1 Registers
-------------

Flops set most of the area, because a scan flop takes three to four times
the area of a gate. The slice's flops are estimated in the following
table.

=======================================================  ==============
Unit                                                     Flops
=======================================================  ==============
Cell input buffer (8 x 512)                              4,100
Load-table control, S1 to S3, ager, report queue         500
Transmit slot lists, link schedule, transmit links       1,300
Receive links, header capture, receive credits, pool     1,300
Header queue, slot table, both reorder paths, ``cout``   1,800
Egress queue (64 x 6)                                    400
Register node and synchronizers                          400
Reorder context and its release queue entry              66 per context
Slice at 64 contexts                                     14,000
=======================================================  ==============

The top's flops are estimated in the following table. Its cell stages
follow from section 2.1, with 513 bits each.

=======================================================  ==============
Unit                                                     Flops
=======================================================  ==============
Ingress, five cells per port                             10,260
Crossbar bank output registers                           2,052
Egress, six cells per port                               12,312
Group select, allocator, agers, sweep, register node     700
Top                                                      25,300
=======================================================  ==============

Besides its flops, the top has about 15,400 multiplexer cells (the four
banks, the ingress stage inputs and the egress output selection) and about
3,000 other gates. Its count is therefore about 43,700 cells, far above the
specification's estimate of 16,000 for the top's own logic, because every
cell stage is 512 bits wide and is kept at each of four ports.

5.2 Cell and macro areas
------------------------

The areas below are taken from the kit's cell and macro LEF files.
ASAP7 rows are 0.27 um high on a 0.054 um site.

================================  ============  ==========================
Cell                              Area (um2)    Used for
================================  ============  ==========================
``SDFHx1_ASAP7_75t_R``            0.365         every flop (scan)
``AO22x1_ASAP7_75t_R``            0.131         a 2:1 multiplexer bit
``NAND2x1_ASAP7_75t_R``           0.087         a typical gate (0.10 taken)
``TAPCELL_ASAP7_75t_R``           0.029         well taps
``fakeregfile_64x64``             234.1         8.36 x 28.0 um
``fakeregfile_128x64``            280.9         8.36 x 33.6 um
================================  ============  ==========================

5.3 Slice outline
-----------------

The slice is sized for 27,000 cells, the count that N_CTX is set to reach.
With 13,200 flops and the 6,144 multiplexer cells of the four rotators (3
stages of 512 bits each), the other 7,656 are gates. The area at placement
is built up in the following table.

========================================  ==============
Item                                      Area (um2)
========================================  ==============
Flops (13,200 x 0.365)                    4,811
Rotator multiplexers (6,144 x 0.131)      806
Other gates (7,656 x 0.10)                766
Spare cells (section 11)                  157
Taps                                      100
Macros (16 x 234.1 + 4 x 280.9)           4,869
Total                                     11,509
========================================  ==============

The table above is the estimate made before synthesis. Synthesis at 32
contexts (run r10) gave 8,094 um2 of cells, and the outline was recomputed
from it with the scan flops, spares and taps at 56%: 230.04 x 115.02 um
(4,260 sites by 426 rows), with a 5.94 um band for the link registers along
the south edge. Run r11 placed the slice in it at 56.1%. Utilization is
counted as at sign-off (cells, spares, taps and macros over the core) on
the placed design before the clock tree.

5.4 Setting N_CTX
-----------------

N_CTX is set to the value from 32 to 96 whose slice count lies nearest
27,000 cells. The first synthesis, at 64 contexts, gave 60,847 cells with
17,761 registers (run r01). At 32 contexts the slice gave 49,308 cells with
15,210 registers (run r10), so every allowed value lies far above 27,000
and N_CTX is 32, the lowest. The slice is about 1.8 times the plan's size
because every cell path is 512 bits wide through several registered
stages (the cell input buffer of eight entries, the two crossbars and the
egress register), and because each ASAP7 flop has only an inverted output,
which costs an inverter per register bit. The outline of section 5.3 was
recomputed from run r10. The top's count is not adjusted and is reported
with the cause given in section 5.1.

5.5 Top outline
---------------

The top's width is fixed by the slices, 4 x 230.04 um plus three
channels of 4.056 um, which make the slice pitch of 234.096 um a whole
number of M5 tracks: 932.364 um. At 5:1 its height would be 186.57 um.
Of the height, the slice row takes 115.02 um and a band of eight rows
along the south edge holds the top's link port buffers; the strip along
the north edge holds the rest. With a strip of 69.4 um, global routing
overflowed by about 23,800 tracks at the cut between slice 1's cell input
pins and the ingress block (run r33). The strip is therefore 87.5 um (758
rows in all), and the top is 932.364 x 204.66 um, 4.56:1 (run r34 onwards). The figures of the following paragraphs and of
section 6 were first derived for a 203.04 um slice and scale with it.

The strip's height is set by its wiring (section 6.4), not by its cells.
The top's own cells, spares, taps and group-load macros take about
14,350 um2, 28% of the strip. Counted as at sign-off, with the slices as
macros, the top's utilization is about 71%.

5.6 Reorder engine
------------------

Held cells need no storage of their own. A held cell stays in its receive
slot, whose header register in the slot table already holds the whole
12-bit sequence number, and the slot table's owner field (CONTEXT_W bits
per slot) names its context. The engine finds a held cell by comparing
every slot's hold mark, owner and sequence with a context and a number.
It has two such compare ports over the 64 slots, one for R2 (the header's
number, or the next number at *o* = 0) and one for X1 (the number after
the cell that it releases), each of CONTEXT_W + 12 bits. The engine that
this one replaces compared the owner and four sequence bits at one port.
The X1 port's equality terms are grouped so that the owner with sequence
bits 11:6, and the owner with bits 11:3, are also matched on their own.
Two OR trees over the 64 slots then give a flush's block tests, so the
tests add no comparator.

The hold cap's candidate comes from a comparison tree over the contexts'
12-bit hold timers. Its first register stage keeps the winner of each
group of eight contexts, and its second the winner of the groups, so it
has N_CTX - 1 compare nodes in two stages at 32, 64 and 96 contexts. It
replaces the earlier engine's choice, which compared eight contexts per
cycle against a running best.

Each context loses its 16-bit window and gains a 6-bit held count and two
flags, 54 flops in all. The release queue holds a context number and the
slot of its first held cell per entry, and the egress queue a slot per
entry. The change against the earlier engine is estimated in the
following table. Flops are counted with the inverter that each needs
(0.409 um2), compare bits as ``XNOR2x1_ASAP7_75t_R`` (0.175 um2), and the
other gates, mostly the queues' multiplexers, at 0.12 um2.

===========================================  ==========  ==========  ==========
Item                                         32          64          96
                                             contexts    contexts    contexts
===========================================  ==========  ==========  ==========
Context flops (window out, count in)         -256        -512        -768
Release queue flops                          +394        +844        +1,358
Egress queue flops                           +403        +403        +403
Release path registers, less window steps    -12         -12         -12
Choice tree registers, less running best     +54         +135        +224
Flops in all                                 +583        +858        +1,205
Compare bits (two ports against one)         +1,600      +1,664      +1,728
Compare bits (choice tree, less eight)       +276        +660        +1,044
Compare bits (block tests of R2's hold)      +18         +18         +18
Other gates (queues, paths)                  +2,035      +2,578      +3,185
Other gates (choice tree, less eight)        +736        +1,760      +2,784
Other gates (block tests, cap count)         +210        +210        +210
Cell area (um2)                              +928        +1,307      +1,723
===========================================  ==========  ==========  ==========

A compare node of the tree is counted as 12 compare bits and 32 other
gates (its carry chain and the timer and index multiplexers), and a
group winner as 12 timer bits, the index and a valid bit.

At 32 contexts the slice gains about 6,000 cells and 930 um2, 11% of the
8,094 um2 that synthesis gave (run r10). The outline of section 5.3
stays at 230.04 x 115.02 um (26,459 um2 of core). In it, utilization at
placement rises from 56.1% (run r11, 14,844 um2) to an estimated 59.6%
(15,772 um2), about 3.6 points above the 56% of the targets. The excess
is reported with this cause, as the cell count is in section 5.4. The
routed figure, 58.8% with the earlier engine (run r64), will come from
the first layout of the new engine. The egress queue could be cut to 40
entries, with both paths waiting while it is full, which would save
about 100 um2.

6. Floorplan
============

6.1 Slice
---------

The slice's outline is 230.04 x 115.02 um (section 5.3). With the
two-path reorder engine its utilization at placement is estimated at
59.6% (section 5.6), and the routed figure will come from the first
layout of that engine. The slice's regions are given in the following
table. Transmit is on the west half and receive on the east half. Macros
are placed in R0 or MY only, so their pins (all on one M4 edge) stay on
a vertical side.

=====================  ========================================  ==========================================
Region                 Place                                     Contents
=====================  ========================================  ==========================================
Transmit links         south edge, west half                     transmit link registers and credit counters
Transmit buffer        west half, above its link band            eight macros as two rows of two facing
                                                                 pairs (about 52 x 60 um with halos), pins
                                                                 inward, write rotator and read crossbar in
                                                                 the two 8 um channels between facing
                                                                 macros
Load table             north edge, west half, beside ``cin``     four macros as two facing pairs
Cell input and select  between the load table and the            cell input buffer, S1 to S3, depth
                       transmit buffer                           counters, ager, report queue
Receive links          south edge, east half                     receive link registers, header capture,
                                                                 receive credits
Receive buffer         east half, above its link band            eight macros as on the west half, receive
                                                                 write crossbar and egress rotation in the
                                                                 channels
Reorder                north-east, beside ``cout`` and           header queue, contexts, timers and their
                       ``gload``                                 comparison tree, slot table and its
                                                                 compares, both reorder paths, release
                                                                 and egress queues, ``cout`` register
Register node          north edge, middle                        ring node, status and the other registers,
                                                                 beside the reorder timers
=====================  ========================================  ==========================================

The reorder region is placed from the slot table outwards, because both
of its compare ports read every slot's owner and sequence (about 1,200
wires each). The slot table and its compares stand at the region's
south edge, next to the receive buffer's channels, with the egress queue
between them and the receive buffer's read port. The operation path and
the release path stand north of the slot table, with the release queue
between them, and the contexts and their timers north of those, beside
the register node. The timers' comparison tree stands among the timers,
with its group registers next to their groups of eight contexts. The
spare clusters of section 11 stay between the timers and ``STATUS``,
where stepping B's second change lands.

Macros keep a 1 um halo. In each buffer the even macros (0, 2, 4 and 6)
face each other across one channel and the odd macros across the other
(section 6.5). The load-table macros stay clear of the middle of the
transmit buffer. The rows in the channels are too short for the standard
tap insertion, so the floorplan script places a tap at each end of them.

6.2 Top
-------

The top's regions are given in the following table. Slice *s* stands on
the link band at an x offset of 234.09 *s* um, in orientation R0.

=====================  ========================================  ==========================================
Region                 Place                                     Contents
=====================  ========================================  ==========================================
Link band              south edge, eight rows                    one buffer per link port, under the slice
                                                                 pin it serves
Slices                 above the link band, 4.05 um apart        ``u_slice0`` to ``u_slice3``
Channels               between slices                            no rows and no cells
Ingress block          upper strip, centred on the channel       ``dev_in`` pins above, skid buffers, G1,
                       between slices 1 and 2, about 200 um      G2 and A cell registers, the four banks
                       wide                                      and their output registers, bit
                                                                 interleaved, allocator and credit counters
Group-load copies      strip over the west half of slice 0       four macros at each end as two facing
                       (ports 0 and 1) and the east half of      pairs, with the G1 read, G2 ranking, agers
                       slice 3 (ports 2 and 3)                   and report writes of those ports
Egress buffers         lower strip over the east half of each    one buffer per slice, its ``dev_out`` pins
                       slice, beside its ``cout`` pins           above it
Report registers       middle of the strip                       the four slices' reports, sent to both
                                                                 ends
Register node          west end of the strip                     ring node, reset synchronizers, clock entry
=====================  ========================================  ==========================================

The ``dev_out1`` pins stand just west of the ``dev_in`` group, because the
ingress block covers the edge above slice 1's east half. Each end writes
its macros from the report itself (destination, slice and load), so about
16 wires per report run along the strip rather than a 64-bit row. G1
sends the destination to its copy, and G2 returns the ranking, so the
64-bit rows stay at the ends. Over the slices the top has only M7, which
is vertical, so every horizontal top wire runs in the strip or the link
band.

6.3 Pins
--------

Pins are placed on every second track, 0.096 um apart on M5 on the north
and south edges and on M4 on the west and east edges. The pin counts
against the edge lengths are given in the following table.

=============  ======  ================================  ===========  ===========
Edge           Pins    Groups                            Length (um)  Edge (um)
=============  ======  ================================  ===========  ===========
Slice north    1,163   ``cin`` 515 over the west half,   111.6        203.04
                       ``cout`` and ``gload`` 528 over
                       the east half, ring, scan,
                       clocks and resets 120
Slice south    1,072   transmit 536 under the west       102.9        203.04
                       half, receive 536 under the
                       east half
Top north      4,112   ``dev_in`` 2,056 in the middle,   394.8        824.16
                       ``dev_out<e>`` 514 above each
                       egress buffer
Top south      4,288   under each slice's own pins       411.6        824.16
Top west       303     clocks, resets, ring in, scan in  29.1         61.29
Top east       297     ring out, scan out                28.5         61.29
=============  ======  ================================  ===========  ===========

Within a slice the transmit pins of links 0 to 7 are in link order, and so
are the receive pins, so every link bus is in link order along the top's
south edge. The top's west and east pins stand within the strip.

6.4 Ingress crossbar wiring
---------------------------

Each bank's registered output (513 wires) runs alone from the ingress
block to its slice's ``cin`` pins. West of the block the strip carries the
banks of slices 0 and 1, and east of it only the bank of slice 3, since
slice 2's pins lie under the block. The most crowded vertical cut of the
strip therefore lies between slice 1's ``cin`` pins and the block, and its
wires are counted in the following table.

==========================================================  =======
Wires at the cut between slice 1's ``cin`` pins and block   Count
==========================================================  =======
Banks of slices 0 and 1                                     1,026
Scan inputs of slices 1 to 3 and outputs of slice 0         192
G1 and G2 wires of ports 0 and 1                            100
Reports, credits and no-link flags of slices 0 and 1        32
Ring, scan enable, scan mode and resets                     16
Total                                                       1,366
==========================================================  =======

The strip offers 1,277 M4 tracks and 855 M6 tracks (after the M6 supply
stripes) across its 61.29 um, which is 2,132 tracks. The cut uses 64% of
them, inside the 70% that global routing takes as routable. At the
group-load macros M4 is blocked over the macro height and its halos,
leaving about 1,390 tracks for at most 700 wires. The top's global-route
run checks the strip.

6.5 Rotator wiring in the slice
-------------------------------

A rotation by *r* words is made of stages that rotate by 4, 2 and 1
words. With the even macros around one channel and the odd macros around
the other, the stages by 4 and 2 stay within a channel's four words, and
only the stage by 1 crosses between the channels, with 8 wires per bit
position (512 per rotator). A row of eight macros in word order would
carry 14 per bit position across its middle. Each half has two rotators,
and the transmit half also spreads the read crossbar's outputs to the link
registers in link order, so the cut between its channels carries about
1,400 wires (estimate). The half's 101.52 um offer about 1,420 M6 tracks and, away
from the 60 um of the macro block, about 870 M4 tracks, 2,280 in all, so
the cut uses about 61%. This is the slice's most crowded region, and the
slice's global-route run measures it.

7. Timing budgets
=================

7.1 Register figures
--------------------

The budgets use the figures of the following table. The flop figures come
from the kit's SS Liberty for ``SDFHx1_ASAP7_75t_R`` with a 40 ps clock
slew, a 30 ps data slew and a ``BUFx4`` input as load. The macros have a
typical-only model, so their figures are estimates and the constraints
derate them by 10%.

==================================================  ==========
Figure                                              Value
==================================================  ==========
Flop clock to output (QN), SS                       68 ps
Flop setup, SS, worse of rise and fall              43 ps
Macro read data after clock, typical                218 ps
Macro input setup and hold, typical                 50 ps
Repeated wire on M4 and M6, SS                      0.45 to 0.55 ps/um
==================================================  ==========

The wire figure is an estimate from the kit's layer resistance and
capacitance with a ``BUFx12f`` every 150 um.

7.2 Slice port budgets
----------------------

The slice's budgets are derived from the top's, and both levels count them
from the mean clock arrival. An input budget *B* leaves the slice
1.25 - *B* - 0.038 - 0.043 ns from its pin to its register. An output
budget *B* leaves it 1.25 - *B* - 0.038 ns from clock to pin, of which its
register takes 0.068 ns. The budgets and the time they leave are given in
the following table.

========================================  =====  ==========  ==============  ================
Slice ports                               Dir    Budget      Slice's part    Top's part
========================================  =====  ==========  ==============  ================
``cin_valid``, ``cin_data``,              in     0.55 ns     0.619 ns        0.55 ns from
``cout_credit``                                                              clock to pin
``cin_credit``, ``cin_nolink``,           out    0.55 ns     0.662 ns        0.507 ns from
``cout_*``, ``gload_*``                                                      pin to register
``lnk_rx_*``, ``lnk_tx_credit``           in     0.50 ns     0.669 ns        0.05 ns
``lnk_tx_*``, ``lnk_rx_credit``           out    0.50 ns     0.712 ns        0.05 ns
``ring_in_*``                             in     4.0 ns      5.919 ns        none
``ring_out_*``                            out    4.0 ns      5.962 ns        none
========================================  =====  ==========  ==============  ================

On a path from a top register to a slice register, the parts of 0.068,
0.482, 0.619, 0.043 and 0.038 ns add up to the 1.250 ns period. The link
budget is the top's 0.45 ns plus 0.05 ns for the top's port buffer and the
wire to the slice pin just above it. The ring keeps the top's 4.0 ns,
because a registered hop between neighbouring slices takes well under 1 ns
of the 10 ns period. In mode ``shift`` every port of both levels has 4.0
ns in and out.

7.3 Top paths
-------------

The top's own device ports leave 0.489 ns from pin to register and
0.532 ns from clock to pin. The top's longest paths are estimated in the
following table, each against the time allowed for the same stretch.

===============================================  ==========  ==========
Path                                             Estimate    Allowed
===============================================  ==========  ==========
Bank 0 register to slice 0 ``cin`` (460 um)      0.32 ns     0.55 ns
Slice 3 ``gload`` pin to report register         0.20 ns     0.507 ns
(400 um)
G1 register to the far group-load copy           0.27 ns     1.16 ns
(400 um)
Group-load read (with derate), aging and         0.66 ns     1.17 ns
ranking in G2
``dev_out<e>_ready`` to 513 output register      0.25 ns     0.489 ns
bits
===============================================  ==========  ==========

8. Clock trees
==============

Each slice builds its own ``clk_core`` tree from its north-edge pin. Its
sinks are every ``clk_core`` flop and clock gate and the 40 clock pins of
its 20 SRAMs (``rclk`` and ``wclk``). The SRAM pins are balanced with the
flops around them on the same tree, because an early SRAM clock shifts
time into hold and a late one into the read path. They join the tree once
it stands, each SRAM through a leaf buffer of its own on the net that
feeds the nearest leaf of flops, and that net's driver is then sized so
that the flops' leaves on it keep the arrival that the tree gave them.
The macros' 50 ps input hold is then met by hold repair, at about two
buffers per active input at FF (estimate). Port registers are kept near the mean arrival, inside the
sign-off bound on port skew. The slice builds its ``clk_ring`` tree the
same way.

The top builds one tree from its west clock pin to its own flops, its
clock gates, the group-load SRAM pins and the four slices' clock pins.
Clock gates are ``ICGx1_ASAP7_75t_R`` behind the project's wrapper and
gate the cell registers of the cell input buffer, the ingress stages and
the egress entries. Before the tree is built, each gate is copied once for
every 64 neighbouring registers that it gates, with the same clock, enable
and test enable, so that the tree reaches each copy low in its branch. A
single gate of 512 registers stood 343 ps ahead of them at SS, and the
enable from a device port lost that much of its budget, which counts from
the registers' mean arrival (run r67).

The top's own flops set the mean arrival. Once the tree stands, each
slice's clock pin is given a short chain of clock buffers until the
slice's flops, at the pin's arrival plus the slice's mean insertion delay,
arrive within 10 ps of that mean at SS. The mean insertion delay is
measured on the routed slice at each corner and handed off beside its
timing views, since the views give only the earliest and latest flop. The
tree builder had balanced the pins on more of the slice's insertion than
its flops see on average, and left them 72 to 93 ps early (run r67).
``clk_ring`` follows the same rule. Insertion delays and skews are
measured with the clock tree run of each level.

9. Power grid and IR drop
=========================

9.1 Grid
--------

The grid of each level is given in the following table, as the flow
builds it (runs r61 and r46). The slice's M6 stripes are its supply pins,
and the top's M7 stripes land on them.

========  ==========================================  =================================
Layer     Slice                                       Top
========  ==========================================  =================================
M1, M2    rails on every row boundary                 as the slice, in the strip and
                                                      the link band
M4        the register files' own straps              as the slice
M5        0.12 um stripes, a VDD and VSS pair every   a pair every 5.4 um in the
          2.7 um, and every 2.16 um over the          strip, and every 1.08 um over
          register files                              the register files
M6        0.288 um stripes, a pair every 5.4 um       as the slice, in the strip
M7        none                                        0.544 um stripes, 0.256 um
                                                      apart, a pair every 1.6 um
                                                      over the whole top (two thirds
                                                      of the layer)
========  ==========================================  =================================

The slice's M5 pairs stand every 2.7 um, since at 5.4 um the cells' rails
between two stripes dropped 7.25 mV, over the slice's share of 7 mV (run
r29). The top's register files draw about 6 mW each, and the drop in
their rails set the top's worst figure (run r42), so their M5 straps
stand twice as dense as in the slice. At an M7 pitch of 2.688 um the top's drop reached 2.74% on VDD
and 3.25% on VSS, and at 1.344 um no M7 track was left for the link
band's spare-flop clock over the slices (runs r42 to r44).

9.2 Power and current
---------------------

The power of each level is estimated in the following table, at the
typical corner where sign-off measures the drop (0.7 V). The workload run
will give the measured figures.

==============  ==========  ============  ============
Level           Macros      Cells         Total
==============  ==========  ============  ============
Slice           25.6 mW     about 25 mW   about 51 mW
Top's own       12.8 mW     about 40 mW   about 53 mW
Block           115.2 mW    about 140 mW  about 257 mW
==============  ==========  ============  ============

The block draws about 0.37 A, or 2.7 uA per um2 of its outline.

9.3 IR-drop split
-----------------

The 3% limit is split into 1% for the slice (7 mV) and 2% for the top
(14 mV), because their drops add. The slice is fed over its M6 pins. Its
largest drop is at the register files, which draw their power through
their M4 straps and the M5 stripes that cross them. The slice's sign-off
read 0.47% on VDD and 0.44% on VSS (run r61).

The top is fed at bumps, whose pitch and placement are an assumption of
this plan that chip integration has to confirm. The bumps stand in
columns 40 um apart, with VDD and VSS alternating every 20 um along each
column, so that each net has a bump every 40 um in x and in y. The first
VDD bump is 24 um east and 16 um north of the south-west corner. Each
bump lands on an 18 um pad whose vias reach every M7 strap of its net
under it, every 2.7 um along the strap. The sign-off draws each slice's
current at a few points of its M6 pins, so the drop at a slice depends on
how far the nearest bump columns stand from those points; of the lattices
tried, this one gave the least drop at the slices for both nets (run
r45). With each slice at the power its own sign-off measured, the top's
sign-off read 1.92% on VDD and 1.84% on VSS against its 2% (run r46).

10. Test
========

Scan chains hold at most 400 flops, each within one clock domain, and are
stitched by location after the first global placement. The chain split of
each level is given in the following table. The top's 288 scan pins carry
96 chains of its own and 48 for each slice.

=======  ================  ===============  =====================  ===============
Level    ``clk_core``      ``clk_ring``     Core flops (estimate)  Per chain
=======  ================  ===============  =====================  ===============
Slice    chains 0 to 46    chain 47         14,000 at 64           298 at 64,
                                            contexts, 16,100 at    343 at 96
                                            96
Top      chains 0 to 94    chain 95         25,300                 267
=======  ================  ===============  =====================  ===============

At the top, chains 0 to 95 are the top's own, and chains 96 + 48\ *s* to
143 + 48\ *s* are those of slice *s*. The ring chains hold about 100 flops
each. Flops are ``SDFHx1_ASAP7_75t_R``, which has only an inverted
output, so a chain inverts at every flop. The two flops of every
synchronizer stay off the chains, so that no chain runs into a
synchronizer's first stage. No lockup latch is needed, because no chain
crosses a clock domain. The scan ports are declared in the RTL with the
outputs tied low and are listed as inserted. ``scan_en`` gets a buffer
tree, and shift paths are hold-repaired like functional ones.

11. Spare cells
===============

Spares are placed in clusters of one fixed mix, given in the following
table.

=========================  =====  ============
Cell                       Count  Area (um2)
=========================  =====  ============
``SDFHx1_ASAP7_75t_R``     2      0.729
``NAND2x1_ASAP7_75t_R``    4      0.350
``NOR2x1_ASAP7_75t_R``     4      0.350
``AOI22x1_ASAP7_75t_R``    2      0.292
``OAI22x1_ASAP7_75t_R``    2      0.292
``AO22x1_ASAP7_75t_R``     2      0.262
``XNOR2x1_ASAP7_75t_R``    2      0.350
``AND3x1_ASAP7_75t_R``     2      0.175
``INVx2_ASAP7_75t_R``      4      0.233
``BUFx4_ASAP7_75t_R``      2      0.204
``TIELOx1_ASAP7_75t_R``    1      0.044
Cluster                    27     3.28
=========================  =====  ============

Spare inputs are tied low through the cluster's tie cell. Clusters stand on
a rectangular lattice whose pitches add up to 50 um or less, so that every
placement site lies within 25 um of a cluster centre in x plus y. A
cluster whose lattice point falls on a macro moves to the nearest free
site, and the placement script then checks the distance from every site.
The cluster counts of each level are given in the following table.

======================================  =========  ===========
Place                                   Slice      Top
======================================  =========  ===========
Lattice over the core                   72 (12x6)  126 (42x3)
Link band                               none       24
Next to S2                              6          none
Next to the reorder timers and status   6          none
Total clusters                          84         150
Share of cell area (runs r11, r13)      2.8%       3.2%
======================================  =========  ===========

A first lattice of 9 x 4 left sites 26 um from a cluster once lattice
points had moved off the macros, so the lattice was made finer. The
two-path reorder engine adds about 930 um2 of cells to the slice
(section 5.6), which lowers its spare share to about 2.6% at placement
and about 2.1% after a fifth more from the clock tree and repair
(estimates), still above 2%.

The spares are sized above 2% because the clock tree and repair add up to
a fifth to the cell area after placement (estimate), and the share must
stay at 2% or more.

12. Stepping B
==============

Stepping B ships beside A. Its two changes use only spares placed in A,
and no cell is added or moved, so B's front-end and cell layers XOR clean
against A's. Each change is a script on A's routed database that
reconnects spares and reroutes the nets it touches. The matching RTL
change is a patch in ``eco/`` that the build applies to a copy, B's
netlist is proved equivalent to that RTL, and B is signed off to the same
targets as A. The behaviour of both changes is given in the Interface
Specification, section 11.

Change 1 widens the exclude mask that S2 registers for S3. A link is
excluded when its aged load reads 15, unless all eight read 15, and a
disabled link reads 15. The added logic detects 15 on each of the eight
aged loads at the input of their register at the end of S2, ANDs the eight
results, and combines each link's result with its enable at the input of
the exclude-mask register. A held cell passes through the same registers
in every cycle, so it follows the rule too. The change takes about 40
spare gates next to S2 and does not touch the S3 loop. A's RTL keeps the
exclude mask as a register of its own for this.

Change 2 adds a sticky flag in bit 2 of each slice's ``STATUS``. A spare
flop holds it. It is set by an expiry operation on a context that still
holds cells, cleared by a ``STATUS`` write with bit 2 set, and read
through bit 2 of the read data. The set term is one net that A's
reorder engine has (the pulse that counts ``TIMEOUTS``), and the clear
term reuses A's write strobe. No net of A decodes the address of
``STATUS`` alone, so that decode is built from the eight address bits,
and the change takes one spare flop and 15 spare gates next to the
status register (run r82).
