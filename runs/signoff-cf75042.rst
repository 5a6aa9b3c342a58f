===================================================
Run signoff-cf75042: Sign-off Command on the First GDS
===================================================

1 Setup
=======

``signoff run signoff/isq.toml -D build=build/r7 -j 5 --record`` was run in full
on the final database, netlist and GDS of route-cf75042 (placed RTL of cf75042),
with the configuration, SDC, bench and RTL of commit 6be4247, in both modes and at
SS, TT and FF. It took 2 hours 0 minutes and wrote runs/signoff.csv. A first
start, at commit 4e0b0f8 with seven cores, was stopped by the end of a session
after 98 minutes; its checks gave the same results as this run.

2 Results
=========

The verdict is SIGNOFF FAIL. The checks are given in the following table.

============  ======  =====================================================
Check         Result  Figure or cause
============  ======  =====================================================
lock          pass    2 of 2
size          pass    2 of 2
design        pass    14 of 14
structure     pass    6 of 6
bench         pass    16 of 16
coverage      pass    3 of 3
equiv         pass    final netlist against the synthesised one
gatesim       pass    24 of 24, synthesised and final netlists
rtl           open    the netlist is cf75042's, the RTL 824f697's
mutants       pass    survivors 95 and 105, not visible at the pins
crossings     pass    7 of 7
parasitics    pass    3 of 3
electrical    open    12,702 slew and 288 capacitance misses at SS
slack         open    setup -3.15 ns func SS, hold -65 ps FF
corners       pass    11 of 11
placement     pass    4 of 4
power         pass    4 of 4, 207.7 mW
grid          pass    7 of 7
ir            fail    10.9% on VDD and 7.3% on VSS, at most 3%
lvs           open    3,111 shorts traced, VDD to VSS among them
macros        pass    11 of 11
drc           open    3 of 22 rules clean on 103 of 513 windows
constrained   pass    19 of 19
clocks        open    port registers up to 113 ps from the mean arrival
exceptions    pass    3 of 3
sdc           pass    21 of 21
routing       fail    38 of 41 rule groups of the router's own check fail
goals         pass    3 of 3
antenna       N/A     the kit has no antenna rules
frozen        N/A     the configuration freezes nothing
rebuilt       N/A     no rebuilt view is listed
levels        N/A     no macro is a hardened block
faults        N/A     no fault is listed
record        N/A     17 figures written to runs/signoff.csv
============  ======  =====================================================

"open" marks a failing check whose every miss has a row in signoff/pending. The
ir and routing checks failed before they had rows; both have one now. The
worst paths and figures, as the command gives them::

    setup/func/SS: -3.1479 ns, u_delay.e_row_s3[4] to u_xbar.g_port[3].s4_mask[25];
                   6487 of 31709 endpoints miss
    hold/func/FF:  -0.065172 ns, g_port[3].u_port.lane2_row[3] to
                   g_port[0].u_port.g_older[4].row[3]/SI; 1160 of 31704 endpoints miss
    setup/shift/SS: -3.4233 ns, scan_in[7] to u_ring.held_data[6]/SI
    slew/func/SS:  12702 pins over; worst u_delay.delay_s4[27]/D 7.656 ns (at most 0.32)
    drop/VDD: 10.932 % (at most 3), 76.5 mV at u_rtt.g_bank[1].g_copy[0].u_ram.u_macro
    drop/VSS: 7.314 % (at most 3), 51.2 mV at the same macro
    rules/Cut_Short/V2: 1370; Lef58CutSpacingTable/V3: 4658, V4: 3871 and 35 more groups
    drc: M4.AUX.3 1,151 bends, M5.S.2 436, M6.S.2 156 and 7 more rules; 94,907
         markers in 18 rules that stock blocks break too are not judged

3 Diagnosis
===========

The layout, routing, slack and electrical misses follow from the unconverged
route (runs/route-cf75042.rst). The rtl check compares this older netlist with the
retimed RTL at the head, so it fails until a netlist of 824f697 is routed. Each
failing check has a row in signoff/pending. The shift setup misses on the ring
chain's scan ports are not yet analysed.

The drop is worst at the table macros of banks 1 and 2, whose columns stand back
to back at x = 58 to 70 um. Over the macro of bank 1, copy 0, the floorplan
database has two M5 and three M6 straps of VDD and none above M6, since the M7
straps of VDD fall at about x = 47 and 69 um. The macros' supply currents then
reach M7 through M6 alone. This is an observation, and the cause is not yet
confirmed by a trial grid.
