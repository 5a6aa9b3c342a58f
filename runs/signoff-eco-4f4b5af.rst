=========================================================
Run signoff-eco-4f4b5af: Sign-off Command after the ECO
=========================================================

1 Setup
=======

Two runs of the sign-off command judged the final database, netlist and GDS
of run eco-4f4b5af, side by side, with ``-D build`` set to that run's build
folder: one with ``-j 10 --only`` lock, size, equiv, structure, rtl, gatesim,
crossings, placement, macros, grid, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals
(5,006 s), and one with ``-j 2 --only routing`` (2,053 s). Both judged
against the rows that signoff/pending held then, those of run
signoff-8a3409b. Neither wrote runs/signoff.csv, which keeps the figures of
signoff-8a3409b. The bench, coverage and mutant checks were left out: the
RTL is the same as in signoff-8a3409b, where they pass. The console output
is in runs/excerpts/signoff-eco-4f4b5af/.

2 Results
=========

============  ======  =====================================================
Check         Result  Failing items and figures
============  ======  =====================================================
logic         pass    size, equiv, structure, rtl, crossings
gatesim       pass    24 of 24 on the final netlist
layout        pass    placement, macros, grid, power (205.1 mW)
timing        pass    corners, parasitics, sdc, constrained, exceptions
drc           pass    no marker on 98 of 486 windows; the two earlier rows
                      failed as rows under which nothing fails
slack         fail    setup/func/SS -418.5 ps (4,199 endpoints, TNS
                      -578.1 ns), setup/func/TT -49.6 ps (14); every hold
                      item passes in both modes at SS, TT and FF (worst
                      +5.1 ps), so the six hold rows failed as empty rows
ir            open    drop/VDD 3.04% against 3%, as before the ECO
lvs           open    shorts: 74 (96 before the ECO)
clocks        open    port_skew/func/clk 79.7 ps SS, 71.7 TT, 66.5 FF
                      against 58.8 ps; slew 229.7 ps at TT in both modes
electrical    open    slew 3,519 pins at SS (worst 698.8 ps), 484 at TT,
                      239 at FF; capacitance 4 pins (worst 35.0 fF)
routing       fail    690 markers in 31 rule items (2,053 before the ECO),
                      145 shorts (502 before); the row for
                      rules/Metal_Spacing/M1 failed as an empty row; new
                      items on M7 and V4 had no row
goals         error   the bench's figures were not measured in this run
============  ======  =====================================================

3 Rows
======

signoff/pending was then rewritten with one row for each failing item of
these two runs, with its figure and cause: the hold and DRC rows and the
empty routing row are gone, and the routing rows name the 31 rule items and
the shorts of the new layout. 655 of the 690 routing markers lie in x 60 to
100 um, y 40 to 60 um, the ready unit's event logic below the table. The
runs have not been repeated with the new rows.
