=====================================
isq Floorplan, Clocking and Budgets
=====================================

1 Design
========

The isq block is placed as one flat level with about 50,000 cells and 24 macros in
an outline of aspect 3:2, wider than it is tall. The rename, execution and load
unit pins are on the south edge, the ring and scan pins on the west edge, and
``clk`` and ``rst_n`` at the middle of the north edge. The regions follow the
dataflow. Dispatch enters in the south-west, the ready-time table lines the north
edge west of the middle, the delay logic and crossbar fill the centre, and the four
port columns hold the wheels and the issue logic in the east, above their own issue
pins.

2 Area and Outline
==================

2.1 Macros
----------

The macros are given in the following table. The outline uses the LEF sizes,
because the Liberty areas are 354 um² smaller in total.

=================  =============================  ============  ========  =========  =====  ==========
Macro              Use                            LEF size      LEF area  Lib area   Count  LEF total
=================  =============================  ============  ========  =========  =====  ==========
fakeregfile_32x46  ready-time table, 4 banks of   6.08 x 16.80  102.1     82.4       16     1,634.3
                   4 copies
fakeregfile_64x64  wheels, primary and replay     8.36 x 28.00  234.1     229.3      8      1,872.6
                   for 4 ports
Total                                                                     3,153.2    24     3,506.9
=================  =============================  ============  ========  =========  =====  ==========

Sizes are in um and areas in um². Both macros have all their signal pins on one
long edge in M4, and both block M1 to M4 over their whole area. Their supply pins
are VDD and VSS stripes in M4 across the whole width of the macro.

2.2 Outline
-----------

The core outline is set from the synthesised cell area A and the macro area
M = 3,507 um² at a starting utilisation of 48%. With the width W and the height H
in the ratio 3:2, the core area C and the sides are::

    C = (A + M) / 0.48
    W = sqrt(1.5 C)
    H = W / 1.5

The floorplan snaps the width to 0.432 um (sites and M4 and M5 tracks) and the
height to 2.16 um (rows and tracks), and adds a margin of 2.16 um on each side for
the die. The plan's estimate of about 170 x 113 um corresponds to A of about
5,700 um², or 0.114 um² a cell for 50,000 cells. The values are given in the
following table, where the last column is the synthesis of the frozen RTL at a
wheel depth of 48 (section 2.3).

==================  ===================  ==========================================
Quantity            Plan estimate        Frozen RTL, ``WHEEL_DEPTH`` 48
==================  ===================  ==========================================
A                   about 5,700 um²      18,504 um² (149,459 cells)
A + M               about 9,200 um²      22,011 um²
C                   about 19,200 um²     45,856 um²
W x H               about 170 x 113 um   262.27 x 174.84 um, snapped to 262.224 x
                                         174.960 um (48.0%)
Die                 -                    266.544 x 179.280 um (47,786 um²)
==================  ===================  ==========================================

The 52% left free at the start takes the scan flops, which are larger than the
plain flops that synthesis maps, the repeaters of the long buses, the hold buffers
and the clock tree.

2.3 Size by unit
----------------

The sizing rule sets ``WHEEL_DEPTH``, which may lie from 48 to 128, to the depth
whose synthesis comes nearest the requirements' 50,000 cells. Every depth gives
about three times that, so the depth is 48, the smallest. At 48 the block
synthesises to 149,483 cells in the kit (15,449 registers), against 152,897 at
64. The flat synthesis of the flow does not report the units' shares, so they are
taken from a generic Yosys synthesis of the same RTL with the hierarchy kept
(``synth``, generic gates). They are given in the following table.

==================  ===============  ===============================================
Unit                Generic gates    Contents
==================  ===============  ===============================================
``isq_ready``       63,572           ready vector and its per-register event
                                     decode, pending miss times
``isq_port`` (x4)   18,104 each      row states, occupancy and searches, issue
                                     check, select, replay queue, lane (includes
                                     two ``isq_wheel`` of 1,374)
