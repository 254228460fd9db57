.. ===========================================================================
.. interface.rst : ports, protocols and registers of Hanley-ARS
.. ===========================================================================

==========================================
Hanley-ARS Interface Specification
==========================================

1. Design
=========

Hanley-ARS takes cells from four access devices, spreads them over four
slices and 32 fabric links, and returns cells received on those links to
the devices in per-source order. Every port of both levels is synchronous
to ``clk_core`` except the register ring, which runs on ``clk_ring``.

This document gives what is seen at the ports and registers of the top
level ``hanley_ars`` and of the partition ``ars_slice``, with every rule a
testbench needs to predict the design cycle by cycle. The internal
pipeline is given only where it decides an observable outcome.

1.1 Conventions
---------------

Cycle *n* is the ``clk_core`` period that starts at rising edge *n*. A
signal "in cycle *n*" is its value during that period, which a receiver
samples at edge *n + 1*. A register "written in cycle *n*" shows its new
value from cycle *n + 1*. A transfer on a valid/ready port happens in a
cycle in which both are high.

Cycle *S* is the first cycle after the initial table sweep (section 8.2).
Every periodic schedule below counts from *S*, and the age of a cycle is
written *k = n - S*. Because the top and the four slices leave reset in the
same cycle, *S* is common to all of them. It is seen at the ports as the
first cycle in which ``dev_in0_ready`` is high.

The cell is 512 bits. Word *k* of a cell is bits ``64k+63 : 64k``, and
word 0 is the header (section 3).

2. Ports
========

2.1 Top level
-------------

The top-level ports are listed in the following table. Bus widths are per
port, and ``<i>`` and ``<e>`` run from 0 to 3.

=====================  =====  ======  =====  ========================================
Port                   Dir    Bits    Edge   Function
=====================  =====  ======  =====  ========================================
``clk_core``           in     1       west   core clock, 800 MHz
``clk_ring``           in     1       west   register ring clock, 100 MHz
``rst_core_n``         in     1       west   core reset, active low
``rst_ring_n``         in     1       west   ring reset, active low
``dev_in<i>_valid``    in     1       north  ingress cell valid
``dev_in<i>_data``     in     512     north  ingress cell
``dev_in<i>_ready``    out    1       north  ingress ready, a register output
``dev_out<e>_valid``   out    1       north  egress cell valid
``dev_out<e>_data``    out    512     north  egress cell
``dev_out<e>_ready``   in     1       north  egress ready
``lnk_tx_data``        out    2048    south  64 bits per link, link *n* at ``64n+63 : 64n``
``lnk_tx_valid``       out    32      south  beat valid, bit *n* for link *n*
``lnk_tx_first``       out    32      south  first beat of a cell, or restart code
``lnk_tx_credit``      in     32      south  credit pulse from the link partner
``lnk_rx_data``        in     2048    south  64 bits per link
``lnk_rx_valid``       in     32      south  beat valid
``lnk_rx_first``       in     32      south  first beat of a cell, or restart code
``lnk_rx_credit``      out    32      south  credit pulse to the link partner
``ring_in_data``       in     8       west   ring byte in
``ring_in_valid``      in     1       west   ring byte valid
``ring_out_data``      out    8       east   ring byte out
``ring_out_valid``     out    1       east   ring byte valid
``scan_en``            in     1       west   scan shift enable
``scan_mode``          in     1       west   scan mode
``scan_in``            in     288     west   scan chain inputs
``scan_out``           out    288     east   scan chain outputs
=====================  =====  ======  =====  ========================================

Link *n* belongs to slice *n / 8* as its local link *n mod 8*. Scan chains
0 to 95 are the top's own (95 is its ring-clock chain), and chains
``96 + 48s`` to ``143 + 48s`` are those of slice *s*. In the RTL the scan
outputs are tied low, and the chains are stitched by the flow.

2.2 Partition
-------------

The partition ``ars_slice`` has the ports below. Its link, ring, scan,
clock and reset ports behave as the top's of the same name, for its eight
links.

=====================  =====  ======  =====  ========================================
Port                   Dir    Bits    Edge   Function
=====================  =====  ======  =====  ========================================
``clk_core``           in     1       north  core clock
``clk_ring``           in     1       north  ring clock
``rst_core_n``         in     1       north  core reset, raw
``rst_ring_n``         in     1       north  ring reset, raw
``cin_valid``          in     1       north  transmit cell from the top crossbar
``cin_data``           in     512     north  transmit cell
``cin_credit``         out    1       north  pulse: one transmit slot freed
``cin_nolink``         out    1       north  no usable link, or not ready
``cout_valid``         out    1       north  received cell to the egress buffer
``cout_data``          out    512     north  received cell
``cout_credit``        in     1       north  pulse: one egress buffer entry freed
``gload_valid``        out    1       north  group-load report valid
``gload_dest``         out    9       north  destination of the report
``gload_load``         out    4       north  group load of the destination
``lnk_tx_data``        out    512     south  link transmit data
``lnk_tx_valid``       out    8       south  link transmit valid
``lnk_tx_first``       out    8       south  link transmit first
``lnk_tx_credit``      in     8       south  link transmit credit pulse
``lnk_rx_data``        in     512     south  link receive data
``lnk_rx_valid``       in     8       south  link receive valid
``lnk_rx_first``       in     8       south  link receive first
``lnk_rx_credit``      out    8       south  link receive credit pulse
``ring_in_data``       in     8       north  ring byte in
``ring_in_valid``      in     1       north  ring byte valid
``ring_out_data``      out    8       north  ring byte out
``ring_out_valid``     out    1       north  ring byte valid
``scan_en``            in     1       north  scan shift enable
``scan_mode``          in     1       north  scan mode
``scan_in``            in     48      north  scan chain inputs
``scan_out``           out    48      north  scan chain outputs
=====================  =====  ======  =====  ========================================

Every partition port is registered inside the partition, and every top
signal to a partition comes from a register in the top. Chain 47 of the
partition is its ring-clock chain.

3. Cell header
==============

The header is word 0 of the cell. Its fields are given in the following
table. The design reads only the destination on ingress, and the source,
destination, sequence, first flag and load report on receive. All other
bits, and every other word, are carried unchanged.

=======  ================  ===================================================
Bits     Field             Meaning
=======  ================  ===================================================
8:0      destination       one of 512 fabric destinations
17:9     source            one of 512 fabric sources
29:18    sequence          per source and destination, modulo 4096
30       first             the source starts a new sequence at 0
31       reserved          carried unchanged
40:32    report_dest       receive only: destination of the load report
44:41    report_load       receive only: downstream load, 0 to 15
45       report_valid      receive only
63:46    reserved          carried unchanged
=======  ================  ===================================================

