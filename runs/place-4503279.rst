=================================================
Run place-4503279: Placement with Three Offsets
=================================================

1 Setup
=======

The RTL of commit 4503279 (92e6aa1 with a third copy of the S5 row offset for
the bypass term) was synthesised and placed with the flow of that commit on
eight threads, in build/p18. The comparison bench passed 40 seeds on it.

2 Results
=========

The figures are given in the following table. Slacks are at SS with ideal
clocks, placement parasitics, 35 ps of uncertainty and 5% derate.

=================================  ==============  ==============  ==============
Figure                             place-4503279   place-92e6aa1   place-bccac1d
=================================  ==============  ==============  ==============
Setup WNS, func (ps)               -202.6          -134.3          -103.3
Setup TNS, func (ns)               -26.2           -25.9           -17.6
Setup WNS, shift (ps)              +538.1          +481.1          +590.7
Logic cells / registers            142,822 /       144,175 /       141,318 /
                                   15,731          15,707          15,679
=================================  ==============  ==============  ==============

The worst families are::

    -202.6  21  u_xbar.s5_offset_last[*]          -> u_xbar.s4_slot_group[*]
    -201.8  20  u_rtt ... u_macro/rdata_out[*]    -> u_delay.s3_leaf_reached[*]
    -161.2  23  u_rtt ... u_macro/rdata_out[*]    -> u_delay.s3_leaf_saturated[*]
    -158.9  19  u_rtt.word_half[*]                -> u_delay.s3_leaf_saturated[*]
    -110.7  20  g_port[*].u_port.field_pick[*]    -> u_ready.ready_held[*]
     -98.7  13  u_rst_sync.q                      -> u_ready.ready_held[*]

.. image:: img/place-4503279.png

3 Cause and Decision
====================

The bypass family that the third copy aimed at is gone, but the range
outcome that f8fb8ee forms in S2 now sits behind the late table data, and the
S3 loop from the last slot's offset copy misses by 203 ps. A change of one
register copy moved WNS by 68 ps against place-92e6aa1, so a single placement
judges a change only to within tens of picoseconds. Commit a41fb09 takes
f8fb8ee and 4503279 back and keeps the port's kill-path change of 92e6aa1,
whose families did not return in either placement.
