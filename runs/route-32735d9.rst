=================================================
Run route-32735d9: Tree and Repair (Unfinished)
=================================================

1 Setup
=======

The placed database of place-32735d9 went through scan stitching, the tree,
repair after the tree and global route on eight threads (build/p13), with the
flow of commit 7cac0c0. The global route had not finished when this record
was written, so its overflow is not known.

2 Results
=========

The figures are given in the following table, beside route-824f697. Slacks are
in ps, read with the SDC as written, with placement parasitics.

=================================  ================  ================
Figure                             route-32735d9     route-824f697
=================================  ================  ================
Scan chains on ``clk``             7 x 2,190-2,191   7 x 2,186-2,187
Clock-branch changes               350               343
Scan wire, flop to flop (mm)       81.6              67.8
``clk`` insertion at SS (ps)       318 to 467        347 to 445
Spread at SS / FF (ps)             149 / 100         98 / 65
Setup WNS, SS, after the tree      -304.0            -245.9
Setup WNS, SS, after repair        -295.2            -223.0
Hold WNS SS / FF, after repair     +19.7 / -35.9     -1.8 / -19.8
Utilization after repair           55.4%             55.1%
=================================  ================  ================

The placed WNS of this netlist (-198.1 ps) is close to that of 824f697's with
the fence, but the tree spreads half as much again, and setup after the tree
is 72 ps worse. The spread of the tree, not the logic, now sets most of the
gap between placement and the tree.

3 Cause
=======

The worst path after repair runs from a port's queue head to the write data
of its replay wheel macro. It had about 265 ps of setup slack before hold
repair, which then put four HB4 delay cells in series on it (560 ps at SS)::

    g_port[2].u_port.queue_head[1] -> 8 BUFx2 -> NAND2 -> hold7110 -> OA211
      -> hold7111 -> OR3 -> hold7112 -> AND3 -> AO21 -> hold7113
      -> u_replay.u_ram.u_macro/wdata_in[13]      slack -295.2 ps

The macros were clocked 490 to 553 ps at SS against a mean of 454 ps for the
flops, so every macro input needed the delay of the late clock on top of the
macro's own 50 ps of hold. The gated branches were spread widely as well: the
tree builder reported ``-balance_levels`` as obsolete, and the branches of
the clock gates ended between 365 ps (``u_dispatch.s2_clk``, 481 registers)
and 531 ps (the crossbar's S3 gates), while the free registers lay between
440 and 529 ps. Commit 39394fc moves the gates, the register files' buffers
and the outlying leaf buffers on the free tree (cts-balance-32735d9).
