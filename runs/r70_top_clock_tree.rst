.. ===========================================================================
.. r70_top_clock_tree.rst : the top's clock gates, slice balance and audit
.. ===========================================================================

===================================================
Runs r68 and r70 to r77: The Top's Clock Tree
===================================================

1. Causes
=========

Run r67 missed setup by 32.7 ps on one path, from ``dev_in3_valid`` to
the clock gate of port 3's ingress stage g1. Each of the top's 60 clock
gates drove one 512-bit register, and the tree reached the gate at the
root of a branch of three or four levels, 343 ps ahead of its registers
at SS. The port's budget counts from the registers' mean arrival, so the
enable lost those 343 ps.

Flat timing of r67 put the top's own registers 72 to 93 ps after the
slices' at SS. At the end of the tree step the slices' clock pins stood
at about 507 ps and the top's registers at about 920 ps, while the routed
slice's flops arrive on average 318 ps after its pin (measured on the
slice of r63). The tree builder had balanced the pins on about 413 ps of
the slice's insertion, closer to its latest flop than to its mean.

2. Runs
=======

r68
  The constraints audit alone, patience 5, on r67's layout. It shared the
  machine with the top's rebuilds, two flat timing sessions and several
  simulations, and walked the ports at about 1.9 s each, against 0.7 s in
  r67's whole run. After 47 minutes it had walked 1,450 of about 9,000
  ports once of the two passes, which put its end near 9.5 hours, past
  its 5-hour time-out. It was stopped. The audit needs an otherwise idle
  machine.

r70
  The slices' clock pins delayed alone (flow/scripts/block_clock_balance.tcl,
  four buffers a slice). The slices' later clock took the hold margin of
  2,108 input ports, whose buffers became delay cells, and global routing
  failed with an overflow of 11,837 tracks.

r71
  Each clock gate copied for every 64 neighbouring registers before the
  tree (364 copies, flow/scripts/clock_gate_split.tcl), and the slices
  balanced after it. The tree's latency fell from 517 - 922 ps to
  285 - 657 ps, one input port needed a delay cell, and the clock tree
  step ended with setup and hold met. The sign-off's slack check passed
  (setup +7.1 ps, hold +8.9 ps). Its electrical check read 21 pins over
  the slew limit: the copies' test enables hung on their original gate's
  scan enable leaf, up to 345 ps, and one net of the scan mode's tree,
  412 ps, which no flow step times since both modes hold it constant.

r72
  The copies made at placement, ahead of the scan enable's tree, so that
  the tree would drive them. The tree builder then reached the registers
  at a mean of 765 ps, global routing's hold repair found 1,060 ends at
  up to -40.7 ps, and its overflow rose to 5,005. Stopped.

r73
  As r71, with each copy's test enable taken from the nearest leaf of
  the scan enable's tree, and the flow's shift mode leaving the scan mode
  free as well as the scan enable. Setup +23.3 ps and hold +9.2 ps at
  sign-off, four pins over the slew limit, all on one net of the scan
  mode's tree (390 ps).

r74
  A second round of the routed repair in the shift mode. It saw no pin
  over a limit, since the routed repair times the first mode only, and
  the layout came out as r73's.

r75
  The scan mode's tree repaired for slew at global route with its case
  analysis lifted for that step, and then kept
  (flow/scripts/scan_mode_tree.tcl). Slack and the electrical limits
  pass at sign-off.

r76
  Input ports whose buffer feeds only registers keep 25 ps of hold
  (PORT_HOLD_MARGIN), since flat timing counts their budgets from the mean
  of every register, about 20 ps earlier at FF than the top's own mean.
  19 port buffers became delay cells, and flat hold at FF went from -8.4
  to -6.6 ps. The sign-off read the scan mode's tree at 552 ps after
  detailed routing, which no repair after global route had seen.

r77
  The last repair lifts the scan mode's case analysis in the functional
  mode, with a false path from the port, and keeps 12 ps of hold. Slack
  and every electrical limit pass at sign-off (setup +14.0 ps, hold
  +13.4 ps), for 7,000 more hold buffers (106,663 cells), and flat hold at
  FF reads -4.7 ps::

    PASS  electrical   13 of 13 items passed, 1223 s
    PASS  slack        45 of 45 items passed, 1228 s
    figures: period_ns=1.25 setup_slack_ns=0.013962 hold_slack_ns=0.013373

  The hold margin of 12 ps, like the 25 ps at input ports of r76, treats
  the symptom of a balance made at SS only, and should go back once the
  balance weighs both corners.

3. Figures
==========

The runs' figures are given in the following table. Sign-off figures are
from ``signoff run --only slack,electrical``. Flat figures are from the
project's flat timing check on the router's own parasitics of the top
and the slice's view parasitics, functional mode.

=================================  ==========  ==========  ==========  ==========
Figure                             r67         r71         r73         r75
=================================  ==========  ==========  ==========  ==========
Clock gates                        60          424         424         424
Tree latency at SS, tree step      517 - 922   285 - 657   272 - 650   272 - 650
Setup at SS, sign-off              -32.7 ps    +7.1 ps     +23.3 ps    +24.4 ps
Hold at FF, sign-off               +9.3 ps     +8.9 ps     +9.2 ps     +9.7 ps
Pins over the slew limit           0           21          4           0
Cells, router                      122,184     98,659      99,835      100,145
Top registers, flat SS             955.2 ps    677.8 ps    671.6 ps    672.4 ps
Slices' registers, flat SS         862.7 -     673.3 -     665.4 -     666.3 -
                                   883.3 ps    680.8 ps    679.0 ps    679.1 ps
Worst port register, flat SS       +87.0 ps    +22.2 ps    +26.2 ps    +26.2 ps
Worst port register, flat FF       -42.7 ps    +34.7 ps    +29.6 ps    +31.1 ps
Flat hold at SS / FF               -16.9 /     +24.4 /     +24.4 /     +24.4 /
                                   -14.6 ps    -0.5 ps     -6.9 ps     -8.4 ps
=================================  ==========  ==========  ==========  ==========

r75's sign-off checks of slack and electrical limits both passed::

  PASS  electrical   13 of 13 items passed, 1164 s
  figures: period_ns=1.25 setup_slack_ns=0.024402 hold_slack_ns=0.009668

The shift mode of r73 passes flat at SS (worst port register +27.7 ps)
and misses at FF: hold -6.9 ps and 19 port registers over 30 ps, the
worst +31.7 ps. No register is left untimed in either mode since the
flat sessions read the clock gate without its "ENA or SE" condition.

4. What is still open
=====================

The balance is made at SS. At FF the slices' flops arrive 23 to 39 ps
before the top's (r73), because the slices' own trees scale from SS to
FF by 0.62 and the top's by 0.67. The flat hold misses at FF are on
device inputs into the ingress buffers, whose budget counts from the
mean of every register in the flat session, 21 ps earlier than the top's
own mean that the sign-off uses. A balance that weighs both corners, or
a few picoseconds more hold margin at those ports, is next.
