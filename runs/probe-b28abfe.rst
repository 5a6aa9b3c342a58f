==========================================================
Run probe-b28abfe: Pin-Bound Gates Barred, Padding, Review
==========================================================

1 Cause
=======

The router's report after iteration 2 on the density placement (run
probe-443c911) was read against the placed database by cell master
(scripts/drc_masters.py). Of its 12,226 markers on M2 over cells, 3,730 lay over
AO221x1 and 3,400 over AO32x1, which make up 6.8% of the cell area. With OA33x2,
AO33x2, AO222x2, OA222x2 and AOI221x1, seven masters held 66% of the M2 markers.
Cells of up to four inputs had 0.003 to 0.08 markers a cell, against 0.85 for
AO221x1 and 0.52 for AO32x1. The same two masters held 27% of the M3 markers.

=============  =======  ========  ==========  ===============
Master         Cells    Markers   A cell      Share of area
=============  =======  ========  ==========  ===============
AO221x1        4,371    3,730     0.853       3.1%
AO32x1         6,488    3,400     0.524       3.7%
OA33x2         745      297       0.399       0.5%
AO222x2        914      243       0.266       0.8%
OA211x2        5,907    475       0.080       3.4%
SDFHx1         15,301   429       0.028       27.5%
=============  =======  ========  ==========  ===============

The input pins of these gates stand one M1 track (54 nm) apart and, except in
AOI221x1, are only 94 to 130 nm tall, so a row of five or six of them has few M2
access points. AND5x1 and OR5x1, whose pins are taller and staggered, had 0.05
and 0.07 markers a cell. Only 5.8% of the M2 markers lay within 0.1 um of a
boundary between two abutting cells, against 21.1% of random points in cells, so
the markers do not follow abutments.

2 Changes
=========

The changes are given in the following table, with the commit of each.

=========  ==================================================================
Commit     Change
=========  ==================================================================
c650b3a    one empty site on the left of every cell from the repair after the
           tree on (39% of neighbouring cells abutted, none after; largest
           move 2.2 um)
a833f0b    synthesis and repair do without AO221, AO32, AO33, OA33, AO222,
           OA222 and AOI221x1
d8bb142    a tie cell a load before global placement (521 tie-high, 113
           tie-low); wheel channels centred between the ports' issue pin
           groups (review rows FR-3 and FR-5)
b28abfe    the pin-density cap of d8bb142 taken out again (section 3)
d294d1a    setup repair after the tree stops after 60 iterations
f5c9fef,   hold repair capped at 1.4% of the instances in buffers, then at 2%
6cbbded    again (section 3)
=========  ==================================================================

3 Results
=========

Two builds ran from the frozen RTL. The padded build is the flow of f62a686
through the tree (eight threads), then the repair after the tree with the
padding of c650b3a and the global route, on eight threads. The new build is the
flow of b28abfe from synthesis, on six threads, with the route probe
(scripts/route_probe.tcl) on its resized database, global route on four threads
and router on twelve. The figures are given in the following table, with the
density probe of run probe-443c911 (the flow of f62a686 on the same RTL) for
comparison. Slacks are at SS in ps, TNS in ns.

====================================  ===============  ===============  ===============
Figure                                density probe    padded build     new build
====================================  ===============  ===============  ===============
Synthesised cells                     149,483          149,483          153,943
Cells at floorplan (um2)              18,503.7         18,503.7         18,857.1
Global placement WNS                  -710.7           -710.7           -829.8
After resizing WNS                    -547.6           -547.6           -627.1
After placement repair WNS / TNS      -                -5.2 / -7.3      -56.0 / -2.6
After the tree WNS / TNS              -                -163.2 / -154.1  -199.1 / -145.2
After the tree hold SS / FF           -                -70.7 / -58.6    -57.2 / -40.7
Clock spread at SS / FF               -                99.4 / 60.3      54.2 / 36.7
After tree repair WNS / TNS           -                -138.8 / -79.1   not run
After tree repair hold SS / FF        -                +8.0 / -12.9     not run
Cell area after tree repair (um2)     -                21,499.7         not run
Global-route wire (mm)                2,358.6 (1)      2,568.2 (2)      2,275.1 (1)
Global-route overflow                 1 (M6) (1)       0 (2)            0 (1)
Usage M2 / M3 / M4 (%)                62.1 / 59.5 /    64.4 / 62.3 /    61.7 / 58.9 /
                                      57.5             60.8             55.2
