=====================================================
Run route-445f5b3: Router Convergence, Tree and Route
=====================================================

1 Router Convergence
====================

The router was run on to iteration 3 on the resized database of run
probe-b28abfe (the netlist without the five- and six-input AO and OA gates,
placed by the flow of b28abfe, routed globally by scripts/route_probe.tcl), on
twelve threads. Iterations 0 and 1 repeated that run's counts exactly. The first
three iterations rework every net and the count stalls after the second, as in
the density probe. Iteration 3 is the first that works only around the markers,
and it left a fifth of the violations, in 20 minutes.

=========  ==========  ===========  ====================================
Iteration  Violations  Time (min)   Note
=========  ==========  ===========  ====================================
0          87,405      51           same count as probe-b28abfe
1          33,842      56           same count as probe-b28abfe
2          35,600      39
3          7,002       20           M2 2,269, M3 1,860, M4 1,708
=========  ==========  ===========  ====================================

The times of iterations 0 and 1 are on a loaded machine (39 minutes each when
the router ran alone). After iteration 3 the violations gather in one region
west of the centre below the table (x 70 to 115 um, y 45 to 60 um), with a few
vertical stripes below it and a weaker band in the south-east, as the map shows.

.. image:: img/route-445f5b3-drt3.png

The region holds 5,273 cells, of which 61% lead within eight levels to the ready
unit's ``ready_held`` registers, 18% to ``pend_valid`` and 6% to
``killed_held``. Its cell utilization after placement is 52%, below the core's
average (54.6% after the tree), so the region is dense in wiring, not in cells: each register's next state
takes events from every issue port, both miss lanes and the kill history.

2 Resuming a Capped Route
=========================

``make route-resume`` runs the router again on a capped route's own database.
On the platform's gcd, a run resumed after iteration 0 kept its 61 violations
through the next three passes and ended at 0, as a fresh run did. On this
block the first resumed run stopped 2 minutes into its iteration 0 with
DRT-1231 (pin ``SE`` of a scan register without an access point). With the
wires of ``scan_en`` (15,440 pins) taken off first, the resumed run went on,
and its counts are given in the following table. It ran the steps of
``make route-resume`` (open the saved route, take off the listed nets' wires,
detailed_route to iteration 6) from a scratch script on the probe's database,
which is outside the flow's build folder. Its own iterations 0 to 2
took 50 minutes and brought the count back to about that of the saved route,
and its iterations 3 and 4 then took a third off each, in 12 and 11 minutes.
The run went on to iteration 6 after this record was written.

=================  ==========  ===========
Resumed iteration  Violations  Time (min)
=================  ==========  ===========
0                  15,640      21
1                  7,949       22
2                  7,321       7
3                  4,742       12
4                  3,025       11
=================  ==========  ===========

The map after the resumed iteration 3 shows the same region, and stripes along
x = 100 um below the table and in the south-east.

.. image:: img/route-445f5b3-resume3.png

A resumed route therefore costs its first three passes again (50 minutes
here), so a full route started in one run is the plan for the closure, and the
resume serves when a session would end first.

3 Tree Repair and Global Route of the New Netlist
=================================================

The new netlist's padded build (stages to the tree by the flow of b28abfe,
twelve threads) went through the repair after the tree of 445f5b3 and its
global route.

The repair after the tree of 445f5b3 bounds setup repair by endpoints (the
worst 3%) instead of by iterations, because this release's resizer aborts when
the iteration cap is reached (``commitEco`` on an empty journal stack, seen at
60 iterations and, in a second run, at 3). Setup repair took 58 endpoints and
resized 700 cells (678 to a faster threshold voltage). Hold repair added 1,661
buffers.

==========================  ================  ================
Figure (SS unless named)    After the tree    After the repair
==========================  ================  ================
Setup WNS                   -199.1 ps         -137.3 ps
Setup TNS                   -145.2 ns         -70.4 ns
Hold WNS, SS                -57.2 ps          +21.0 ps
Hold WNS, FF                -40.7 ps          +7.1 ps
Cell area                   21,336 um²        21,734 um²
Utilization                 54.6%             55.5%
==========================  ================  ================

Every one of the ten worst setup paths starts at a miss input (``miss_l*_preg``)
and ends at a compare register of the miss or ready unit or a port. The worst
carries a hold buffer (HB4xp67, 113 ps at SS) on the input's trunk, ahead of a
four-level buffer tree. Hold repair put it there for the input's hold at SS,
which the old plain-number budgets read 113 ps early (run budgets-0a0bf5a). The
repair stages of b24f7e7 read the SDC as written, so that each corner takes its
own budgets.

The global route took 1 h 45 min and ended its 30 congestion iterations with an
overflow of 28 (M4 17, M6 6, M5 4, M7 1), in single gcells beside the table's
east edge (x 88 to 95 um). The stage stopped there, by its rule, before its
repair. Usage was M2 60.3%, M3 60.8%, M4 58.1%, M5 50.5%, M6 51.9% and M7 20.5%
for 2,468 mm of wire. The worst setup slack on the route was -482.2 ps (TNS
-667.2 ns). The route's repair of section 4, run by hand on the congested
database, inserted buffers, rerouted 62,738 nets and left an overflow of 0,
setup -254.3 ps (TNS -274.3 ns) and hold -2.9 ps. The flow of b24f7e7 therefore
judges the overflow only after the repair's incremental route. Note that an
incremental route on a database read from disk reports far less M5 to M7 use
(M7 0.3%) than the full route did, so its overflow figure is not taken as
proof; the flow's stage keeps the full route in memory.

4 Repair on the Global Route
============================

On the padded build of c650b3a (overflow 0), the global route read 1,050 slew
and 41 capacitance misses, and the worst setup path fell from -138.8 ps after
the tree to -723.5 ps, through a 99 fF net with 763 ps of slew at its far end.
repair_design on the routed parasitics inserted 1,854 buffers on 1,053 nets in
13 minutes, and after the incremental route of 62,856 nets the worst setup slack
was -357.6 ps (TNS -399.9 ns) with overflow 0. Setup repair on these parasitics
took 18 minutes for its first two endpoints and is left out. The global route
of 445f5b3 adds this repair.

5 Open
======

- No full detailed route has been run. The stall of iterations 1 and 2 and the
  drop of iteration 3 mean that the criterion of halving by iteration 2 does not
  fit this router; the region in section 1 is the open risk.
- The rerun of the repair after the tree and the global route with the budgets
  of b24f7e7 (same thread count) did not end within this record.
- The effect of the placement padding on the router is not measured alone: the
  router figures of section 1 are on a placement without it.
- Setup after the tree misses by 137 ps, led by the miss inputs.