``isq_dispatch``    26,997           D0 registers, bank count, source lookup
``isq_delay``       15,330           S2 relative times to S3 row predecode
``isq_rtt``         11,675           ready-time table control
``isq_xbar``        5,727            S4 crossbar
``isq_ring``        5,045            ring node, configuration, counters
``isq_miss``        3,734            miss inputs, kill registers
==================  ===============  ===============================================

3 Regions
=========

The floorplan step fixes the macros and their channels, and the miss logic is
fenced during the first global placement pass. The other regions are where the
placer puts the logic between the pins and the macros. Coordinates are in um from
the south-west corner of the die, and the core runs from 2.160 to 264.384 in x and
from 2.160 to 177.120 in y. The macro, channel and pin positions were measured on
the floorplan database of the current script. The regions are given in the
following table.

=================  ===================  ==================  ================  ====================================
Region             x                    y                   Set by            Contents
=================  ===================  ==================  ================  ====================================
Ring               2.160 to 33.642      beside the west     placer            ring node, core side of the
                                        pins                                  handshake, configuration registers,
                                                                              debug counters
Ready-time table   33.642 to 93.992     109.920 to 177.120  fixed macros      16 table macros
Table channels     39.722 to 57.726,    109.920 to 177.120  soft blockages    read addresses, read data, write
                   69.908 to 87.912                                           buses and their repeaters
Dispatch band      above the dispatch   from the south      placer            D0 input registers, bank count,
                   pins                 edge                                  ``disp_ready``
Miss and kill      about 86.5 to 178.9  2.160 to about      fence in the      fan-out of the miss pins up to the
                   (fence)              48.6 (fence)        first pass,       miss input registers, pending miss
                                                            then placer       list, history match, kill registers
Centre             93.992 to 159.462,   up to the north     placer            S1 copy assignment, table addresses
                   and under the table  edge beside the                       and compares, S2 relative times, S3
                                        table                                 bypass, maximum, clamp, lane
                                                                              decision and row predecode, S4
                                                                              crossbar, lane stages
Port columns       above the issue      up to the north     fixed wheels,     wheel macros in the north, issue
                   pins of each port    edge                placer below      logic below
Wheel channels     167.822 to 185.868,  121.056 to 177.120  soft blockages    wheel write and read buses and
                   217.718 to 235.764                                         their repeaters
=================  ===================  ==================  ================  ====================================

The table is four bank columns of four copies, each copy 6.08 x 16.8 um, so a
column is 6.08 x 67.2 um. The columns stand flush with the north edge. The first
starts at 12% of the core width, which leaves the north-west corner to the ring.
Banks 0 and 2 are mirrored (MY) and banks 1 and 3 are not, so the columns form two
pairs whose pin edges face an 18 um channel, and banks 1 and 2 stand back to back.
The positions are snapped to 0.054 um in x, which makes the table channels
18.004 um wide. A soft blockage 2 um in from the macros on each side keeps the
placer's logic out of every channel and leaves it to the wiring and to the buffers
that repair adds.

Each port has a column with its primary wheel macro above its replay wheel macro,
56 um together and flush with the north edge. Each pair's channel is centred on
the boundary between the issue pin groups of its two ports (x = 176.845 um between
ports 0 and 1, 226.741 um between ports 2 and 3), so every wheel stands over its
own issue pins (section 4). Ports 0 and 2 are mirrored (MY, pins facing east) and
ports 1 and 3 are not. After the snap to 0.054 um the wheel channels are 18.046 um
wide. The wheel positions are given in the following table.

=====  ===========  ==================  ==================  ==================
Port   Orientation  x                   Primary y           Replay y
=====  ===========  ==================  ==================  ==================
0      MY           159.462 to 167.822  149.088 to 177.088  121.056 to 149.056
1      R0           185.868 to 194.228  149.088 to 177.088  121.056 to 149.056
2      MY           209.358 to 217.718  149.088 to 177.088  121.056 to 149.056
3      R0           235.764 to 244.124  149.088 to 177.088  121.056 to 149.056
=====  ===========  ==================  ==================  ==================

