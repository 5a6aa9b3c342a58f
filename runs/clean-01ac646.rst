=====================================================
Run clean-01ac646: make signoff from a Clean Checkout
=====================================================

1 Setup
=======

``make signoff`` ran from a fresh clone of 01ac646 (RTL of 8c806a9) at the
Makefile's defaults: ``THREADS=4`` up to the global route,
``ROUTE_THREADS=14`` from the detailed route on, the detailed route capped
after router iteration 6 (``ROUTE_END_ITER``) and the ECO round's route after
iteration 12 (``ECO_ROUTE_END_ITER``); the sign-off command ran with
``-j 14``. Nothing ran beside the detailed routes except the demo of section
5, at lowest priority for the memory killer.

The build folder held the stages up to the global route of run grt-80f4b10,
built from a clean checkout of 4d86b52 at four threads, with the global-route
stage of 80f4b10. Every input of those stages is the same in content at
01ac646, so their content stamps held and make started at the detailed route;
the stages before it were not run again in this run. The stage logs and
reports quoted here are in runs/excerpts/clean-01ac646/.

=====================  ==========  ===========
Stage                  Threads     Time
=====================  ==========  ===========
detailed route         14          68 min
fill, extraction       14          3 min
ECO repair             14          11 min
ECO route              14          78 min
final database, GDS    14          8 min
sign-off run           -j 14       124 min
late checks, hand-off  14          33 min
=====================  ==========  ===========

2 Stages
========

The global route's guides carry an overflow of 9 (run grt-80f4b10). The
detailed route took them, capped after iteration 6 (peak 30.3 GB):

=========  ==========  =========
Iteration  Violations  ECO route
=========  ==========  =========
0          96,502      24,832
1          37,132      6,062
2          38,414      4,709
3          7,049       2,250
4          3,737       1,707
5          2,573       1,491
6          1,995       1,270
7          -           1,127
8          -           1,082
9          -           1,015
10         -           747
11         -           685
12         -           645
=========  ==========  =========

Fill placed 682,339 cells. On the extracted routed database the ECO round
found setup -453.9 ps and hold -102.8 ps (scan paths timed). Setup, worse
than the round's -100 ps bound, was left; hold repair (10 ps margin) left
1,735 cells new or changed and 3,427 nets rerouted. The round's incremental
global route rerouted 3,438 nets with overflow 0; in a new process it counts
only those nets' demand (section 5). The round's router (332 nets into scan
enable pins unrouted first; peak 31.7 GB) ended at its cap with 645
violations.

The final database (extracted, flow report 6_final) gives:

======================  ==============
Figure                  clean-01ac646
======================  ==============
Setup WNS, SS           -711.1 ps
Setup TNS, SS           -824.6 ns
Setup WNS, FF           -101.1 ps
Hold WNS, SS            -8.4 ps
Hold WNS, FF            -76.5 ps
Router violations       645
Cell area               22,346 um2
Utilization             56.8%
======================  ==============

Setup at SS was -359.7 ps on the global route's parasitics and -453.9 ps on
the extracted route before the round; after the round it is -711.1 ps. The
worst path runs from u_dispatch.g_input[2].op[10] into
u_ready.ready_held[112]: a BUFx2 (_148617_) drives a routed net of 90.6 fF
with ten loads (slew 308 ps), and the buffer behind it (_200567_) takes
666 ps. The routed database gets no electrical repair; whether the round's
hold buffers lengthened this net is not traced. Hold at FF is left at
-76.5 ps after the round's repair (u_ready.pend_due[254] into
u_dispatch.s2_src_due[154]).

3 Sign-off Run
==============

``signoff run signoff/isq.toml -D build=build/flow -j 14 --record`` ran from
23:26 to 01:27 (the routing check the longest, 7,697 s) and wrote
runs/signoff.csv. It was judged against the rows that signoff/pending held
then, those of run signoff-eco-4f4b5af. The verdict::

  SIGNOFF FAIL isq (not signed off): 22 passed; failed: routing, slack;
  open: ir, lvs, clocks, electrical

============  ======  =====================================================
Check         Result  Failing items and figures
============  ======  =====================================================
function      pass    lock, size, design, structure, equiv, bench 16 of 16,
                      coverage (99.7% lines, 99.4% branches), mutants (30
                      of 30, 18 of 20), gatesim 24 of 24, rtl, crossings
layout        pass    placement, macros, grid, power (205.2 mW), drc (258
                      rules, no failing item)
