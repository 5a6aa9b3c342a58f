===================================================
Run probe-2b20744: Global Placement Over the Fence
===================================================

1 Setup
=======

The scan database of place-2be04ae (netlist of bccac1d) was placed again with
the global-placement stage of commit 2b20744. The miss pins' cone is placed in
its fence as before. The fence is then removed, the cone is held, and every
other cell is placed again over the whole core. Before that commit the other
cells were kept out of the whole fence, 4,262 um² of which the cone takes
under 700, and the placer raised the density of the rest to meet the area
(GPL-0302). Each placement was then routed globally by a copy of
scripts/grt_probe.tcl with the kit's stock adjustment of 0.25 on every layer,
15 congestion iterations and three threads, before resizing, so the clock and
scan_en are still unbuffered nets. Densities are of cell area over the free
area of the 356 bins of 10 x 10 um that no macro, halo or blockage touches.

2 Results
=========

The figures are given in the following table.

===================================  ==============  ===================
Figure                               place-2be04ae   2b20744
===================================  ==============  ===================
Placer's minimum feasible density    0.65            0.59
Bin density, median / 90% / max      0.55 / 0.75 /   0.54 / 0.60 / 0.64
                                     0.83
Bins over 0.70                       81              0
Setup WNS / TNS at global placement  -709.8 ps /     -608.4 ps /
                                     -1,051.9 ns     -709.7 ns
Global-route overflow at 0.25        9,544           2,313
Overflow M2 / M4 / M6                1,316 / 5,959 / 731 / 893 / 578
                                     2,223
Usage of derated resources           56.1%           51.7%
Wire length                          2,627 mm        2,411 mm
===================================  ==============  ===================

The overflow of place-2be04ae lay in the table's west half (x = 30 to 60 um,
from the south edge to the table), where the rebuild's detailed route left
most of its violations. With the second placement, what is left lies south
of the table at x = 60 to 120 um and along the fence's west edge at the south
edge.

Two other forms were tried on the same database. Placing the other cells
again from where they stood (-skip_initial_place) gave the same densities but
-643.6 ps and an overflow of 3,761. A second placement with routability
inflation gave -651.8 ps, and its probe stopped with GRT-0229 (an edge with
usage 65,535) in the extra iterations. Incremental placement does nothing
here, since every cell is already placed (GPL-0156).

3 Decision
==========

The flow places the other cells again without routability inflation (commit
2b20744). The placement and the stages after it run as place-2b20744.
