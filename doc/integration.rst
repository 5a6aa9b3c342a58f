=====================
isq Integration Notes
=====================

1 Design
========

The isq block is the issue scheduler of one out-of-order server core. It is one
flat level in ASAP7, built for 850 MHz on ``clk``, with a register ring on its own
10 ns ``ring_clk``. It holds 24 register-file macros and is built with a wheel depth
of 48, so the largest wheel delay is 40 cycles. The function at the pins is given
in the isq Interface Specification.

Figures that only the final layout can give are marked "from the final run" and
are listed again in section 12.

2 Views
=======

The block is delivered as the views in the following table. ``make handoff``
writes them from the final database, and ``make signoff`` ends by writing them.

================  ============================================  =========================
File              Contents                                      Written by
================  ============================================  =========================
isq.gds           layout of the block, register files as empty  KLayout, from the final
                  cells                                         DEF
isq.lef           abstract with outline, pins and obstructions  ``write_abstract_lef``
isq_ss.lib        timing model, ``func`` mode, SS               ``write_timing_model``
isq_ff.lib        timing model, ``func`` mode, FF               ``write_timing_model``
isq.v             netlist with the stitched scan chains         ``write_verilog``
isq_ss.spef       parasitics for SS                             OpenRCX
isq_tt.spef       parasitics for TT                             OpenRCX
isq_ff.spef       parasitics for FF                             OpenRCX
isq_func.sdc      constraints of the ``func`` mode              ``write_sdc``
isq_shift.sdc     constraints of the ``shift`` mode             ``write_sdc``
================  ============================================  =========================

The netlist leaves out supplies, tap cells and fillers. The kit's extraction rules
hold a single process corner, so the three SPEF files carry the same resistance
and capacitance. Each SDC is the block's constraint file read on the final layout
and written back by OpenSTA. The mean-arrival references of the port budgets are
then a named register clock pin, chosen at SS, and the file needs no helper
script. Times are in ps and capacitances in fF.

3 Outline and Pins
==================

The outline is given in the following table. It is fixed by the flow's
settings and was read from the floorplan of run rebuild-ebf93b1.

=====================  ===================================
Quantity               Value
=====================  ===================================
Die (width x height)   266.544 x 179.280 um (47,786 um2)
Core (width x height)  262.224 x 174.960 um, 2.16 um inset
=====================  ===================================

The signal pins lie on three edges, as given in the following table (pin
centres, read from the same floorplan). The east edge has no pins. Each edge's pins are spread a whole number of routing tracks apart
and centred in their span.

=====  =====  ====  ===============  ========================================  ==================
Edge   Layer  Pins  Order            Ports                                     Pitch
=====  =====  ====  ===============  ========================================  ==================
south  M5     617   west to east     dispatch, ``disp_ready``, miss, kill,     0.384 um, x 14.988
                                     issue                                     to 251.532 um
west   M4     122   south to north   ring, ``scan_en``, ``test_mode``, scan    0.912 um, y 63.612
                                                                               to 173.964 um
north  M5     2     west to east     ``clk``, ``rst_n``, at the middle         1.968 um, x 132.300
                                                                               to 134.268 um
=====  =====  ====  ===============  ========================================  ==================

The order along each edge is fixed by the pin-order file and is given position by
position in the isq Interface Specification, section 2.3. It does not change
between runs, and the west pins occupy the upper two thirds of that edge. The
abstract is checked against the pin-order file whenever it is written.

4 Layers and Keep-outs
======================

The block uses the metal layers as given in the following table.

=====  ==================================================  ======================
Layer  Use inside the block                                In the abstract
=====  ==================================================  ======================
M1     cell pins, supply rails                             obstructed
M2     signals, supply rails                               obstructed
M3     signals                                             obstructed
M4     signals, west pins, register-file pins              obstructed, west pins
M5     signals, south and north pins, supply straps        obstructed, south and
                                                           north pins
