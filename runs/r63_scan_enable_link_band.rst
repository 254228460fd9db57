.. ===========================================================================
.. r63_scan_enable_link_band.rst : scan-enable slew and the top's link band
.. ===========================================================================

==============================================
Runs r63 to r67: Scan-Enable Slew and Link Band
==============================================

1. Slice
========

The slice's sign-off of run r61 read 11 pins over the 320 ps slew limit
at SS, all on one tree of repair buffers behind the scan enable. Both
sign-off modes hold the scan enable by case analysis, and the timer then
carries no slew down a constant net, so the flow's repair saw the tree at
about 49 ps. With the case analysis lifted, the router's own extraction
read the same tree at 353 ps and the sign-off's at 337 ps::

  signoff r61  slew/func/SS: 11 pins over; worst rebuffer10012/A 0.3373 ns (at most 0.32)
  router, scan_en held    rebuffer10012/A  49.1 ps
  router, scan_en free    rebuffer10012/A 353.4 ps

The flow's shift mode now leaves the scan enable free from the clock tree
on, with a false path from the port, so that its tree is repaired for
slew and load while no path of it is timed (SCAN_ENABLE_FREE). Run r63
is the slice built so. Its slack and electrical checks passed with the
worst slew at 265 ps, and r64 is its whole sign-off. A rebuild from the
clock tree with seven threads in place of eight gave the same DEF and
netlist, byte for byte.

r64 passed every check but the four that the constraints audit decides
(sdc, clocks, constrained, exceptions), whose audit was stopped at the
default hour. The configuration now triples every time-out, and those
four checks passed in a run of their own on the same layout, in 2 h 12
min while other runs shared the machine::

  PASS  exceptions   3 of 3 items passed, 7932 s
  PASS  clocks       16 of 16 items passed, 7933 s
  PASS  constrained  19 of 19 items passed, 7933 s
  PASS  sdc          21 of 21 items passed, 7936 s

r64's mutant check left 17, 99 and 109 alive. The bench gained a
directed case for each of 99 and 109, and the mutant check alone then
caught 29 of 30, and 20 of 20 in control logic. Survivor 17 forces a
load-table read enable on, which no port can show.

2. Top
======

The top was built again on the slice of r63, and four runs followed.

r64
  The port nets were kept from global route on, so that no repair could
  take a port's buffer off. Setup repair at global route had relied on
  taking buffers off, added thousands of cells instead, and detailed
  routing stayed at 10 to 20 violations for over 20 minutes. Stopped.

r65
  Without that, the design routed with no violation, but the last repair
  started from -472 ps of setup, and its reroute reached 31,156
  violations. Stopped.

r66
  With the scan enable freed only for the last repair, global route
  failed (GRT-0232): 454 nets had to leave the link band under slice 0
  along its 2.3 um height, over 385 tracks.

r67
  Repair buffers on link paths kept in the link band.

The cause of r65 and r66 is the same. The link band is an exclusive
region, and repair buffers join no group, so the legalizer put a hold
buffer that repair had inserted between a link port and its slice pin
outside the band. In r65 one such buffer stood 117 um up in the strip,
and its link input took 472 ps too long::

  lnk_rx_data[191] (in)             1399.9
  input3180/Y  (BUFx2, in the band)  1565.5
  hold69772/Y  (BUFx2, in the strip) 1890.9
  u_slice0/lnk_rx_data[191]          2069.6   slack -472.4

After global route, every buffer, delay cell or inverter whose nets reach
only link ports, the slices' link pins and the band's cells now joins the
band next to the cell or port that it serves (184 cells in r67). The last
repair of r67 then started from -30.8 ps and ended with one path short.
It also gives logic loads of an input port a buffer of their own, since
dev_out1_ready met a logic gate in r46, and keeps the port nets from
then on. In r67 no port needed one.

3. Results
==========

The runs are compared in the following table, with the router's figures
for route and the sign-off's for signoff.

