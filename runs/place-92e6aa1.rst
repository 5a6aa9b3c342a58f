=================================================
Run place-92e6aa1: Placement of the Fourth Round
=================================================

1 Setup
=======

The RTL of commit 92e6aa1 was synthesised and placed with the flow of that
commit (the grid of d2886b2) on eight threads, in build/p17, in the fixed
outline. Against bccac1d it holds two more changes, each shown cycle-exact at
the pins against 824f697 by the comparison bench and passing the bench: the
timed-source range outcome formed in S2 with the S5 row offset held twice
(f8fb8ee), and the kill path into the port's counts (92e6aa1). The comparison
bench passed 60 seeds on the combined RTL.

2 Results
=========

The figures are given in the following table. Slacks are at SS with ideal
clocks, placement parasitics, 35 ps of uncertainty and 5% derate.

=================================  ==============  ==============
Figure                             place-92e6aa1   place-bccac1d
=================================  ==============  ==============
Setup WNS, func (ps)               -134.3          -103.3
Setup TNS, func (ns)               -25.9           -17.6
Setup WNS, shift (ps)              +481.1          +590.7
Logic cells / registers            144,175 /       141,318 /
                                   15,707          15,679
Cell area (um²), utilization       20,988, 52.4%   20,752, 51.9%
=================================  ==============  ==============

The two families that the round aimed at are gone from the list (the kill
copy into the free-row count, -103.3 ps, and the range check into the slot
group, -100.2 ps), but WNS and TNS are worse. The worst families are::

    -134.3  24  u_xbar.s5_offset_last[*]   -> u_delay.s3_leaf_value[*]
    -120.3  21  g_port[*].u_port.field_pick[*] -> u_ready.ready_held[*]
    -118.0  22  u_xbar.s5_offset[*]        -> u_delay.delay_s4[*]
     -91.3   9  miss_l0_preg[*]            -> u_miss ... src1_hit[*]
     -79.8  22  g_port[*].u_port.field_pick[*] -> u_ready ... pin_group[*]
     -78.7  19  u_ready.ready_held[*]      -> u_dispatch.s2_table_sel[*]

.. image:: img/place-92e6aa1.png

3 Cause
=======

The second copy of the S5 row offset took the last slot's six producer
selects as well as the four S5 bypass muxes, so the bypass term into the S2
leaf add starts behind a BUFx2 of fan-out ten, and the term itself leaves
through two NAND2x1 gates into about 20 fF each at 220 ps slew; the path that
945e019 had shortened is back in front. The port's start fields, picked after
their register since bccac1d, now miss in the next cycle where they cross to
the ready vector (-120.3 ps), which place-bccac1d had above -68 ps. The
miss-lane inputs into the source match miss by 91 ps on their port budgets.
The next changes are a copy of the offset for the bypass term alone, the
start-field crossing, and the miss inputs; the target of -59 ps is missed by
75 ps on this RTL and by 44 ps on bccac1d's.
