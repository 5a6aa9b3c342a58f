===========
isq Runs
===========

1 Run Table
===========

Each run that decided something is listed in the following table, newest last.
Slacks are at the SS corner with 5% derate and 35 ps of setup uncertainty, in ps.
A dash marks a figure that the stage does not give. (1) Detailed routing was
stopped unconverged after three iterations. (2) Extracted final database of a
route that did not converge; after the tree, setup was -318.3 ps and hold -4.5
ps. (3) After two iterations, stopped by the flow's setting. place-fence is run
place-824f697-fence: the netlist of 824f697 with the miss-pin fence of the
commit that follows it. (4) Not started: setup after the tree misses by
223 ps. Slack and hold of route-824f697
are after the repair that follows the tree. (5) 31 with the earlier
layer adjustments. cts-balance is run cts-balance-32735d9: the netlist of
32735d9 with the tree balanced by the flow of 39394fc. rebuild is run
rebuild-54d7344, the clean rebuild with make signoff, stopped by the flow at
the global route's overflow; its slack and hold are after the repair that
follows the tree. (6) The same rebuild carried on to GDS with the routing
script of ab942d6 (iterations 0 to 3) and the Makefile of 927dfdf: extracted
final database, hold at FF; violations after iteration 3. (7) probe-place is
run probe-2b20744: the scan netlist of place-2be04ae placed again by the
global-placement stage of 2b20744, routed globally before resizing with 0.25
held back on every layer; place-2be04ae's placement gave 9,544 there. (8) probe-head and probe-widen are the route probes of run
route-60d6313 on resized databases (slacks after resizing), global route
with the flow's adjustments, then the router's iteration 0; probe-head's
iteration 0 is from the same probe on the earlier machine. (9) The route probes
of run probe-443c911 on the frozen netlist (slacks after resizing), with the
flow's global route on four threads and the router's iteration 0 on eight;
columns-48 is the density flow with unmirrored, shorter macro columns.
(10) Run probe-b28abfe. padded-48 is the density flow's tree with one empty
site left of every cell in its repair (c650b3a); hold at FF. gates-48 is the
netlist without the five- and six-input AO and OA gates, placed by the flow
of b28abfe and routed by the probe on its resized database (slacks after
resizing). (11) Run route-445f5b3. conv-48 is the router run on
to iteration 3 on the resized database of gates-48 (iterations 0 and 1 as
there); the global route of the tree stopped at its overflow before its
repair, so its slack was not taken. (12) place-8ae5c69 is the flow's
placement of the variants run; its three stronger density caps were stopped
after resizing (-655.7, -657.5 and -720.0 ps). rebuild is run rebuild-ebf93b1,
hold at FF (+17.2 ps at SS). rebuild-probe is its router probe on the resized
placement, violations after iteration 13. (13) rebuild is run rebuild-858b982
on eight threads, with the reset mends and the scan-port hold repair, hold at
FF (+15.9 ps at SS). rebuild-probe is its router probe on the resized
placement, violations after iteration 1, stopped for lack of memory. (14) route is run route-8a3409b on the tree database of rebuild-858b982,
hold at FF, router capped after iteration 6. (15) eco is run eco-4f4b5af,
the ECO round on route-8a3409b's filled database: hold repair with the scan
paths timed, router capped after its iteration 12; hold at FF. (16) grt is
run grt-80f4b10, a clean rebuild on four threads with the global-route stage
of 80f4b10, which goes on past overflow; hold at FF, overflow after the
route's repair (2 on eight threads with the stage of 4d86b52, which stopped).
(17) clean is run clean-01ac646, make signoff from a clean checkout at the
Makefile's defaults: extracted final database after the ECO round (router
capped after its iteration 12), hold at FF, overflow of the global route.

