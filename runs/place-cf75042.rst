=======================================================
Run place-cf75042: Kill Match, Ready Start and Prefetch
=======================================================

1 Setup
=======

The RTL of commit cf75042 went through ORFS synthesis and the project's own
stages with the flow of commit eb41e0e, on six threads, into build/run6. Setup
repair in the placement stage took about 70 minutes, against 36 in place-357babe,
while detailed routing of route-c1ca55d ran beside it on eight threads.

2 Results
=========

The figures are given in the following table, beside the run before.

================================  ======================  ======================
Figure                            place-357babe           place-cf75042
================================  ======================  ======================
Synthesised cells                 140,555                 154,386
Placed logic cells, registers     129,862, 13,370         143,087, 14,728
Core outline                      255.7 x 170.6 um        264.4 x 177.1 um
Utilization after repair          51.5%                   51.7%
Setup WNS func, SS                -302.1 ps               -261.3 ps
Setup TNS func, SS                -399 ns                 -148 ns
Failing endpoints, func           3,720                   2,070
Setup WNS shift, SS               +515.2 ps               +431.0 ps
Hold WNS FF, ideal clocks         -5.8 ps                 -5.2 ps
================================  ======================  ======================

3 Diagnosis
===========

The total negative slack fell to about a third, and the wheel row read, the
issue start and the late kill into the ports no longer lead. The worst families
are now::

    -261.3  11  miss_l1_preg (pin)        ->  u_ready.g_lane_flag[*].pin_group
    -259.2  26  table macro rdata_out     ->  u_delay.s3_leaf_value
    -190.3  20  u_ready.late_gone_dst     ->  u_ready.ready_held
    -182.6  30  u_ready.pend_preg         ->  table macro wmask_in
    -173.8  29  u_delay.s3_row_sel        ->  u_delay.delay_s4
    -165.3  12  g_port[*].u_port.iss_op   ->  iss_p3_op (output)

The miss pins reach the split flag lookup in 11 stages, but the lookup's
registers sit far from the south-edge pins, as do the issue registers from their
output pins. Both need the registers that meet a port placed near its pin. The
table read return is unchanged since place-357babe. The synthesised cell count
rose by another 9.8%, most of it from the row prefetch registers and the kill
match.

4 Fix That Followed
===================

Not yet made. The next steps are pin-side registers for the miss and issue
ports, the table return's range flags steered beside the time, and a cheaper
form of the prefetch and kill-match logic to recover area. Clock tree, routing
and hold were not analysed in this run.

.. image:: img/place-cf75042.png