M6     signals, supply straps                              obstructed
M7     signals, supply straps                              obstructed
M8     supply straps only                                  obstructed
M9     supply straps only, which are the supply pins       obstructed, supply pins
=====  ==================================================  ======================

The abstract obstructs every layer from M1 to M9 over the extent of the block's own
shapes. The chip meets the block only at its pins and routes nothing across it. The
abstract has no antenna data, so the chip's own antenna check does not cover nets
that cross the block's edge, and these nets are checked on the merged layout.

5 Supply
========

5.1 Supply pins
---------------

The block has one supply, VDD, and its ground, VSS, on the straps in the following
table. There is no other supply and no power switch.

=====  ========  ======  =================================  ==================
Pin    Layer     Width   Placement                          Positions
=====  ========  ======  =================================  ==================
VSS    M9        1.6 um  vertical, the core's full height   from the final run
VDD    M9        1.6 um  vertical, the core's full height   from the final run
=====  ========  ======  =================================  ==================

The straps come in pairs, VSS to the west of VDD, with 1.0 um between them. The
pairs repeat every 21.6 um across the core. The chip's grid lands on these straps
only, either with M9 straps that continue them over the block or with bumps placed
on them. The block's drop is analysed with all its M9 straps fed, so the chip's
grid reaches every strap. The block's M8 straps run east to west at 10.8 um pitch
below the pins and join M9 at each crossing, so the chip needs no connection of its
own below M9.

5.2 Static drop
---------------

The block is allowed a static drop of 3% of the supply on each rail, measured from
its M9 pins to the cells, as given in the following table. This share comes on top
of the drop in the chip's grid and package up to those pins.

=====  ======================  ==================
Rail   Allowed inside block    Block's drop
=====  ======================  ==================
VDD    3%                      from the final run
VSS    3%                      from the final run
=====  ======================  ==================

The drop is analysed with the macros at 1.5 mW for each wheel macro and 0.8 mW for
each table macro, 24.8 mW in total.

6 Clocks
========

The block has two clocks, given in the following table. Each reaches its registers
through a tree routed on M4 to M7. The macros take ``clk`` on both their
read and write clock pins.

==========  =====================  ===========  ===========  ===================
Clock       Pin                    ``func``     ``shift``    Uncertainty
==========  =====================  ===========  ===========  ===================
clk         north edge, M5         1.176 ns     10 ns        35 ps setup, 8 ps
                                                             hold
ring_clk    west edge, M4          10 ns        10 ns        35 ps setup, 8 ps
                                                             hold
==========  =====================  ===========  ===========  ===================

The two clocks are unrelated. Every path between them passes a two-flop
synchroniser or waits for one, and the constraints bound it to one core period with
the clock latency ignored and no hold check. The chip need not align the two
clocks.

The insertion delay and skew of each tree, from the clock pin to the registers'
clock pins, are given in the following table.

==========  ======  ==================  ==================
Clock       Corner  Insertion delay     Skew
==========  ======  ==================  ==================
clk         SS      from the final run  from the final run
clk         FF      from the final run  from the final run
ring_clk    SS      from the final run  from the final run
ring_clk    FF      from the final run  from the final run
==========  ======  ==================  ==================

The timing models carry the insertion delay on each clock pin as its minimum and
maximum clock-tree path, which the chip's tree builder balances against. The chip
sets no clock latency of its own on the block's clock pins.

7 Port Timing
=============

7.1 Budgets
-----------

The block is timed against the port budgets in the following table. A budget is
the part of the clock period that belongs to the neighbour, measured from the mean
arrival of the clock at the block's registers. For an input it is the latest change
after the edge, and for an output it is the time the neighbour needs before the next
edge. The earliest change is 0 ps in every case. Names with ``{i}`` exist for slots
0 to 3, ``{p}`` for ports 0 to 3 and ``{j}`` for lanes 0 and 1.

