===========================================================
Run rebuild-858b982: Reset Mends and Scan-Port Hold, New Build
===========================================================

1 Build
=======

The machine was replaced before this run and its build folder was empty, so
every stage ran from synthesis. The RTL is that of 8c806a9, with the two
reset mends of section 2, and the flow is that of 858b982, whose hold repair
times the scan ports (section 3). Stages before the repair after the tree are
those of ebf93b1. Every stage ran on eight threads. Synthesis gives 154,980
cells by the sign-off command's size check (155,006 in the synthesis
statistics, 153,943 for the RTL before the mends), against its bar of 225,000,
and 15,340 scan flops in the
eight chains (2,178 to 2,179 on ``clk`` and 93 on ``ring_clk``). The stage
times are given in the following table.

====================  ===========  ===============================================
Stage                 Time (min)   Note
====================  ===========  ===============================================
synthesis             11           ABC on one thread
floorplan, scan       under 1
global placement      6            both passes
resize                4
placement repair      28           79 on five threads in run rebuild-ebf93b1
scan stitching        2            946 hop buffers
clock tree            5
repair after tree     38           1,846 hold buffers
====================  ===========  ===============================================

The placement repair took about a third of its time on five threads.

2 Reset Mends
=============

``disp_ready`` was a register cleared by ``core_reset``, so it was still 1 in
the first cycle of a core reset, and a group presented then was transferred
and lost with the S1 state. It is now the registered ready ANDed with the
complement of ``core_reset``. The register port's arming flop was cleared by
any core reset cycle without the synchronised ring reset, so when the
``ring_rst_n`` synchroniser took a common release one ``clk`` edge before the
``rst_n`` synchroniser the port stayed closed. A two-bit history of the
synchronised ring reset now gates the clear, and skews of up to two edges
leave the port open.

The bench gained the tests ``reset_ready`` and ``reset_skew``. On the RTL
before the mends (6c72071) they fail as given below, and on the mended RTL
every bench run passes.

===============  ========  ==============================================================
Test             Failures  First lines on the RTL before the mends
===============  ========  ==============================================================
reset_ready      28        disp_ready is 1 in cycle 74, the first cycle of the core reset;
                           slot 0 op for port 0 never transferred after the reset
reset_skew       17        read of address 08 after both resets, ring_rst_n taken 1 clk
                           edges before rst_n: error 1 data 00000000, expected error 0
===============  ========  ==============================================================

The function run of the sign-off command on the mended RTL (``--only
bench,mutants,coverage``, four threads, 19 minutes) passes: bench 16 of 16
items with all twelve runs, lines 99.66% (1,183 of 1,187), branches 99.40%
(331 of 333), mutants 30 of 30 and 18 of 20 with the survivors 95 and 105 in
``isq_ready`` as before. The four-state simulation passes with both resets,
``rst_n`` alone and ``ring_rst_n`` alone, and its broken copy (the ready
register without its reset) fails with ``disp_ready`` unknown at 10.584 ns.

3 Scan-Port Hold
================

