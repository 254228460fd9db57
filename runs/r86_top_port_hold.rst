.. ===========================================================================
.. r86_top_port_hold.rst : the top's inputs repaired against the flat mean
.. ===========================================================================

=====================================================================
Run r86: The Top's Core Inputs Repaired for the Whole Block's Mean
=====================================================================

1. Change
=========

In flat timing of r85 the core inputs missed hold at FF by 12.0 ps. Their
budgets count from the whole block's mean arrival, which at FF stands
25 ps ahead of the top's own mean, the one that the top's flow and
sign-off count from. The flow now repairs the core inputs for hold as if
their data changed 25 ps ahead of the mean: the top's constraints take
the minimum input delay from ``port_hold_margin``, which only the flow
sets (PORT_HOLD_MARGIN = 25), so the sign-off's budgets are unchanged.
The port buffers' swap to delay cells now aims at the flow's general
hold margin, since the margin is in the constraint. The slice was not
laid out again: make was given the slice's clock-step database as old,
since the changed scripts leave the slice's steps as they were.

2. Result
=========

The clock step gave 128 input ports a delay cell (14 in r85). The
figures are given in the following table, flat timing by ``make
check-flat`` on the sign-off's netlists and parasitics.

==========================  ==============  ==============
Figure                      r85             r86
==========================  ==============  ==============
Cells                       104,207         110,980
Cell area                   17,488.1 um2    18,068.5 um2
Global route overflow       30 tracks       26 tracks
Router violations           0               0
Sign-off setup              +24.6 ps        +11.7 ps
Sign-off hold               +7.5 ps         +3.9 ps
Flat setup, func SS         +6.8 ps         -8.4 ps
Flat hold, FF               -12.0 ps        -1.0 ps
Port registers over 30 ps   26 SS, 1,581 FF  9 SS, 763 FF
==========================  ==============  ==============

The sign-off's slack and electrical checks, run alone, gave::

    PASS  electrical   13 of 13 items passed, 796 s
    PASS  slack        45 of 45 items passed, 802 s
    figures: period_ns=1.25 setup_slack_ns=0.011735 hold_slack_ns=0.003886

The input ports' hold at FF now passes flat. The last hold miss at FF,
-1.0 ps, runs from a slice's ``cout`` register into the top's egress
buffer, a slice register that stands 41 ps ahead of the top's at FF. The
new setup miss at SS, -8.4 ps, is at device inputs into port 1 and 2's
ingress registers: at SS the whole block's mean stands 18 ps after the
top's own, so the inputs' budgets start later flat than alone, and the
delay cells added for hold take the rest.

3. Conclusion
=============

A margin at the ports moves the miss from hold at FF to setup at SS.
Both come from one cause, the slices' registers standing late at SS
and early at FF against the top's (runs/r85_top_flat.rst), and only a
balance that holds at both corners mends both. The change stays for
now, since it leaves the smaller misses (-8.4 ps and -1.0 ps against
+6.8 ps and -12.0 ps) and the sign-off of the top alone passes.
