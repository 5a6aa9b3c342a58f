=========================================================
Run signoff-8a3409b: Sign-off Command on the Mended Layout
=========================================================

1 Setup
=======

``signoff run signoff/isq.toml -D build=build/flow -j 6 --record`` ran on
the final database, netlist and GDS of run route-8a3409b (RTL of 8c806a9,
flow of 8a3409b, detailed route capped after iteration 6 with 2,054
violations, no ECO round) in both modes and at SS, TT and FF. It took 7,641 s
(15:33 to 17:36), the routing check the longest; it wrote runs/signoff.csv.
The console output, with the earlier pending text cut from each failing
item, is in runs/excerpts/signoff-8a3409b/signoff_run.txt.

The verdict was SIGNOFF FAIL: 21 checks pass, ir fails, and routing, drc,
lvs, slack, clocks and electrical are open under the earlier rows, which
each covered a whole check. signoff/pending was then rewritten with one row
a failing item of this run, with its figure and cause, so that a new miss on
any item that passes here comes out as FAIL; the runs of
signoff-eco-4f4b5af judged the ECO's layout against those rows, and the
rows now hold that run's items.

2 Results
=========

============  ======  =====================================================
Check         Result  Failing items and figures
============  ======  =====================================================
function      pass    lock, size, design, structure, equiv, bench 16 of 16,
                      coverage, rtl, gatesim 24 of 24, mutants
grid          pass    7 of 7
crossings     pass    7 of 7
power         pass    204.9 mW, of it 137.9 mW in the register files
placement     pass    4 of 4, utilization 56.4%
macros        pass    11 of 11
exceptions,   pass    3, 19 and 21 items
constrained,
sdc
ir            fail    drop/VDD 3.04% against 3% (21.3 mV) at bank 2's
                      register file in the north row; VSS 2.29% passes
drc           open    rule/M4.S.1 (2 markers), rule/V4.S.1-2-3 (1 marker),
                      on 98 of 486 windows
lvs           open    shorts: 96
routing       open    shorts 502 and 27 rule items (2,053 markers: end of
                      line keep-out 942, shorts 530, spacing 203, end of
                      line 221, cut spacing 135, cut shorts 22)
slack         open    setup/func/SS -418.7 ps (4,087 endpoints),
                      setup/func/TT -49.8 ps (17); hold -95.5 ps SS,
                      -118.2 ps TT, -131.2 ps FF in both modes; shift setup
                      passes (+351.3 ps at SS)
clocks        open    port_skew/func/clk 79.1 ps SS, 71.1 TT, 65.9 FF
                      against 58.8 ps; slew 229.6 ps at TT in both modes
electrical    open    slew 3,463 pins at SS (worst 704.3 ps), 483 at TT,
                      234 at FF; capacitance 4 pins (worst 34.6 fF) in both
                      modes; port_buffers passes
============  ======  =====================================================

3 Reading
=========

The routing and layout misses are the capped route's: 1,871 of the 2,053
router markers lie in x 60 to 100 um, y 40 to 60 um, the ready unit's event
logic below the table. The drc deck found only three markers on its sample
of windows, against 81,530 stock-rule markers that it does not judge.

The hold misses are at the ready-time table's macro inputs, behind the macro
clock net delaynet_28_clk that is routed round the macros (run route-8a3409b,
section 2). The shift-mode items include the scan ports (-68.5 ps at SS by
the flow's own report). The ECO round of 6471acb and 8de865c takes them on in
the routed database.

Three items failed that passed on the RTL before the freeze. The port
registers' clock skew: the dispatch unit's input registers are clocked up
to 79 ps after the mean arrival (u_dispatch.g_input[0].op[12] at 514.7 ps
against 435.6 ps at SS); the routed branch that makes it was not traced. IR
drop on VDD: 3.04% against 2.88% before, on the same grid, at the north row
of register files. The 229.6 ps clock slew is on a gated leaf net of port 3
that holds no router marker; not traced. The electrical misses are on long
nets of repair buffers that hold no router marker either; the routed
database gets no electrical repair.
