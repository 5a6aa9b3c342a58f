==================================================
Run place-8ae5c69: Density Caps over Pin-Dense Logic
==================================================

1 Cause and Variants
====================

After iteration 3 of run route-445f5b3 the router's violations gathered west
of the centre below the table (x 70 to 115 um, y 45 to 60 um), in logic at 52%
cell utilization. The flow caps at 75% the 10 um bins in which the ready unit's
four-level fan-in cone makes up 40% or more of the cell area, for the second
global placement pass. Three stronger caps were tried on the flow of 8ae5c69
(the same stage inputs as 1c0a002 once comment lines are left out), each
placed and resized on five threads beside the others on a new machine:

=======  ==========================================================  ============
Variant  Bins capped for the second pass                             Capped bins
=======  ==========================================================  ============
flow     cone share 0.40 or more, at 75%                             50 of 477
B        cone share 0.30 or more, at 60%                             55 of 477
C        cone share 0.30 or more, at 45%                             55 of 477
D        as the flow, and every bin with 12 input pins/um2 or more   184 of 477
         after the first pass, at 75%
=======  ==========================================================  ============

2 Results after Resizing
========================

Input-pin density was counted per 10 um bin on each resized database by the
counting part of scripts/bin_pins.tcl; the lists are kept in
runs/excerpts/place-8ae5c69. The region is columns 7 to 11 and rows 4 to 6
(x 70 to 120 um, y 40 to 70 um). The flow's figures equal those of the
resized database of run probe-b28abfe (gates-48), whose route ran in run
route-445f5b3.

======================  ===========  ===========  ===========  ===========
Figure                  flow         B            C            D
======================  ===========  ===========  ===========  ===========
Region mean, pins/um2   12.51        12.80        12.50        12.66
Region maximum          14.77        15.52        15.71        15.49
Core maximum            14.95        15.52        15.85        16.81
Mean of the top 20      14.41        14.94        15.13        15.70
Bins at 12 or more      94           117          123          94
Bins at 13 or more      47           64           76           52
Bins at 14 or more      22           34           43           37
Setup WNS, SS (ps)      -627.1       -655.7       -657.5       -720.0
Setup TNS, SS (ns)      -706.9       -594.5       -634.7       -683.7
======================  ===========  ===========  ===========  ===========

The maps below are drawn by scripts/pin_map.py from those lists, flow, B, C
and D from left to right, blue at 6 and red at 16 input pins/um2. The macro
columns in the north show as blue.

.. image:: img/place-8ae5c69-pins.png

Every stronger cap raised the densest bins. The capped bins empty (the blue
blocks in the south-west of B and C), and the cone's logic, which is dense in
pins but not in area, moves as a cluster into bins that no cap covers. The
hot bins hold about 50% cell area, below the placement density of 60%, so
their pin density comes from their cell mix and not from packing. An area
density cap therefore cannot spread it, and D's caps, drawn where the cluster
lay after the first pass, were simply left behind by it.

3 Decision and Open Points
==========================

The flow's caps are kept unchanged. The variants were stopped after resizing,
so none of them was routed. The global placer already adds area for pin
density by its own rule (GPL-0035, 2,191 um2 on this netlist), and that did
not spread the cluster either. Padding of pin-dense masters during global
placement was not tried.
