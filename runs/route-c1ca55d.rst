================================================
Run route-c1ca55d: First Pass from Scan to Route
================================================

1 Setup
=======

The placed database of run place-c1ca55d went through the flow's later stages
(commit ee4b973) on eight threads, into build/bk. The pass was made to prove each
stage on the full design while the RTL was being retimed, with setup timing
still missing by about 800 ps.

2 Results
=========

The figures of each stage are given in the following table. Slacks are in ps,
with propagated clocks after the tree and global-route parasitics at 5_1.

==========================  ==============  ==============  ==============
Figure                      3_4 scan        4_cts           5_1 global
                            stitch                          route
==========================  ==============  ==============  ==============
Setup WNS, SS               -890.1          -886.8          -1016.7
Setup WNS, FF               -               -55.7           -171.2
Hold WNS, SS                -               -70.4           -192.2
Hold WNS, FF                -               -66.6           -143.5
Clock buffers               -               2,843           2,843
Utilization                 52.0%           53.7%           53.7%
Overflow                    -               -               0
==========================  ==============  ==============  ==============

The eight chains hold 1,842 or 1,843 flops each on ``clk`` and 93 on
``ring_clk``. The scan shift simulation on the stitched netlist passed for all
eight chains, in length and inversion parity. The clock tree gives ``clk`` an
insertion delay of 360 to 432 ps at SS, a spread of 73 ps at the registers, and
``ring_clk`` 85 to 90 ps.

3 Diagnosis
===========

Timing repair after the tree made no move in 18 minutes. Each repaired endpoint
starts a timing update of the whole design, and with the port budgets taken
from the mean clock arrival (a reference pin on every input) one update took
over five minutes. Setup and hold repair were therefore left out of the clock
tree and routing stages, so hold misses by 144 ps at FF, mostly on scan-in pins
of neighbouring flops on different gated branches (3,645 of 6,893 endpoints)
and on D pins.

Global routing first overflowed by 4,997, almost all horizontal, in a stripe just
east of the table macros. Lower horizontal reserves (M2 0.20, M4 and M6 0.10)
routed it with no overflow. Detailed routing of this pass was lost once when the
process that ran it stopped, and was started again.

Detailed routing did not converge and was stopped after three iterations, at
about 34 minutes and 26 GB each on eight threads. The violation count went from
167,855 to 105,218 and back up to 114,544, as the router's own lines show::

    [INFO DRT-0199]   Number of violations = 167855.
    [INFO DRT-0199]   Number of violations = 105218.
    [INFO DRT-0199]   Number of violations = 114544.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0  11509    765   5306    135   6241    143   1032
    eolKeepOut           0  24840      0  10564      0  15818      0   3485
    Metal Spacing      381   2991      0   5956      0   2340      0    560

The misses are end-of-line keep-outs, shorts and spacing on M2 to M4, spread over
the core. The global route fitted only after its horizontal reserves were cut,
so it left the detailed router too little room. No fill, ECO, final database or
GDS was made in this pass.

4 Fix That Followed
===================

The chains are to be ordered along clock branches, the clock gates balanced with
the flops, and hold repaired with the pre-tree port budgets before the budgets
follow the tree. The table macros' east channel needs a wider gap. Detailed
routing needs a lower cell density than the 53.7% of this pass with the stock
reserves kept, which means a smaller netlist or a larger outline, and a
limited iteration count for a first dirty route. Antenna
rules are not in the ASAP7 LEF, so the count of zero proves nothing.
