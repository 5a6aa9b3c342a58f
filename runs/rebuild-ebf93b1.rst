==================================================
Run rebuild-ebf93b1: Scan Hops Buffered, New Build
==================================================

1 Build
=======

The machine was replaced again before this run, and its build folder was
empty, so every stage ran from synthesis. The flow is that of ebf93b1, which
differs from 1c0a002 only in comments up to the placement (equal stage stamps)
and in the scan stitching of section 2. Every stage ran on five threads; the
synthesis gives 153,943 cells, as in run probe-b28abfe. The stage times are
given in the following table.

====================  ===========  ================================================
Stage                 Time (min)   Note
====================  ===========  ================================================
synthesis             13           ABC on one thread
floorplan, scan       1
global placement      8            both passes
resize                6
placement repair      79           two setup repairs of 10 passes each
scan stitching        4
clock tree            7
====================  ===========  ================================================

2 Scan Hops
===========

The worst setup path after the first tree of this build started at
``g_port[3].u_port.g_older[4].op[36]``, whose QN drove 17.3 fF with a slew of
170.8 ps and a clock-to-output delay of 135.7 ps. The net's second load was
the SI pin of the next flop of its scan chain, 87 um away. The stitching
orders each clock-gate branch's flops in a serpentine, and where a branch is
spread out a hop between two bands is long: 902 of the 15,338 hops were over
10 um, 268 over 40 um and 74 over 80 um (longest 176 um). Setup at SS had been
-56.0 ps after the placement's repair and fell to -138.9 ps with the chains
stitched.

Commit ebf93b1 drives every hop over 10 um from a buffer (BUFx2) placed beside
its source flop, so that the functional net carries one buffer input instead
of the hop's wire. The chain tracer follows buffers, and the traced chain
lengths equal the stitched ones. The following table gives the figures before
and after, on the same placement.

==============================  ===================  ===================
Figure                          Hops unbuffered      893 hops buffered
==============================  ===================  ===================
Setup WNS after stitching, SS   -138.9 ps            -56.6 ps
Setup TNS after stitching, SS   -51.2 ns             -2.7 ns
Setup WNS after the tree, SS    -199.1 ps            -110.5 ps
Setup TNS after the tree, SS    -145.2 ns            -41.2 ns
Hold WNS after the tree, SS     -57.2 ps             -59.4 ps
Hold WNS after the tree, FF     -40.7 ps             -42.4 ps
==============================  ===================  ===================

The tree's insertion delay at SS is 364.6 to 445.0 ps on ``clk`` (mean 388.0,
15,251 sinks) and 118.5 to 124.5 ps on ``ring_clk``. After the buffered tree
the worst setup path is a table write, ``u_xbar.s5_row[19]`` into ``wdata_in``
of a ready-time table macro. Its last two gates (AOI21x1 and AO21x1) drive the
four copies' shared write bus at 282.6 and 262.2 ps of slew, and the macro is
clocked 134 ps before the launching flop.

3 Repair after the Tree
=======================

The repair after the tree (45 minutes) read the SDC as written, so each
corner took its port budgets from its own reference-register arrivals. Setup
repair took the worst 3% of the 1,513 failing endpoints and resized 777
cells (759 to a faster threshold voltage), and hold repair inserted 3,499
delay cells (HB1 to HB4) against 3,898 endpoints that missed hold at first.

==========================  ===============  ===================
Figure                      After the tree   After the repair
==========================  ===============  ===================
Setup WNS, SS               -124.3 ps        -112.3 ps
Setup TNS, SS               -                -40.8 ns
Hold WNS, both corners      -72.9 ps         -1.8 ps (FF, one endpoint)
Hold WNS, SS                -                +17.2 ps
Cell area                   21,336 um2       21,750 um2
Utilization                 54.6%            55.5%
==========================  ===============  ===================

The figures after the tree in this table are those that the repair stage
reads at its start, 13.8 ps worse than the tree stage's own report
(-110.5 ps). Both stages read the same SDC on the same database, and the
cause of the difference was not traced.
The worst paths after the repair fall in three families, given in the
following table.

=======================================  ===========================================  =========
Startpoint                               Endpoint                                     Slack
=======================================  ===========================================  =========
``miss_l1_preg[1]`` (input)              ``u_ready.g_lane_flag[1].pin_group[*]``      -112.3 ps
``g_port[1]...u_primary.read_op[28]``    ``g_port[1].u_port.queue_count[*]``          -109.0 ps
``g_port[3]...g_older[4].op[36]``        ``g_port[1]...u_primary.occupied[*]``        -107.4 ps
=======================================  ===========================================  =========

The miss family's worst path carries an HB4xp67 (130.8 ps at SS) on the
input's trunk, just after its port buffer, which hold repair put there for a
hold check at another load of the same trunk. Without it the path would
pass by about 18 ps. Hold repair therefore still costs setup on the miss
inputs, although each corner now has its own budgets. The other two families
are logic depth: 33 levels from an older op of port 3 into port 1's wheel
occupancy, across the block.