timing        pass    corners, parasitics, sdc, constrained, exceptions
slack         fail    setup/func SS -711.1 ps (4,474 endpoints, TNS
                      -825 ns), TT -324.6 ps, FF -101.1 ps; hold -8.4 ps
                      SS, -48.6 ps TT, -76.5 ps FF in both modes
routing       fail    645 markers and 133 shorts (638 markers in x 60 to
                      100 um, y 40 to 62 um); three earlier rows (M7) had
                      nothing under them
lvs           open    67 shorts traced in the GDS
clocks        open    port_skew/func/clk 70.5 ps SS, 64.0 TT, 60.5 FF
                      against 58.8 ps; slew 232.2 ps at TT in both modes
electrical    open    slew 3,534 pins at SS (worst _200567_/A 1.40 ns),
                      527 at TT, 273 at FF; capacitance up to 9 pins
                      (worst hold11128/Y 53.9 fF)
ir            open    drop/VDD 3.04% against 3%
============  ======  =====================================================

signoff/pending was then rewritten with one row for each of the 57 failing
items of this run, with its figure and cause, and the three empty M7 rows
removed. The failing items are in
runs/excerpts/clean-01ac646/signoff_failing_items.txt.

4 Late Checks and Hand-off
==========================

``make -k check-grt check-eco-grt check-final check-scan check-xprop`` and
``make handoff`` followed (runs/excerpts/clean-01ac646/late_checks.txt):

- check-grt fails: ``overflow 9 after the repair, against 0``.
- check-eco-grt passes with overflow 0, the rerouted nets' figure (section 5).
- check-final fails on its func line: ``utilization 6_final.odb: core area
  45878.7 um2 is not within 1% of the planned 46762.9 um2``; slvt_share,
  pins, routing and clock_tree_func pass. The target's shift line, with the
  scan-port hold item, did not run, since the recipe stopped at its first
  failing line. Commit 14bb834 runs both lines and fails the target on
  either; ``make check-final`` with it on this run's final database
  (fourteen threads) repeats the func line's failure and then runs the
  shift line, whose items all pass: scan_port_hold from scan_in +39.1 ps at
  SS and +15.4 ps at FF (u_dispatch.g_input[1].op[10]/SI), to scan_out
  +124.9 and +66.7 ps (runs/excerpts/clean-01ac646/check_final_both_modes.txt).
- check-scan passes (8 chains, shift 532 s), and the three four-state reset
  runs of check-xprop pass.
- make handoff passes: GDS, SPEF of three corners, LEF, netlist, SDC of both
  modes and Liberty views of SS and FF, each corner in a run of its own.

``make signoff`` exited with 2 after 19,436 s, on the sign-off verdict and
the two failing late checks, each a listed miss.

5 The ECO Round's Guard
=======================

The ECO round's incremental route of this run ended with overflow 0, so the
run does not meet the case that the guard of 01ac646 is for. A probe on
5_1_grt.odb shows why: an incremental route started in a new process reports
zero demand on every layer, since the database's routes are not loaded into
FastRoute's grid, and the round's rerouted nets meet no congestion. The
figure that the ECO summary records (and that ``make check-eco-grt`` reads)
is therefore the overflow of the rerouted nets alone; the guides' overflow
of 9 is judged by ``make check-grt``.

``make demo-eco-grt`` (scripts/demo_eco_grt.sh) runs the round on copies of
this run's 5_3_fill.odb and SPEF, the round of 9297baf and the round as it
stands side by side (four threads each, nothing else running after the
check-final rerun of section 4), with a test input, scripts/eco_congested.tcl:
just before the round's -start_incremental, every signal net of the copy
(169,267) loses its wires and the whole design is routed globally as the
global-route stage routes it, so that the incremental route runs on a grid
that holds every net's demand. That route left overflow 8; the round's
timing still comes from this run's SPEF. The demo passes
(runs/excerpts/clean-01ac646/demo_eco_grt*.txt)::

  DEMO PASS eco_grt before (9297baf): the stage stops, exit 1, GRT-0116
  DEMO PASS eco_grt after: the stage goes on past GRT-0116, saves 5_4_eco_repair.odb and hands on overflow 6

Three earlier forms of the test input made no congestion and the demo
failed with them: a whole-design global route in the round's process
without unrouting routes no net of a routed database (0 nets); obstructions
made after -start_incremental are not seen by the grid; and M2 to M7 blocked
over the signal pins of register file u_rtt.g_bank[0].g_copy[1] left the
incremental route (2,850 nets) at overflow 0, in both rounds. M2 to M7
blocked over the whole die did not end within 400 s on one thread in a
probe on 5_1_grt.odb and was not run as a demo.
