=======================================================
Run eco-4f4b5af: Hold Repair on the Routed Database
=======================================================

1 Setup
=======

This run continues run route-8a3409b from its filled database, 5_3_fill.odb
(RTL of 8c806a9, detailed route capped after iteration 6 with 2,054
violations), in a copy of its build folder, with the ECO stages of 6471acb,
8de865c, 809a442 and 4f4b5af: ``make eco`` and ``make gds`` with
``BUILD`` set to the copy, ``THREADS=14`` and ``ROUTE_END_ITER=12``. Nothing
ran beside the last attempt. The summaries, the hold repair's table and the
router's counts are in runs/excerpts/eco-4f4b5af/.

2 Attempts
==========

The ECO of route-8a3409b made no round, because hold missed at 530 FF
endpoints (over its cap of 300) and the route had 2,054 violations (over its
cap of 1,000). Commit 6471acb repairs hold whenever it misses, with the scan
paths timed, runs the round on a route with violations, and locks the cells
placed before the round for its legalisation (1,350 cells moved, none by
more than 7.4 um).

1. One process, eight threads, beside the sign-off run of signoff-8a3409b:
   the hold repair took the worst hold from -131.2 to +5.7 ps (1,155
   endpoints, 0.5% of cell area), and the router was killed for memory at
   37 GB in its first pass. Commit 8de865c moves the detailed route into a
   process of its own.
2. Route process, eight threads, beside the same sign-off run: killed for
   memory at 35.5 GB at 20% of the first pass.
3. Route process, fourteen threads, alone: the first pass counted 11.5
   million violations and the process crashed (segmentation fault) at 42 GB.
   The repair process had extracted the routed database in place before
   saving it, and extraction rewrites the routed wires of the database it
   runs on. Commit 809a442 extracts in a stage of its own and reads the SPEF.
4. The first pass counted 3,300 violations at 30% and stopped with
   DRT-1231 at u_dispatch.s2_table_sel[38]/SE, a pin on a net of the scan
   enable tree that the round had not touched. Commit 4f4b5af unroutes every
   net into an SE pin (333 nets) before the route.
5. The run recorded here.

3 Results
=========

The repair left 1,350 cells new or resized and 2,652 nets rerouted. The
router's counts are given in the following table (elapsed minutes on
fourteen threads).

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          18,653      6.3
1          4,817       5.8
2          3,957       1.7
3          1,981       2.4
6          1,406       1.9
9          1,071       5.1
10         791         6.0
11         724         7.0
12         683         9.7
=========  ==========  =======

The flow's reports on the final database (6_final, extracted) give the
following figures.

=====================  ===========  ===========
Figure                 route        this run
                       -8a3409b
=====================  ===========  ===========
Router violations      2,054        683
Setup WNS, SS          -418.7 ps    -418.5 ps
Setup TNS, SS          -571.5 ns    -578.4 ns
Hold WNS, SS           -95.5 ps     +23.9 ps
Hold WNS, FF           -131.2 ps    +5.1 ps
Cell area              22,173 um2   22,310 um2
Utilization            56.4%        56.7%
=====================  ===========  ===========

The late check of the routed database in shift mode (scan_port_hold) passes:
from scan_in the worst hold is +16.4 ps at SS and +6.2 ps at FF (at
u_ring.held_data[28]/SI), to scan_out +133.0 and +66.5 ps. On route-8a3409b
it failed by -68.5 and -54.0 ps.

4 Reading
=========

Hold is met at both corners of the flow's report with the scan ports timed,
so the routed hold misses of route-8a3409b, at the macro inputs behind the
detoured macro clock net and at the scan ports, are mended by the ECO and
not at their cause: the macro clock branch of the tree stage is unchanged.
Setup is unchanged (-418.5 ps at SS); the round does not repair setup worse
than -100 ps. The router stopped at its cap with 683 violations, falling
by 6% an iteration while each pass took longer, so the route is still not
converged.

The picture of the final layout is runs/img/eco-4f4b5af-final.png (logic
blue, registers orange, clock gates red, register files dark).
