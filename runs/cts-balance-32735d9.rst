================================================
Run cts-balance-32735d9: Balanced Clock Branches
================================================

1 Setup
=======

The stitched placement of route-32735d9 (build/p13, RTL of 32735d9) went
through the tree and the repair after it again with the flow of commit
39394fc on four threads (build/p13b), which moves the clock gates, the
register files' clock buffers and the outlying flop leaf buffers on the free
tree after the tree is built (flow/clock_balance.tcl). Everything else was as
in route-32735d9.

2 Results
=========

The figures are given in the following table. Slacks are in ps, read with the
SDC as written, with placement parasitics.

=================================  ==================  ================
Figure                             cts-balance-32735d9 route-32735d9
=================================  ==================  ================
Branches moved (three passes)      88, 47, 62          -
``clk`` insertion at SS (ps)       367 to 472          318 to 467
Spread at SS / FF (ps)             104.3 / 72.4        149.1 / 99.7
Setup WNS, SS, after the tree      -278.0              -304.0
Setup WNS, SS, after repair        -180.3              -295.2
Setup TNS, SS, after repair (ns)   -102.8              -133.5
Hold WNS SS / FF, after repair     -60.3 / -50.4       +19.7 / -35.9
Hold TNS SS / FF, after repair     -0.13 / -0.14 ns    0 / -0.21 ns
=================================  ==================  ================

Setup after repair gains 115 ps. The wheel write path of route-32735d9, with
four delay cells in series, is gone from the report, since the register files
are now clocked ahead of the flops. The worst setup path after repair is an
input port (miss_l0_preg[2] into the miss unit's source match), and the worst
hold paths are input ports too (miss_l1_preg[0] into miss_clear_preg[8]).

3 Cause and Open Points
=======================

Hold repair reads the input ports' minimum budgets from the mean clock
arrival at FF at both corners, which is 146 ps early at SS on this tree. Hold
repair spent most of its 5,000 iterations on miss-lane inputs that it could
not mend at SS without breaking setup there (-188 ps throughout). The same
constraints read with each corner's own arrival, as the sign-off does, would
pass these paths at SS. A repair with a budget per corner is not yet in the
flow: a multi-mode session (one SDC a corner) stopped with an assertion in
estimate_parasitics.
