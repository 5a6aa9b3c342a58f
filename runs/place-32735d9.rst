=================================================
Run place-32735d9: Placement Without the Split
=================================================

1 Setup
=======

The RTL of commit 32735d9 (f70202d with the t-E borrow split taken back) was
synthesised and placed with the flow of commit 61703c0 and the miss-pin fence,
eight threads, in build/p13, in the fixed outline.

2 Results
=========

The figures are given in the following table. Slacks are at SS with ideal
clocks, placement parasitics, 35 ps of uncertainty and 5% derate.

=================================  ==============  ==============  ==============
Figure                             place-32735d9   place-f70202d   place-fence
=================================  ==============  ==============  ==============
RTL                                32735d9         f70202d         824f697
Setup WNS, func (ps)               -198.1          -201.9          -123.7
Setup TNS, func (ns)               -7.7            -15.0           -46.5
Failing endpoints, func            351             498             1,056
Setup WNS, shift (ps)              +491.3          +461.4          +503.9
Logic cells / registers            143,765 /       144,509 /       144,832 /
                                   15,435          15,435          15,410
Cell area (um²), utilization       20,908, 52.2%   20,982, 52.4%   21,017, 52.4%
=================================  ==============  ==============  ==============

TNS is a sixth of 824f697's, and only five families remain below -41 ps::

    -198.1  26  u_xbar.s5_row[*]      -> u_delay.s3_leaf_value[*]
    -140.0  24  u_delay.delay_s4[*]   -> u_xbar.s4_slot_group[*]
     -98.4  24  u_delay.delay_s4[*]   -> u_delay.delay_s4[*]
     -94.4  23  u_delay.delay_s4[*]   -> u_xbar.s4_slot_column[*]
     -71.1  26  u_ready.ready_held[*] -> g_port[*].u_port.start_class[*]

.. image:: img/place-32735d9.png

3 Cause
=======

The worst family ends on a few bits of the table return (s3_leaf_value 85 to 88
and 159). It starts at the S5 rows of the crossbar, which choose in S2 whether a
source's time comes from an op still in flight, and ends in the carry of t-E and
an XNOR that drives 20 fF of wire to the S3 register. The S3 loop from delay_s4
to the slot flops and to itself is the other half. Both are the next RTL
changes; a placement of them did not fit in this pass.