=======================================  =====  ========  ========  =========  ==================
Ports                                    Dir    Clock     ``func``  ``shift``  Slack at SS, FF
=======================================  =====  ========  ========  =========  ==================
``disp_s{i}_valid``, ``disp_s{i}_op``    in     clk       470 ps    4 ns       from the final run
``disp_ready``                           out    clk       470 ps    4 ns       from the final run
``miss_l{j}_*``                          in     clk       640 ps    4 ns       from the final run
``kill_p{p}``                            out    clk       530 ps    4 ns       from the final run
``iss_p{p}_valid``, ``iss_p{p}_op``      out    clk       590 ps    4 ns       from the final run
``ring_in_*``                            in     ring_clk  4 ns      4 ns       from the final run
``ring_out_*``                           out    ring_clk  4 ns      4 ns       from the final run
``scan_en``, ``test_mode``               in     clk       static    4 ns       from the final run
``scan_in``, ``scan_out`` bits 0 to 6    both   clk       static    4 ns       from the final run
``scan_in``, ``scan_out`` bit 7          both   ring_clk  static    4 ns       from the final run
=======================================  =====  ========  ========  =========  ==================

In the block's constraints every input is driven by a ``BUFx2_ASAP7_75t_L`` and
every output drives 5 fF. The resets are asynchronous and have no budget
(section 8).

7.2 Timing model
----------------

The chip times the block with the models at SS and FF. Each was written in a
session that held only its own corner, with the extracted parasitics and the clock
trees propagated, from the ``func`` constraints without their driving cells. The
driving cell would otherwise be counted into every arc, the clock pins included.
Inputs carry setup and hold arcs against their clock pin, and outputs carry
clock-to-output arcs that follow the load.

The chip applies its own driver to each input, and its own derates and clock
uncertainty to the models' arcs, since the models carry none of the block's. Where
an arc passes through a register file, it rests on that macro's typical-only view
without the 10% derate that the block's constraints give it, and is an estimate.

There is no model of the ``shift`` mode. Scan paths at the chip are timed against
the 4 ns budgets, or flat with the netlist and its SPEF.

8 Resets
========

Each reset is asynchronous at its pin, passes a two-flop synchroniser in every
domain that it resets and is then applied synchronously. The wire from each reset
pin to its synchronisers is bounded to 1,176 ps. The minimum low times are given
in the following table.

==============  ==================================================
Reset           Minimum low time
==============  ==================================================
``rst_n``       4 cycles of ``clk``
``ring_rst_n``  4 cycles of ``ring_clk`` and 4 cycles of ``clk``
==============  ==================================================

The low times are counted in clock cycles, so both clocks run while a reset is
low. At power-up both resets are held low together for their minimum low times,
and ``ring_rst_n`` rises no earlier than ``rst_n``, which leaves the register port
open. A ``ring_rst_n`` that rises at least 5 ``clk`` cycles before ``rst_n`` leaves
the port closed, and a smaller lead may leave it either way. Each reset pin reaches
its synchroniser in ``clk`` within one period (the bound above) and a synchroniser
may resolve one edge late, so the two synchronisers can take a common release up to
two edges apart, which the port tolerates. After ``rst_n`` alone, at power-up or
later, the scheduler runs normally, but every ring access is answered with the
error bit until ``ring_rst_n`` has been applied (isq Interface Specification,
section 6.2). ``ring_rst_n`` alone may be applied at any time.

The register files are not cleared by either reset. Their old contents are never
used.

9 Scan
======

Every flop of the block but the ten synchroniser stages given below is on one of
the eight chains in the following table. The flops on the chains are SDFH scan
flops, which have only an inverted output, so each flop inverts the data that it
shifts. Whether a whole chain inverts is given with its length.

=======  ==========  ==============  ===============  ==================  ==================
Chain    Clock       Scan in         Scan out         Length              Inverts
=======  ==========  ==============  ===============  ==================  ==================
0 to 6   clk         ``scan_in[i]``  ``scan_out[i]``  from the final run  from the final run
7        ring_clk    ``scan_in[7]``  ``scan_out[7]``  from the final run  from the final run
=======  ==========  ==============  ===============  ==================  ==================