==============  ========  ===========  =========  ============  ==============  =========  ==========  ===========  ======================
Run             Commit    Stage        WNS func   TNS func      WNS shift       Hold       Overflow    DRC          Cell area (um2)
==============  ========  ===========  =========  ============  ==============  =========  ==========  ===========  ======================
place-0536      442d950   placement    -1241.1    -5,953,229    +486.3          -          -           -            17,560 (51.4% of core)
place-a04a214   a04a214   placement    -1645.3    -5,439,599    +197.3          -          -           -            17,537 (52.2% of core)
place-c1ca55d   c1ca55d   placement    -813.7     -1,123,555    +576.1          -          -           -            17,998 (52.0% of core)
place-357babe   357babe   placement    -302.1     -399,061      +515.2          -          -           -            18,805 (51.5% of core)
route-c1ca55d   c1ca55d   glob. route  -1016.7    -2,115,859    -               -143.5     0           114,544 (1)  18,716 (53.7% of core)
place-cf75042   cf75042   placement    -261.3     -148,140      +431.0          -          -           -            20,534 (51.7% of core)
place-824f697   824f697   placement    -220.7     -38,520       +466.7          -          -           -            20,778 (51.9% of core)
route-cf75042   cf75042   routed (2)   -3147.9    -4,033,097    -               -65.2      1,195       177,624 (3)  22,428 (55.8% of core)
place-fence     824f697   placement    -123.7     -46,514       +503.9          -          -           -            21,017 (52.4% of core)
route-824f697   824f697   glob. route  -223.0     -201,139      -               -19.8      0 (5)       - (4)        22,289 (55.1% of core)
place-f70202d   f70202d   placement    -201.9     -14,973       +461.4          -          -           -            20,982 (52.4% of core)
place-32735d9   32735d9   placement    -198.1     -7,676        +491.3          -          -           -            20,908 (52.2% of core)
route-32735d9   32735d9   tree repair  -295.2     -133,530      -               -35.9      -           -            - (55.4% of core)
place-bccac1d   bccac1d   placement    -103.3     -17,556       +590.7          -          -           -            20,752 (51.9% of core)
cts-balance     39394fc   tree repair  -180.3     -102,764      -               -60.3      -           -            22,393 (55.3% of core)
rebuild         54d7344   glob. route  -125.4     -70,536       -               -17.6      226         -            22,143 (54.8% of core)
place-92e6aa1   92e6aa1   placement    -134.3     -25,919       +481.1          -          -           -            20,988 (52.4% of core)
place-4503279   4503279   placement    -202.6     -26,162       +538.1          -          -           -            20,911 (52.2% of core)
place-a41fb09   a41fb09   placement    -216.2     -125,392      +581.6          -          -           -            20,962 (52.3% of core)
place-2be04ae   2be04ae   placement    -4.2       -4            +593.9          -          -           -            20,758 (51.9% of core)
rebuild         54d7344   routed (6)   -486.6     -612,839      -               -82.3      0           168,229 (6)  22,143 (54.8% of core)
route-2be04ae   2be04ae   glob. route  -405.9     -159,161      -               -82.6      0           -            22,141 (54.8% of core)
probe-place     2b20744   glob. place  -608.4     -709,736      -               -          2,313 (7)   -            -
route-60d6313   60d6313   placement    -35.2      -50           +561.3          -          -           -            20,573 (51.5% of core)
route-60d6313   60d6313   tree         -141.1     -109,647      -               -49.5      -           -            21,413 (53.3% of core)
probe-head      60d6313   glob. route  -454.9     -336,370      -               -          7 (8)       153,824 (8)  -
probe-widen     e8a8169   glob. route  -450.2     -370,519      -               -          0 (8)       129,062 (8)  -
swap-48         443c911   glob. route  -580.2     -619,268      -               -          0 (9)       -            -
density-48      f62a686   glob. route  -547.6     -601,718      -               -          1 (9)       115,269 (9)  -
columns-48      f62a686   glob. route  -415.3     -379,747      -               -          126 (9)     -            -
padded-48       c650b3a   tree repair  -138.8     -79,074       -               -12.9      -           -            21,500 (54.9% of core)
padded-48       c650b3a   glob. route  -723.5     -956,679      -               -58.4      0 (10)      -            21,500 (54.9% of core)
gates-48        b28abfe   glob. route  -627.1     -706,852      -               -          0 (10)      87,405 (10)   -
conv-48         b28abfe   glob. route  -          -             -               -          0 (11)      7,002 (11)    -
route-445f5b3   445f5b3   tree repair  -137.3     -70,389       -               +7.1       -           -            21,734 (55.5% of core)
route-445f5b3   445f5b3   glob. route  -          -             -               -          28 (11)     -            21,734 (55.5% of core)
place-8ae5c69   8ae5c69   resize       -627.1     -706,852      -               -          -           -            - (12)
rebuild         ebf93b1   tree repair  -112.3     -40,847       -               -1.8       -           -            21,750 (55.5% of core)
rebuild-probe   ebf93b1   glob. route  -          -             -               -          0 (12)      839 (12)     -
rebuild         858b982   tree repair  -86.7      -41,429       -               -5.0       -           -            21,856 (55.7% of core)
rebuild-probe   858b982   glob. route  -          -             -               -          0 (13)      31,694 (13)  -
route           8a3409b   glob. route  -246.4     -216,284      -               -128.0     0           -            22,173 (56.4% of core)
route           8a3409b   routed (14)  -418.7     -571,507      -               -131.2     0           2,054 (14)   22,173 (56.4% of core)
eco             4f4b5af   routed (15)  -418.5     -578,409      -               +5.1       -           683 (15)     22,310 (56.7% of core)
grt             80f4b10   glob. route  -359.7     -240,279      -               -93.7      9 (16)      -            22,170 (56.4% of core)
clean           01ac646   routed (17)  -711.1     -824,649      -               -76.5      9 (17)      645 (17)     22,346 (56.8% of core)
==============  ========  ===========  =========  ============  ==============  =========  ==========  ===========  ======================

2 Records
=========

The figures of the RTL before the freeze (``WHEEL_DEPTH`` 64, a larger outline)
and the CI runs up to the freeze are given in the isq Run History Before the
Freeze at Depth 48, and they are not repeated in the run table. The freeze
itself, with the bench, coverage, mutant and four-state results at a wheel depth
of 48, is described in the record of run freeze-48.

