====================================================
Run route-2be04ae: Tree and Global Route of the Head
====================================================

1 Setup
=======

The placed database of place-2be04ae (RTL of bccac1d, two setup-repair
rounds) was taken through scan stitching, the balanced tree, repair after the
tree and global route with ``make grt BUILD=build/p20 THREADS=6`` and the
flow of commit 2be04ae, while the clean rebuild routed. Detailed routing was
not started in this run.

2 Results
=========

Slacks are in ps, with the SDC sourced again on the built tree, and with
placement parasitics, or global-route parasitics for the last column
(build/p20/reports: 4_cts_summary, 4_1_cts_repair_summary, 5_1_grt_summary).
The rebuild's figures, from the one-round placement of the same netlist, are
beside them.

=================================  ==============  ==============
Figure                             route-2be04ae   rebuild-54d7344
=================================  ==============  ==============
Scan chains on ``clk``             7 x 2,225-2,226 7 x 2,225-2,226
``clk`` spread SS / FF             77.7 / 58.0     77.7 / 58.0
Setup WNS SS, after the tree       -123.1          -164.5
Setup WNS / TNS SS, after repair   -113.4 /        -125.4 /
                                   -59.0 ns        -70.5 ns
Hold WNS SS / FF, after repair     +11.9 / -17.6   +11.9 / -17.6
Global-route overflow              0               0
Setup WNS / TNS SS, global route   -405.9 /        -367.7 /
                                   -159.2 ns       -190.3 ns
Hold WNS FF, global route          -82.6           -85.3
Utilization                        54.8%           54.8%
=================================  ==============  ==============

The second placement round gains about 12 ps after the tree and repair; the
tree and the repair after it, not the placement, now set the slack. With
the global route's parasitics both runs read about 370 to 410 ps worse,
which is the pessimism the flow has shown on every run before extraction.
