=======================================
Run place-0536: First Placement of isq
=======================================

1 Setup
=======

The run took the RTL as it stood at 05:36 (before the S6 bypass and the
held-group rule of the front end) through ORFS synthesis and the project's own
floorplan, scan swap, global placement, repair and setup-repair stages, with four
threads. The flow files are those of commit 442d950. Global placement was not
timing driven, because its repair loop made no progress in ten minutes an
iteration at 137,000 cells, and setup repair was capped at ten passes.

2 Results
=========

The main figures are given in the following table.

================================  ==================================
Figure                            Value
================================  ==================================
Synthesised cells                 135,343 (11,586 flops, 92 ICGx1)
Placed logic cells                126,777 and 11,598 registers
Core                              248.4 x 166.3 um, 47.8% at floorplan
Utilization after repair          51.4%
Setup WNS / TNS, func, SS         -1241.1 ps / -5,953 ns, 8,012 endpoints
Setup WNS, shift, SS              +486.3 ps
Unconstrained endpoints           0 in both modes
Run time                          synthesis 33 min, global placement 4 min,
                                  repair 5 min, setup repair 12 min
================================  ==================================

The setup repair log shows where the time went::

     Iter | Removed | Resized | Inserted | ... |    WNS    |   EnTNS    | Viol
       0* |       0 |       0 |        0 | ... | -2041.927 | -6774543.0 | 8233
    final |       6 |    3130 |      397 | ... | -1245.317 | -5975647.0 | 8012

3 Diagnosis
===========

Every one of the ten worst register pairs starts at the registered miss inputs
(``u_miss.miss_clear_preg``). In the match cycle the RTL compares them with the
history, resolves the transitive kill, decodes the killed destinations into the
256-register ready vector and its countdowns, and also feeds the issue check and
select of all four ports, whose results load the issue registers, the replay
queues and the wheels' row states. The path is 33 stages long and arrives at
2359 ps against 1118 ps. With the miss starts excluded, the next groups are the
replay wheel's row data through the issue check into the completion countdowns
(-1087 ps), the S5 bypass into the S3 target mask (-670 ps), the S2 table return
into the delay leaves (-570 ps) and the ready vector into the S1 table-select
registers (-246 ps).

The picture shows the macros in their columns with the pin channels free, and the
logic spread evenly below them at 51% utilization, so placement is not the cause.
The cell count, 2.5 times the plan, comes mainly from the ready vector's
per-register event decode and the ports' issue checks.

4 Fix That Followed
===================

The RTL is being restructured so that no wide register bank waits on the match or
the select in the same cycle: miss matches compared at the pin stage, a registered
dependence matrix for the transitive kill, the ready-vector clear applied one cycle
later behind a mask, and completions started from the issue register. Nothing here
was routed, and hold, clock tree and IR drop were not analysed.

.. image:: img/place-0536.png