4. Device ports
===============

4.1 Ingress
-----------

``dev_in<i>`` is a valid/ready port. The device may raise valid at any
time and must hold the cell until the transfer. ``dev_in<i>_ready`` comes
from a register and does not depend on ``dev_in<i>_valid`` in the same
cycle. It is low while the core is in reset and until cycle *S*. A
two-entry buffer behind the port lets ready stay high at one cell per
cycle when nothing waits. From cycle *S*, ready is high exactly in the
cycles in which the buffer holds fewer than two cells.

4.2 Egress
----------

``dev_out<e>`` is a valid/ready port. Valid and data come from registers.
Once valid is high it stays high, with the data unchanged, until the
transfer. The device may hold ready high or low for any time, and ready
may depend on nothing of the design. Egress port *e* carries the cells
received on the links of slice *e*, in the order of section 9.

5. Link ports
=============

5.1 Beats and cells
-------------------

Each link carries one 64-bit beat per cycle. A cell is eight beats on
consecutive cycles, word 0 first, with ``first`` high on beat 0 only and
``valid`` high on all eight. The combination ``first = 1, valid = 0`` is
the restart code. ``first = 0, valid = 0`` is idle.

A transmitter starts a cell only with a credit in hand. Each pulse on the
credit line (one cycle high) gives one credit, that is, one cell.

5.2 Receiver rules
------------------

The design's receiver on each link follows these rules. The same rules
are expected of the link partner.

=========================  ================================================
Beat seen                  Action
=========================  ================================================
first, valid               starts a cell; a partial cell in progress is
                           discarded
valid, not first           next beat of the cell in progress; ignored if
                           none is in progress (after reset, after a
                           discard, or after beat 7)
restart code               a partial cell is discarded; the transmit credits
                           of this link's transmit side are set to zero;
                           receive credits already granted on this link are
                           taken back into the free pool (section 9.2)
idle                       a partial cell in progress is discarded
=========================  ================================================

A cell is complete when its beat 7 arrives. Only complete cells are
delivered. A first beat that arrives when the link has no credit
outstanding is a protocol error: the cell is dropped and counted. A
dropped or discarded cell gives no load report.

5.3 Reset and restart
---------------------

While ``clk_core`` logic is in reset, and from then until cycle *S*, every
``lnk_tx`` link sends the restart code and no ``lnk_rx_credit`` pulse is
given. Beats with ``valid`` high on ``lnk_rx`` before cycle *S* are
ignored. The restart code on ``lnk_rx`` is taken as in section 5.2 in
every cycle after the core leaves reset, so a code in cycle *S - 1* passes
the link over in cycle *S*. From cycle *S*, credits are granted on each
link whose receive side does not see the restart code in that cycle
(section 9.2). Transmit credits start at zero and are built only from the
partner's pulses.

5.4 Timing at the link ports
----------------------------

=======================================================  =================
Event                                                    Cycle
=======================================================  =================
credit pulse on ``lnk_tx_credit[L]`` in cycle *x*        usable from *x+2*
word 0 of a cell read from the transmit buffer in *t*    beat 0 in *t+2*
beat 7 of a cell on ``lnk_rx`` in cycle *b*              header queued at
                                                         the end of *b+2*
slot read by the egress read in cycle *f*                in the pool from
                                                         *f+1*, so its
                                                         credit pulse can
                                                         fall from *f+2*
beat on ``lnk_rx`` in cycle *x* that discards a cell     its slot in the
                                                         pool from *x+2*
restart code on ``lnk_rx[L]`` in cycle *x*               transmit credits
                                                         of link *L* zero
                                                         from *x+2*; a
                                                         pulse in *x* is
                                                         lost
beat 7 of a cell with a load report, cycle *b*           report queued at
                                                         the end of *b+1*
=======================================================  =================

Reports that join the report queue at one edge are ordered by link index.
The queue writes one report per cycle, oldest first, so a report queued at
the end of *b + 1* behind an empty queue lands in cycle *b + 2*.

``lnk_tx_data`` is zero in every cycle in which ``lnk_tx_valid`` is low,
and ``gload_dest`` and ``gload_load`` are zero when ``gload_valid`` is
low.

6. Register ring
================

6.1 Frames
----------

The ring carries frames of six bytes on consecutive ``clk_ring`` cycles
with ``valid`` high: a command byte, an address byte, and four data bytes,
least significant first. Frames are separated by at least one idle cycle.
The command byte is given in the following table.

=====  =========  ===========================================================
Bits   Field      Meaning
=====  =========  ===========================================================
2:0    hop        nodes still to pass before the addressed one
3      write      1 for a write, 0 for a read
4      done       set by the node that performed the access
5      error      set with done if the address is not a register of the node
7:6    reserved   sent as 0, carried unchanged
=====  =========  ===========================================================

The ring runs from ``ring_in`` through the top's node, then the nodes of
slices 0, 1, 2 and 3, to ``ring_out``. The top's node is reached with hop 0
and slice *s* with hop *s + 1*.

6.2 Node behaviour
------------------

A node forwards every byte one ``clk_ring`` cycle later, except for a
frame with done = 0 and hop = 0, which it takes. A frame with done = 0 and
hop other than 0 leaves with hop decreased by one. A frame with done = 1
is forwarded unchanged.

A node takes a frame only when it holds no other. A frame that reaches a
busy node with hop 0 and done 0 is dropped, and so is a frame cut short
(valid low before its sixth byte). A node that takes a frame performs the
access in the core domain and then
sends the frame on with done set. A read replaces the four data bytes
with the register's value. A write keeps them. An address that the node
does not hold sets error and returns data 0. The response leaves the node
a few ``clk_ring`` cycles after the frame's last byte, because the access
crosses into ``clk_core`` through a four-phase handshake. The core side
performs the access in a cycle after the node has taken the frame's last
byte and before its response leaves; which cycle is free. A frame with
hop 5 or more passes every node and leaves with done = 0.

The ring master must send one frame and wait for it at ``ring_out``
before it sends the next. A frame sent while another is on the ring may
be lost.

6.3 Top registers
-----------------

The top's node holds the following registers. Addresses are in the
address byte. Reserved bits read 0 and ignore writes.

========  ======================  ====  ======  ==========================================
Address   Name                    Type  Reset   Function
========  ======================  ====  ======  ==========================================
0x00      ``STATUS``              RO    0       bit 0: initial sweep done; bits 7:4:
                                                slice *s* has a usable link
0x01      ``EPOCH_LENGTH``        RW    1024    bits 15:0, core cycles per epoch; a
                                                value below 1024 is stored as 1024