In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. Every clock gate is then open, because its test enable is tied to
``scan_en``. ``scan_out`` is gated by ``test_mode`` and stays constant while it is
0. In the ``func`` mode ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The order of the flops in each chain is in the final run's chain report, which the
flow checks against the final netlist.

Both stages of each of the five synchronisers are plain flops and lie on no chain,
because a scan multiplexer would give a synchroniser a second fan-in. The ten flops
are given by instance path in the following table.

===============================  ==========================================  ========
Synchroniser                     Flops                                       Clock
===============================  ==========================================  ========
``rst_n``, core reset            ``u_rst_sync.stage1``,                      clk
                                 ``u_rst_sync.stage2``
``ring_rst_n``, node reset       ``u_ring.u_node_reset_sync.stage1``,        ring_clk
                                 ``u_ring.u_node_reset_sync.stage2``
``ring_rst_n``, handshake reset  ``u_ring.u_handshake_reset_sync.stage1``,   clk
                                 ``u_ring.u_handshake_reset_sync.stage2``
request                          ``u_ring.u_request_sync.stage1``,           clk
                                 ``u_ring.u_request_sync.stage2``
acknowledge                      ``u_ring.u_acknowledge_sync.stage1``,       ring_clk
                                 ``u_ring.u_acknowledge_sync.stage2``
===============================  ==========================================  ========

These flops are not loaded by the shift, and each keeps sampling its own input. In
capture, ``core_reset`` therefore follows the level of the ``rst_n`` pin two
``clk`` edges earlier, and the node and handshake resets follow ``ring_rst_n`` in
the same way on their own clocks.

10 Macros
=========

The block holds the register files in the following table. Both have their signal
pins on one long edge in M4 and block M1 to M4 over their whole area.

=================  =====  ============  ===================================  ===========
Macro              Count  LEF size      Use                                  Power for
                                                                             the drop
=================  =====  ============  ===================================  ===========
fakeregfile_32x46  16     6.08 x 16.80  ready-time table, 4 banks of 4       0.8 mW each
                                        copies
fakeregfile_64x64  8      8.36 x 28.00  wheels, primary and replay for 4     1.5 mW each
                                        ports
=================  =====  ============  ===================================  ===========

Sizes are in um. The register files have a typical timing view only, which serves
both corners with a 10% derate each way in the block's constraints. They have no
layout, so they are empty cells in the block's GDS and the chip's merge supplies
their layout or accepts them empty.

The block relies on the register files' behaviour at their pins, which the layout
supplied at the merge must keep. A read and a masked write of one word at one edge
return the word as stored before the edge. A write changes only the bits whose mask
bit is 1. The read data holds its value through a cycle in which the read is not
enabled, because a group held for a bank conflict reads some sources in its first
S1 cycle alone.

11 Power
========

The block's power at the activity of the workload is given in the following table.
The register files' share rests on their typical-only views, so the totals are an
estimate.

========================  ==================
Quantity                  Value
========================  ==================
Total                     from the final run
Register files            from the final run
Leakage                   from the final run
========================  ==================

12 Open Items
=============

12.1 Not signed off
-------------------

The block counts as signed off only when the sign-off command gives SIGNOFF PASS on
its final run. The following parts lie outside that sign-off in any case.

- The timing models are estimates wherever an arc passes through a register file.
- The register files have no SS or FF view and no layout.
- The three SPEF files come from one extraction corner.
- The abstract carries no antenna data.
- There is no timing model of the ``shift`` mode.

12.2 Values still to be filled
------------------------------

The following values are filled in from the final run.

- Die and core size, and the pin pitch on each edge.
- Positions of the VDD and VSS straps on M9.
- Static drop on VDD and VSS.
- Insertion delay and skew of ``clk`` and ``ring_clk`` at SS and FF.
- Port slack at SS and FF for each interface in both modes.
- Length and inversion of each scan chain.
- Total, register-file and leakage power at the workload's activity.
