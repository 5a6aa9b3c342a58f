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

6 Third Start: Route to GDS
===========================

In the next session the clone was started again with the same command
(log of 20:44). The content stamps found nothing changed before detailed
routing, so it resumed there with 64 iterations. It left 282,940 violations
after iteration 0 (36 minutes) and 219,233 after iteration 1 (38 minutes), a
fall of 23%, so 64 iterations would have taken about 40 hours, and the run
was stopped. The clone then took flow/detail_route.tcl of commit ab942d6
(the router stops after its iteration 3) and the Makefile of commit 927dfdf
(the sign-off run pinned to the thread count and recording its figures),
and ``make signoff THREADS=8`` was started again at 22:04. So the clone's
inputs are commit 54d7344 with three files of later commits: the layer file
of 10672e1, the routing script of ab942d6 and the Makefile of 927dfdf. Its
RTL is that of the head since 9715cbf; its placement stage is the one-round
stage before 2be04ae.

The stamps redid the detailed route alone. Its iterations 0 to 3 left
282,940, 219,233, 232,345 and 168,229 violations (3 hours 3 minutes in all,
peak 30.2 GB). Fill, the ECO stage, the final database and the GDS followed
in 16 minutes; the GDS (393 MB) was written at 01:30. The figures are given
in the following table (build/flow/reports of the clone: 5_2_route_summary,
5_4_eco_summary, 6_final_summary, 6_final_clocks). Slacks are read on the
extracted final database with propagated clocks.

===================================  ==========================
Figure                               rebuild-54d7344, routed
===================================  ==========================
Router violations after iteration 3  168,229 (M2 71,377, M4 39,221,
                                     M3 36,950)
Antenna nets (router's check)        0
Wire length                          2,216.8 mm
Setup WNS / TNS, SS (func)           -486.6 ps / -612.8 ns
Setup WNS, FF                        +82.9 ps
Hold WNS SS / FF                     -28.9 ps / -82.3 ps (TNS -4.0 ns
                                     at FF)
``clk`` insertion SS / FF            353 to 565 ps / 218 to 386 ps
Spread SS / FF                       211.4 / 167.8 ps
``ring_clk`` spread SS               4.7 ps
Logic cells, registers, clock        146,998, 15,679, 3,353
buffers
Utilization                          54.8%
Fill cells                           700,184
ECO stage                            no round: setup worse than
                                     -100 ps and more than 300
                                     failing hold endpoints
===================================  ==========================

The violations are on M2 to M4 above all (short, end-of-line keep-out and
spacing), and lie in two regions, shown in the map below (scripts/drc_map.py
on the router's report): south of the table columns in the west (x 10 to
100 um), heaviest in the column of the M5 strap pairs at x = 40 to 50 um that
the global route's overflow had marked in the first start, and the port
region south of the wheel macros in the east (x 170 to 250 um), which is
dense with registers. The centre, with the miss fence, is nearly clean. The
global route held back only 10% of M2 and none of M4 and M6 to reach no
overflow, so its guides ask more of those layers than the detailed router can
give at this density. The routed setup figure comes from a route with
shorts and detours: the worst path (the table-half select into
s3_leaf_value, -486.6 ps) has 300 to 375 ps slews on nets of 29 to 52 fF,
and the clock spread grew from 77.7 ps after the tree to 211.4 ps.

Short excerpts of these reports are kept in runs/excerpts/rebuild-54d7344.

.. image:: img/rebuild-54d7344-final.png

.. image:: img/rebuild-54d7344-drc.png

The make target then started the sign-off run in full (``signoff run
signoff/isq.toml -D build=build/flow -j 8 --record``) at 01:30, followed by
the project's late checks.

7 Not Done
==========

The route does not converge at this density, so the routing, DRC, LVS,
electrical and slack checks are expected to fail on this GDS. A copy of
5_3_fill.odb as the ECO stage's output kept an old date, so a second make
took that stage for out of date; commit 15e1898 mends that for later runs.
The placement of the head's flow (two repair rounds, place-2be04ae) has not
gone through the tree and routing in this rebuild.