Port 3 leaves 20.26 um of the core free to its east. The wheels were first placed
flush with the east edge, where 95% of the loads of port 0's primary wheel lay
behind its pin edge, 30 um away on average. Below the wheels each port has its
issue logic, which holds the row states, the occupancy map, the free-slot search,
the issue check, select, the issue register, the history, the replay queue and
the lane.

The ready unit has no region of its own, and this is an open point. Its event
decode cone is 16% of the cell area and lies 82% below y = 60 um, in the band
along the pin edge where the router left most of its violations (run
probe-443c911).

3.1 Pin channels
----------------

A channel carries the nets of the macro pins that face it. An 18 um channel has
500 M3, 375 M5 and 281 M7 tracks, about 1,110 once the straps are taken off. The
global route holds back 40% of M3, which leaves about 910. M5 and M7 over a table
column add about 140 between the dense macro straps. The counts are taken on the
resized database of the frozen netlist, after the buffering of resizing, so a
shared write bit may count once a buffer. They are given in the following table.

==============================  ======  ========  ================  ================
Channel                         Pins    Nets      Share of 1,110    Share of 910
==============================  ======  ========  ================  ================
table, banks 0 and 1            1,200   981       88%               108%
table, banks 2 and 3            1,200   894       81%               98%
wheels, ports 0 and 1           824     554       50%               61%
wheels, ports 2 and 3           824     553       50%               61%
==============================  ======  ========  ================  ================

If every net left through the south mouth, the bank 0 and 1 channel would be over
its capacity and the bank 2 and 3 channel at it. Many of the nets do not leave
that way. In the bank 0 and 1 channel 497 nets have a load beside the columns,
north of the table bottom and outside the channel, and only 84 leave to the south.
In the bank 2 and 3 channel the figures are 292 and 134. These nets must cross a
column on M6, the only horizontal signal layer above the macros' blockage, or go
round the south end of the table. A channel therefore cannot be sized from its
south mouth alone, and the trial of 26 um table channels (run probe-443c911) is
dropped until the cut across the columns has been counted. The wheel channels have
room.

The same run placed unmirrored, shorter columns with 10 um table channels and 8 um
wheel channels. The table band became one block of macros and blocked channels,
and the global route grew by 5.4% with an overflow of 126. That variant was not
taken, and the channels stay at 18 um.

3.2 Placement
-------------

Global placement aims at a density of 60% and runs in two passes. The first
spreads the cells with the miss cone fenced. The second places every other cell
again over the whole core, starting from the first pass's positions, with the
miss cone held where the fence put it. For the second pass a placement blockage
caps at 75% every 10 um bin in which the ready unit's fan-in cone (four levels
before its registers) makes up 40% or more of the cell area, and the caps are
removed after it.

A second cap of 45% on bins with 13 or more input pins per um² was tried and
taken out again, because it raised the pin density that it was to lower. The
cells pushed out of a capped bin packed to the 60% target around it, above the
52 to 56% of the pin-dense bins. The density probe without the cap had its worst
bin at 17.3 input pins per um² and 70 bins at 13 or more after resizing. With the
cap, the same netlist had 20.1 and 114 before resizing, and the netlist without
the five- and six-input gates 17.8 and 99 after it (scripts/bin_pins.tcl).

Every tie load gets a tie cell of its own before global placement. Synthesis
leaves one tie cell of each polarity, and without this step the tie-high cell drove
522 wheel pins and the tie-low cell 106 table pins, across the channels.

Synthesis and repair do without the five- and six-input AO and OA gates (AO221,
AO32, AO33, OA33, AO222, OA222 and AOI221x1). Their input pins are short and stand
one M1 track apart, and these masters held 66% of the router's M2 violations after
its iteration 2 on the density placement (run probe-443c911).

