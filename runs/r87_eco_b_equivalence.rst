.. ===========================================================================
.. r87_eco_b_equivalence.rst : stepping B's slice proved equal to B's RTL
.. ===========================================================================

==================================================
Run r87: Equivalence of Stepping B's Slice
==================================================

1. Run
======

Both changes of stepping B were made again on A's routed slice of run
r80, copied as built, and B's slice netlist was checked against B's RTL.
The content keys of A's stages matched their sources, but the checkout
left every source newer than the copied results, so make was told to
take A's final database as built (``-o`` with its path). Every job ran
with four threads on CPUs 8 to 11.

Run r82 left nine points undecided in every job: the next state of the
eight exclude-mask bits (``u_tx.u_select.s3_exclude``) and of bit 2 of the
ring node's response register (``u_node.data_core``). The design of both
changes was first checked outside the equivalence checker, with Yosys SAT
proofs on the slice netlist cut at its registers, each register paired
with the RTL register of the same name and each macro output with its
bit of ``table_data``.

2. Cause
========

2.1 The aged loads
------------------

The suspected fault is not there. The ``s3_aged`` registers are enable
flops, built as a scan flop with the enable in the gate before its data
pin (an ``OAI22xp33`` that reads the flop's own output). With
``hold = s3_valid & (&s3_exclude)`` taken from the register outputs, the
data pin of all 32 bits equals the register's output whenever ``hold`` is
true, and the full cone equals ``s3_aged_next`` of B's RTL, built from
the RTL's own aging module. The data pins that change 1 taps therefore
carry ``hold ? s3_aged : s2_aged``. A's exclude-mask data pins equal
``~exclude_enable`` in the same way.

2.2 The changed registers
-------------------------

With registers paired by name, B's slice netlist computes the next state
of every exclude-mask bit, of the response bit and of the flag exactly as
B's RTL does. Each proof took under a second, and each was seen to fail
on a bad input: A's netlist against B's exclude rule, and the flag read
with the wrong polarity. A comparison of A's and B's netlists, pin by
pin, found no cell of A changed apart from the data pins of the nine
registers, besides the spares that the changes used. Change 1 was right,
and change 2 was right in function.

2.3 The flag's polarity and name
--------------------------------

Change 2 put the flag in a free spare flop, which has an inverted output
alone, and gave it the complement of the next flag, so the flop held the
complement of ``HELD_LOST`` under a spare's name. The checker pairs
registers by name and polarity, and reported the reference's flag and the
spare flop as registers without a partner. The response bit reads the
flag in a STATUS read, so its next state could not be compared. B's
synthesis against that netlist, register by register, named the response
bit as the point that differs with registers that no name pairs. The
checker's messages stand with the tool notes.

2.4 The exclude mask
--------------------

The eight exclude-mask points are equal by proof (section 2.2 and
section 4), but no direct job of B's RTL against B's slice netlist closed
them: with A's stages and both changes carried in, with no stages, and
with B's own synthesis stages. Why that search does not close them was
not found. Each of these points reads all 32 aged loads, that is, the
aging of all eight links from the load-table macros, where A's points
read one link each.

3. Fix
======

Change 2's flop now holds the flag itself, and its inverted output is
read as the flag's complement. The flop keeps its register's RTL name
(``u_regs.held_lost``, given to the script by make) as a property in the
database, and the netlist that the equivalence check reads gives the
flop that name. The spares of change 2 are compared in the following
table.

=======================  ============  =====
Master                   Before (r82)  After
=======================  ============  =====
``NAND2x1_ASAP7_75t_R``  7             4
``NOR2x1_ASAP7_75t_R``   1             2
``AND3x1_ASAP7_75t_R``   5             5
``OAI22x1_ASAP7_75t_R``  2             1
``AOI22x1_ASAP7_75t_R``                1
``INVx2_ASAP7_75t_R``                  1
``SDFHx1_ASAP7_75t_R``   1             1
Total                    16            15
=======================  ============  =====

Change 2 routed 33 nets again, with 0 violations and 0 wiring faults, and
the frozen-cell check found all 156,848 cells of A as they were. Change 1
is unchanged (38 spares). The spare-use report now lists 53 spares used
and 2,131 left free. Timing at the router's extraction is given in the
following table.

========================  ============  ======
Point                     Before (r82)  After
========================  ============  ======
Worst setup (ps)          +9.3          +9.3
Worst hold (ps)           +12.3         +12.3
Flag input, setup (ps)    +610.7        +622.5
Flag input, hold (ps)     +47.4         +29.7
Response bit, setup (ps)  +247.8        +247.9
Response bit, hold (ps)   +33.4         +27.7
========================  ============  ======

4. Equivalence
==============

``make equivalence-b`` now runs two proofs in a row. B's RTL is proved
against B's own synthesis, guided by that synthesis' stages, and B's
synthesis is proved against B's slice netlist register by register.
Both keep every register under its RTL name and polarity, so the second
proof pairs them one to one. Its bad input is B's slice netlist in which
the AO22 before ``s3_exclude[3]`` takes one input from the gate before
``s3_exclude[4]``. The jobs are compared in the following table.

==================================================  =========  ================================
Job                                                 Time       Result
==================================================  =========  ================================
direct, A's stages carried, old flag (before)       52 min     no answer, the nine points open
direct, A's stages carried, flag in its polarity    52 min     no answer, flag unpaired
direct, no stages, flag in its polarity             15 min     no answer (budget 900 s)
direct, no stages, flag named                       13 min     no answer (budget 900 s)
direct, B's own stages, flag named                  30 min     no answer, 1,023 outputs open
B's synthesis against B's netlist, old flag         42 s       no answer, response bit unpaired
B's synthesis against B's netlist, flag unnamed     20 s       equivalent
B's RTL against B's synthesis                       47 s       equivalent
B's synthesis against B's netlist                   12 s       equivalent, 36,765 points
bad input, one AO22 input crossed                   19 s       not equivalent, at that AO22
==================================================  =========  ================================

The whole target took 1 min 24 s, with ``eco-b1`` and ``eco-b2`` up to
date. The first proof is of mode replace with free registers, from the
reset and with the scan inputs held at 0, as A's proof is. The second is
strict, register by register. Together they prove B's slice netlist
equal to B's RTL. ``make eco-b-cases`` still fails on both of its bad
inputs.

5. Gate-level simulation
========================

``make bench-b-gates`` runs B's bench with B's slice netlist and the
kit's cell models in place of the slice's RTL, in all four slices of the
top, in four states from X and without cell timing. All 13 of B's runs
pass, as given in the following table (seed 1, 2 min 29 s in all).

================  ========  ================  ========
Run               Time (s)  Run               Time (s)
================  ========  ================  ========
workload          12.3      backpressure      8.0
latency           8.1       protocol          8.1
reorder           16.6      contexts          8.2
aging             17.6      overtaking        9.4
links             11.2      unreachable       12.1
core_reset        10.4      held_lost         13.5
ring_reset        7.3
================  ========  ================  ========

The unreachable run checked 5,698 choices, 3,803 of them unlike
stepping A's. A's netlist fails B's held_lost run, which is the target's
bad input, and B's unreachable run::

  BENCH FAIL: held_lost: node 1 STATUS reads 00000001, no model candidate agrees
  BENCH FAIL: unreachable: model mismatch at cycle 396 (S+245): link 19: expected idle

The bench was first built in Verilator with the netlist in all four
slices. Translation took 45 minutes and 8.2 GB and wrote 676 MB of C++,
whose compilation ran at 3 to 5 GB a file and was stopped.

6. Open
=======

- The SAT proofs of section 2 were made with scripts outside the
  repository and are not rerun by make.
- No direct job of B's RTL against B's slice netlist has passed
  (section 2.4).
- B's GDS changed with change 2. The slice's XOR against A has not been
  run again, and B has had no sign-off run.
- The gate-level runs used seed 1 alone and no cell timing.
- The mapper's refinement leaves a spare that it frees on the tie net of
  the spare it moved to, so 11 free spares hang on the tie cell of
  another cluster (``spare_40_3`` on ``spare_73_low``, for example). This
  was seen in r82's layout as well and was not changed.
