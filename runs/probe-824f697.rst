=====================================================
Run probe-824f697: Global Route of Two Placements
=====================================================

1 Setup
=======

The global router was run on two placed databases of the netlist of 824f697,
before scan stitching and the tree, to judge each placement by its overflow
(scripts/grt_probe.tcl: the layer adjustments of the global-route stage, ten
congestion iterations, four threads). The first is place-824f697-fence, with the
table macros in four columns from 12% of the width. The second (build/p11) is
the same netlist and flow with the four table columns flush with the west edge
and the west pins below them, tried because the table columns had blocked M2
to M4 in the middle of the core in route-cf75042.

2 Results
=========

The figures are given in the following table.

===============================  ==============  ==============
Figure                           Columns at 12%  Columns west
===============================  ==============  ==============
Setup WNS, func, SS (ps)         -123.7          -181.3
Setup TNS, func, SS (ns)         -46.5           -43.1
Overflow after 10 iterations     74              856
Overflow M2 / M4 / M6            1 / 24 / 49     181 / 407 / 263
Usage of derated resources       49.3%           48.0%
Wire length (mm)                 2,451           2,386
===============================  ==============  ==============

With the columns at 12%, the little overflow that is left lies over the west
column. With the columns flush west, it gathers over the east column, which the
wiring from the pin channels between the columns must cross to reach the centre,
with only M6 free above the macros.

.. image:: img/probe-824f697-fence.png

.. image:: img/probe-824f697-west.png

3 Decision
==========

The table stays at 12% of the width. Before the tree, the placement with the
fence routes globally with an overflow of 74 and about half of the resources
used. In route-cf75042 the same floorplan reached 59% after the tree, the hold
buffers and the scan chains, and overflowed by 1,195, so the stages after
placement are where the wire grows.
