============================================================
Run signoff-rebuild-54d7344: Sign-off Command on the Rebuild
============================================================

1 Setup
=======

``make signoff THREADS=8`` of the clean rebuild (run rebuild-54d7344: commit
54d7344 with the layer file of 10672e1, the routing script of ab942d6 and the
Makefile of 927dfdf; RTL of bccac1d) started ``signoff run signoff/isq.toml
-D build=build/flow -j 8 --record`` on its final database, netlist and GDS at
01:30, in both modes and at SS, TT and FF. It ended at 03:28 (6,189 s for
the routing check, the longest) with SIGNOFF FAIL: 19 checks pass, ir fails,
and rtl, routing, drc, lvs, slack, clocks and electrical are open. It wrote
runs/signoff.csv (17 figures; setup_slack_ns there is the worst of both
modes, the shift path through scan_in[7]). The target then ran the
project's late checks on the routed database (to 03:43): the final-database
checks pass in both modes (SLVT 16.9% of cells and 12.3% of area,
utilization 54.4%, 741 pins on M4 and M5, no signal net above M7, both clock
trees), the scan shift simulation passes through the eight chains of the
final netlist (539 s), and the four-state simulation passes with both resets
and with ring_rst_n alone and fails with rst_n alone at power-up (377 failed
samples), the known case of the interface specification. The target ended
with a failure, as it must while the checks above stay open.

2 Results
=========

"open" marks a failing check whose every miss has a row in signoff/pending
(the rows of the earlier run, signoff-cf75042, at the time of the run; they
have since been rewritten with this run's figures).

============  ======  =====================================================
Check         Result  Figure or cause
============  ======  =====================================================
size          pass    2 of 2
design        pass    14 of 14
structure     pass    6 of 6
bench         pass    16 of 16
placement     pass    4 of 4
coverage      pass    3 of 3
equiv         pass    6 of 6, final netlist against the synthesised one
grid          pass    7 of 7
gatesim       pass    24 of 24
rtl           open    342 points differ, 103 undecided (4 of 6 items)
lvs           open    1,499 shorts traced, VDD to VSS among them
mutants       pass    2 of 2; survivors 95 and 105 in ``isq_ready``
drc           open    3 of 19 items on 107 of 532 windows
crossings     pass    7 of 7
power         pass    4 of 4
macros        pass    11 of 11
electrical    open    6,728 slew and 86 capacitance misses at SS
parasitics    pass    3 of 3
slack         open    22 of 36; setup -486.6 ps func SS, hold -82.3 ps FF;
                      shift scan_in[7] and scan_out[7] -3.36 and -3.00 ns
corners       pass    11 of 11
ir            fail    2 of 3: the drop passes (VDD 2.88%, 20.2 mV; VSS
                      2.18%, 15.3 mV; at most 3%), and the check fails
                      only because the pending row for ir no longer has a
                      miss under it; the row is removed
constrained   pass    19 of 19
clocks        open    14 of 16; 70 clock pins over 60 ps slew at TT
exceptions    pass    3 of 3
sdc           pass    21 of 21
routing       open    3 of 41 items; cut shorts on V2 (1,732) to V5,
                      corner spacing and others
lock          N/A     no lock folder beside the clone
antenna       N/A     the kit has no antenna rules
frozen        N/A     the configuration freezes nothing
rebuilt       N/A     no rebuilt view is listed
============  ======  =====================================================

The grid of d2886b2 now passes the IR limit, against 10.9% on VDD and 7.3% on
VSS on the first grid (signoff-cf75042). The port registers now lie within
the clocks check's distance of the mean arrival; its only misses are clock
slew on the unconverged route. The rtl check's points lie in the primary
wheel's occupancy, the S5 row and offset, lane1_row and the primary wheel's
write address; the final netlist equals the synthesised one and passes the
gate-level bench, and the cause is not analysed. The shift paths through
scan_in[7] and scan_out[7] are timed by set_max_delay alone and are not
analysed.
