=================================================
Run place-2be04ae: Placement with a Second Repair
=================================================

1 Setup
=======

The synthesised, floorplanned and globally placed database of the clean
rebuild (run rebuild-54d7344: RTL of bccac1d, which is also the RTL of the
head since 9715cbf) was copied with its content stamps into build/p20, and
``make all BUILD=build/p20 THREADS=6`` was run with the flow of commit
2be04ae. The stamps found only the placement stage's script changed, so the
run redid that stage, its reports, the picture and the placement checks.

The change is a second setup-repair round after legalisation, with the
last-gasp phase that the first round skips. In the rebuild's placement the
first round stopped at its pass limit with 252 endpoints failing and WNS
-70.8 ps (TNS -2.9 ns); the worst families were s5_offset into delay_s4
(-70.8 ps, 30 endpoints), the kill copy into the free-row count (-68.5 ps)
and the port's field pick into the ready vector (-60.7 ps). A probe of the
second round on that database, on four threads, gave -17.8 ps in eight
minutes. The stage run was made on six threads. A first start was stopped by
an edit of the script's comments while it ran (OpenROAD reads the script as
it goes); it gave the same figures as the run recorded here.

2 Results
=========

Slacks are at SS with ideal clocks, placement parasitics, 35 ps of
uncertainty and 5% derate (build/p20/reports/3_3_place_func.rpt and
3_3_place_shift.rpt).

=================================  ==============  ==============
Figure                             place-2be04ae   rebuild 3_3
=================================  ==============  ==============
Setup WNS, func (ps)               -4.2            -70.8
Setup TNS, func (ps)               -4.2            -2,937
Setup WNS, shift (ps)              +593.9          +593.9
Hold WNS SS / FF, ideal (ps)       +11.4 / -9.3    -
Logic cells / registers            141,327 /       -
                                   15,679
Cell area (um2), utilization       20,758, 51.9%   -
Unconstrained endpoints            0               -
=================================  ==============  ==============

One endpoint fails, by 4.2 ps: the kill copy into port 0's free-row count
(33 stages). The next families pass by 0.9 to 2.9 ps: the ready vector into
the free-row counts, the replay occupancy and the selected op; the miss-lane
input ports into the miss unit's source match; the reset synchroniser into
the ring's event count; and s5_offset into delay_s4. The layout and target
checks of the placed database pass (``make check-place``). Hold is repaired
after the tree.

.. image:: img/place-2be04ae.png

3 Meaning
=========

The placed target of the specification (WNS no worse than -59 ps, about 5%
of the 1,176 ps period) is met in both modes on the head's RTL. The rest of
the paths lie within 3 ps of zero, so the tree, routing and extraction
decide the routed figure. The clean rebuild's later stages were made from
the placement of the first round alone.
