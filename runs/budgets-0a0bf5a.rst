==========================================================
Run budgets-0a0bf5a: Port Budgets of Each Corner in Repair
==========================================================

1 Cause
=======

The functional SDC times every port from the mean clock arrival at the
registers, through a reference pin that the sign-off helper picks on the built
tree. The repair stages read it with plain numbers instead, and until this run
every -max delay was shifted by the mean arrival at SS and every -min delay by
the mean arrival at FF, at both corners.

OpenSTA times a delay with a reference pin from the late arrival at that pin
for -max and from the early arrival for -min, at inputs and outputs alike, and
gives no reconvergence credit on the port path. The arrivals on the tree
database (4_cts.odb, placement parasitics) are given in the following table,
in ps. The SS pin is the one that the helper picks when SS is timed alone, and
the FF pin the one that it picks over both corners.

=========  ======  ======  ======  ======  ==========  ==========
Clock      Corner  Early   Late    Mean    Old -min    Old -max
=========  ======  ======  ======  ======  ==========  ==========
clk        SS      375.5   441.2   408.4   262.8       408.4
clk        FF      242.4   283.0   262.8   262.8       408.4
ring_clk   SS      117.7   137.8   127.8   81.5        127.8
ring_clk   FF      75.1    87.8    81.5    81.5        127.8
=========  ======  ======  ======  ======  ==========  ==========

The old shift was thus 113 ps early on every -min budget at SS and 125 ps late
on every -max budget at FF, and it also missed by 33 ps on -max at SS and by
20 ps on -min at FF. Each error is pessimistic on one side of the block and
optimistic on the other. An input -min budget that is early makes input hold
pessimistic and output hold optimistic.

2 Changes
=========

OpenSTA in OpenROAD 26Q2 keeps one SDC a mode, shared by every scene (corner)
of the mode. No delay, latency or derate command takes a corner. The clock
source latency has early, late, min and max values, but they apply to every
corner alike. A corner's own budgets therefore need a mode of their own.

Three faults of the tool were met on the way, and they explain the earlier
trials.

- Once scenes exist, set_mode leaves the command mode as it is, and read_sdc
  -mode reads into whichever mode was last current. This left the SS scene
  unconstrained.
- define_scene on a corner that define_corners has made adds a second scene
  of the same name, and estimate_parasitics then stops on an assertion in
  set_layer_rc.
- The sign-off helper keys its guard on reference-pin delays by port and
  clock object, and each mode has its own clk. The SDC as written is
  therefore refused in a second mode, at the first dispatch input.

The changes are given in the following table.

=========  ================================================================
Commit     Change
=========  ================================================================
0a0bf5a    the repair stages read the libraries one mode and scene a corner
           (open_stage_by_corner), reach each mode through its scene
           (sta::set_cmd_scene), and read the SDC into each mode with every
           reference pin replaced by its late (-max) or early (-min) arrival
           at that corner
d38cfc2    the stage records take their figures from these budgets, read
           again on the repaired tree, because the SDC as written cannot go
           into both modes
=========  ================================================================

3 Results
=========

3.1 Slack on the tree database
------------------------------

Each reading was timed with scripts/port_budgets.tcl on 4_cts.odb with
placement parasitics, the old shift with the flow of 41c75b8 and an earlier
form of the same script. The SDC as written was read at both corners in one
mode, as the stage records read it before this change. Slacks are in ps, TNS in ns,
and the scan ports are held as in the functional SDC (freeing them changed no
hold figure).

============================  ==============  ==============  ==============
Figure                        SDC as written  Old shift       Each corner
============================  ==============  ==============  ==============
Setup WNS, SS                 -199.09         -199.09         -199.09
Setup TNS, SS                 -153.8          -152.8          -153.8
Failing setup ends, SS        2,026           1,962           2,027
Hold WNS, SS                  -69.95          -183.13         -70.38
Hold TNS, SS                  -7.94           -55.40          -8.02
Failing hold ends, SS         417             801             418
Setup WNS, FF                 +188.48         +63.13          +188.48
Hold WNS, FF                  -63.33          -63.33          -63.33
Hold TNS, FF                  -26.15          -23.49          -26.15
Failing hold ends, FF         1,835           1,712           1,835
============================  ==============  ==============  ==============

Every endpoint of a port path (829 from inputs at setup, 826 at hold, 332
outputs) was matched between readings. The worst slack of each group and the
largest difference from the SDC as written are given in the following table.

=======================  ==========  ==========  ==========  ==========  ==========
Group                    As written  Old shift   Old, worst  Each        Each,
                                                 difference  corner      worst
                                                                         difference
=======================  ==========  ==========  ==========  ==========  ==========
SS setup, inputs         -61.67      -29.08      +32.59      -61.92      -0.25
SS setup, outputs        +147.42     +114.83     -32.59      +147.67     +0.25
SS hold, inputs          -69.95      -183.13     -113.18     -70.38      -0.43
SS hold, outputs         +85.72      +121.97     +113.18     +85.72      +0.43
FF setup, inputs         +188.48     +63.13      -125.35     +188.48     0.00
FF setup, outputs        +337.39     +462.74     +125.35     +337.39     0.00
FF hold, inputs          -52.37      -31.96      +20.40      -52.37      0.00
FF hold, outputs         +39.19      +18.79      -20.40      +39.19      0.00
=======================  ==========  ==========  ==========  ==========  ==========

