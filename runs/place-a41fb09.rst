=================================================
Run place-a41fb09: Placement after the Take-Back
=================================================

1 Setup
=======

The RTL of commit a41fb09 (bccac1d's with the port change of 92e6aa1) was
synthesised and placed with the flow of that commit on eight threads, in
build/p19. The comparison bench passed 40 seeds on it.

2 Results
=========

Slacks are at SS with ideal clocks, placement parasitics, 35 ps of
uncertainty and 5% derate.

=================================  ==============  ==============
Figure                             place-a41fb09   place-bccac1d
=================================  ==============  ==============
Setup WNS, func (ps)               -216.2          -103.3
Setup TNS, func (ns)               -125.4          -17.6
Setup WNS, shift (ps)              +581.6          +590.7
Logic cells / registers            143,352 /       141,318 /
                                   15,703          15,679
=================================  ==============  ==============

The worst families now run from the ready vector into port 3 and the other
ports::

    -216.2  26  u_ready.ready_held[*] -> g_port[*].u_port.u_replay.occupied[*]
    -209.4  25  u_ready.ready_held[*] -> g_port[*].u_port.u_primary.occupied[*]
    -190.8  22  u_ready.ready_held[*] -> g_port[*].u_port.staged_second_kill[*]
    -188.3  21  u_ready.ready_held[*] -> g_port[*].u_port.selected_op[*]
    -183.5  22  u_xbar.s5_offset[*]   -> u_delay.delay_s4[*]

.. image:: img/place-a41fb09.png

3 Cause
=======

Not yet analysed. The same delay unit and crossbar placed at -103.3 ps in
place-bccac1d, where no ready-vector family was below -68 ps; here the ready
vector's paths into the ports lead by far, so the placement of u_ready
against the port columns differs between the runs. With place-92e6aa1 and
place-4503279 this is the third placement in a row whose worst family moved
to a path that the RTL change did not touch. The head's RTL is a41fb09's.
