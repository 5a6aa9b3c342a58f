=====================================================
Run route-824f697: Tree, Repair and Global Route
=====================================================

1 Setup
=======

The placed database of place-824f697-fence (netlist of 824f697 with the miss-pin
fence) went through scan stitching, the tree, timing repair after the tree and
global route on eight threads (build/p10), with the flow of commit 61703c0: hold
repair may use the HB delay cells and stops at 2% of the instances. The run
was made to see whether the stages after placement, which took route-cf75042
from about half of the routing resources to 59% and an overflow of 1,195, leave
a global route that the detailed router can take. Detailed routing was not
started, since setup after the tree still misses by 223 ps and the RTL has
moved on since 824f697.

2 Results
=========

The figures of each stage are given in the following table, beside those of
route-cf75042. Slacks are in ps, read with the SDC as written, with placement
parasitics.

=================================  ================  ================
Figure                             route-824f697     route-cf75042
=================================  ================  ================
Scan chains on ``clk``             7 x 2,186-2,187   7 x 2,089-2,090
Clock-branch changes               343               365
Scan wire, flop to flop (mm)       67.8              67
``clk`` insertion at SS (ps)       347 to 445        381 to 494
Setup WNS, SS, after the tree      -245.9            -419.2
Hold WNS SS / FF, after the tree   -68.5 / -50.3     -98.1 / -86.3
Setup WNS, SS, after repair        -223.0            -318.3
Hold WNS SS / FF, after repair     -1.8 / -19.8      +14.2 / -4.5
Hold cells inserted                4,046 (4,011      7,903 BUFx2
                                   HB4xp67)
Utilization after repair           55.1%             55.8%
Global-route usage                 56.4%             59.1%
Global-route overflow              31                1,195
Wire length (mm)                   2,819             2,964
=================================  ================  ================

Hold repair found 5,171 failing endpoints and stopped at its cap (RSZ-0060) with
hold TNS at -6.3 ns as the flow reads it. That figure is pessimistic at SS,
because the flow gives the input ports' minimum budgets from the mean clock
arrival at FF, about 160 ps early at SS; read with the SDC as written, hold is
-1.8 ps at SS on one endpoint and -19.8 ps at FF (TNS -49 ps). Before the cap,
an uncapped run had added another 2,400 cells in 2,000 iterations for 0.3 ns
of TNS, and was stopped.

The overflow of 31 (M4 15, M6 8, M2 5, M5, M7) lies in 14 gcells at x = 38 to
42 um, y = 35 to 108 um, below the channel between the first two table columns.
The flow stops on any overflow, so this run ends at global route.

.. image:: img/route-824f697-congestion.png

3 Layer Adjustments
===================

The overflow lies on the horizontal layers, so two global routes of the same
database were judged with scripts/grt_probe.tcl: one with 50 congestion
iterations and the stock adjustments, and one with M2 and M4 holding back 15%
and 5% in place of 20% and 10%. The second reached no overflow after 18
iterations, and the first was stopped. The global-route stage was then run again
with the new adjustments (flow/grt_layers.tcl). The figures are given in the
following table.

=================================  ================  ================
Figure                             M2 0.20, M4 0.10  M2 0.15, M4 0.05
=================================  ================  ================
Overflow                           31                0
Usage of derated resources         56.4%             51.4%
Usage M2 / M4                      64.6% / 63.9%     63.2% / 57.5%
Wire length (mm)                   2,819             2,649
Setup WNS / TNS, SS (ps, ns)       -                 -766.3 / -837.5
Hold WNS, SS / FF (ps)             -                 -43.1 / -62.5
=================================  ================  ================

Timing on the global route's parasitics reads far worse than after the tree
(-223 ps); it is not repaired there, and the extracted figure after detailed
routing decides. Detailed routing was not started, because setup misses by far
more than the flow's guidance allows, and the netlist is no longer the current
RTL's.

4 What Follows
==============

The hold budgets of the input ports should be given per corner, which the flow's
numeric budgets cannot do in one SDC mode. Setup after the tree has to come near
zero before detailed routing is started on the current RTL.