The remaining 0.25 and 0.43 ps at SS come from the pin, not from the method.
The repair reads SS first and alone, so the helper picks the register nearest
the SS mean (g_slot[4].op[59]), as sign-off does at SS. With both corners in
one mode it picks the register nearest the mean at both (g_older[3].op[53]),
whose SS arrivals are 0.43 ps later early and 0.25 ps earlier late. At FF the
repair and the one-mode reading use the same pin, and every port path agrees
to 0.01 ps.

Timed at FF alone, as sign-off times it, the helper picks other registers
(g_older[1].op[44], and ring_out_data[44] for ring_clk). Against that reading
the repair's FF port paths differ by up to 0.96 ps at setup and 0.80 ps at
hold. FF hold WNS is -63.33 ps in both, hold TNS -26.32 ns against -26.15 ns,
and 1,842 hold ends fail against 1,835.

3.2 Update times
----------------

The times of each step are given in the following table, in seconds. Two
runs of each reading were made on one thread each, side by side in pairs,
while other jobs shared the machine. The read includes the helper's scans of
every register for the mean arrival, two with one mode and four with the
corner modes. A full update follows invalidated delays and arrivals, and a
move is one input buffer resized with the update after it.

==========================  ==================  ==================
Step                        SDC as written      Each corner
==========================  ==================  ==================
Read                        170.5, 179.8        274.5, 328.5
First update                104.2, 117.0        152.2, 129.5
Full update                 144.5, 126.9        160.5, 165.2
Move and update             0.2, 0.3            0.3, 0.3
==========================  ==================  ==================

The update of over five minutes with the reference pins (run route-c1ca55d)
was not seen again. With them a full update took no longer than with plain
numbers. A hold repair under the SDC as written, reference pins in the graph,
ran to its end in 52.5 minutes with 3,341 buffers, against 52.1 minutes and
3,368 buffers under the corner modes (section 3.3), and left one end at
-9.1 ps. The corner modes cost about a fifth more a full update and two to
three minutes more to read.

3.3 Hold repair
---------------

The hold repair of the repair stage (10 ps margin, delay cells, buffers capped
at 2% of the instances, scan ports freed) was run on copies of 4_cts.odb under
the old and the new budgets, one thread each, side by side. The setup repair
and the padding that come before it in the stage were left out. Both runs
ended by themselves, as given in the following table. The figures after
repair come from the SDC as written, at both corners in one mode.

==================================  ================  ================
Figure                              Old shift         Each corner
==================================  ================  ================
Ends below the margin at the start  4,204             3,891
Iterations                          about 4,340       about 3,940
Time                                52.1 min          52.1 min
Buffers added                       3,906             3,368
Cells resized                       36                0
Cell area added                     1.6%              1.4%
Hold WNS after, SS / FF             +20.13 / +10.00   +13.88 / +10.00
Setup WNS after, SS                 -211.40           -199.09
Setup TNS after, SS (ns)            -166.4            -156.7
Failing setup ends after, SS        2,125             2,073
Setup WNS after, FF                 +121.43           +173.93
==================================  ================  ================

Under the old shift the repair held hold TNS near -3.6 ns from iteration
1,250 to 4,000 on the miss-lane inputs, whose hold at SS it saw 113 ps short
(worst -90 ps), and mended them in its last 300 iterations. The buffers that
it put on those inputs cost 12.3 ps of SS setup WNS and 9.7 ns of TNS against
the new run. With each corner's budgets hold TNS fell to -11 ps by iteration
2,000, one end (port 1 selected_op[54], -9.1 ps) held out to the last pass,
and the rest of the run went to ends within the 10 ps margin. The repair's
own count of buffers (RSZ-0032) restarted once under the old shift and gave
1,704, so the table gives the count of new instances.

4 Failures and Open Points
==========================

A shortened copy of the repair stage stopped in the setup repair (three
iterations, one thread) on an assertion in the resizer's journal, as follows.
The same copy with the old budgets in one mode stopped in the same place, so
the fault is not of the corner modes. The stage's own sixty iterations were
not tried.

::

  stl_stack.h:232: ... top() [with _Tp = odb::dbJournal*; ...]
   6# odb::dbDatabase::commitEco(odb::dbBlock*)
   7# rsz::Resizer::journalEnd()
   8# rsz::RepairSetup::repairSetup_Legacy(...)

Without its setup repair the rest of the stage ran to its end in the corner
modes: padding and placement, the hold repair to a cap of 0.01% of the
instances (stopped with RSZ-0060 after 102 buffers, above that cap, and
caught as the stage catches it), placement and mirroring, and the record
with the budgets read again. Its summary gave setup -201.6 ps at SS, hold
-60.3 ps at SS and -61.5 ps at FF.

The following points were not checked or stay open:

- The ECO stage was not run, so the SPEF read into scenes of their own modes
  is untried on a routed database.
- The repair takes the two-corner pin at FF, about 1 ps from sign-off's. It
  could take the one-corner pin by reading FF while the SS clocks are ideal,
  which was not tried.
- Hold repair takes no bound from -max_iterations. The timing of ten repair
  moves that was planned ran the repair to its end instead (section 3.2).
- The corner modes are read in the order ss, ff. Reading ff first would give
  the one-corner pin at FF and the two-corner pin at SS.

5 Use in the Flow
=================

The flow of b24f7e7 reads the SDC as written in the repair stages, in one mode
for both corners, instead of the corner modes of this run. The corner modes
matched it within 0.5 ps at SS and exactly at FF on every port path, and with
the reference pins a timing update took no longer than with numbers, so the
plain-number reading no longer had a reason. The corner-mode procedures stay
in flow/tree_budgets.tcl for scripts/port_budgets.tcl, and no flow stage
sources them.
