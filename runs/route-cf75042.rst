=================================================
Run route-cf75042: First Pass from Scan to GDS
=================================================

1 Setup
=======

The placed database of run place-cf75042 went through the later stages on eight
threads into build/r7, with the flow of commits f6989e7 and 7822ee7: scan
stitching by clock branch, the tree, timing repair after the tree with the port
budgets as numbers (4_1), global route, a detailed route stopped after its
second iteration, fill, the ECO stage, the final database and the GDS. The pass
was made to carry the full design to GDS and into the sign-off command while the
RTL was still being retimed.

2 Results
=========

The figures of each stage are given in the following table. Slacks are in ps,
read with the SDC as written (port budgets on the mean clock arrival), with
placement parasitics up to 4_1 and global-route parasitics at 5_1.

==========================  ============  ============  ============  ============
Figure                      3_4 scan      4_cts         4_1 repair    5_1 global
                            stitch                                    route
==========================  ============  ============  ============  ============
Setup WNS, SS               -261.3        -419.2        -318.3        -
Setup WNS, FF               -             +31.6         +57.6         -
Hold WNS, SS                -             -98.1         +14.2         -
Hold WNS, FF                -             -86.3         -4.5          -
Logic cells and buffers     -             143,574       158,257       158,257
Utilization                 -             53.5%         55.8%         55.8%
Overflow                    -             -             -             1,195
==========================  ============  ============  ============  ============

The eight chains hold 2,089 or 2,090 flops each on ``clk`` and 93 on
``ring_clk``, and change clock branch 365 times. The own clock check on 4_cts
gives ``clk`` 381 to 494 ps of insertion at SS (spread 113 ps) and 255 to 330 ps
at FF, and an SLVT share of 17.4% of cells.

Timing repair after the tree now runs: a bounded setup pass (the worst tenth of
4,148 failing endpoints, 15 minutes) and a hold pass at both corners that
inserted 7,903 buffers in about 20 minutes. A first try without
``-skip_last_gasp`` spent 80 tries of five seconds each on the last-gasp phase
without a move, and was stopped.

The global route ran all 30 of its congestion iterations in 98 minutes and left
an overflow of 1,195 (M6 460, M4 389, M2 283), at 59.1% of the derated
resources, with 2,964 mm of wire on 176,673 nets. The flow stops on overflow, so
this pass went on by hand from the congested database (5_1_grt_congested.odb
copied to 5_1_grt.odb); a rebuild from the committed flow stops at this point.
The detailed router left 269,866 violations after its first iteration and
177,624 after its second (53 minutes, 31.9 GB at peak)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0  19101   1370   8715    239  10073    275   1625
    eolKeepOut           0  35601      0  16661      0  24675      0   5368
    Metal Spacing      407   4835      0   9683      0   3967      0    824
    EOL                  0   9116      0   5084      0   4561      0    992

The first fill stopped with DPL-0050, since the gaps beside SLVT cells need the
SLVT fillers; with them, 682,373 fillers were placed.

The ECO stage read the extracted wires at setup -3,148 ps and hold -65 ps (port
budgets as numbers, scan ports free) and made no round: hold fails at more than
300 endpoints, setup misses by more than 100 ps, and the route holds more than
1,000 violations. Its first try stopped on ``reset_path``, which this OpenROAD
does not have; the stage now reads the budgets as cts_repair.tcl does. A setup
miss of three nanoseconds on the extracted wires, against -318 ps after the
tree, comes from the shorts and detours of a route with 177,624 violations and
says nothing about the design's timing.

The project's own checks on the final database and netlist:

========================  ===================================================
Check                     Result
========================  ===================================================
check-scan (6_final.v)    pass: all eight chains shift in Icarus with the
                          lengths and inversions of the chain file (565 s)
check-final, func/shift   pass: SLVT 16.8% of cells, utilization 55.4%, 741
                          pins on their sides and layers, 176,673 nets, none
                          above M7
check-xprop (RTL)         fails as before on ``rst_n`` alone at power-up
                          (377 unknown samples of ``disp_ready``); both other
                          cases pass
========================  ===================================================

The worst slack of each wide bus on the extracted final database
(scripts/bus_slack.tcl) is given in the bus plan of the floorplan document. The
table read return (-1,039 ps) and the miss inputs (-1,334 ps) are the worst.

3 Diagnosis
===========

All of the global-route overflow is horizontal, in a stripe one or two tiles
wide that runs down the east column of the table macros (x = 88 to 94 um) and on
south-west to x = 110 um at the south edge, plus a little over the west column.
In the placed database of cf75042, 5,205 signal nets cross the line x = 89 um.
Over the table macros only M6 is free for them, and below the macros M2, M4 and
M6 together give about 7,000 tracks, so the west-east cut is full. The router's
violations gather in the same west half of the core, south of the table
macros, and the east half, where the wheels and ports sit, is much cleaner
(runs/img/route-cf75042-drc.png, markers counted in 2 um tiles).

.. image:: img/route-cf75042-congestion.png

4 Fix That Followed
===================

Not yet made. The table macros should stand against the west edge, so that no
column of them blocks M2 to M4 in the middle of the core, and the traffic across
the west-east cut (the table return, the ready vector and the dispatch fields)
needs a plan with its own tracks. The hold buffers after the tree (7,903) and
the branch-ordered scan chains (67 mm of wire, 25.6 mm before for fewer flops)
added to the wire; both are to be weighed in the next pass.

.. image:: img/route-cf75042-drc.png
