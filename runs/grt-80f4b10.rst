=================================================================
Run grt-80f4b10: Clean Rebuild to the Global Route, Overflow Kept
=================================================================

1 Setup
=======

The machine's build folders were empty. Two builds ran side by side from a
clean checkout of 4d86b52 (RTL of 8c806a9) with ``make grt``, one with
``THREADS=4``, the Makefile's default, and one with ``THREADS=8``. Each
stopped in the global-route stage. The four-thread build's tree database,
4_1_cts_repair.odb, was then copied to a build folder of 80f4b10, whose
global-route stage ran on it with ``THREADS=4``; no earlier stage ran again,
since their inputs are unchanged. The stage logs and reports quoted here are
in runs/excerpts/grt-80f4b10/.

=====================  =========  =========
Stage                  4 threads  8 threads
=====================  =========  =========
synthesis              12 min     15 min
placement repair       36 min     35 min
repair after the tree  44 min     32 min
global route           72 min     69 min
=====================  =========  =========

Both builds give the figures of run rebuild-858b982 up to the repair after the
tree: 155,006 cells in the synthesis statistics, and after the repair setup
-86.7 ps at SS (TNS -41.4 ns), hold +15.9 ps at SS and -5.0 ps at FF, 55.7%
utilization. The scan-stitched databases of the two builds are the same to the
byte; the tree databases differ in bytes, with the same summary figures.

2 The Stop, Repeated
====================

With the global-route stage of 4d86b52 both builds stopped as the clean
rebuilds of the failure report did: the incremental route after the route's
repair ended with FastRoute's GRT-0116, and the stage exited with an error.

=================================  ============  ============  ================
Figure                             4 threads     8 threads     route-8a3409b
=================================  ============  ============  ================
first route: overflow              16            10            0
first route: wire                  2,456,904 um  2,453,070 um  2,438,289 um
repair: buffers (nets), resized    1,597 (835),  1,578 (838),  1,549 (813),
                                   257           254           240
incremental route: nets            2,214         2,208         2,193
incremental route: overflow        9 (M4 6,      2 (M4 1,      0
                                   M5 3)         M5 1)
=================================  ============  ============  ================

The first route of this machine does not repeat that of route-8a3409b from a
tree database with the same summary figures (eight threads in both). Whether
that tree database was the same to the byte is not known, since its build
folder is gone; the cause of the difference was not found. With overflow
after its 30 congestion iterations the first route is at the margin, and the
incremental route's loop of 30 passes over the nets of the congested gcells
did not clear it in either build. Repeated incremental routes with no dirty
nets do not change FastRoute's routes (seen on the platform's small design
with raised layer adjustments: overflow 9 after each of four rounds).

The first route's congested gcells all lie in one gcell column, x 94.05 to
94.62 um, near the south edge: y 7.41 and 13.11 um at eight threads, y 21.09
um at four, each one track over its horizontal capacity (19 to 23). This
column holds the M5 power strap at x 94.39 to 94.51 um (y 2.4 to 107.8 um)
and an M9 strap, and lies among the dispatch input pins of the south edge
(49 pins between x 85 and 104 um, ``disp_s2_op`` among them). The incremental
route prints no gcell list, so where its 9 units lie is not known. The red
square in the picture below marks the four-thread first route's gcell.

.. image:: img/grt-80f4b10-5_1_grt.png

Global-route database of this run (four threads): logic blue, registers
orange, clock gates red, register files dark; the red square near the south
edge is drawn 6 um wide round the congested gcell.

3 The Stage of 80f4b10
======================

When the incremental route stops with GRT-0116 or GRT-0232, FastRoute's
routes are not in the database. The stage now writes them by an incremental
route with no dirty nets and congestion allowed, reads the overflow from that
route's usage table, records it in the stage summary and goes on; the new
late check ``global_route_overflow`` (``make check-grt``) fails on it, and
``make signoff`` runs that check with its other late checks.

On the four-thread tree database the stage repeated the stop's figures (first
route 16, 1,597 buffers, 2,214 nets rerouted, GRT-0116) and then wrote the
route: overflow 9 (M4 6, M5 3), 2,448,056 um, and saved 5_1_grt.odb. On the
route's parasitics setup is -359.7 ps at SS (TNS -240.3 ns) and hold -50.4 ps
at SS and -93.7 ps at FF, as expected before the ECO round's hold repair.
``make check-grt`` then fails::

  CHECK FAIL global_route_overflow: overflow 9 after the repair, against 0

``make demo-bad-checks`` shows the check failing on a summary with overflow
9, on one without the figure, on one whose figure does not parse and on a
missing summary, and passing a summary with overflow 0.

4 Router Probe
==============

To see the next stage take these guides, a copy of the build folder ran
``make route THREADS=14 ROUTE_END_ITER=0`` (the router's iteration 0 only,
nothing beside it). The detailed route read 5_1_grt.odb with its overflow of
9, ran iteration 0 in 16 minutes at a peak of 28.0 GB and saved its
database, with 96,502 violations, against 93,315 after iteration 0 in run
route-8a3409b (fourteen threads there too). The probe's database is not used
further.

5 Not Run
=========

No stage after the global route of this build ran in full, so there is no
routed database, GDS or sign-off run of it. ``make signoff`` from a clean
checkout at four threads runs the detailed route without a cap (up to its 64
iterations), which takes longer than a session on this machine.

The ECO round's incremental route (flow/eco.tcl) still stops on GRT-0116.
In a new process FastRoute's incremental route counts only the demand of the
dirty nets (seen with the platform's small design), so the overflow kept here
is not expected to reach it, but the round has not run on this rebuild.