4 Router on the Resized Placement
=================================

The resized database of this build, whose figures equal those of run
probe-b28abfe (gates-48), was routed globally and then in detail by
scripts/route_probe.tcl on eight threads, beside the flow's stages. The global
route ended its 30 congestion iterations with an overflow of 0 (2,275 mm).
The router's first three iterations repeated the counts of the twelve-thread
run of route-445f5b3 exactly, and it went on past them. Its counts and times
are given in the following table.

=========  ==========  ===========
Iteration  Violations  Time (min)
=========  ==========  ===========
0          87,405      30.1
1          33,842      27.2
2          35,600      21.6
3          7,002       11.5
4          3,736       5.3
5          3,039       4.0
6          2,504       2.1
7          2,127       2.1
8          1,861       3.5
9          1,448       4.9
10         1,199       7.8
11         1,103       9.9
12         956         12.1
13         839         14.5
=========  ==========  ===========

From iteration 4 on each pass removes 8 to 22% of what is left, and from
iteration 7 on the passes grow longer again as the router's costs rise (14.5
minutes for iteration 13). At about 12% and 15 minutes or more a pass, the
last 839 violations would take many hours more, so a full route on this
placement does not fit in one session's six hours after a rebuild. The probe
was stopped after iteration 13 to free its memory (20 GB, 26.7 GB at its peak)
for the route of the tree's database, which could not start before the end
of this run because the tree's global route had not ended.

5 CI Time
=========

CI ran twice from a clean clone with an empty HOME on this machine, beside the
flow's stages, on the commits given in the following table.

===========  ==========  =====================================================
Commit       Time (min)  Where the time went
===========  ==========  =====================================================
8ae5c69      37.2        synthesis 13.4, floorplan and scan 0.7, global
                         placement 6.4, flow checks 4.7, broken-input demos
                         9.3 one after another, early sign-off run 2.8
e474890      27.4        synthesis 13.3, global placement 8.1, then the flow
                         checks, the demos (2.1 on their own) and the early
                         sign-off run side by side, 5.3
===========  ==========  =====================================================

Both runs passed every step. The function steps (model, wrapper tests,
bench, coverage and mutants) end within 9 minutes, beside the flow, so the
flow sets the time. The layout check of the floorplan took 3.1 of the
checks' 5.3 minutes and now runs beside the check of the placement (commit
that follows e474890), which was not yet timed in CI. Synthesis spends about
12 minutes in ABC on one thread, and no step was dropped to save time.

6 Review Paths after the Tree
=============================

The path groups of review rows DR-10, DR-11 and DR-13 were timed on the
database after the tree's repair by scripts/review_paths.tcl (placement
parasitics, SDC as written). The worst slack of each group is given in the
following table.

======  ====================  =========  ==========  =========
Row     Endpoints             Count      Setup, SS   Hold, FF
======  ====================  =========  ==========  =========
DR-10   S3 leaf values        180        -48.4 ps    +10.0 ps
DR-10   S4 delays             96         +19.0 ps    +27.8 ps
DR-11   S4 slot group         24         +2.4 ps     +89.1 ps
DR-11   S7 bypass terms       32         +746.4 ps   +25.3 ps
DR-13   S4 slot column        31         +20.3 ps    +80.9 ps
======  ====================  =========  ==========  =========

DR-13 shares the S4 delays and the slot group with the rows above. The S3
leaf values, which passed by 5.9 ps placed in run place-2be04ae, miss by
48.4 ps after the tree. A first version of the script, with a group whose
pattern matched no register, stopped with an error at that group, as it
should. No group has been timed on a routed database.

7 Global Route of the Tree
==========================

The global route of the repaired tree (five threads) ended its 30 congestion
iterations after 53 minutes with an overflow of 30, as given by the route's
own report below, for 2,476 mm of wire.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              818187        495305           60.54%             1 /  0 /  2
  M3             1172670        715762           61.04%             0 /  0 /  0
  M4             1315574        770386           58.56%             1 /  0 / 11
  M5             1565631        792993           50.65%             1 /  0 /  1
  M6             1147144        588763           51.32%             1 /  0 / 15
  M7             1203144        239924           19.94%             1 /  0 /  1
  Total          7222350       3603133           49.89%             5 /  0 / 30

Its repair on the route's parasitics found 1,039 slew and 33 capacitance
misses and inserted 1,970 buffers on 1,043 nets (1.7% more area). The
incremental route of the 63,873 nets that this touched had run for about 55
minutes, and had not ended, when the run was stopped with the session, so no
database of the global route was saved. The stage
judges the overflow after that route.

8 Open
======

- No detailed route of the tree's database has been run.
- The global route's overflow after its repair is not yet known.
- Setup misses by 112.3 ps after the tree's repair. No timing class of the
  closure has been fixed at its cause beyond the scan hops.
- The layout checks split after e474890 were not yet timed in CI.