The hold repair lifted the func SDC's case analysis on the scan ports, which
left ``scan_in`` and ``scan_out`` unconstrained, so shift hold at these ports
was never repaired. The repair now gives them the shift SDC's earliest change
(0 ps from each clock's mean arrival) as minimum delays. The late check's new
``scan_port_hold`` item (shift SDC, placement parasitics) gives the following
worst slacks before and after the repair.

=====================  ================  ================  ================  ================
Database               From scan_in, SS  From scan_in, FF  To scan_out, SS   To scan_out, FF
=====================  ================  ================  ================  ================
4_cts (before repair)  -2.4 ps           +10.3 ps          +99.2 ps          +49.2 ps
4_1_cts_repair         +16.5 ps          +10.4 ps          +99.3 ps          +49.3 ps
=====================  ================  ================  ================  ================

The check fails on the tree's database, at the first SI pin of a chain
(``u_xbar.s5_e_high_next[54]``), and passes after the repair. The last
sign-off run's miss, -39.7 ps at SS on ``scan_in[2]``, was on a routed
database. No routed database of this build has been checked yet.

4 Repair after the Tree
=======================

The repair after the tree gives the figures below against run
rebuild-ebf93b1 (placement parasitics, SDC as written).

==========================  ===============  ===================
Figure                      rebuild-858b982  rebuild-ebf93b1
==========================  ===============  ===================
setup WNS, SS               -86.7 ps         -112.3 ps
setup TNS, SS               -41.4 ns         -40.8 ns
hold WNS, SS                +15.9 ps         +17.2 ps
hold WNS, FF                -5.0 ps          -1.8 ps
hold buffers                1,846            3,499
utilization                 55.7%            55.5%
==========================  ===============  ===================

The worst setup paths end at a replay-wheel macro (from a kill copy in
``u_ready``), at the table's bank 0 write (from the S5 row), at port 3's
staged count and occupancy (33 levels from the older ops), and at the
dispatch ready register from ``disp_s1_valid`` (-75.2 ps), whose transfer
gate is an x1 NAND with 225 ps of slew at 17.2 fF that the single setup pass
did not reach. The miss-input path of run rebuild-ebf93b1, with its 130.8 ps
hold cell, is not among the worst ten. Five FF hold misses remain (-5.0 ps
to -1.1 ps, TNS -18.2 ps), between port registers.

5 Router Probe and CI
=====================

A router probe on the resized placement (scripts/route_probe.tcl, six
threads) ran beside the stages. Its global route ended with an overflow of 0,
and the router left 88,225 violations after iteration 0 (32.7 minutes) and
31,694 after iteration 1, against 87,405 and 33,842 in run rebuild-ebf93b1.
In iteration 2 the kernel stopped it for lack of memory (26.9 GB resident),
while a CI run from a clean clone and the flow's global route ran beside it.
A router run and a CI run do not fit together in this machine's 47 GB.

That CI run, on 1bceb58 with an empty HOME, passed its six steps in 1,224 s
(20.4 minutes), beside the flow's global route and the probe.

6 Global Route
==============

The global route of the repaired tree (eight threads) ended its 30 congestion
iterations after 48 minutes with no overflow, for 2,438 mm of wire. Its usage
by layer is given in the following table.

=====  ========  ==========
Layer  Usage     Overflow
=====  ========  ==========
M2     63.2%     0
M3     61.8%     0
M4     57.2%     0
M5     45.6%     0
M6     50.9%     0
M7     20.0%     0
=====  ========  ==========

The repair on the route's parasitics found 814 slew and 22 capacitance misses
and inserted 1,549 buffers on 813 nets (240 cells resized), and the detailed
placement after it moved cells by 8.6 um at most. The incremental route then
rerouted 60,953 nets. It runs on one thread, and samples of its stack show
FastRoute's maze routing inside the incremental update, called again after
each pass (six passes by 04:00). It had not ended after more than two hours,
when this record was written, so no 5_1_grt.odb exists and no detailed route
of this build has started. The same phase of run rebuild-ebf93b1 was stopped
unfinished after 55 minutes.

To judge whether a full route after the repair ends sooner, a probe runs the
stage's script from the repaired tree with two lines changed: the repair runs
without ``global_route -start_incremental``, and ``global_route
-end_incremental`` is replaced by a second full route of 30 congestion
iterations. No flow change has been decided, so this copy is not in the
repository. Its first route repeats the stage's figures (2,438,289 um, no
overflow). Its repair then ran far slower than the stage's: without the
incremental mode, the estimate of each new repeater's wire reroutes the dirty
nets through FastRoute (the stack shows the incremental update called from
the wire estimate inside the repair), and the repair had not finished its
first iteration after 40 minutes, against about 20 minutes for the whole
repair in the stage. The probe was stopped there, so a second full route was
not measured. A variant worth a probe keeps the incremental mode for the
repair and replaces only the incremental route at its end.