0x02      ``SCRATCH``             RW    0       bits 31:0, no function
0x10+i    ``INGRESS_CELLS<i>``    RO    0       cells accepted on ``dev_in<i>``,
                                                wrapping at 2^32
0x14+e    ``EGRESS_CELLS<e>``     RO    0       cells sent on ``dev_out<e>``,
                                                wrapping at 2^32
========  ======================  ====  ======  ==========================================

6.4 Slice registers
-------------------

Each slice's node holds the following registers.

========  ======================  ====  ======  ==========================================
Address   Name                    Type  Reset   Function
========  ======================  ====  ======  ==========================================
0x00      ``STATUS``              W1C   0       bit 0: initial sweep done (RO);
                                                bit 1: no usable link (RO);
                                                bits 31:2 reserved
0x01      ``LINK_ENABLE``         RW    0xFF    bits 7:0, link *L* may be chosen
0x02      ``EPOCH_LENGTH``        RW    1024    as the top's
0x03      ``HOLD_TIMEOUT``        RW    1024    bits 11:0, cycles (section 9.4.4);
                                                a write of 0 is stored as 1
0x04      ``IDLE_TIMEOUT``        RW    4095    bits 11:0, cycles (section 9.4.4);
                                                a write of 0 is stored as 1
0x10      ``TX_CELLS``            RO    0       cells started on the slice's links
0x11      ``RX_CELLS``            RO    0       complete cells received
0x12      ``RX_DROPS``            RO    0       partial cells discarded, and cells
                                                dropped for want of a credit
0x13      ``FLUSHES``             RO    0       flushes requested by the hold cap
                                                and by first flags (section 9.4)
0x14      ``TIMEOUTS``            RO    0       expiry operations that requested a
                                                flush
0x15      ``LATE_CELLS``          RO    0       cells behind their context's
                                                expected number
========  ======================  ====  ======  ==========================================

Counters wrap at 2^32. A counter shows an event by the third cycle after
the event's cycle at the ports or in R2; which cycle is free. ``STATUS``
bits that are sticky are cleared by writing 1. Stepping A has none. A
write to a register takes effect in the core cycle in which the core side
of the handshake performs it, and a read samples the register in that
cycle.

7. Resets
=========

7.1 Core reset alone
--------------------

``rst_core_n`` is asserted asynchronously and released through a
two-flop synchronizer at each level, so the top and every slice leave
reset in the same cycle, two cycles after the release. In silicon a
release close to a clock edge can leave one level a cycle behind another.
That moves only the phase of the group-load report schedule (section 8.2),
and no cell is lost. While the core is
in reset and until cycle *S*:

- ``dev_in<i>_ready`` is low, and ``dev_out<e>_valid`` is low.
- Every ``lnk_tx`` link sends the restart code, and no ``lnk_rx_credit``
  pulse is given. Beats with ``valid`` high on ``lnk_rx`` are ignored, and
  the restart code is taken once the core has left reset (section 5.3).
- Every core register, counter and queue returns to its reset value.
  Cells inside the design are lost.
- The ring keeps running. A frame taken by a node waits in the node until
  the core leaves reset, and is then performed (section 7.3).

After the release, every load-table and group-load row is written with
the initial entry, all zeros (load 0, age 0 on every link and slice), in
128 cycles, all macros in parallel. Cycle *S* follows the last row write.

7.2 Ring reset alone
--------------------

While ``rst_ring_n`` is asserted, ``ring_out_valid`` is low, and bytes on
``ring_in`` are lost, including a frame in progress. A frame that a node
had taken is handled as follows: if its request has reached the core
domain, the access is performed there and only the response is lost; if
not, the access is not performed. The ring logic leaves reset two
``clk_ring`` cycles after ``rst_ring_n`` rises, through its synchronizer,
and bytes that arrive before then are lost. Each node then waits for the
core side's acknowledge to fall before it takes the next frame, so a frame
whose first byte arrives in the first ring cycle after the reset ends is
taken and performed. The core domain is not disturbed.

7.3 Accesses that meet a core reset
-----------------------------------

A frame taken while the core side of its node is in reset is performed
once the core leaves reset (registers hold their reset values by then).
If the core reset arrives while an access is in the handshake, the access
may be performed before the reset and again after it. A write that the
core side had performed when the reset arrived is performed again once the
core leaves reset, ahead of any frame taken during the reset, even if its
response has already left the node. Every register write is idempotent,
so the outcome is the written value. A read returns the value of the
first time that it is performed. A ring reset that arrives at least one
``clk_ring`` cycle and three ``clk_core`` cycles before the core leaves
reset cancels the repeated write, as at power-up, when both resets are
asserted; one that arrives later may leave it.

8. Transmit
===========

8.1 Pipeline
------------

A cell accepted on ``dev_in<i>`` in cycle 0, with no other cell waiting,
passes the stages below. The first beat leaves in cycle 12.

=====  ==========================================  =====================
Cycle  Stage                                       Level
=====  ==========================================  =====================
0      accepted into the ingress buffer            top
1      G1: group-load read                         top
2      G2: aging and ranking                       top
3      A: slice allocation                         top
4      crossbar bank output register               top
5      ``cin_valid`` at the slice port             port
6      S1: load-table read                         slice
7      S2: aging and exclude mask                  slice
8      S3: link select, slot and rotation          slice
9      transmit buffer write                       slice
10     word 0 read                                 slice
11     transmit crossbar into the link register    slice
12     beat 0 on ``lnk_tx``                        port
=====  ==========================================  =====================

The stages G1, G2 and A of one ingress port hold one cell each. A cell
enters G1 when G1 is empty or its cell moves on. A cell that is not
granted in A waits there, and the cells behind it wait in G2, G1 and the
ingress buffer. A waiting cell keeps the group loads read in its first
cycle in G1 and the ranking made in its first cycle in G2.

8.2 Group-load tables
---------------------

Each ingress port has its own copy of the group-load table. An entry
holds, for one destination and each slice *s*, a 4-bit load and a 4-bit
age. The copy is two 128 x 64 macros: destination *d* is in macro
*d[8]*, row *d[7:1]*, and byte ``4*d[0] + s`` holds slice *s*'s load in
bits 3:0 and age in bits 7:4.

G1 reads the row of its cell's destination. The read sees every write of
earlier cycles and none of its own cycle.

Each slice sends a report at most once every four cycles (section 8.6). A
report arriving at a slice port in cycle *x* is written into all four
copies with a byte mask, load as reported and age 0, in the first cycle
*w > x* with *(w - S) mod 4 = s*.

8.3 Aging
---------

