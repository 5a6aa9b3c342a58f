=====================================================
Run place-824f697: Register Copies and Split Compares
=====================================================

1 Setup
=======

The RTL of commit 824f697 went through ORFS synthesis and the project's own
stages on six threads, into build/p9, with the placement flow unchanged since
place-cf75042. The commit brings three retiming changes, each shown cycle-exact
against f0ea325 by a comparison bench of random traffic (160 seeds of the three
together, no mismatch) and passing the bench (16 of 16). Register copies under
``keep`` take the table write pick, the late kill decode, the pending match, the
S1 source compares and the issue pins off the buffer trees that served other
units. The S2 range check is split over S2 and S3, and the wheel's free-slot
search became two priority encoders.

2 Results
=========

The figures are given in the following table, beside the run before.

================================  ======================  ======================
Figure                            place-cf75042           place-824f697
================================  ======================  ======================
Synthesised cells                 154,386                 155,890
Placed logic cells, registers     143,087, 14,728         143,772, 15,410
Core outline                      264.4 x 177.1 um        266.1 x 177.1 um
Utilization after repair          51.7%                   51.9%
Setup WNS func, SS                -261.3 ps               -220.7 ps
Setup TNS func, SS                -148 ns                 -38.5 ns
Failing endpoints, func           2,070                   830
Setup WNS shift, SS               +431.0 ps               +466.7 ps
Hold WNS FF, ideal clocks         -5.2 ps                 -9.3 ps
================================  ======================  ======================

3 Diagnosis
===========

The table return, the late kill, the table write pick and the issue outputs no
longer lead. The four worst families all start at the miss pins of lane 0::

    -220.7   7  miss_l0_preg (pin)  ->  u_ready.g_lane_flag[*].pin_high
    -192.1   8  miss_l0_preg (pin)  ->  u_ready.g_lane_flag[*].pin_dst_hit
    -177.9   8  miss_l0_preg (pin)  ->  u_miss.g_port[*].g_entry[*].src1_hit
    -176.8   8  miss_l0_preg (pin)  ->  u_miss.g_port[*].g_entry[*].src2_hit
    -102.0  10  miss_l1_preg (pin)  ->  u_ready.g_lane_flag[*].pin_high

These paths have seven or eight stages. With 640 ps of the period spent outside
the block, the rest is lost on the wire from the south-edge pins to registers
that the placer keeps near the ready vector and the ports. The compares of the
miss history got worse by about 45 ps, since the pins now also feed the new
rename match.

4 Fix That Followed
===================

Not yet made. The registers that the miss pins feed, and the gates between, are
to be placed in a region beside the miss pins, or the lookup is to be split so
that only a registered copy of the pins crosses the die. The S3 tail into
``delay_s4`` and the crossbar masks is the next internal family.

.. image:: img/place-824f697.png
