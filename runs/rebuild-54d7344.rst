=================================================
Run rebuild-54d7344: Clean Rebuild
=================================================

1 Setup
=======

A fresh clone of commit 54d7344 (RTL of bccac1d; balanced clock branches of
39394fc, the grid of d2886b2, detailed routing to 64 iterations) was built
with ``make signoff THREADS=8`` from an empty build folder, with an empty
HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. The command runs
every stage to GDS, then the sign-off command in full and the project's own
late checks. It stopped after 204 minutes at the global route, whose
overflow stops the flow before detailed routing by design.

2 Results
=========

The figures are given in the following table. Slacks are in ps at SS unless
marked, read with the SDC as written, with placement parasitics.

===================================  ==========================
Figure                               rebuild-54d7344
===================================  ==========================
Synthesis to placed database         14:09 to 15:34 (85 min)
Scan chains on ``clk``               7 x 2,225-2,226, 93 on ``ring_clk``
Clock-branch changes, scan wire      355, 72.5 mm
Branches moved (three passes)        67, 47, 9
``clk`` insertion SS / FF (ps)       354 to 432 / 209 to 267
Spread SS / FF (ps)                  77.7 / 58.0
Setup WNS after the tree             -164.5
Setup WNS / TNS after repair         -125.4 / -70.5 ns
Hold WNS SS / FF after repair        +11.9 / -17.6 (TNS -0.5 ns at FF)
Logic cells after repair             146,998
Utilization after repair             54.8%
Global-route overflow                226 (M2 48, M4 93, M6 72)
Global-route usage, wire length      54.0%, 2,778 mm
===================================  ==========================

The worst setup paths after repair run from the reset synchroniser's output
into the clock-gate enables of the ports (-125.4 ps), from the miss-lane
input ports into the miss unit's source match (-123 ps), and from the S3 leaf
flags into delay_s4. Hold repair again spent most of its iterations on
miss-lane inputs that the FF-mean budgets make pessimistic at SS.

3 Overflow
==========

The overflow is horizontal and lies in few places: 109 of the 203 units in
the congestion report sit in one column of global-routing cells at x = 45.6
um, from the south edge up to y = 90 um, below the table's bank 0 column, and
most of the rest west and south of that column (x 20 to 60 um, y 80 to 160
um). The power grid there is the same as on route-824f697, whose global route
had no overflow with the same layer adjustments: an M5 strap at x = 45.8 um
with its M2 to M5 vias, on both grids. The columns that overflow (x = 39.9,
45.6 and 50.7 um, with 109, 29 and 11 units) are the routing-cell columns that
hold a pair of M5 straps (at 40.26, 45.66 and 51.06 um for VSS), whose via
stacks to the M2 rails take horizontal tracks on M2 to M4, and cell density
along them is even (0.52 to 0.55 in 3 um slices from x = 30 to 63 um, y = 10
to 80 um). The horizontal demand there is higher than on 824f697's netlist,
which is not yet explained; the netlist (bccac1d) and its placement are the
other differences.

4 Global-Route Probe
====================

The repaired database was routed again by scripts/grt_probe.tcl (30
congestion iterations, four threads, 31 minutes) with less held back on the
horizontal layers: M2 0.10, M4 0.0 and M6 0.05 against 0.15, 0.05 and 0.10,
the vertical layers unchanged. The overflow fell from 226 to 20 (M4 12, M6 6,
M2 1, M7 1) at 50.6% usage, with 8 units left in the column at x = 39.9 um,
and the router asked for M6 at 0. A second probe with M6 at 0 as well routed
with no overflow at 47.4% usage in 10 minutes (M2 60.2%, M4 52.9%, M6 45.0%),
so the flow's adjustments became M2 0.10, M4 0.0 and M6 0.0 (commit after
this record's first version). Holding back less on the horizontal layers
makes detailed routing harder; that is not yet seen.

5 Second Start
==============

The clone was given flow/grt_layers.tcl of commit 10672e1 and ``make signoff``
was started again at 18:38. The content stamps found only the global route's
inputs changed, so it began there. The global route ended with no overflow
(47.4% used) after 12 minutes. With global-route parasitics, setup was
-367.7 ps (TNS -190.3 ns) and hold -85.3 ps at FF. Detailed routing began at
18:50, with setup that far from met, so that the rebuild's later stages are
exercised; its timing is left to the repair after the tree and the ECO stage.
Detailed routing was stopped at 19:05, ten per cent into its first iteration
(about two hours a full iteration at that pace), to free the cores for a
placement and CI on the RTL of a41fb09; it would not have finished before the
session ended.

6 Not Done
==========

Detailed routing, fill, the ECO stage, GDS, the sign-off run and the own late
checks did not run, since the flow stops on the overflow. So it is not yet
shown that ``make signoff`` rebuilds every result from a clean checkout. The
RTL at the head (92e6aa1) has two more RTL changes than this rebuild.
