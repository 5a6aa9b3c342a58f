=================================================
Run place-f70202d: Placement of the Retimed RTL
=================================================

1 Setup
=======

The RTL of commit f70202d (the S3 tail, port, ready and dispatch paths retimed,
cycle-exact against 824f697) was synthesised and placed with the flow of commit
61703c0 and the miss-pin fence, eight threads, in build/p12. The outline is the
one fixed at the RTL freeze.

2 Results
=========

The figures are given in the following table, beside place-824f697-fence. Slacks
are at SS with ideal clocks, placement parasitics, 35 ps of uncertainty and 5%
derate.

=================================  ==================  ==================
Figure                             place-f70202d       place-fence
=================================  ==================  ==================
Setup WNS, func (ps)               -201.9              -123.7
Setup TNS, func (ns)               -15.0               -46.5
Failing endpoints, func            498                 1,056
Setup WNS, shift (ps)              +461.4              +503.9
Logic cells / registers            144,509 / 15,435    144,832 / 15,410
Cell area (um²), utilization       20,982, 52.4%       21,017, 52.4%
=================================  ==================  ==================

TNS fell to a third and the failing endpoints to half, and the families that
were retimed left the list. The worst families are now all in the delay
stage::

    -201.9  23  u_delay.s3_borrow[*]  -> u_xbar.s4_slot_group[*]
    -172.8  24  u_xbar.s5_row[*]      -> u_delay.s3_leaf_value[*]
    -161.8  26  u_delay.delay_s4[*]   -> u_xbar.s4_slot_group[*]
    -160.4  27  u_delay.delay_s4[*]   -> u_delay.delay_s4[*]
     -74.5  18  u_ready.ready_held[*] -> u_dispatch.s2_capture_sel[*]

.. image:: img/place-f70202d.png

3 Cause and Fix
===============

The first three families run through the split of t-E, which stored the top
bit without the borrow and added the borrow back in S3. That put the borrow
into the late-sum adder of the S3 loop and an XNOR behind the S2 bypass select,
and the loop delay_s4 to delay_s4 went from -34.9 ps to -160.4 ps. Commit
32735d9 takes the split back and keeps the other changes; its placement is the
next run.