Usage M5 / M6 / M7 (%)                42.7 / 49.9 /    48.5 / 54.3 /    41.4 / 47.7 /
                                      18.8             24.6             14.9
Router, after iteration 0             115,269 (1)      not run          87,405 (1)
Router, after iteration 1             48,981 (1)       not run          33,842 (1)
====================================  ===============  ===============  ===============

(1) On the resized database, before placement repair and the tree, as in the
probes of run probe-443c911. (2) After the tree and its repair, with the clock
nets and the hold buffers; setup at this global route is -723.5 ps (TNS -956.7
ns), hold -58.4 ps.

The router on the new build's resized database left 87,405 violations after
iteration 0 (42 minutes on twelve threads, 25.7 GB), 24.2% fewer than the
density probe on the same stage, and 33,842 after iteration 1 (-61.3%, against
48,981 and -57.5% for the density probe). The count is still far above that of
a route that converges, so no full detailed route was started. After iteration
1 the M2 markers lie over the four-input gates instead: AO22x1 0.17 a cell,
OA22x2 0.14 and OA211x2 0.13, 46% of the M2 markers on 14% of the cell area.
End-of-line keep-out on M4 (3,616) and M2 (3,608) leads the kinds, then metal
spacing on M3 (2,527) and shorts on M4 and M2. The violations gather in one
region west of the centre below the table, at x 70 to 110 um and y 40 to 70 um,
with a weaker band over the ports' issue logic in the south-east (map below,
28,275 boxes of the report).

.. image:: img/probe-b28abfe-drt1.png

The new build's placement after repair is shown below. The 16 table macros stand
in four columns in the north-west and the 8 wheels in four columns over their
ports' issue pins (dark), with the channels kept free (hatched). Registers are
orange, clock gates red.

.. image:: img/probe-b28abfe-place.png

The repair after the tree on the padded build ran 202 of 2,023 failing endpoints
at about 23 s an iteration: the first 41 iterations took the worst slack from
-220.6 to -128.2 ps, and the next 60 gained 3 ps. Its hold repair found 5,259
failing endpoints (worst -188.5 ps on the dispatch inputs, with the input
budgets at the FF mean at both corners) and took TNS from -67.8 to -5.1 ns in
its first 2,000 iterations. It then held near -5 ns until iteration 5,200 and
fixed the miss inputs after that, ending at -2.2 ps (TNS -5 ps) after 5,510
iterations and 95 minutes. A cap at 1.4% of the instances, set on the plateau,
was taken back to 2% before it ran. The worst
setup paths after that repair start at the miss inputs (``miss_l1_preg[0]``,
-138.8 ps). At the global route the worst start at the ready unit's lane flags
and end in port 2, where a register drives 31.8 fF at 304 ps of slew and a
buffer 99.2 fF (excerpt in runs/excerpts/probe-b28abfe).

4 Pin-Density Cap
=================

The floorplan review (isq Design Review Record, FR-2) found the bins with the
most pins along the pin edge at a low cell density. Commit d8bb142 capped at 45%
every 10 um bin with 13 or more input pins per um2 after the first placement
pass (109 to 122 bins). Counted by scripts/bin_pins.tcl, it raised the pin
density: the density probe had its worst bin at 17.3 input pins per um2 and 70
bins at 13 or more after resizing, the old netlist with the cap 20.1 and 114
before resizing, and the new netlist with it 17.8 and 99 after resizing, with
the band below y = 60 um at 11.6 against 10.4 on average. The cells pushed out of
a capped bin packed to the 60% target around it. The cap was taken out (b28abfe)
and the new build placed again without it.

5 Not Run
=========

- The router on the padded build: its global-routed database is saved in the
  build folder only, and the router's memory (about 27 GB) allowed one route at
  a time, which went to the new netlist.
- The new build's repair after the tree, global route and router: its repair
  was stopped in its setup pass to leave the machine to the router probe, and
  its stages up to the tree are saved in the build folder only.
- Per-corner input budgets for hold repair. A trial with one mode a corner
  (OpenSTA's define_scene with -mode) left the SS scene without constraints and
  was not followed up.
- The IR check and every sign-off check on either build.
