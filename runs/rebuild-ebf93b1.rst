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
