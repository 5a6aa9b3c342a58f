==========================================
Run place-a04a214: Placement of the Full RTL
==========================================

1 Setup
=======

The RTL of commit a04a214 (the first that passes all sixteen bench items) went
through ORFS synthesis and the project's own stages with the flow of commit
442d950, on six threads, into build/run1.

2 Results
=========

The figures are given in the following table, beside the first placement.

================================  ======================  ======================
Figure                            place-0536              place-a04a214
================================  ======================  ======================
Synthesised cells                 135,343                 131,507
Placed logic cells, registers     126,777, 11,598         123,257, 11,694
Utilization after repair          51.4%                   52.2%
Setup WNS func, SS                -1241.1 ps              -1645.3 ps
Setup TNS func, SS                -5,953 ns               -5,440 ns
Setup WNS shift, SS               +486.3 ps               +197.3 ps
Hold WNS FF, ideal clocks         -1.7 ps                 -1.5 ps
================================  ======================  ======================

3 Diagnosis
===========

The worst path is new. It runs from ``u_dispatch.s1_valid`` through the hold
flag and the table's pending miss-time pick into the write mask of a table macro,
117 stages long, one stage more for each mask bit::

    -1645.3  117  u_dispatch.s1_valid[3]  ->  u_rtt.g_bank[1].g_copy[0]...wmask_in[45]
    -1619.3  116  u_dispatch.s1_valid[3]  ->  u_rtt.g_bank[1].g_copy[0]...wmask_in[44]

The pick was written as a loop that overrides the address, half and time entry by
entry, and synthesis kept it as a priority chain. The miss-input paths of the first
run follow at -998 ps. The total negative slack fell by a tenth.

4 Fix That Followed
===================

Commit c1ca55d picks the entry by a parallel lowest-bit isolate and an AND-OR
select, and moves the match-cycle clears, the completion starts and the queue
writes off the select, with the bench unchanged and passing. It has not been
placed yet: its run was still in synthesis when this record was written. Clock
tree, routing and hold were not analysed.

.. image:: img/place-a04a214.png
