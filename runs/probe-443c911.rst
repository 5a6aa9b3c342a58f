====================================================
Run probe-443c911: Route Probes of the Frozen Netlist
====================================================

1 Setup
=======

The frozen netlist (commit 443c911, ``WHEEL_DEPTH`` 48, 149,483 cells) was placed
in the new outline (core 262.224 x 174.960 um) by four variants of the flow, each
from an empty folder on four threads, through floorplan, scan swap, global
placement and resizing. Each resized database was then routed globally with the
flow's layer adjustments and 30 congestion iterations (scripts/route_probe.tcl,
stage grt, four threads), and the chosen one by the router (stage drt, eight
threads). The variants are given in the following table.

=========  ===================================================================
Variant    Change against the flow of 443c911
=========  ===================================================================
swap       none: the ready unit's fan-in cone on wider masters during the
           second global placement (e8a8169)
density    the swap replaced by placement blockages with a maximum density of
           75% on every 10 um bin in which the cone makes up 40% or more of the
           cell area after the first pass (53 of 467 bins), the second pass
           starting from the first pass's positions; this is commit f62a686
columns    density, and unmirrored, shorter macro columns: four table columns
           of four, each with a 10 um channel on its pin side, and the eight
           wheels in one row along the north edge, each with an 8 um channel;
           channels as hard blockages with their rows cut
wide       density, and 26 um table channels in place of 18 um
=========  ===================================================================

2 Results
=========

The figures are given in the following table. Slacks are at SS in ps with
placement parasitics, after the second global placement and after resizing.

==================================  ============  ============  ============
Figure                              swap          density       columns
==================================  ============  ============  ============
Global placement WNS                -596.3        -710.7        -549.9
After resizing WNS / TNS (ns)       -580.2 /      -547.6 /      -415.3 /
                                    -619.3        -601.7        -379.7
Global-route wire (mm)              2,382.5       2,358.6       2,487.0
Global-route overflow               0             1 (M6)        126 (M2 26,
                                                                M4 56, M6 44)
Usage M2 / M3 / M4 (%)              62.6 / 60.7   62.1 / 59.5   59.8 / 61.9
                                    / 56.6        / 57.5        / 60.1
Usage M5 / M6 / M7 (%)              44.7 / 47.6   42.7 / 49.9   52.5 / 45.8
                                    / 20.0        / 18.8        / 21.1
Global-route time (min)             61            43            97
==================================  ============  ============  ============

The router ran on the density variant only, since two router runs do not fit
in the machine's memory together. After its iteration 0 it left 115,269
violations (58 minutes on eight threads, 25.0 GB), against 129,062 for the
widened placement of the depth-64 netlist (route-60d6313, four threads) and
153,824 for the placement before it. By kind and layer:

=================  =======  =======  =======  =======  =======  ======  =======
Kind               M2       M3       M4       M5       M6       M7      cuts
=================  =======  =======  =======  =======  =======  ======  =======
eolKeepOut         33,051   4,397    9,388    2,832    821      160     -
Recheck            8,549    6,199    2,818    1,135    468      68      -
Short              7,403    1,837    4,321    2,541    2,887    202     718
EOL                6,630    1,288    1,703    483      121      43      -
Metal spacing      2,313    4,290    2,491    571      368      48      575 (M1)
Cut spacing        -        -        -        -        -        -       4,541
=================  =======  =======  =======  =======  =======  ======  =======

Half of the violations are on M2, and end-of-line keep-out on M2 alone is 29% of
them.

The router's iterations 1 and 2 on the same database left 48,981 (-57.5%, 64
minutes) and 51,668 (+5.5%, 60 minutes), peak 27.4 GB. The depth-64 rebuild had
fallen 22% in its iteration 1 (282,940 to 219,233) and risen in its iteration 2,
so the first iteration converges much better now and the second still does not.
After iteration 2 the violations lie in the south band along the pin edge (y 0
to 60 um, under the dispatch, miss and ready logic in the west and centre and the
ports' issue logic in the east), with the stripes under the table channels much
fainter (map below; the map script read 35,500 boxes of the report). The
probe's script file was rewritten while this run was reading it, so the run ended
with a Tcl error after writing its report and summary.

.. image:: img/probe-density-drt2-443c911.png

The columns variant was carried on into placement repair to see its timing:
after 70 minutes its repair had reached -47.4 ps (TNS -6.1 ns) when it was
stopped. The wide variant stopped in its first global placement (GPL-0307,
divergence with the miss fence), so it has no figure.

3 Reading
=========

The density caps do what the swap did at the global route (1.0% less wire) and
say it in the script, so they replace it (commit f62a686). The columns variant
turned the table band into one block of macros and blocked channels 64 um wide
and 67 um high and pushed the centre's logic into a 35 um gap between the table
and the wheel row: the global route grew 5.4% and overflowed in vertical lines
at the table's west columns down to the south edge. It is not taken. The channel
counts (isq Floorplan, Clocking and Budgets, section 3.1) show that the table
channels, not the wheel channels, run near full at their mouths (981 and 894
nets against about 1,110 tracks), which the wide variant was to test; it has to
be run again with the fence's divergence dealt with.

Iteration 0 still leaves far more violations than a route that converges, and
half of them are on M2, where end-of-line keep-out dominates. Iteration 1 halves
the count, but iteration 2 does not, so a full route is not started yet. The
south band along the pin edge is now the region to work on.

4 Not Run
=========

- The router on the swap, columns and wide variants.
- The router's iterations past iteration 2, on any variant.
- The wide variant was run again with the fence enlarged by the extra channel
  area (after resizing -560.2 ps, 47 of 468 bins capped); its global route was
  still running when this record was written.
- Timing after placement repair, the tree and routing for the chosen flow: the
  flow of f62a686 was started from an empty folder on eight threads at 18:44 and
  had not passed placement repair when this record was written. Its global
  placement and resizing on eight threads gave the same figures as the density
  probe on four (-710.7 and -547.6 ps, 53 of 467 bins).
