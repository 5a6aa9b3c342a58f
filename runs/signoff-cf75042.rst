===================================================
Run signoff-cf75042: Sign-off Command on the First GDS
===================================================

1 Setup
=======

``signoff run signoff/isq.toml -D build=build/r7 -j 7 --record`` was started on
the final database, netlist and GDS of route-cf75042 (placed RTL of cf75042),
with the configuration, SDC, bench and RTL of commit 4e0b0f8, in both modes and
at SS, TT and FF. The run had not finished when this record was written: the
checks below are those it had reported after 98 minutes. macros, routing, ir,
goals, faults and record had not reported, so runs/signoff.csv is not yet written, and the verdict is not known.

2 Results
=========

The checks that had reported are given in the following table.

============  ======  =====================================================
Check         Result  Figure or cause
============  ======  =====================================================
lock          pass
size          pass
design        pass    14 of 14
structure     pass    6 of 6
bench         pass    16 of 16
coverage      pass
equiv         pass    final netlist against the synthesised one
gatesim       pass    24 of 24, synthesised and final netlists
rtl           fail    the netlist is cf75042's, the RTL 824f697's
mutants       pass    survivors 95 and 105, not visible at the pins
placement     pass    4 of 4
power         pass    4 of 4
drc           fail    3 of 22 rules clean on 103 of 513 windows
parasitics    pass    3 of 3
electrical    fail    12,702 slew and 288 capacitance misses at SS
slack         fail    setup -3.15 ns func SS, hold -65 ps FF
corners       pass    11 of 11
crossings     pass    7 of 7
lvs           fail    3,111 shorts traced, VDD to VSS among them
constrained   pass    19 of 19
clocks        fail    port registers up to 113 ps from the mean arrival
exceptions    pass    3 of 3
sdc           pass    21 of 21
grid          pass    7 of 7
antenna       N/A     the kit has no antenna rules
============  ======  =====================================================

The worst paths, as the command gives them::

    setup/func/SS: -3.1479 ns, u_delay.e_row_s3[4] to u_xbar.g_port[3].s4_mask[25];
                   6487 of 31709 endpoints miss
    hold/func/FF:  -0.065172 ns, g_port[3].u_port.lane2_row[3] to
                   g_port[0].u_port.g_older[4].row[3]/SI; 1160 of 31704 endpoints miss
    setup/shift/SS: -3.4233 ns, scan_in[7] to u_ring.held_data[6]/SI
    slew/func/SS:  12702 pins over; worst u_delay.delay_s4[27]/D 7.656 ns (at most 0.32)
    drc: M4.AUX.3 1,151 bends, M5.S.2 436, M6.S.2 156 and 7 more rules; 94,907
         markers in 18 rules that stock blocks break too are not judged

3 Diagnosis
===========

The layout, slack and electrical misses follow from the unconverged route
(runs/route-cf75042.rst). The rtl check compares this older netlist with the
retimed RTL at the head, so it fails until a netlist of 824f697 is routed. Each
failing check has a row in signoff/pending. The shift setup misses on the ring
chain's scan ports are not yet analysed.
