==================================================
Run place-357babe: Table Write Port and Ready Lookup
==================================================

1 Setup
=======

The RTL of commit 357babe went through ORFS synthesis and the project's own
stages with the flow of commit eb41e0e, on four threads, into build/run4. The run
was started with ``ABC_CLOCK_PERIOD_IN_PS=850`` beside an identical one at the
stock 1176 ps. Both gave the same netlist byte for byte, so the mapper's delay
target does not steer this design, and the second run was stopped.

2 Results
=========

The figures are given in the following table, beside the run before.

================================  ======================  ======================
Figure                            place-c1ca55d           place-357babe
================================  ======================  ======================
Synthesised cells                 132,949                 140,555
Placed logic cells, registers     122,904, 13,002         129,862, 13,370
Core area                         41,673 um2              43,640 um2
Utilization after repair          52.0%                   51.5%
Setup WNS func, SS                -813.7 ps               -302.1 ps
Setup TNS func, SS                -1,124 ns               -399 ns
Setup WNS shift, SS               +576.1 ps               +515.2 ps
Hold WNS FF, ideal clocks         -1.4 ps                 -5.8 ps
================================  ======================  ======================

3 Diagnosis
===========

The per-copy write registers removed the buffer chain on the table's write
mask, and the pending pick now misses by 241 ps in 31 stages. The ready lookup
without the late clear took the late-kill family from -583 ps to about -207 ps.
The worst paths are now spread over several families of similar size::

    -302.1  21  g_port[*].u_port.iss_op       ->  u_ready.ready_held
    -250.3  23  wheel macro rdata_out         ->  g_port[*].u_port.iss_op
    -246.0  27  wheel macro rdata_out         ->  g_port[*].u_port.u_replay.occupied
    -240.6  31  u_ready.pend_valid            ->  table macro wmask_in
    -236.4  14  miss_l1_preg (pin)            ->  u_ready.g_lane_flag[*].pin_flag
    -227.6  26  u_ready.late_gone_dst         ->  u_dispatch.s2_table_sel
    -226.3  25  table macro rdata_out         ->  u_delay.s3_leaf_value

The row op read from a wheel macro reaches the issue check, the select and the
replay queue in one cycle, and the 240 ps read leaves too little for that. The
synthesised cell count rose by 5.7%, more than the unit estimates.

4 Fix That Followed
===================

Commit e8c3b6a moves the dispatch's ready lookup off the late clear and shortens
the S5 table time. The kill chain, the miss-pin lookup and the count-down load
follow. The wheel row read is the largest family left, and needs a prefetch of
the next row with a bypass of same-cycle inserts. Clock tree, routing and hold
were not analysed in this run.

.. image:: img/place-357babe.png
