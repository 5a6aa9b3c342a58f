=============================================================
Run route-8a3409b: Global Route, Detailed Route and Final GDS
=============================================================

1 Setup
=======

This run continues run rebuild-858b982 (RTL of 8c806a9) from its repaired
tree database, 4_1_cts_repair.odb, with the global-route stage of 2d413c8 and
then 8a3409b. The global route ran on eight threads, the detailed route and
the later stages on fourteen. The stage summaries, the router's counts and
the worst paths are in runs/excerpts/route-8a3409b/.

2 Global Route
==============

In rebuild-858b982 the legalisation after the route's repair moved cells
over the whole core, so the incremental route had 60,953 dirty nets, and its
default settings (50 iterations, congestion not allowed) rerouted them again
and again for more than three hours. Commit 2d413c8 locks every cell that
was placed before the repair and kept its master, so only the 1,549 new
buffers and 240 resized cells (1,789 cells, at most 12.0 um) moved, and 2,193
nets were rerouted. The first attempt, with congestion allowed in the
incremental route, left an overflow of 2 (one gcell on M4, one on M6); the
full route of the repaired placement that followed it (54 minutes) left 11,
and the stage stopped. Commit 8a3409b lets FastRoute's own loop reroute the
nets of congested gcells on the small dirty set, with no full route after it.

The second attempt repeated the first route (52 minutes, no overflow,
2,438,289 um) and the repair, and the incremental route ended with an
overflow of 0 (2,441,478 um; usage M2 63.2%, M3 62.1%, M4 57.4%, M5 46.1%,
M6 50.6%, M7 19.6%). The stage took about 80 minutes. On the route's
parasitics, setup is -246.4 ps at SS (TNS -216.3 ns) and hold -93.1 ps at SS
and -128.0 ps at FF (530 failing endpoints at FF).

The hold misses lie at the macro inputs (168 wdata, 147 wmask, 22 waddr, 20
raddr, 8 enables of the ready-time table) and in the dispatch unit's input
registers. On the worst path the macro's clock arrives at 385.5 ps at FF
against 250.0 ps at the launching flop: the net delaynet_28_clk, which feeds
four macro clock buffers and a clock gate from the tree's delay chain, has
253.7 um of global-route wire (HPWL about 80 um, detoured round the macros,
40.8 fF), and about 100 ps of wire delay to macro_clock_buffer_9. After the
tree's repair, on placement parasitics, the worst hold was -5.0 ps at FF.
The cause is in the macro clock branches of the tree stage and is not mended.

3 Detailed Route
================

``make route THREADS=14 ROUTE_END_ITER=6`` (iterations 0 to 6, capped to
end within the session) took 54 minutes, peak 30.0 GB. The counts are given
in the following table.

=========  ==========
Iteration  Violations
=========  ==========
0          93,315
1          35,349
2          35,987
3          7,696
4          3,656
5          2,460
6          2,054
=========  ==========

No antenna violation was found. The route is not converged.

4 Final Database and GDS
========================

Fill, the ECO stage, the final database and the GDS followed (make gds,
fourteen threads; the GDS was written at 11:10). The ECO stage made no round:
setup misses by more than 100 ps and hold has more than 300 failing
endpoints. On the extracted final database the worst setup slack is
-418.7 ps at SS (TNS -571.5 ns; u_ready.ready_held into
u_dispatch.s2_capture_sel) and hold -95.5 ps at SS and -131.2 ps at FF
(the macro input path of section 2). Utilization is 56.4% with 682,216
fill cells.

The late check of the final database in shift mode (scripts/run_final_check.sh
with the scan-port hold item, four threads, 238 s) fails its scan_port_hold
item: hold from the scan ports is -68.5 ps at SS and -54.0 ps at FF, both into
u_dispatch.g_input[0].op[6] (SI pin), on extracted parasitics, where the
repaired tree on placement parasitics gave +16.5 and +10.4 ps. The ECO stage,
which repairs these paths, made no round (above). The check's lines are in
check_final_shift.txt. The func-mode late check was not run.

5 Not Run
=========

- No sign-off run of this GDS had ended when this record was written, so
  signoff/pending still holds the rows of signoff-rebuild-54d7344, each
  covering a whole check. A run of slack, clocks and electrical was started
  on this database and had not ended.
- The picture of the final layout is runs/img/route-8a3409b-final.png.