The epoch is ``EPOCH_LENGTH`` cycles. An epoch counter at each level
starts at 0 in cycle *S*, and an epoch boundary falls in each cycle in
which it reaches or passes ``EPOCH_LENGTH - 1``, after which it starts
again at 0. A shortened length therefore takes effect at once.
Boundaries therefore fall at cycles *S + m * EPOCH_LENGTH - 1* while the
register is unchanged. At each level an
ager sweeps every macro of its tables once per epoch, adding one to every
age, saturating at 15. A macro's sweep starts at the epoch boundary, or
when its previous sweep ends if that is later. The first read of a sweep
falls in the cycle after the boundary at the earliest. The sweep of one
macro proceeds one row at a time, rows 0 to 127:

- The ager reads a row in a cycle *c* in which no lookup (G1 or S1) and no
  refresh read (section 8.6) uses that macro's read port, and its
  write-back of the previous row is done.
- It writes the row back in the first cycle *w > c* in which no report
  writes that macro. Reports never wait for the ager.
- Every byte that a report wrote into that row in cycles *c* to *w - 1*
  is dropped from the write-back, so a report is never overwritten.

An age is therefore at most one above the sweeps of its macro that began
after the report, and so at most two above the epoch boundaries since the
report. Ages can run slow under heavy lookups to one macro.

The aged load *A* of a byte with load *l* and age *a* is:

- 15 if *l* = 15 and *a* < 15;
- otherwise the lesser of 14 and *l + max(0, a - 2)*.

Only a report can make a link or slice read 15.

8.4 Group select and allocation
-------------------------------

In G2, for each slice *s*, the cell's rank value is
*A(s) + occupancy(s)*, where *occupancy(s)* is 64 minus the top's credit
count for slice *s* in that cycle. Slices are ranked by increasing value.
Ties go to the first slice at or after slice *i* (the ingress port's own
index) in the order *i, i+1, i+2, i+3* modulo 4.

In A, the ingress ports are taken in a rotating order *p, p+1, p+2, p+3*
modulo 4. Each port with a cell in A takes the best-ranked slice that is
not yet taken in this cycle, has a credit count of at least one, and is
usable. A port whose ranked slices are all unavailable waits. The
pointer *p* is 0 after reset and advances by one in every cycle in which
at least one cell is granted.

The top's credit count for each slice is 64 after reset. A grant in cycle
*a* lowers it from cycle *a + 1*. A ``cin_credit`` pulse in cycle *x*
raises it from cycle *x + 2*. A slice is usable in cycle *n* if its
``cin_nolink`` was low in cycle *n - 1*.

A cell granted slice *s* in cycle *a* is at slice *s*'s ``cin`` port in
cycle *a + 2*.

8.5 Link select
---------------

S1, in the cycle after ``cin_valid``, reads the load-table row of the
cell's destination *d*: macro *d[8:7]*, row *d[6:0]*, byte *L* for link
*L* (load in bits 3:0, age in bits 7:4). It sees every report written in
earlier cycles and none of its own cycle. A cell that waits in S1 keeps the
row that it read in its first cycle there.

S2 computes the aged load *A(L)* of each link (section 8.3). A link whose
``LINK_ENABLE`` bit is 0 in that cycle reads 15 and is excluded. A cell
that waits in S2 keeps the aged loads and enables of its first cycle there
for its choice. Its report (section 8.6) takes those aged loads with the
enables of the cycle before the report.

S3 takes, for each link not excluded, *depth(L) + A(L)*, and chooses the
least. Ties go to the first link at or after the rotating start *r*, in
the order *r, r+1, ..., r+7* modulo 8. After a choice, *r* becomes the
chosen link plus one, modulo 8; *r* is 0 after reset. In the same cycle
the chosen link's depth counter is raised by one, visible from the next
cycle.

*depth(L)* counts the cells chosen for link *L* whose word 0 has not yet
been read from the transmit buffer. The read of word 0 in cycle *t* lowers
it from cycle *t + 1*.

If every link is excluded, S3 holds its cell, the cells behind it wait in
S2, S1 and the ``cin`` input, and ``cin_nolink`` is high. While it holds,
the held cell takes ``LINK_ENABLE`` of the previous cycle as its exclude
mask in
each cycle, and chooses by its aged loads once a link is enabled.
``cin_nolink`` in cycle *n* is high if ``LINK_ENABLE`` was 0 in cycle
*n - 1*, and during reset and until cycle *S*. While S3 holds, the slice
keeps every cell that the top sent before it saw ``cin_nolink``.

8.6 Group-load reports
----------------------

A slice sends a report on ``gload_*`` in cycles with *k mod 4 = 1*:

- In cycles with *k mod 8 = 1*, the report is for the destination whose
  cell was in S2 in the previous cycle, with the least aged load among its
  enabled links (15 if none is enabled). With no cell in S2 that cycle,
  no report is sent.
- In cycles with *k mod 8 = 5*, the report is for the refresh destination
  *q*, from the row read by the refresh reader in the cycle with
  *k mod 8 = 3*, aged as in S2 in the cycle with *k mod 8 = 4*. The
  refresh read is skipped when S1 reads the same macro in that cycle; no
  report is then sent and *q* stays. After a report, *q* advances by one
  modulo 512. *q* is 0 at cycle *S*.

Every top entry is therefore renewed within 4,096 cycles unless lookups
keep its macro busy.

8.7 Transmit buffer and link start
----------------------------------

A chosen cell takes a free slot from the 64 of the transmit buffer and is
written one cycle after S3, word *k* in macro *(k + rot) mod 8*. In
cycle *t*, link *L* can read only macro *(t + L) mod 8*, so its reads of
a cell must start in a cycle with *(t + L) mod 8 = rot*.

Each link keeps *E(L)*, the earliest cycle at which its next cell could
start after the cells already given to it. When S3 chooses link *L* in
cycle *c*, the cell gets the start cycle *s = max(c + 2, E(L))*, the
rotation *rot = (s + L) mod 8*, and *E(L)* becomes *s + 8*.

Each link sends its cells in the order chosen. Link *L* reads word 0 of
its next cell in the first cycle *t ≥ s* with *(t + L) mod 8 = rot* in
which it holds a transmit credit and is not reading an earlier cell. The
start takes one credit. Words 1 to 7 follow in the next seven cycles, and
the slot is freed after word 7. Each freed slot adds one to a pending
count, and ``cin_credit`` pulses in every cycle in which that count is
above zero, lowering it by one. A slot freed alone, with word 7 read in
cycle *t + 7*, is therefore returned by a pulse in cycle *t + 8*, and
slots freed in one cycle by several links are returned in consecutive
cycles.

9. Receive
==========

9.1 Receive buffer
------------------

