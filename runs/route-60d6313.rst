==================================================
Run route-60d6313: Head Flow From an Empty Folder
==================================================

1 Setup
=======

The flow of commit 60d6313 (RTL of bccac1d; the second global placement over
the miss fence of 2b20744 and the layer adjustments of 60d6313) was run with
``make grt BUILD=build/flow THREADS=8`` from an empty build folder on a new
machine, from 08:11. Synthesis took 20 minutes, the floorplan, scan swap,
global placement and resizing 23, placement repair 118 (two rounds, while
other jobs shared the machine), scan stitching 5 and the tree 12. The repair
after the tree had not ended when this record was written, so the global
route of this run is not in it.

Every figure up to the tree equals the one that the same flow gave on the
earlier machine, from the same scan database, at the same thread count:
global placement -608.4 ps, placement -35.2 ps (TNS -50.1 ps), and the tree's
setup -141.1 ps and hold -48.3 and -49.5 ps.

Two probes ran beside it with scripts/route_probe.tcl (global route with
the flow's adjustments and 30 congestion iterations, then the router's
iteration 0, four threads each):

- head: the flow's own resized database (3_2_resize);
- widened: the same scan database placed by the global-placement stage of
  the commit that follows this record, in which the ready unit's fan-in cone
  stands on wider masters during the second pass, then resized by the
  flow's resize.tcl, both on four threads where the flow uses eight, so the
  flow's own placement of that commit may differ from this one (a second
  placement on four threads gave the same -548.4 ps).

The two detailed routes ran at once, and at 20% of iteration 0 (21 minutes,
20 GB) the kernel stopped the head's probe for lack of memory; its global
route had ended. The head's iteration-0 figure is therefore the one of the
same probe on the same flow on the earlier machine, which commit 60d6313's
message gives (153,824).

2 Results
=========

The placement figures are given in the following table. Slacks are at SS in
ps, with placement parasitics and ideal clocks.

===================================  ==========================
Figure                               route-60d6313
===================================  ==========================
Synthesised cells                    152,897
Global placement WNS / TNS           -608.4 / -709,736.4
After resizing WNS / TNS             -454.9 / -336,369.8
Placement WNS / TNS (func)           -35.2 / -50.1 (2 endpoints)
Placement WNS (shift)                +561.3
Hold at placement, SS / FF, ideal    +11.2 / -9.3
Logic cells, registers               140,425, 15,679
Cell area, utilization               20,572.8 um², 51.5% of core
Scan chains                          7 x 2,225-2,226 on ``clk``, 93 on
                                     ``ring_clk``; 298 branch changes
Setup WNS / TNS after the tree       -141.1 / -109,647.4
Hold WNS after the tree, SS / FF     -48.3 / -49.5
``clk`` insertion SS / FF            344.6-430.0 (85.4) / 208.2-263.8
                                     (55.5)
===================================  ==========================

The worst placed paths run from a replay wheel's read register into its
macro's write enable (-35.2 ps) and from a port's older-op register into
another port's staged kill (-15.0 ps); the next eight endpoints have 0.7 to
2.0 ps to spare (runs/excerpts/route-60d6313/3_3_place_func.txt).

The probes are given in the following table.

===================================  ==============  ==============
Figure                               head            widened
===================================  ==============  ==============
Global placement WNS / TNS           -608.4 /        -548.4 /
                                     -709,736        -702,217
After resizing WNS / TNS             -454.9 /        -450.2 /
                                     -336,370        -370,519
Global-route overflow                7 (M4 3, M6 3,  0
                                     M2 1)
Usage of derated resources           49.49%          47.61%
Usage M2 / M3 / M4 / M5              59.3 / 61.1 /   62.5 / 61.0 /
                                     58.5 / 51.7%    56.5 / 45.0%
Global-route wire length             2,540.7 mm      2,443.8 mm
Router violations, iteration 0       153,824 (1)     129,062
===================================  ==============  ==============

(1) Same probe on the earlier machine; this run's probe was stopped at 20%.

The widened probe's iteration 0 took 99 minutes on four threads and 29.3 GB
at its peak. Its violations (runs/img/probe-widen-drt0.png, a map of the
56,367 that the router's report lists, which stops at 10,000 of a kind) still
gather south of the table's columns, at x = 45 to 125 um and y = 0 to 60 um,
where the ready unit's decode and the miss unit stand; the north-east port
region is lighter.

The layout picture of the placement is runs/img/place-60d6313.png. The
cells now cover the core evenly: the fence's rectangle at the south edge,
which the placement of 2be04ae kept sparse, is filled.

3 Decision
==========

The global-placement stage widens the ready unit's fan-in cone during its
second pass (the commit that follows this record): iteration 0 of the
detailed route leaves 16% fewer violations (129,062 against 153,824), the
global route has no overflow with 3.8% less wire, and global placement is 60
ps better; resizing ends 4.7 ps better in WNS and 34 ns worse in TNS, which
the placement repair takes on. The route still does not converge at this
rate: 64 iterations at about 35 minutes each on eight threads do not fit in
a working session. The cause remains the number of cells (140,425 logic
cells against the plan's 50,000) and the ready unit's decode of every event
into each of 256 registers, which the RTL, not the placement, sets.