From the repair after the clock tree on, every cell keeps one empty site on its
left, and the legalisation of the ECO keeps it too. Before it, 39% of
neighbouring cells abutted. Its effect on the router is not yet measured, and
the M2 violations of the density probe did not follow abutments (5.8% of them lay
within 0.1 um of one, against 21.1% of random points in cells).

4 Pins
======

The signal pins are placed on three edges, as given in the following table. The
pins of an edge are placed a whole number of tracks apart, the largest number that
fits in the edge's span, and the group is centred in that span. Positions are the
pin centres in um, in die coordinates.

=====  =====  ====  ====================  ====================  =======================
Edge   Layer  Pins  Span                  Pitch                 Pin centres
=====  =====  ====  ====================  ====================  =======================
south  M5     617   core width            8 tracks, 0.384 um    x = 14.988 to 251.532
west   M4     122   upper two thirds of   19 tracks, 0.912 um   y = 63.612 to 173.964
                    the core height
north  M5     2     4 um at the middle    41 tracks, 1.968 um   x = 132.300 and 134.268
=====  =====  ====  ====================  ====================  =======================

The order of the pins is fixed by the pin-order file (isq Interface Specification,
section 2.3). The south groups fall at the positions in the following table.

============================  ==========  ====================
Pin group                     Positions   x
============================  ==========  ====================
dispatch and ``disp_ready``   0 to 276    14.988 to 120.972
miss                          277 to 336  121.356 to 144.012
kill                          337 to 356  144.396 to 151.692
issue port 0                  357 to 421  152.076 to 176.652
issue port 1                  422 to 486  177.036 to 201.612
issue port 2                  487 to 551  201.996 to 226.572
issue port 3                  552 to 616  226.956 to 251.532
============================  ==========  ====================

The west pins lie beside the ring region. The ring pins run from y = 63.612 um to
157.548 um, and the scan and test pins lie above them up to 173.964 um.

The spread does not yet skip the tracks of the core M5 straps, which is a known
weakness. Of the 617 south pins, 17 lie on tracks under a strap and 21 on tracks
at or inside the 0.072 um spacing that M5 requires beside a strap, 38 in all. The
wires of these pins cannot run straight north into the core.

5 Power Grid
============

The power grid uses the layers in the following table.

=====  ==========  ===========================================================
Layer  Direction   Use
=====  ==========  ===========================================================
M1     horizontal  cell rails along the rows, with M2
M2     horizontal  cell rails along the rows, with M1
M5     vertical    straps over the cells, and straps over each macro to its M4
                   supply pins
M6     horizontal  straps
M7     vertical    sparse straps that join M6 to M8, and dense straps over each
                   macro
M8     horizontal  straps at half the M9 pitch
M9     vertical    straps that carry the VDD and VSS pins of the block
=====  ==========  ===========================================================

M6 and M8 are both horizontal, so they would meet nowhere without the M7 straps.
The M7 straps are kept sparse over the logic because M7 is also the top signal
layer. The macros block M1 to M4, so the cell rails stop at the macro halos and
each macro takes its supply from the M5 straps above it (1.35 um pitch), which
M7 straps at 2.7 um pitch join to M8. The macro grid's halo is 0.5 um, because
each macro's grid clears the straps of its neighbour inside the halo. With a
halo of 2 um the abutting columns lost the straps along their shared edges. M8
runs at 10.8 um pitch, with a VDD and a VSS strap inside both the north and the
south edge of the core.

The strap widths and pitches are checked against the static drop limit of 3% a
rail at the first power analysis. The macro powers for that analysis are 1.5 mW
for each wheel macro and 0.8 mW for each table macro, 24.8 mW in total. The first
routed design, with M7 and M8 at 21.6 um and no dense M7 over the macros, dropped
10.9% on VDD in the macro band (signoff-cf75042).

6 Signal Layers
===============

Signals may use M1 to M7, as given in the following table, and M8 and M9 carry only
power. The router is given M2 to M7, with M1 left to the cell pins, and the clock
tree is routed on M4 to M7.