A cell received on local link *L* takes a slot of the 64-slot receive
buffer at its first beat. Each beat is written in the macro that link *L*
owns in that cycle, so the cell's rotation is set by the cycle of its
first beat. A discarded or dropped cell's slot returns to the pool.

9.2 Receive credits
-------------------

The slice keeps, for each link, the number of credits granted and not yet
used by a first beat (outstanding). Free slots that are not reserved by an
outstanding credit form the free pool.

In each cycle from *S*, if the pool is not empty, one credit is granted
on the link with the fewest outstanding among the links that have fewer
than four outstanding and whose receive side does not see the restart
code. Ties go to the first of those links in turn from the link after the
last grant. After a grant on link *L*, the turn is *L + 1*, *L + 2* and
so on up to link 7, then link 0 up to link *L*. The turn moves only when a
credit is granted. After reset the last grant is taken to be on link 7,
so link 0 comes first. A restart code on link *L* sets its outstanding
count to zero and returns those slots to the pool.

A credit is granted in the cycle before its pulse, on the counts at the
start of that cycle. For a pulse on ``lnk_rx_credit[L]`` in cycle *n*,
the counts hold every earlier pulse and every first beat and restart code
on ``lnk_rx`` up to cycle *n - 3*, because the beats pass the slice's input
register (section 2.2) before they reach the counts. Link *L* is passed
over when ``lnk_rx[L]`` carries the restart code in cycle *n - 2*, which
the receive side sees in the cycle of the grant. A restart code in cycle
*x* takes back every pulse up to cycle *x + 1*. A pulse can therefore fall
in the first two cycles of a restart code, and none is given on that link
from the third cycle of the code to the second cycle after it.

The cap of four credits keeps idle links from taking the whole pool. Let
link *G* be the link that must deliver the cell that closes a gap, at a
time when it has no credit outstanding (with one, its partner can send).
The seven other links hold at most 28 credits and so reserve at most 28
slots. At most 35 cells wait behind a gap, since the hold cap of section
9.4.3 refuses a hold behind a gap once 35 cells are held. Every other slot
in use holds a cell in the header queue, a cell that joins a release in
progress, or a released cell, and each of these is freed without any
further cell arriving. At most 63 slots are therefore reserved or held,
and one slot is always free or on its way out, so the pool is never empty
for good.

The rule of ties decides which link receives that slot. While link *G*
has none outstanding, no link has fewer, so each grant goes to the first
link in turn that has none outstanding and does not see the restart code.
A grant on another link is on a link between the last grant and link *G*
in the turn, and it moves the turn closer to link *G*. Link *G* therefore
receives a credit with at most the eighth grant after its count falls to
zero. A slot granted to another link counts again among the 28 reserved,
the 35 held or those on their way out, so the bound of 63 holds after
every grant and the next grant follows. One slot is therefore always free,
or on its way out, for the link that must deliver the cell that closes a
gap. Back-pressure on the egress port delays the grants, but does not
change which links receive them, so this holds for back-pressure of any
length. Four credits cover a link's credit loop at one cell per eight
cycles.

The restart code must last at least two cycles, and the partner must not
count a pulse that arrives while it sends the code. A pulse in the second
cycle of the code is then taken back at the partner too.

9.3 Header queue
----------------

Complete cells enter the header queue in the order of their beat 7, and
cells completing in one cycle in link order. Each entry holds the cell's
slot, source, destination, sequence and first flag. The operation path of
the reorder engine takes one entry per cycle from the queue, whatever the
outcome of the entry before it, except in the waits of section 9.4.5.

A context's hold timer expiry enters the queue as an operation at the end
of the cycle in which it expires, behind every header that entered at or
before that edge. The queue has room for every slot and every context at
once and never fills.

9.4 Reorder engine
------------------

The slice has N_CTX contexts, 32 in this design (section 5.4 of the plan).
A context holds a source and destination, the expected sequence number
*e*, the number of cells it holds, and one timer. A held cell stays in its
receive slot, where the slot table marks it with its context. A held cell
is found by its context and its whole 12-bit sequence number, so a
context can hold a cell at any offset from 1 to 2047.

The engine has two paths. The operation path takes every header and
expiry from the header queue, one per cycle, and decides its outcome. The
release path releases held cells, one per cycle, for one context at a
time. Both paths put the cells that they release into the egress queue,
from which they leave on ``cout`` one per cycle (section 9.5). A cell is
released either by the operation path on arrival or by the release path
from its hold, never by both.

A context is *releasing* from the cycle in which a release of it is
requested up to and including the cycle in which the release ends. The
release path takes requests in the order in which they were made. Each
context has at most one request queued or in progress.

9.4.1 Operation outcomes
~~~~~~~~~~~~~~~~~~~~~~~~

A header is matched with the context of its source and destination. Its
offset is *o = (sequence - e) mod 4096*. The outcome of each case is given
in the following table, in which the first row that applies is taken.

==================================================  ==============================================
Case                                                Outcome
==================================================  ==============================================
no context, one free, not first, sequence 1 to 35   the lowest free context is taken with *e* = 0,
                                                    and the cell is held
no context, one free, any other header              the lowest free context is taken, *e* set to
                                                    sequence + 1, and the cell released
no context, none free                               the cell is released; no context is taken
*o* ≥ 2048, first flag or not                       the cell is late and is released; *e* is
                                                    unchanged
first flag set, 1 ≤ *o* < 2048, nothing held and    the cell is released, and *e* becomes
not releasing                                       sequence + 1
first flag set, 1 ≤ *o* < 2048, releasing           the header waits until the context is not
                                                    releasing, then is taken again
first flag set, 1 ≤ *o* < 2048, cells held          a flush of the context is requested, and the
                                                    header waits until the flush ends, then is
                                                    taken again
*o* = 0, not releasing                              the cell is released and *e* becomes
                                                    sequence + 1; if the cell numbered
                                                    sequence + 1 is held, a run of the context is
                                                    requested
*o* = 0, releasing, number not held                 the cell is held (it joins the release)
1 ≤ *o* < 2048 or releasing, number held            the cell is released (a duplicate); the held
                                                    cell stays
1 ≤ *o* < 2048, number not held                     the cell is held
expiry, releasing                                   nothing
expiry, timer not restarted, cells held             a flush of the context is requested
expiry, timer restarted or nothing held             nothing
==================================================  ==============================================

The first row and the row "1 ≤ *o* < 2048, number not held" are subject
to the hold cap (section 9.4.3). A cell that joins a release is not. An
expiry that finds its context releasing does nothing, because the release
either restarts the timer or ends with nothing held, and a timer that
still stands at the timeout afterwards queues a new expiry. Each flush
requested by a first flag counts in ``FLUSHES``. A first flag at *o* = 0 is
taken like any cell at *e*, so that cell 0 of a new sequence leaves ahead
of the later cells that opened its context and wait there.

