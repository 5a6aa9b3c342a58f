=================================================
Run place-bccac1d: Placement of the Third Round
=================================================

1 Setup
=======

The RTL of commit bccac1d was synthesised and placed with the flow of that
commit (grid and tree of the earlier commits) on eight threads, in build/p16,
in the fixed outline. It holds three changes after 32735d9, each shown
cycle-exact at the pins against 824f697 by the comparison bench and passing
the bench: the S5 bypass term taken from the s5_offset flop (945e019), four
light copies of the S4 delay with an own producer select for the last slot
(a0f31e0), and the port's start fields picked behind their register
(bccac1d).

2 Results
=========

The figures are given in the following table. Slacks are at SS with ideal
clocks, placement parasitics, 35 ps of uncertainty and 5% derate.

=================================  ==============  ==============
Figure                             place-bccac1d   place-32735d9
=================================  ==============  ==============
Setup WNS, func (ps)               -103.3          -198.1
Setup TNS, func (ns)               -17.6           -7.7
Setup WNS, shift (ps)              +590.7          +491.3
Logic cells / registers            141,318 /       143,765 /
                                   15,679          15,435
Cell area (um²), utilization       20,752, 51.9%   20,908, 52.2%
=================================  ==============  ==============

The three families that led place-32735d9 are gone from the top of the list
(the S5 rows into the table return, -198 ps; delay_s4 into the slot group,
-140 ps; the ready vector into start_class, -71 ps). TNS is higher, because
the kill path into the ports now fails at more endpoints. The worst families
are::

    -103.3  37  u_ready.kill_copy_valid[*] -> g_port[*].u_port.free_rows[*]
    -100.2  23  u_delay.s3_borrow[*]       -> u_xbar.s4_slot_group[*]
     -78.2  33  u_ready.kill_copy_valid[*] -> g_port[*] replay waddr_in[*]
     -77.0  25  u_xbar.s5_offset[*]        -> u_xbar.s4_slot_column[*]
     -76.6  26  u_xbar.s5_offset[*]        -> u_delay.delay_s4[*]
     -74.5  22  u_delay.s3_borrow[*]       -> u_delay.delay_s4[*]
     -73.9  38  u_ready.kill_copy_valid[*] -> g_port[*].u_port.queue_count[*]

.. image:: img/place-bccac1d.png

3 Cause
=======

The kill path is logic depth: the kill copy's match, the OR trees of the rows
that a kill frees, and then the free-row count and its update, 37 stages with
six repair buffers on the fan-out of one match. The S3 loop is now entered
from the range check of the timed sources (s3_borrow) and from the S5 row
offset, which since 945e019 also feeds the S5 bypass term. The target of
-59 ps is still missed by 44 ps.
