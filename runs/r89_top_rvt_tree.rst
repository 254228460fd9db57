.. ===========================================================================
.. r89_top_rvt_tree.rst : the top's clock tree of RVT buffers, stopped
.. ===========================================================================

=====================================================
Run r89: The Top's Clock Tree of RVT Buffers
=====================================================

1. Cause sought
===============

Flat timing of r85 and r86 found the slices' registers 21 to 29 ps
after the top's at SS and 24 to 41 ps before them at FF. The clock path
from ``clk_core`` to a slice register and to a top register beside it,
read flat at FF on r86, shows why: the top's tree is built of SLVT
buffers (``clkbuf_*``, ``BUFx*_ASAP7_75t_SL``, 3,763 of them in the top's
netlist), while the chain at each slice's pin and the slice's own tree
are RVT (``BUFx*_ASAP7_75t_R``). Both levels name the same Vt list
(RVT first), and the tree builder chose SLVT at the top only. SLVT delay
falls less from SS to FF than RVT, so the top's registers arrive at 0.68
of their SS time at FF and the slices' at 0.61.

2. Run
======

The top's clock step was run again with its buffers limited to the RVT
ones that the slice's tree uses (``-buf_list``, BUFx2 to BUFx24), every
other setting as in r86. At the clock step the slices' chains then came
out within both corners at once, by the step's own estimate:

==========  =============  =============
Slice       SS             FF
==========  =============  =============
u_slice0    -3.7 ps        +3.2 ps
u_slice1    +9.1 ps        +6.0 ps
u_slice2    -1.7 ps        +1.9 ps
u_slice3    +10.1 ps       +11.4 ps
==========  =============  =============

against +21.7 to +31.0 ps and -21.1 to -33.8 ps in r85 and r86. The
tree itself failed, though::

    Created 3219 clock buffers.
    Latency 446.5 - 873.6 ps, skew 427.1 ps, largest slew at a register 50.1 ps, wire 78613 um
    wns max -360.27
    Overflow: 464256 tracks on 421711 gcell edges, 340474 edges short of tracks.

The RVT tree needed 3,219 buffers to keep the 50 ps slew over the top's
930 um, legalizing them moved cells by up to 117 um (HPWL +25%), setup
after the clock step stood at -360 ps, and global routing stopped on
congestion. The run was stopped there and the setting taken back.

3. Conclusion
=============

Matching Vt between the two trees balances both corners, as the
estimate shows. The top's long tree cannot be RVT at this slew, so the
next attempt is the other way round: the slice's tree of SLVT buffers
(some 1,400 cells, under 2% of the slice's, far inside the 35% SLVT
limit), which changes the slice's layout and needs its whole sign-off
again.
