.. ===========================================================================
.. r29_slice_drop.rst : slice supply drop, slew and the ECO stage
.. ===========================================================================

==============================================
Runs r29 and r30: Slice Supply Drop
==============================================

1. Cause
========

The first whole sign-off of the slice (r28) failed the static drop of both
rails and six slew limits::

  fail drop/VDD: 1.3004 % (at most 1), 9.1 mV at u_rx.u_buffer.g_macro[7].u_ram.u_macro
  fail drop/VSS: 1.064 % (at most 1), 7.45 mV at u_rx.u_buffer.g_macro[3].u_ram.u_macro
  fail slew/func/SS: 6 pins over; worst rebuffer3500/A 0.3272 ns (at most 0.32)

A register file draws its current through its M4 rails and the M5 straps
that cross them. The core's straps stand 5.4 um apart, so an 8.36 um macro
is crossed once or twice, and the drop was highest at the eight macros of
each buffer. The slews were 2% over on nets that the router's own
extraction read just inside the limit.

2. Fix
======

r29 gives each register file M5 straps of its own, a pair every 2.16 um,
joined to the core's M6, repairs slew and load 10% inside their limits,
and adds the ECO stage, which repairs the routed database on its own
extraction before the fillers go in (it found nothing to mend in r29).
The sign-off of r29 passed slew, slack and the VSS drop, and left
VDD at 1.035% (7.25 mV), now in the rows by the load table, between two
core straps. r30 sets the core's M5 pairs 2.7 um apart, which halves the
length of rail between two straps. Its global route rose from 125 to 273
tracks of overflow, and detailed routing still ended clean.

3. Results
==========

The runs are compared in the following table, with the sign-off figures
for the drop and the slack.

=====  ================================  ============  ============  ==========  =========
Run    Grid                              Drop VDD      Drop VSS      Setup (ps)  Hold (ps)
=====  ================================  ============  ============  ==========  =========
r28    core M5 every 5.4 um              1.300%        1.064%        +28.9       +6.0
r29    macro M5 every 2.16 um            1.035%        0.975%        +32.2       +6.4
r30    as r29, core M5 every 2.7 um      0.475%        0.439%        +74.0       +7.3
=====  ================================  ============  ============  ==========  =========

The drop of r30 is read from the sign-off's voltage files of that run,
since the run reports a passing drop only as a pass. Its sign-off then
failed only on the pending row of the drop, which the run asks to be
removed, and left the mutants and two gate-level runs open.
