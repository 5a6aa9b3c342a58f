=============================================
Run place-c1ca55d: Placement of the Retimed RTL
=============================================

1 Setup
=======

The RTL of commit c1ca55d went through ORFS synthesis and the project's own
stages with the flow of commit eb41e0e, on six threads, into build/run2.

2 Results
=========

The figures are given in the following table, beside the run before.

================================  ======================  ======================
Figure                            place-a04a214           place-c1ca55d
================================  ======================  ======================
Synthesised cells                 131,507                 132,949
Placed logic cells, registers     123,257, 11,694         122,904, 13,002
Utilization after repair          52.2%                   52.0%
Setup WNS func, SS                -1645.3 ps              -813.7 ps
Setup TNS func, SS                -5,440 ns               -1,124 ns
Failing endpoints, func           -                       4,038
Setup WNS shift, SS               +197.3 ps               +576.1 ps
Hold WNS FF, ideal clocks         -1.5 ps                 -1.4 ps
================================  ======================  ======================

3 Diagnosis
===========

The flat pick removed the 117-stage chain. The worst path still ends on the
write mask of a table macro, now from the pending miss-time list::

    -813.7   58  u_ready.pend_preg[57]  ->  u_rtt.g_bank[2].g_copy[3]...wmask_in[23]
    -542.8   84  u_dispatch.s1_valid    ->  u_rtt.g_bank[*].g_copy[*]...wmask_in[*]

The logic ends at 495 ps. The rest is a serial chain of about 45 buffers that
repair built on the two mask nets of each bank, each of which drives 23 pins on
each of the four copies. Behind it come the late kill into the ports' replay
queues and occupancy maps (-583 ps, 25 to 30 stages, 1,655 failing endpoints in
the ports), the replay queue's age compare (-564 ps), the issue registers into
the ready vector's pending sets (-448 ps), and the S5 row into the S4 bypass mask
(-351 ps). The table's read return misses by 168 ps.

4 Fix That Followed
===================

The table's write port is to be driven from registers local to each copy,
computed a cycle ahead, and the ports are to look up the ready bit without the
late-kill clear and compare the late-kill registers beside it. Clock tree,
routing and hold were not analysed in this run.

.. image:: img/place-c1ca55d.png