=====  =========  ===============  ==========  =========  =========  =======
Run    Level      Stage            Setup (ps)  Hold (ps)  Overflow   Cells
=====  =========  ===============  ==========  =========  =========  =======
r61    ars_slice  signoff          +45.9       +6.4       ..         63,239
r63    ars_slice  route            +28.4       +7.9       ..         63,168
r63    ars_slice  slack, electr.   +37.3       +6.8       ..         ..
r64    ars_slice  signoff          +37.3       +6.8       ..         64,280
r64    hanley_ars detailed route   ..          ..         ..         ..
r65    hanley_ars last repair      -472.4      -2.3       ..         ..
r66    hanley_ars global route     ..          ..         failed     ..
r67    hanley_ars route            -38.7       +9.8       55         122,184
r67    hanley_ars signoff          -32.7       +9.3       ..         ..
=====  =========  ===============  ==========  =========  =========  =======

A dot marks a figure that the run did not reach or did not report.

4. Sign-off of r67
==================

The top's whole sign-off of r67 ran on the slice of r63. It read the
following (items shortened)::

  PASS  lock, design, structure, placement, crossings, equiv, rtl, bench,
        coverage, grid, parasitics, corners, mutants, lvs, macros, power,
        routing
  OPEN  size        48356 cells (at most 48000), buffers and ties aside
  FAIL  slack       setup/func/SS: -0.032697 ns, dev_in3_valid to
                    g_port[3].u_ingress.u_cell_g1.u_gate.u_icg/ENA;
                    21 of 62082 endpoints miss, by 0.07055 ns in all
  FAIL  electrical  nothing fails under the pending row: remove the row
  FAIL  gatesim     nothing fails under the pending row: remove the row
  PASS  ir          2 of 2 items passed
  PASS  drc         3 of 3 items passed

The sign-off's drop analysis read 1.93% on VDD and 1.82% on VSS against
the top's 2%. Its constraints audit had not ended after 180 minutes
(patience = 3) in the shift mode at SS, so sdc, clocks, constrained and
exceptions have no verdict.

The scan-enable leaf and dev_out1_ready, which r46 and r47 had left
open, pass, as does gate simulation from every start, so those pending
rows are removed. The mutants of the top's own draw leave 11 (the ring
node's position in slice 3 stuck) and 92 (control: the reorder engine's
cap test in slice 3 stuck), with no directed test yet.

The one path short runs from dev_in3_valid to the clock gate of port 3's
ingress stage g1. The gate's clock pin sits higher in the tree than the
registers, at 609 ps against their mean of 952 ps, so the port's budget,
which counts from that mean, loses 343 ps at the gate.

5. Checks of the project
========================

On the slice of r63 and the top of r67, the Vt mix (0.8% and 3.4% SLVT),
the spares (2.64% within 20.1 um, 3.32% within 23.7 um), the scan shift
(48 and 288 chains, 0 wrong bits) and the four-state reset simulation of
the routed netlists pass.

Flat timing across the hierarchy, on the netlists and extraction of the
sign-off runs r64 and r67, fails in both functional sessions that ran::

  FLAT func slow setup 13.7 hold -16.9
  FLAT func fast setup 226.7 hold -14.6
  ARRIVAL func slow clk_core/top registers 28546 mean 955.2
  ARRIVAL func slow clk_core/u_slice0 registers 15366 mean 883.3
  ARRIVAL func slow clk_core/u_slice2 registers 15366 mean 862.7
  ARRIVAL func slow clk_core port registers 13042 mean 899.4 worst
          g_port[0].u_select.read_odd$_DFFE_PP_ +87.0

The hold misses are input ports (scan_in[17] at an egress entry's scan
input, dev_in3_valid, the slices' link inputs). The constraints place
each port's budget at the mean clock arrival, which the flat session
finds at 776 ps at SS, where the top's sign-off, which sees the slices
through their timing views, finds 952 ps. The top's tree is not balanced
to the slices' insertion within 30 ps, as the plan asks: the top's own
registers stand 72 to 93 ps after the slices' at SS, and 24 to 59 ps at
FF. The shift sessions were not run.