A source starts a new sequence at 0 only after an idle gap long enough to
free its context, as given in section 9.4.6. A header without the first
flag that finds no context and is numbered 1 to 35 is therefore taken to
have overtaken the early cells of a new sequence on other links, and it
waits for them in a context that expects 0. The bound of 35 is the hold
cap, since no more early cells could be held.

A source that this slice first sees in mid-sequence, for example after
the slice's own reset, is taken by whichever of its headers reaches R2
first. If that header is numbered 1 to 35, it waits in a context that
expects 0 until the context's expiry flushes it one hold timeout later,
and the source's order is kept. If it is numbered above 35, it opens the
context at its own number, and every cell of the source that it overtook
leaves late and is counted in ``LATE_CELLS``.

A context that holds cells behind a lost cell (discarded at a restart code
or dropped for want of a credit) keeps them until its expiry, which is
queued one hold timeout after the hold that started its timer. The flush
passes the lost cell's number, and the context is freed ``IDLE_TIMEOUT``
cycles after the flush ends.

9.4.2 Runs and flushes
~~~~~~~~~~~~~~~~~~~~~~

The release path works on one context at a time, in one of two modes.

A *run* releases the held cells of its context from *e* upwards while
they are consecutive, one per cycle. Each release sets *e* one past the
released cell. The run ends in the cycle in which it releases a cell and
the next number is not held, or the context is left holding nothing.
Because a run is requested only when the cell at the new *e* is held, a
run releases a cell in every one of its cycles.

A *flush* releases every held cell of its context in increasing offset.
It takes one cycle to begin, in which it releases nothing. In each
following cycle it releases the cell at *e* if that number is held, and
then moves *e* on. Let *n* be *e* + 1. If no cell of the context is held
in the aligned block of 64 numbers that holds *n*, *e* moves to the last
number of that block. Otherwise, if none is held in the aligned block of
8 numbers that holds *n*, *e* moves to the last number of that block.
Otherwise *e* moves to *n*. The cell at *e* counts as held for these
tests in the cycle in which it is released. A flush passes every number
that it moves over without a cell, and it ends in the cycle in which the
context is left holding nothing. When it ends, *e* is one past the last
cell that it released, whatever block its last step reached.

A flush whose held cells all lie in the aligned block of 8 that holds the
*e* at which it began takes *m + 2* cycles, its first one included, for a
last held cell at offset *m*. A flush that releases *k* cells takes at
most 34 + 15\ *k* cycles at any offsets. At most 32 cycles pass empty
blocks of 64, at most seven pass empty blocks of 8 in each block of 64
that holds a cell, at most eight step through each block of 8 that holds
a cell, and the first and last cycles add two.

A cell that the operation path holds for the context in the same cycle
counts as held for the end of a run or flush and for the block tests of
a flush, and one held at the number that the run or flush is at, or at
the next, is released in turn.

9.4.3 Hold cap
~~~~~~~~~~~~~~

A header whose outcome is a hold subject to the cap waits in R2 while 35
or more cells are held in the slice. The count includes the cells that
joined a release and leaves out the cell, if any, that X1 releases in the
same cycle. In every cycle of its wait the header is taken again from its
context as the context stood at the start of that cycle (section 9.4.5),
so a write of the release path changes its outcome from the next cycle.

The context to flush at the cap is chosen in every cycle, whether or not
a header waits. The candidate in cycle *t* is the context with the
greatest hold timer, lowest index on ties, among the contexts that held
cells and were not releasing at the start of cycle *t* - 2. There is no
candidate when no context qualified. In a cycle in which a header waits
at the cap and the release path has no request queued or in progress, a
flush of the candidate is requested if it still holds cells and is not
releasing. Otherwise the header waits on, and the choice is tried again
in the next cycle. Each such flush counts in ``FLUSHES``. A context that
holds nothing is never chosen, whatever its timer reads.

9.4.4 Timers, expiries and idle frees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each context has one 12-bit timer, which stops at 4095. The timer of a
context with cells held counts cycles from the operation that held its
first cell, and restarts whenever *e* advances while cells are still
held, whichever path advances it. A timer reads 0 in the cycle after the
one that restarts it. At most one expiry operation is queued in each
cycle: that of the lowest-numbered context whose timer stands at or above
``HOLD_TIMEOUT`` at the start of the cycle, which holds cells, is not
releasing, has no expiry queued, and whose release is not requested in
that cycle. Other contexts at the timeout queue theirs in later cycles,
lowest first. An expiry counts as queued from the cycle in which it
enters the header queue up to and including the cycle in which R2 takes
it. A timer that reaches the timeout while an earlier expiry is queued
queues its own once R2 has taken that one. "Timer restarted" in the outcome table means restarted
after the expiry was queued. A restart in the cycle in which the expiry is
queued counts as after it. Each expiry that requests a flush counts in
``TIMEOUTS``.

The timer of a context with nothing held counts cycles since its last
operation, and a release path cycle on the context counts as one. An
expiry that does nothing counts as an operation for the idle timer. At
``IDLE_TIMEOUT`` the context is freed, unless it is releasing, an expiry
of it is queued, or an operation in R1 or R2 names it in that cycle.

In a cycle in which the egress read holds a cell and waits for a ``cout``
credit (section 9.5), no timer advances, no expiry is queued and no
context is freed. While the egress port is stalled the slots fill and
the links get no credits, so a cell can wait at its link partner for as
long as the stall lasts, and the timeouts must not count that time.

9.4.5 Pipeline
~~~~~~~~~~~~~~

The stages of both paths are given in the following table. An operation
that reaches the head of an empty pipeline in cycle *q* is in R0 in
*q + 1*, R1 in *q + 2* and R2 in *q + 3*. An entry reaches the head of an
empty queue in the cycle after the edge that queues it. A request that R2
makes in cycle *t* is in X0 in *t + 1* at the earliest and releases its
first cell from X1 in *t + 2*.

=====  ====================================  ====================================
Stage  Reads                                 Writes
=====  ====================================  ====================================
R0     head of the header queue, the         none
       header in the slot table
R1     the contexts, matched on source and   none
       destination, as they stand at the
       end of the cycle (after the writes
       of R2 and X1 in that cycle)
R2     its context as read in R1, the slot   the context (*e*, held count, timer,
       table for the number of the header    request), the slot table's hold mark,
       (or for sequence + 1 at *o* = 0 and   the release queue, the egress queue
       not releasing)
