.. ===========================================================================
.. r85_top_flat.rst : the top on r84 and its first flat verdict
.. ===========================================================================

===============================================================
Run r85: The Top on the Slice of r84, and Flat Timing Restored
===============================================================

1. Run
======

The top was laid out from synthesis on the slice of run r84, with the
slice's views made one corner to a session. Settings are those of r83.
Flow at commit 82808b4, eight threads on eight cores.

=====================  ==============  ==============
Figure                 r83             r85
=====================  ==============  ==============
Cells                  106,522         104,207
Cell area              17,614.9 um2    17,488.1 um2
Global route overflow  41 tracks       30 tracks
Router violations      0               0
Flow setup, SS         +0.8 ps         +23.7 ps
Flow hold, FF          +14.7 ps        +10.8 ps
Sign-off setup         +6.6 ps         +24.6 ps
Sign-off hold          +6.4 ps         +7.5 ps
Electrical limits      pass            pass
=====================  ==============  ==============

The sign-off's slack and electrical checks, run alone, gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    figures: period_ns=1.25 setup_slack_ns=0.024637 hold_slack_ns=0.007537

The clock step gave the slices' ``clk_core`` pins four or five buffers,
17 in all, and estimated the slices' registers at +21.7 to +31.0 ps from
the top's mean at SS and -21.1 to -33.8 ps at FF.

2. Flat timing
==============

Flat timing of r83 had given no verdict. Two faults stood behind it.
The pattern that swaps the kit's sequential libraries for the copies
without the clock gate's "ENA or SE" condition never matched the kit's
file names (``_SEQ_LVT_SS_`` against ``_SEQ_SS_``), so the sessions read
the kit's own files, and in the shift mode every gated register was left
untimed. And four sessions of the stand-alone timer, 11 GB and 33
minutes each, ran the machine out of memory while the sign-off ran. The
13,852 unannotated drivers that the sessions report are the spare cells'
and the unused carry outputs, which drive no net.

With the pattern mended, the shift mode at SS of r83 timed every
register and passed. The check now runs in the router's timer, which
reads the slices' parasitics under their instances: the four sessions
and the bad inputs take 93 s together, at 2 GB a session. On r85 they
give the following.

=======  ======  =========  =========  ===============  ======================
Mode     Corner  Setup, ps  Hold, ps   Slices-top, ps   Worst port register
=======  ======  =========  =========  ===============  ======================
func     SS      +6.8       +27.4      +21 to +29       +38.0 ps, 26 over
func     FF      +276.3     -12.0      -24 to -41       +38.7 ps, 1,581 over
shift    SS      +946.5     +27.4      +21 to +29       +44.0 ps, 186 over
shift    FF      +1,111.1   -12.0      -24 to -41       +48.3 ps, 1,948 over
=======  ======  =========  =========  ===============  ======================

The hold misses at FF are input ports (``scan_in[14]``,
``dev_in3_data[327]`` and other data bits) into the top's ingress and
egress registers. Their budgets count from the whole block's mean
arrival, which the slices' early registers pull 25 ps ahead of the top's
mean, the one that the top's own sign-off counts from (+7.5 ps there).

3. Diagnosis
============

The slices' path scales more from SS to FF than the top's own. The top's
registers arrive at 758 ps at SS and 514 ps at FF (0.68 of SS). A
slice's registers arrive at 779 to 787 ps and 473 to 490 ps (0.61), its
own tree taking 344 ps and 196 ps (0.57) of that. A chain of buffers at
the slice's pin moves both corners together, so it can only split the
difference, which is some 55 ps: the chain ends with the slices late by
about 25 ps at SS and early by about 33 ps at FF.

The bound on port registers also fails on each level's own spread. The
slice's registers span 329 to 420 ps at SS, and the top's 748 to 864 ps,
about 90 ps and 116 ps, against the plan's 30 ps about the mean. The
latest ones sit behind clock gates and beside the load-table register
files.

4. Open
=======

- Clock arrivals at FF and the hold of the input ports at FF in flat
  timing, and the 30 ps bound in both modes and corners. The fixes to
  try are a slice tree whose delay is less cell-bound (fewer, larger
  buffers on the routed wire model), gated branches balanced after the
  tree in each level, and the top's tree built on the same wire model.
- PORT_HOLD_MARGIN (25 ps) and the last repair's hold margin (12 ps)
  stay, since flat hold at FF does not yet pass.