=====  ==========  ========  =====================================================
Layer  Direction   Pitch     Use
=====  ==========  ========  =====================================================
M1     vertical    0.036 um  cell pins
M2     horizontal  0.036 um  local routing
M3     vertical    0.036 um  local routing
M4     horizontal  0.048 um  west pins, macro pins, buses along the south edge
M5     vertical    0.048 um  south and north pins, short north-south runs
M6     horizontal  0.064 um  east-west runs, crossbar to the port columns
M7     vertical    0.064 um  north-south runs to the macros, between the sparse
                             power straps
=====  ==========  ========  =====================================================

7 Clocking
==========

7.1 Clocks and modes
--------------------

The block has two clocks, given in the following table with their modes.

==========  ============  ===========  ===========  ==================  =========================
Clock       Pin           func         shift        Uncertainty         Drives
==========  ============  ===========  ===========  ==================  =========================
clk         north middle  1.176 ns     10 ns        35 ps setup, 8 ps   scheduler, table, wheels,
                                                    hold                counters, configuration
ring_clk    west          10 ns        10 ns        35 ps setup, 8 ps   ring node, one scan chain
                                                    hold
==========  ============  ===========  ===========  ==================  =========================

In the ``func`` mode ``test_mode`` and ``scan_en`` are 0. In the ``shift`` mode both
are 1 and both clocks run at 10 ns. The macros take ``clk`` on both their read and
write clock pins.

7.2 Clock gates
---------------

Every clock gate is an ``ICGx1_ASAP7_75t_L`` cell instantiated through ``isq_icg``,
with its test enable tied to ``scan_en`` so that every gated flop shifts in the
``shift`` mode. Synthesis inserts no clock gates of its own.

7.3 Synchronisers and handshake
-------------------------------

Every signal that enters a clock domain asynchronously passes a two-flop
synchroniser (``isq_sync2``) in the receiving domain, as given in the following
table.

==========================  ============  ============  ====================================
Signal                      From          Into          Use
==========================  ============  ============  ====================================
``rst_n``                   pin           clk           core reset
``ring_rst_n``              pin           ring_clk      ring node reset
``ring_rst_n``              pin           clk           reset of the core side of the
                                                        handshake
request                     ring_clk      clk           ring node asks for an access
acknowledge                 clk           ring_clk      core side has loaded the answer
==========================  ============  ============  ====================================

The ring node and the core side exchange each access in four phases, with the
request and the acknowledge as levels:

1. The node takes a flit and raises the request.
2. The core side sees the request rise, performs the access, loads the answer
   register and raises the acknowledge.
3. The node sees the acknowledge rise, sends the answer flit and drops the request.
4. The core side sees the request fall and drops the acknowledge. The node takes no
   new flit until it has seen the acknowledge fall.

The flit and the answer cross without a synchroniser, because each is held stable
from before its request or acknowledge is raised until the other side has answered.
The constraints bound every path between the two clocks, and from each reset pin, to
one core period with the clock latency ignored. Hold is not checked on these paths.

7.4 Scan
--------

Every flop is on one of eight scan chains, seven on ``clk`` and one on ``ring_clk``,
except the two stages of each of the five synchronisers in section 7.3. These ten
stages stay plain flops, because a scan multiplexer would give a synchroniser a
second fan-in. The flow swaps the other flops for SDFH scan flops after the
floorplan and stitches the chains by location.

8 Timing Budgets
================

8.1 Per-stage allowance
-----------------------

A stage has the 1,176 ps period less 35 ps of setup uncertainty, which is 1,141 ps
between the launching and the capturing clock edge. The launch delay and the
capture setup are taken from this, and the rest is the allowance for logic and
wire. It is divided by 1.05, because the slow corner carries a 5% late derate on
cell and net delays. The launch and capture values are the following, all at the
slow corner:

- flop clock-to-output 84 ps (SDFH, LVT, with the derate),
- flop setup 20 ps,
- macro read 240 ps (218 ps in the typical-only view, plus its 10% derate),
- macro setup 55 ps (50 ps plus the same derate).