X0     the head of the release queue, its    none
       context (*e*, held count, mode)
X1     its context, the slot table for the   the context (*e*, held count,
       number after the one it releases      timer), the slot table's hold
       and, in a flush, for the blocks of    mark, the egress queue
       8 and 64 that hold that number
=====  ====================================  ====================================

X0 takes the next request in the cycle in which X1 ends a release, or in
any cycle in which X1 is idle, so releases follow one another without a
gap.

In a cycle in which both paths act on one context, the operation path
acts first, and the release path sees the cell that R2 holds and the held
count that results. The operation path sees the release path's writes of
a cycle from the next cycle, through R1. An operation that waits in R2
takes its context again in every cycle as it stood at the start of that
cycle, so it too sees the writes of a cycle from the next cycle, and the
rules of this section apply to it unchanged. R2 never changes *e* of a
context that is releasing, and the release path never works on a context
that is not, so only the held count and the timer are written by both
paths, and their writes of one cycle combine.

The operation path waits in R2 only for a first flag that waits for its
context's release or flush and for a header at the hold cap. It never
waits for ``cout``. The release path never waits for the operation path.

9.4.6 Order
~~~~~~~~~~~

The order that results is the following. Cells of one source and
destination leave in sequence order, except that a cell whose number its
context has passed leaves when it arrives and is counted in
``LATE_CELLS``. A context passes a number without its cell only when the
context is taken by a cell numbered above 35 or with the first flag (or
none is free), at a first flag with 1 ≤ *o* < 2048, and in a flush after
the hold cap or an expiry.

Order is kept only if the traffic meets the conditions below. In them,
*F* is the longest time that a cell can spend on the fabric's links and
in the header queue, and *Q* the longest time that an expiry can spend in
the header queue and R0 to R2 and its flush in the release queue and the
release path. Every time is counted in cycles in which the egress read
does not wait for a credit (section 9.4.4), so the time that a cell waits
at its link partner while the slice withholds credits during a stall is
not part of *F*.

- ``IDLE_TIMEOUT`` exceeds *F*.
- No cell reaches R2 more than ``HOLD_TIMEOUT`` cycles after the first
  later cell of its source and destination was held.
- No more than 35 cells wait behind gaps in the slice at once.
- Every cell in flight lies within 2048 of its source's next sequence
  number, so that offsets of 2048 and more mean late cells.
- A source that pauses goes on in mid-sequence only after a gap shorter
  than ``IDLE_TIMEOUT`` - *F*, and starts a new sequence only after a gap
  longer than ``HOLD_TIMEOUT`` + ``IDLE_TIMEOUT`` + *F* + *Q*. A source
  whose gap falls between the two bounds extends it to the longer one and
  then starts a new sequence, because it cannot tell whether its context
  has been freed.

The longer bound covers a context that still holds cells behind a lost
cell when the source pauses. Its expiry comes one hold timeout after the
hold that started its timer, waits in the header queue and for its flush,
and the context is freed ``IDLE_TIMEOUT`` after the flush ends (section
9.4.1). *Q* is at most about 1,900 cycles. The header queue holds at most
one entry for every slot and every context, 160 at 96 contexts, and the
release path works on at most 35 held cells in at most 35 flushes, which
take at most 34 × 35 + 15 × 35 = 1,715 cycles (section 9.4.2). With the reset values of the timeouts, a new
sequence therefore needs a gap of about 7,000 cycles plus *F*.

A cell may be overtaken by any number of later cells of its own source
and destination within these bounds. Back-pressure on the egress port, of
any length, keeps the order, because it stops the timers along with the
egress read.

As an example, one source sends cell *n + k* on link *k mod 8* at the full
rate, and link 0 delivers cell *n* three cell times (24 cycles) late. Its
next cells on link 0 follow it 8 and 16 cycles later, so link 0 stays 24
cycles late. Let cycle *t + k* be the cycle in which the header of cell
*n + k* would reach R2 on time. The cycles are given in the following
table.

=====================  =====================================  ============
R2 cycle               Header and outcome                     X1 releases
=====================  =====================================  ============
*t + 1* to *t + 23*    *n + 1* to *n + 23* but *n + 8* and    none
                       *n + 16*, all held (21 cells)
*t + 24*               *n*, released; *n + 1* is held, so a   none
                       run is requested
*t + 25*               *n + 25*, held                         none
*t + 26*               *n + 26*, held                         *n + 1*
*t + 32*               *n + 8* (link 0), held, and seen by    *n + 7*
                       the run in the same cycle
*t + 25 + k*           the next header, held                  *n + k*
=====================  =====================================  ============

The run never ends, because each link 0 cell reaches R2 in the cycle in
which the run needs it. Every cell leaves in order, one per cycle, 21 or
22 cells stay held, and the hold cap is not reached. With a window of 16
positions, the context would have been flushed at offset 17 and cell *n*
would have left late.

The hold cap sets the one limit on this rate. With link 0 late by *D*
cycles, the cells of the other seven links that arrive in the *D* cycles
before each link 0 cell are held, *D* - ⌈*D*/8⌉ of them. This is 34 at
*D* = 39, so one cell per cycle is received while link 0 is at most 39
cycles late. At *D* = 40 it is 35, headers wait at the cap for the run to
release cells, and the rate falls (section 3.5 of the Hanley-ARS Design
Plan), with every cell still in order.

9.5 Egress
----------

Released cells enter the egress queue in release order, at most two in a
cycle, the release path's cell ahead of the operation path's. The queue
has an entry for every slot and never fills. Its cells leave on ``cout``
in queue order, one per cycle, each using one of the six credits that the
top's egress buffer gives to the slice. The slice's credit count is 6
after reset, is lowered by each cell sent, and is raised two cycles after
a ``cout_credit`` pulse. The top frees an egress buffer entry when its
cell is transferred on ``dev_out<e>`` and pulses ``cout_credit`` in the
next cycle.

A cell that enters an empty egress queue at the end of cycle *t* is read
from the receive buffer in *t + 1* and is on ``cout`` in *t + 3* if a
credit is in hand. When no credit is left, one more cell is read, which
waits at the egress read until a credit returns. Egress back-pressure
stops the egress read and, while a cell waits there, the reorder timers
(section 9.4.4). Both paths of the engine and the header queue go on, and
released cells wait in the egress queue, whose slots return to the pool
only when they are read. Back-pressure of any length keeps the order of
section 9.4.6.

10. Requests that meet
======================

The outcome where two requests meet on one resource is given in the
following table.

==================================================  ====================================
Requests                                            Outcome
==================================================  ====================================
a load report and an S1 lookup on one row           the lookup reads the old entry;
                                                    lookups from the next cycle see
                                                    the report
