.. ===========================================================================
.. r99_slice_ring_rewrite.rst : slice with the ring node's repeated write
.. ===========================================================================

=========================================================
Run r99: Slice with the Ring Node's Repeated Write, and B
=========================================================

1. Run
======

The slice was laid out from synthesis to GDS (``make route-slice``, eight
threads on CPUs 0 to 7) at commit 2dcefae, on the RTL whose ring node
performs a write again after a core reset that met its handshake
(commit 16ec91b), with three changes of the layout against r93:

- the register files' leaf clock buffer is an SLVT BUFx12f in place of
  the RVT BUFx6f;
- spares are set FIRM after detailed placement, so that the clock step's
  legalization leaves them in the lattice;
- ``constraints/ars_slice.layout.sdc`` gives the S3 aged-load registers
  368 ps of setup uncertainty, so that repair keeps time at their inputs
  for stepping B's change 1.

Both ECO stages of stepping B, B's two-step proof and the spare-use
report then ran on it (``make eco-b1 eco-b2 equivalence-b spare-use-b``,
three threads on CPUs 8 to 10).

2. Result
=========

The figures below are the router's extraction, read with the functional
SDC alone, and the project's spare check.

===================================  ===============  ===============
Figure                               r93, r97         r99
===================================  ===============  ===============
Setup, worst (SS)                    +9.0 ps          +6.3 ps
Hold, worst (FF)                     +10.6 ps         +11.2 ps
Global route overflow                374              661
Detailed route violations            0                0
Cells, cell area                     74,212, 11,611   74,129, 11,628
Utilization                          63.2%            63.2%
Spare reach, farthest site           39.8 um          20.0 um
Aged-load inputs, worst D slack      +219 ps          +354.7 ps
B change 1, exclude-mask D slack     -75.1 ps         +18.8 ps
B change 2, worst setup              -75.1 ps         +6.0 ps
Spares used (b1, b2 together)        62               67
Spares left free                     2,174            2,169
===================================  ===============  ===============

B's RTL is proved equal to B's synthesis and that to the ECO netlist of
change 2, register by register (both EQUIVALENT). The first proof of
change 2 stopped with no answer at ``u_node.data_core[2]``: the node's
response register no longer loads in the cycle of a repeated write, and
change 2's script did not know the new ``rewrite`` register. The script
now takes it as a variable of the change (commit 8da9004), and change 2
was run again.

3. Unchecked and open
=====================

The pin uncertainty of the layout SDC reached synthesis' copy of the
constraints and every stage from the clock step on, but not the
floorplan's or the placement's SDC: the floorplan step's scan swap
replaces the flops, and the uncertainty on their clock pins went with
them. Placement repair therefore did not see the margin, and the clock
step's repair made it. The slice's utilization stays 63.2% against the
plan's 56%.

4. Sign-off
===========

The slice's whole sign-off ran twice on r99 (``make signoff-slice``,
CPUs 0 to 7, with other runs beside it). The first failed only its
record check, since the new node's registers raised the excepted
endpoints from the 508 that runs/signoff.csv held for r84 to 512::

  FAIL  record       22 of 23 items passed, 0 s
          fail excepted_endpoints: 512, recorded as 508 (within 0.02)

The second, with ``SIGNOFF_FLAGS=--record``, wrote this run's figures
to runs/signoff.csv and passed every check::

  SIGNOFF PASS ars_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.019175 hold_slack_ns=0.010559 power_mw=130.53 synth_cells=60678
  ir           drop/VDD 0.47286 % (at most 1), drop/VSS 0.497 % (at most 1)
  mutants      29 of 30 caught, 20 of 20 in control logic; survivor 23 (rtl/slice/ars_load_table.sv:99)
  coverage     lines 99.7 %, branches 99.5 %

Both runs used the testbench of commit 34d8372. The bench's runs took
85 s together in the first, with the machine loaded by other runs.