The allowance for each path type is given in the following table. The clock tree
aims the register files' clock pins 30 ps ahead of the mean of the flops, which
gives hold at the macro inputs and setup from their outputs. A flop-to-macro path
therefore has about 30 ps less time and a macro-to-flop path about 30 ps more, as
the last column shows.

===================  ======  =======  ================  ===============  ===============
Path                 Launch  Capture  1141 - launch -   Logic and wire   With macros
                                      capture           (divided by      30 ps early
                                                        1.05)
===================  ======  =======  ================  ===============  ===============
flop to flop         84      20       1,037             988 ps           988 ps
flop to macro        84      55       1,002             954 ps           926 ps
macro to flop        240     20       881               839 ps           868 ps
===================  ======  =======  ================  ===============  ===============

8.2 Port budgets
----------------

A port's budget belongs to the neighbour, and the rest of the period is left inside
the block. The part inside is 1,141 ps less the budget, as given in the following
table, and the first or last register must sit close to its pins.

==============  ======  ======  =========  ==========  ==========================
Port            Budget  Inside  Less flop  Logic and   Inside the block
                                           wire
==============  ======  ======  =========  ==========  ==========================
``disp_*`` in   470     671     651        620         D0 input registers, bank
                                                       count to ``disp_ready``
``disp_ready``  470     671     587        559         ready register and the
                                                       ``core_reset`` gate
``miss_*`` in   640     501     481        458         miss input registers
``kill_p*``     530     611     527        502         kill registers
``iss_p*``      590     551     467        445         issue registers
``ring_*`` in   4,000   5,965   5,945      5,662       ring node registers
``ring_*`` out  4,000   5,965   5,881      5,601       ring node registers
==============  ======  ======  =========  ==========  ==========================

All values are in ps. The column "less flop" takes off the 20 ps setup for an input
and the 84 ps clock-to-output for an output. ``disp_ready`` is the ready register
ANDed with the complement of ``core_reset``, both flops, so one gate lies between
the flops and the pin. Only the dispatch inputs have logic after the pins in the
same cycle. It is the bank count, which gathers the source
fields from the whole 76 um of the dispatch pins.

8.3 Long wires and repeaters
----------------------------

The long wires within one stage are the table addresses and read data, up to about
80 um between the centre and the top copies, and the crossbar, up to about 90 um
from the centre to the issue logic of port 3. Longer runs are the S5 path that takes
the row found by the search from a port column back to the table write, up to about
150 um, and the wheel write data from the crossbar to the pins of a primary wheel
macro, up to about 140 um. With repeaters a wire costs about 90 ps per 100 um on M4
and M5, and less on M6 and M7, as derived in the following table. The estimate uses
an Elmore model with a ``BUFx4_ASAP7_75t_L`` repeater at the slow corner (25 ps
intrinsic delay, 1.28 kOhm drive, 0.53 fF input) and the kit's layer resistance and
capacitance.

=====  ==========  =========  =======  =============  ===========  =============
Layer  r (Ohm/um)  c (fF/um)  Spacing  Segment delay  Per 100 um   Edge estimate
=====  ==========  =========  =======  =============  ===========  =============
M4     20.3        0.189      50 um    43 ps          91 ps        40 ps
M5     19.3        0.172      50 um    41 ps          87 ps        36 ps
M6     11.9        0.176      80 um    51 ps          67 ps        57 ps
M7     12.5        0.147      80 um    47 ps          62 ps        49 ps
=====  ==========  =========  =======  =============  ===========  =============

The delay per 100 um includes the 5% derate. The edge estimate is 2.2 times the RC
part of a segment's delay.

The spacing is shorter than the delay optimum (about 115 um on M4 and 155 um on M6)
to keep the edges near 50 ps. The cost of each long wire at 90 ps per 100 um is
given in the following table.

