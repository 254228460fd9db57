.. ===========================================================================
.. r20_slice_clock_tree.rst : slice clock tree and hold repair
.. ===========================================================================

==============================================
Runs r20 to r23: Slice Clock Tree and Hold
==============================================

1. Runs
=======

The slice was placed again on the RTL with the revised reorder engine and
given its ``clk_core`` and ``clk_ring`` trees (1,378 and 6 buffers,
latency 330 to 343 ps at the slow corner, 13.8 ps of skew in the tree).
The register files' clock pins were taken off the clock net before the
tree was built and hung on it afterwards. The constraints were then read
again against the tree, and setup and hold were repaired at the fast
corner. The four runs differ in how the register files join the tree, in
the cells that hold repair may use and in the scan chain order.

2. Cause
========

In r20 each register file's two clock pins were connected to the nearest
existing leaf net. A ``fakeregfile`` clock pin loads 25 fF, so two of them
on a ``BUFx2`` leaf gave a 186 ps edge, and every flop of the gated link
capture behind that leaf arrived 264 ps after the flops around it::

  clkbuf_leaf_6_clk_core/Y (BUFx2)       54.9 fF  slew 185.8    185.8
  u_rx.g_link[0].u_link.u_capture.q[12]/CLK                      264.2
  hold skew                                                     -243.3

Hold repair stopped at the router's limit of 12,925 buffers. From r21
each register file gets a ``BUFx6f`` leaf buffer of its own beside its
pins, fed from the net that feeds the nearest leaf of flops. r21 still
inserted 10,926 hold buffers, all ``BUFx2``, since the platform bars the
kit's delay cells. From r22 hold repair may use the ``HB1xp67`` to
``HB4xp67`` delay cells, which give two to three times the delay of a
``BUFx2`` for their area, and the hold margin is 6 ps, the difference that
the closing notes give between a block's hold alone and in flat timing.
Input ports whose registers miss hold also get a delay cell in place of
their port buffer, which mends all eight ``cin`` entries behind a port at
once.

r22 still needed 7,166 hold buffers, and 5,344 of them stood in front of
scan inputs. The chains had been stitched by location before the tree
existed, so neighbours in a chain often hung on different gated
branches, whose arrivals differ by 35 ps at the fast corner::

  u_tx.u_cin.g_entry[6].u_entry.q[229]/CLK          135.0
  u_tx.u_buffer.u_write_cell.q[382]/CLK             170.5
  u_tx.u_buffer.u_write_cell.q[382]/SI             -12.7 (VIOLATED)

From r23 each chain keeps its flops and ends but takes them leaf by leaf
once the tree stands, the leaves in the order of the stitch by location.
Of the scan inputs that missed hold by the margin, 254 were left.

3. Results
==========

The runs are compared in the following table. Setup met in all four after
repair. Hold is the worst slack at the fast corner after repair, with
placement estimates and propagated clocks, and utilization is the
detailed placer's, of the movable and fixed cells over the core.

=====  ================================  ============  =========  ===========
Run    Change                            Hold buffers  Hold (ps)  Utilization
=====  ================================  ============  =========  ===========
r20    macros on existing leaves         12,947        +1.8       61.3%
r21    own leaf buffers, margin 10 ps    10,926        +10.0      60.5%
r22    delay cells, port delays, 6 ps    7,166         +6.5       59.0%
r23    chains taken leaf by leaf         2,809         +7.1       58.0%
=====  ================================  ============  =========  ===========

r23 placed 61,608 cells with 10,265 um2 of cell area and kept +30.5 ps of
setup slack.

4. Open
=======

The figures rest on placement estimates and a typical-only register file
model. The scan mode was not repaired in these runs, and r27 showed that
it needs its own hold scene.
