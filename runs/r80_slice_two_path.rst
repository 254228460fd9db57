.. ===========================================================================
.. r80_slice_two_path.rst : first layout of the slice with the two-path engine
.. ===========================================================================

================================================
Run r80: First Slice Layout, Two-Path Engine
================================================

The slice was built from synthesis to routing on the RTL of commit
2e3da59, in its outline of 230.04 x 115.02 um, with three threads and the
flow of commit 5a6dd77 (its last repair now keeps 8 ps of hold, three
more than in r63). It is the first layout of the two-path reorder engine.

The figures against the slice of run r63 are given in the following
table. All are the router's own, from its final report.

=============================  ==============  ==============
Figure                         r63             r80
=============================  ==============  ==============
Synthesized cells              49,390          56,987
Cells after routing            63,168          73,151
Utilization, routed            58.8%           62.7%
Global route congestion        --              354
Setup at SS                    +28.4 ps        +38.9 ps
Hold at FF                     +7.9 ps         +12.3 ps
Detailed route violations      0               0
=============================  ==============  ==============

Synthesis estimated the clock met with 4 ps to spare, the latest path from
R2's sequence register to the egress queue's count. The plan's estimate of
59.6% at placement (section 5.6) stands against the 56% target, and the
routed 62.7% follows from it.

The sign-off's slack and electrical checks, run alone on r80, pass::

  PASS  electrical   13 of 13 items passed, 872 s
  PASS  slack        45 of 45 items passed, 875 s
  figures: period_ns=1.25 setup_slack_ns=0.058552 hold_slack_ns=0.011901

The floorplan check of CI on the same RTL reads 60.2% at placement
against the 56% target, which flow/open_targets now lists with its reason.

Not run on r80: the sign-off beyond slack and the electrical limits, the
views, the top on this slice, gate simulation and the project's own
checks.