=====================  ======  ==========  ======  =========  =================
Wire                   Stage   Length      Cost    Allowance  Share of the stage
=====================  ======  ==========  ======  =========  =================
table address          S1      80 um       72 ps   954 ps     8%
table read data        S2      80 um       72 ps   839 ps     9%
crossbar to search     S4      90 um       81 ps   954 ps     8%
wheel write data       S4      140 um      126 ps  954 ps     13%
row back to the table  S5      150 um      135 ps  954 ps     14%
wheel row data         S6      90 um       81 ps   839 ps     10%
=====================  ======  ==========  ======  =========  =================

Every long wire leaves more than 700 ps of its stage for logic. Most of these runs
are on M6 and M7, where they cost about a third less.

9 Bus Plan
==========

A station is the register or macro that bounds a bus at each end. The routed
worst slack, in ps, is setup at SS in ``func``, with hold at FF in parentheses. It
was measured by scripts/bus_slack.tcl on the extracted final database of the clean
rebuild to GDS (run rebuild-54d7344, RTL of bccac1d). That route was stopped after
four iterations with 168,229 violations, so its shorts and detours make every
figure pessimistic. The latency is the testbench's end-to-end figure for the path
that the bus lies on, because the testbench does not time a bus alone. The wide
buses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 8 24 9 9 8 15 15

   * - Bus
     - Width
     - Stations
     - Length
     - Layers
     - Repeater spacing
     - Routed worst slack
     - Measured latency (cycles)
   * - Dispatch
     - 276 in, 1 out
     - pins to the D0 input registers, and through the bank count to the
       ready register behind ``disp_ready``
     - up to 70 um
     - M4/M5
     - 50 um
     - -164 in (+57), +400 to ``disp_ready`` (+115)
     - 7 dispatch to issue, with the table, wheel write and issue buses
   * - Table read address
     - 16 x 6
     - D0 input registers through the S1 copy assignment to the table macros at the
       end of S1
     - up to 80 um
     - M6/M7
     - 80 um
     - -61 (+0.7)
     - part of the 7 above
   * - Table read return
     - 16 x 46, 16 x 20 after the half select
     - table macros to the S2 registers in the centre
     - up to 80 um
     - M6/M7
     - 80 um
     - -252 (+148)
     - part of the 7 above
   * - Table write
     - 4 x 27, and 4 x 7 row offsets
     - search result registers in the port columns (end of S4) to the four copies of
       each bank at the end of S5
     - up to 150 um
     - M6/M7
     - 80 um
     - -435 (-22)
     - not measured by the testbench
   * - Wheel write
     - 4 x 129
     - S3 registers through the crossbar and the free-slot search to the wheel macros
       at the end of S4
     - up to 90 um to the search, 140 um to the macro pins
     - M6/M7
     - 80 um
     - -233 (+13)
     - part of the 7 above
   * - Ready vector
     - 256
     - ready-vector flops to the issue check of each port within S6
     - up to 80 um
     - M6/M7
     - 80 um
     - -315 (+10)
     - not measured by the testbench
   * - Issue
     - 4 x 65
     - wheel macros to the issue registers (S6), issue registers to the pins
     - up to 90 um to the issue logic, 30 um to the pins
     - M6/M7 from the macros, M4/M5 to the pins
     - 80 um, 50 um
     - +659 from the macros (+170), +22 to the pins (+32)
     - part of the 7 above
   * - Miss
     - 2 x 30 in, 4 x 5 out
     - pins to the miss input registers, miss registers to the history match of each
       port, kill registers to the pins
     - up to 100 um to port 3
     - M4/M5 at the pins, M6/M7 to the ports
     - 50 um, 80 um
     - -129 in (+50), +251 kill out (+77)
     - 2 miss to kill

The table read address carries five address bits and an enable for each of the 16
copies. A table write carries the word address, the 20-bit time, the half and an
enable for one bank. The data and mask are formed from these next to the column
and fanned out to its four copies. A wheel write carries the 64-bit op, the 64-bit
predecoded target row and the lane flag to each port column.
