==================================================
Run place-824f697-fence: Miss Pins' Cone in a Fence
==================================================

1 Setup
=======

The floorplan and scan database of place-824f697 (same netlist) was placed again
on four threads into build/p10, with global_place.tcl holding the fan-out cone
of the ``miss_l*`` input ports, up to and including the first registers, in an
exclusive fence beside the miss pins during global placement. The cone has 2,403
cells (377 um², 254 registers). The fence is removed before repair, since repair
buffers join no group. The placer charges the area of every macro against a
region wherever the macro stands (GPL-0017): a fence sized for the cone alone
diverged (GPL-0305), so the macro area is added, and the fence spans x = 88.5 to
180.8 um and y = 2.2 to 48.3 um.

2 Results
=========

The figures are given in the following table, beside the run without the fence.

====================================  ==================  ==================
Figure                                place-824f697       place-824f697-fence
====================================  ==================  ==================
Setup WNS func, SS                    -220.7 ps           -123.7 ps
Setup TNS func, SS                    -38.5 ns            -46.5 ns
Failing endpoints, func               830                 1,056
Worst path from miss_l0 / miss_l1     -220.7 / -102.0 ps  +44.9 / +32.2 ps
Setup WNS shift, SS                   +466.7 ps           +503.9 ps
Hold WNS FF, ideal clocks             -9.3 ps             -10.8 ps
Utilization after repair              51.9%               52.4%
Routability inflation                 +2.6%               +40.8%
====================================  ==================  ==================

3 Diagnosis
===========

Every path from the miss pins now meets. The worst path is
``u_delay.delay_s4`` to ``u_xbar.g_port[3].s4_mask`` (25 stages). The paths out
of the moved registers lose 15 to 60 ps but stay above the worst slack. The
total got worse, most of it at the crossbar masks (-13.7 to -21.1 ns) and the
wheel occupancy flags (-1.9 to -11.2 ns). Other cells are kept out of the whole
fence, 4,262 um² of it, so the placer raised the density elsewhere from 0.60 to
0.66 (GPL-0302); that is the likely cause, not yet shown.

4 Fix That Followed
===================

The fence is kept in the flow for the worst slack. Its size and shape are not
yet tuned: a fence that does not carry the macro area, and leaving
``start_pin_hit`` and ``pin_group`` out of the group, are the next trials. The
layout and target checks pass on the placed database.

.. image:: img/place-824f697-fence.png
