.. ===========================================================================
.. r28_slice_signoff.rst : routed slice and its first whole sign-off
.. ===========================================================================

==============================================
Runs r27 and r28: Routed Slice and Sign-off
==============================================

1. Scan shift hold
==================

The routed slice of r27 met setup and hold in mode ``func`` at every
corner of the sign-off timing, but missed removal in mode ``shift``::

  fail removal/shift/SS: -0.031017 ns (at least 0), rst_ring_n to
       u_reset_ring.stage1_n$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

In mode ``func`` the raw resets have no hold relation to either clock, so
only mode ``shift`` times them, and the flow repaired hold in mode
``func`` alone. From r28 the clock tree stage reads both modes and repairs
hold in a scene of mode ``shift`` at the fast corner as well. The hold
buffers rose from 2,809 to 3,614, and the sign-off's timing then passed
all 45 items.

2. Results
==========

Both runs are compared in the following table, with the router's
extraction for the layout figures and the sign-off command's for the
last column.

=====  ============  ========  ==========  =========  ==========  ===========================
Run    Hold scenes   Overflow  Setup (ps)  Hold (ps)  Violations  Sign-off slack
=====  ============  ========  ==========  =========  ==========  ===========================
r27    func          132       +45.9       +6.4       0           removal in shift, -31 ps
r28    func, shift   139       +20.8       +6.1       0           45 of 45 items pass
=====  ============  ========  ==========  =========  ==========  ===========================

r28 holds 63,870 cells with 10,429 um2 of cell area at 58.7% utilization.