The record of run signoff-cf75042 holds the full run of the sign-off command on
the first GDS, and the record of run signoff-rebuild-54d7344 its full run on the
GDS of the clean rebuild at depth 64. Both ended in SIGNOFF FAIL. The record
of run signoff-8a3409b holds the full run on the GDS of run route-8a3409b,
the mended RTL at depth 48 (SIGNOFF FAIL: ir fails, six checks open); its
figures fill runs/signoff.csv. The record of run eco-4f4b5af holds the ECO round that
repaired hold on the routed database of route-8a3409b, with the four
attempts that failed before it. The record of run signoff-eco-4f4b5af holds the
sign-off command's runs on that layout, whose failing items now fill
signoff/pending. The record of run grt-80f4b10 holds the clean
rebuild to the global route that repeated the stage's stop on overflow, and
the stage that records the overflow and goes on. The record of run
clean-01ac646 holds make signoff from a clean checkout to its end, whose
figures fill runs/signoff.csv, signoff/pending and the README. The rtl check before and
after scan stitching is described in the record of run signoff-rtl-1283a23.

Three records hold the probes made before the freeze. The record of run
probe-824f697 holds the global-route probe of two placements that decided the
position of the table, and the record of run probe-2b20744 the probe that
decided the second global placement over the miss fence. The record of run
route-60d6313 holds the head flow rebuilt on a new machine, with the route
probes that decided the widened ready cone.

The work on the frozen netlist is described in four records. The record of run
probe-443c911 holds the route probes that chose the density caps over the
wider-master swap and rejected the unmirrored macro columns. The record of run
probe-b28abfe holds the netlist without the five- and six-input AO and OA gates
and the padded build. The record of run budgets-0a0bf5a holds the port budgets
of the repair stages, read with one mode a corner and compared with the SDC as
written. The record of run route-445f5b3 holds the router run past iteration 2,
the repair after the tree and the global route of the new netlist, and the
repair on the global route.

The record of run place-8ae5c69 holds three stronger density caps over the
ready cone and the pin-dense bins, all rejected after resizing. The record of
run rebuild-ebf93b1 holds the rebuild on a new machine with the scan hops
buffered, its repair after the tree and global route, the router probe that
ran to iteration 13 on the resized placement, the CI times and the review
paths after the tree. The record of run rebuild-858b982 holds the build of
the reset mends, with their bench tests, the scan-port hold repair and its
check, and the repair after the tree.

The ten survivors of the first mutant draw are listed in the record of run
mutants-a04a214. Commit c7943b0 added tests that catch all ten of them on their
own RTL (30 of 30 and 20 of 20). The draw on the RTL of c1ca55d gives 29 of 30
and 19 of 20. Its two survivors are a bit-14 table-time mutant, which needs more
than 16,384 cycles of exact timing, and a lane valid bit behind the reset, which
no legal reset shows at the pins.

3 Function Runs
===============

The sign-off command's function checks on the RTL are given in the following
table.

==========================  ========  ================================================
Check                       Commit    Result
==========================  ========  ================================================
lock, design                16feba9   pass
bench (16 items)            a04a214   pass; gops 3.401, issue latency 7, kill latency 2
coverage                    a04a214   pass (3 of 3 items, 75 s)
mutants                     a04a214   pass (2 of 2 items, 276 s), 10 survivors
early (placed, place-0536)  442d950   partial: lock, placement, constrained,
                                      exceptions and sdc pass
design, bench, coverage,     6cbbded   pass; bench 16 of 16 with the ring-reset-first case
mutants                               of ``reset_ring``, gops 3.401, latencies 7 and 2;
                                      mutants 2 of 2 items (1,379 s), survivors 95
                                      and 105 as before
design, bench, coverage,    a7741f3   pass after the comment-only style pass of rtl/,
mutants                               tb/ and model/; bench 16 of 16, gops 3.401,
                                      latencies 7 and 2; mutants 30 of 30 and 18 of
                                      20 (1,042 s), survivors 95 and 105 as before
design, bench, coverage,    8ae5c69   pass after the second comment-only pass of rtl/,
mutants                               tb/ and model/; bench 16 of 16, gops 3.401,
                                      latencies 7 and 2; lines 99.7% and branches
                                      99.4%; mutants 30 of 30 and 18 of 20 (723 s,
                                      four jobs), survivors 95 and 105 as before
==========================  ========  ================================================

4 RTL Freeze
============

The RTL is frozen at 443c911 with ``WHEEL_DEPTH`` 48. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message, and must keep every cycle at the pins identical (bench, model vectors
and the comparison seeds). Commit 4870c73 changed only comments, and its
synthesis gives a netlist identical to that of 443c911. The choice of depth and
the outline derived from that synthesis are given in isq Floorplan, Clocking and
Budgets, sections 2.2 and 2.3, and the outline is fixed in the flow's settings.

Synthesis without the five- and six-input AO and OA gates (b28abfe) gives
153,943 cells and 18,857 um² of cells. They start at 48.7% in the fixed outline,
within the one point that the floorplan allows.