the ager and a report on one row                    the report's byte is kept; the
                                                    ager's write-back drops it
two ingress ports ranking one slice first           the port earlier in the rotating
                                                    order gets it; the other takes
                                                    its next usable slice or waits
a header and a hold expiry on one context           the one that entered the header
                                                    queue first is taken first
a hold expiry and a release of its context          the expiry does nothing, and
                                                    counts in no register
the operation path and the release path on one      the operation path acts first; the
context in one cycle                                release path sees its hold and the
                                                    held count
a header at *e* of a context that is releasing      the cell joins the release and is
                                                    released in turn
a header waiting at the hold cap and a release by   the release is left out of the
X1 in one cycle                                     count, and the header may be held
                                                    in that cycle
the hold cap's candidate and a change of its        the candidate is flushed if it
context in the two cycles before                    still holds cells and is not
                                                    releasing
a timer at its timeout and an egress read that      the timer does not advance,
waits for a credit                                  queue an expiry or free its
                                                    context in that cycle
two cells released in one cycle                     the release path's cell enters the
                                                    egress queue first
a restart code during a cell                        the partial cell is discarded and
                                                    its slot returns to the pool
a ring access during a core reset                   performed after the reset
                                                    (section 7.3)
a ring access during a ring reset                   lost, or performed without a
                                                    response (section 7.2)
two reports for one destination in one cycle        each is written into its own
                                                    link's byte, one per cycle, in
                                                    link order
a refresh read and the ager on one macro            the refresh read goes first
==================================================  ====================================

11. Stepping B
==============

Stepping B is stepping A with two changes, both made in metal on spare
cells. Its ports, registers and timing, and every rule of sections 1 to
10, are those of stepping A except as given here. The top level is
unchanged.

11.1 Link select
----------------

The downstream elements that B serves report load 15 for a destination
that they cannot reach. B's link select therefore skips every link whose
aged load reads 15, unless all eight links read 15. Only the exclude mask
that S2 registers for S3 changes. The aged loads, the least-load choice,
the rotating start and the depth counters are those of section 8.5.

For a cell that enters S3 from S2, *E(L)* is bit *L* of ``LINK_ENABLE``
in the cell's first cycle in S2, and *A(L)* is the aged load of link *L*
that S2 computes from the row read in S1 (section 8.3), or 15 if *E(L)*
is 0. *F* is true when all eight *A(L)* are 15. Link *L* is excluded
when *E(L)* = 0, or when *A(L)* = 15 and *F* is false. The outcome for
one link is given in the following table.

=======  ==========  ===================  ============
*E(L)*   *A(L)*      *F*                  Link *L*
=======  ==========  ===================  ============
0        15          true or false        excluded
1        0 to 14     false                candidate
1        15          false                excluded
1        15          true                 candidate
=======  ==========  ===================  ============

Because a disabled link reads 15, *F* is true exactly when every enabled
link reads 15. S3 then chooses among the enabled links by *depth(L) + 15*,
that is, by queue depth alone, with ties to the rotating start. A report
of 15 is seen by lookups from the cycle after it lands (section 10), and
excludes its link for that destination until a later report replaces it
or its age reaches 15, when the link reads 14 (section 8.3).

The hold rule is A's. A link that reads below 15 is enabled and is never
excluded, and when *F* is true only the disabled links are excluded, so
every link is excluded exactly when *E(L)* = 0 for all eight. A load of 15
never holds a cell. ``cin_nolink``, bit 1 of the slice's ``STATUS`` and
bits 7:4 of the top's ``STATUS`` therefore behave as in A, and depend on
``LINK_ENABLE`` alone (sections 6 and 8.5).

A held cell entered S3 with every link disabled, so its eight aged loads
all read 15 and *F* is true. In each cycle of the hold its exclude mask
is therefore the complement of ``LINK_ENABLE`` of the previous cycle, as
in A. The held cell does not read the load table again. Reports that land
and epochs that pass while it holds do not change its loads, and once a
link is enabled the cell is chosen among the enabled links by queue depth
alone, even if a report of 15 for its destination has landed on that link
in the meantime. A cell that waits in S2 behind the held cell keeps the
aged loads and enables of its first cycle in S2, and the rule is applied
to those when it enters S3.

The group-load report of section 8.6 is unchanged. A slice whose enabled
links all read 15 for a destination reports a group load of 15 for it,
which raises the slice's rank value at the top (section 8.4) but does not
make the slice unusable. The top can still send it a cell for that
destination, and the cell then leaves on an enabled link that reads 15.

11.2 Reorder status flag
------------------------

Bit 2 of each slice's ``STATUS`` becomes a sticky flag, held lost
(``HELD_LOST``). It is set by the event that ``TIMEOUTS`` counts: an
expiry operation that requests the flush of a context which still holds
cells (section 9.4.1). An expiry that finds its context releasing, its
timer restarted or nothing held requests no flush, and leaves the flag as
it leaves ``TIMEOUTS``. The following table gives the bit.

==========  ===  ====  =====  ==========================================
Register    Bit  Type  Reset  Function
==========  ===  ====  =====  ==========================================
``STATUS``  2    W1C   0      an expiry has flushed held cells since the
                              flag was last cleared
==========  ===  ====  =====  ==========================================

The flag is set on the clock edge on which ``TIMEOUTS`` counts the
flush, so a read performed in any later core cycle (section 6.4) returns
the flag set together with the new count, and no read returns one
without the other.
Writing ``STATUS`` with bit 2 at 1 clears the flag in the cycle in which
the write is performed. Writing 0 to bit 2 leaves it unchanged, and bits
0 and 1 ignore writes as in A. ``TIMEOUTS`` counts the flush, and the flag
is set, on the edge that ends the cycle after R2 requests it, so a clearing
write performed in the request's cycle or the next leaves the flag set.
``TIMEOUTS`` is not changed by a write.

The core reset clears the flag with every other core register (section
7.1). The ring reset alone does not disturb it: a clearing write whose
request reached the core domain before the ring reset is performed, and
one that had not is not (section 7.2).

Each slice has its own flag. The top's ``STATUS`` is unchanged.

11.3 Telling the steppings apart
--------------------------------

Neither level's register map has a revision or identification field
(section 6), and after reset every register of B reads as in A. Software
cannot read the stepping from the ring. It can tell B only from its
behaviour. Bit 2 of a slice's ``STATUS`` can read 1 only in B, after an
expiry that requested the flush of held cells. A cell for a destination
whose link *L* reads 15 while another link reads less can take link *L*
in A, when every other link's queue depth plus aged load is higher, and
never in B.
Otherwise the stepping must be known from outside the block.
