===========================
isq Interface Specification
===========================

1 Design
========

The isq block sits between rename, four execution ports, the load unit and the
register ring. Rename delivers a group of up to four ops a cycle on the dispatch
slots, and the block sends at most one op a cycle to each execution port. The load
unit reports load misses and cancels on two lanes, and the block answers with kill
vectors that name ops it has already issued. The configuration registers and debug
counters are reached over the register ring, which runs on its own clock.

The function behind these pins is defined cycle by cycle in the specification. The
block is built with a wheel depth of D = 48, so the largest wheel delay is 40.

2 Ports
=======

2.1 Port list
-------------

Every top-level port is listed by interface in the following table. Names with
``{i}`` exist for slots 0 to 3, ``{p}`` for ports 0 to 3 and ``{j}`` for lanes 0
and 1. The budget is the part of the ``func`` clock period that belongs to the
neighbour (section 2.2).

.. list-table::
   :header-rows: 1
   :widths: 14 24 6 6 10 10 30

   * - Interface
     - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - Clocks, resets
     - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.176 ns in ``func``
   * -
     - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * -
     - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 10 ns
   * -
     - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring reset, active low
   * - Dispatch (rename)
     - ``disp_s{i}_valid``
     - in
     - 1
     - clk
     - 470 ps
     - slot i holds an op
   * -
     - ``disp_s{i}_op``
     - in
     - 68
     - clk
     - 470 ps
     - dispatch op (3.1)
   * -
     - ``disp_ready``
     - out
     - 1
     - clk
     - 470 ps
     - the block takes the valid slots in this cycle
   * - Issue (execution ports)
     - ``iss_p{p}_valid``
     - out
     - 1
     - clk
     - 590 ps
     - port p carries an op
   * -
     - ``iss_p{p}_op``
     - out
     - 64
     - clk
     - 590 ps
     - issued op (3.2), 0 when not valid
   * - Miss (load unit)
     - ``miss_l{j}_valid``
     - in
     - 1
     - clk
     - 640 ps
     - lane j reports a miss or a cancel
   * -
     - ``miss_l{j}_cancel``
     - in
     - 1
     - clk
     - 640 ps
     - 1 for a cancel, 0 for a miss with a time
   * -
     - ``miss_l{j}_preg``
     - in
     - 8
     - clk
     - 640 ps
     - destination register of the load
   * -
     - ``miss_l{j}_time``
     - in
     - 20
     - clk
     - 640 ps
     - cycles to the due cycle (3.3)
   * - Kill (execution ports)
     - ``kill_p{p}``
     - out
     - 5
     - clk
     - 530 ps
     - kill vector of port p (3.4)
   * - Register ring
     - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - 4 ns
     - a flit is on ``ring_in_data``
   * -
     - ``ring_in_data``
     - in
     - 50
     - ring_clk
     - 4 ns
     - incoming flit (3.5)
   * -
     - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - 4 ns
     - a flit is on ``ring_out_data``
   * -
     - ``ring_out_data``
     - out
     - 50
     - ring_clk
     - 4 ns
     - outgoing flit (3.5)
   * - Test
     - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in the ``shift`` mode, 0 in ``func``
   * -
     - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable, 0 in ``func``
   * -
     - ``scan_in``
     - in
     - 8
     - both
     - 4 ns
     - one bit a chain, seven chains on clk and one on ring_clk
   * -
     - ``scan_out``
     - out
     - 8
     - both
     - 4 ns
     - one bit a chain, constant while ``test_mode`` is 0

2.2 Timing conditions
---------------------

All budgets are measured from the mean arrival of the clock at the block's
registers. For an input, the budget is the latest time after the clock edge at
which the neighbour may change the pin. For an output, it is the time that the
neighbour needs between the pin and the next clock edge. The earliest change is 0 ps
in every case, so hold is checked against the edge itself.

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF, in
both modes. In the ``shift`` mode both clocks run at 10 ns, ``test_mode`` and
``scan_en`` are 1, and every port has 40% of the period (4 ns) each way. The ring
budgets of the table apply in ``func`` and equal 40% of the 10 ns ring period.

2.3 Pin placement
-----------------

The pins are placed on three edges as given in the following table. The east edge
has no signal pins, and the supply pins are on the M9 straps of the power grid.

=====  =====  ===============  =============================================  ====
Edge   Layer  Order            Ports                                          Pins
=====  =====  ===============  =============================================  ====
south  M5     west to east     dispatch, ``disp_ready``, miss, kill, issue     617
west   M4     south to north   ring, ``scan_en``, ``test_mode``, scan          122
north  M5     at the middle    ``clk``, ``rst_n``                                2
=====  =====  ===============  =============================================  ====

The order of the pins along each edge is held in the pin-order file
(``flow/pin_order.txt``), which is committed with the design and read by the
floorplan step. It was fixed at the trial netlist and does not move, because the
neighbouring blocks are floorplanned against these positions. A bus is placed LSB
first.

The position of every port in the south and west sequences is given in the
following table, counted from 0 at the start of each edge.

==========================  ==========  ========================  ==========
South port                  Positions   West port                 Positions
==========================  ==========  ========================  ==========
``disp_s0_valid``, ``_op``  0 to 68     ``ring_clk``              0
``disp_s1_valid``, ``_op``  69 to 137   ``ring_rst_n``            1
``disp_s2_valid``, ``_op``  138 to 206  ``ring_in_valid``         2
``disp_s3_valid``, ``_op``  207 to 275  ``ring_in_data[49:0]``    3 to 52
``disp_ready``              276         ``ring_out_valid``        53
``miss_l0_*``               277 to 306  ``ring_out_data[49:0]``   54 to 103
``miss_l1_*``               307 to 336  ``scan_en``               104
``kill_p0`` to ``kill_p3``  337 to 356  ``test_mode``             105
``iss_p0_valid``, ``_op``   357 to 421  ``scan_in[7:0]``          106 to 113
``iss_p1_valid``, ``_op``   422 to 486  ``scan_out[7:0]``         114 to 121
``iss_p2_valid``, ``_op``   487 to 551
``iss_p3_valid``, ``_op``   552 to 616
==========================  ==========  ========================  ==========

Within each slot, lane and port the valid bit comes first and the bus follows. A
miss lane is placed as ``valid``, ``cancel``, ``preg[7:0]`` and ``time[19:0]``.

3 Fields
========

3.1 Dispatch op
---------------

The 68-bit dispatch op has the fields in the following table, LSB first.

=======  ==================  =================================================
Bits     Field               Meaning
=======  ==================  =================================================
9:0      ROB tag             carried unchanged
17:10    destination         register written by the op, bank in bits 11:10
18       destination valid   1 when the op writes a register
26:19    source 1            register read by the op
27       source 1 valid
35:28    source 2            register read by the op
36       source 2 valid
39:37    latency class       selects L from the latency registers (7.1)
63:40    payload             micro-op payload, carried unchanged
64       hint 1              source 1 is already written back
65       hint 2              source 2 is already written back
67:66    port                execution port 0 to 3
=======  ==================  =================================================

A hint only steers the prediction and the bank count. It plays no part in the issue
check (the specification, section 8.1).

3.2 Issued op
-------------

``iss_p{p}_op`` carries bits 63:0 of the dispatch op unchanged, with the fields of
bits 63:0 in the table above. The hints and the port field are dropped, and the port
is given by the pins that carry the op. When ``iss_p{p}_valid`` is 0,
``iss_p{p}_op`` is 0.

3.3 Miss lane
-------------

A lane acts in a cycle in which ``miss_l{j}_valid`` is 1. With
``miss_l{j}_cancel`` at 1 it reports a cancel, which says that the register's data
will come later at a time not yet known, and ``miss_l{j}_time`` is not used. With
``miss_l{j}_cancel`` at 0 it reports a miss with a time.

The time is relative (the specification, section 9.2). ``miss_l{j}_time`` is the
number of cycles T from the transfer cycle m to the due cycle, which is the first
cycle in which a dependent may be selected. Values below 3 read as 3. The due cycle
is m + T modulo 2^20, and a dependent can be on its issue pins from cycle m + T + 1.
The load unit therefore needs no knowledge of the block's own cycle count.

3.4 Kill vector
---------------

``kill_p{p}`` has K = 5 bits. Bit e set in cycle y names the op that was on
``iss_p{p}`` in cycle y - 1 - e, so an op on the pins in cycle t can be named in
cycles t + 1 to t + 5. Several bits of one port and several ports can be set in one
cycle. An op is named at most once for each time it was issued.

3.5 Ring flit
-------------

A flit has the 50 bits in the following table, LSB first.

=======  =========  =============================================================
Bits     Field      Meaning
=======  =========  =============================================================
31:0     data       write data, or read data in an answer
39:32    address    register address (section 7)
40       error      set in an answer for an unmapped address or a core in reset
41       answer     set by the node that performed the access
42       write      1 for a write, 0 for a read
49:43    hop count  number of nodes to pass before the target node
=======  =========  =============================================================

4 Handshakes and Obligations
============================

4.1 Dispatch
------------

Slot i transfers an op in cycle c when ``disp_s{i}_valid`` and ``disp_ready`` are
both 1 in cycle c. The valid slots of one cycle form a group, slot 0 is the oldest,
and a slot may be empty while a later one is valid. The block does not look at the
slots in a cycle in which ``disp_ready`` is 0, so rename may change or withdraw an
op that has not been transferred.

``disp_ready`` is 0 in every cycle in which the core is in reset, the first
included, so no group is transferred in a reset cycle. Otherwise it comes from a
register and is 0 in cycle x + 1 when, in cycle x, the core is in reset, the group
transferred has a bank conflict, some port's replay queue holds more ops than the
high-water mark, or some port's primary wheel has fewer than eight free rows (the
specification, section 10). A group has a bank conflict when more than four of its
sources with valid bit 1 and hint 0 are in one bank (``preg[1:0]``). Such a group is
taken, and only the next cycle is lost.

An op whose operands are ready is on its issue pins seven cycles after its transfer,
or eight when its group had a bank conflict.

Rename must keep the rules in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - When it is broken
   * - At most one op of a group goes to each port.
     - The behaviour of the block is undefined.
   * - Slot i's valid destination is in bank i (``preg[1:0] = i``).
     - The behaviour of the block is undefined.
   * - No two ops in flight write one register. A register is named as a destination
       again only after the previous op that writes it has retired.
     - The ready state of the register is undefined.
   * - A hint is 1 only for a source whose value is already written back.
     - The op may take the lane and fail its check. It then replays, and no op issues
       before its operands are ready.

4.2 Issue
---------

The execution ports take every op that the block issues, and there is no ready
signal. An op is on ``iss_p{p}`` for one cycle. It is issued again only after a kill
of it, each time on the port named by its port field.

4.3 Miss and cancel
-------------------

A miss or cancel is registered at the pins in its transfer cycle m and acted on in
the match cycle m + 1. A miss or cancel that is acted on clears the register's ready
bit and kills every issued op in the kill window that reads it, directly or through
the destination of an op killed in the same cycle. A miss then holds the register's
due cycle in a list of 16 pending miss times until the cycle before it is due.

The load unit must keep the rules in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - When it is broken
   * - The first miss or cancel for an issue of a load is presented no later than
       cycle t + L + 3, where t is the cycle in which the load was on its issue pins
       and L is its latency.
     - Dependents that issued may have left the kill window, and their wrong results
       are not killed.
   * - A newer miss, or a cancel, for a register whose last miss gave due cycle u is
       presented no later than cycle u + 4.
     - Dependents selected from cycle u may have left the kill window, and their
       wrong results are not killed.
   * - A miss or cancel for an issue of a load that was killed is presented no later
       than the cycle after the kill is on ``kill_p{p}``.
     - It may be taken for the load's next issue.
   * - At most 16 registers have a pending miss time at once. A register counts from
       its match cycle until the cycle before its due cycle, unless a cancel, a
       destination clear or a kill of its producer removes it earlier.
     - The time of a miss that finds no free entry is dropped, and its register stays
       not ready until it is dispatched again as a destination.
   * - No miss or cancel is presented before ``disp_ready`` has risen once after a
       reset.
     - The report may be ignored or acted on.
   * - A cancel is followed by a miss with a time for the same register once the time
       is known. That miss has no bound in time.
     - The register stays not ready until it is dispatched again as a destination.

4.4 Kill
--------

The kills of a match cycle x are on ``kill_p{p}`` in cycle x + 1, two cycles after
the miss input. An execution port must discard the result of every op named by a
kill bit. The block offers each killed op to its port's replay queue and issues it
again later.

4.5 Register ring
-----------------

In each ``ring_clk`` cycle with ``ring_in_valid`` at 1, the node acts on the flit as
given in the following table.

===================================  ==========================================================
Incoming flit                        Action of the node
===================================  ==========================================================
answer bit 1                         passed unchanged to ``ring_out_data`` in the next cycle
answer bit 0, hop count 0            taken and held while the core side performs the access
answer bit 0, hop count above 0      passed in the next cycle with its hop count less one
===================================  ==========================================================

The node answers a taken flit after the handshake with the core side. With both
clocks at their ``func`` periods, a flit taken in ``ring_clk`` cycle n is answered
on ``ring_out_data`` in cycle n + 4. A flit with hop count 0 that arrives in cycle
n + 5 is still passed on with hop count 127, and from cycle n + 6 the node takes a
new flit. The answer carries the answer bit, the read data in the data field for a
read, its own data for a write, and the error bit when the core side reported one.
Only one flit may circulate at a time, so the ring master sends the next flit only
after the answer to the last one has come back.

5 Concurrent Requests
=====================

The outcome of every case in which requests meet on one address or resource in one
cycle is given in the following table, with the section of the specification that
defines it.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Case
     - Outcome
     - Section
   * - Table read and masked write of one word at one edge
     - The read returns the word as stored before the edge, with both halves unchanged.
       For a read in the last S1 cycle of a group, a source of the register being
       written takes its time from the in-flight bypass (a dispatch write) or from the
       unwritten pending miss time (a miss-time write) instead.
     - 5.2, 6.1, 6.3
   * - Pending miss-time write and dispatch destination write to one bank in one S5
       cycle
     - The dispatch write is performed. The miss time waits for a cycle in which the
       bank's S5 slot writes nothing, lowest entry first, and S1 compares it with the
       sources meanwhile. It is not written after the cycle in which it matures.
     - 5.2, 5.3, 6.1
   * - Two misses or cancels for one register in one cycle
     - Lane 1 is the newer event, so its miss time or cancel stands.
     - 9.2
   * - Misses on both lanes for different registers
     - Both act. Lane 0 takes a free pending entry before lane 1, and the order is
       otherwise free.
     - 5.3, 9.2
   * - Miss or cancel for a register whose producer-killed flag was set in an earlier
       cycle
     - Ignored altogether. The ready bit, the pending times, the history and the
       counters are unchanged.
     - 9.2
   * - Clear and set of one ready bit in one cycle
     - The clear wins and voids the set. This holds for a destination clear, a miss,
       a cancel or a kill against a completion or a maturing miss time.
     - 9.1
   * - Several clears of one ready bit in one cycle
     - One clear. The order is free.
     - 9.1
   * - Selection that clears a producer-killed flag and a kill that sets it
     - The flag is set.
     - 9.1
   * - Lane op, replay row op and primary row op of one port in one cycle
     - The first that passes its check is selected, in the order lane, replay row op,
       primary row op.
     - 8.2
   * - Lane op whose wheel copy is the primary row op
     - One op. It is checked once, issues from the lane if it passes, and is otherwise
       handled as a primary row op that failed.
     - 8.2
   * - More than two ops for one replay queue in one cycle
     - At most two enter, while room remains, in the order replay row op, primary row
       op, killed ops oldest first. A row op without room stays WAITING for another
       lap, and a killed op without room returns its row to WAITING.
     - 8.3
   * - Full replay queue whose head finds no row
     - If the replay row op of the cycle is not selected, the head is written into
       that row and the row op takes the head's place at the tail, and no other op
       enters. Otherwise the head waits.
     - 8.4
   * - Primary wheel with fewer than eight free rows
     - ``disp_ready`` is 0 in the next cycle. The groups already accepted still find
       rows, and no stage after S1 stalls.
     - 7.2, 10
   * - Kill of the op in an issue register and the check of its latency-1 dependent
       in one cycle
     - The dependent fails. The issue-register term does not count for a killed op,
       and the killed destination's ready bit is cleared for that check.
     - 8.1, 9.3
   * - Two kills of one op, in one cycle or in two
     - The op is killed once, with one kill bit and one offer to the replay queue. An
       entry already killed is not killed again.
     - 9.3
   * - Free-slot search and release of one row in one cycle
     - The search uses the row states at the start of the cycle, so the row is free
       for inserts from the next cycle.
     - 7.2
   * - Inserts into one wheel in consecutive cycles
     - They never take one row, because the occupancy update closes in the cycle of
       the insert.
     - 7.2
   * - 17th pending miss time
     - The time is dropped, and the register stays not ready until it is dispatched
       again as a destination.
     - 5.3

6 Reset
=======

6.1 Effects
-----------

The two resets act on different parts of the block, as given in the following table.
Each reset is asynchronous at its pin, passes a two-flop synchroniser and is then
applied synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps running
   * - ``rst_n``
     - The pipeline, the wheels' row states, the replay queues, the histories, the
       ready vector (every register becomes ready), the pending miss times, the issue
       and kill outputs, the configuration registers (to their reset values) and the
       debug counters.
     - The ring node and the core side of the handshake. While the core is in reset
       the core side answers every request itself, with the error bit set. The
       register port stays closed after the reset (every answer has the error bit
       and no register is written) until ``ring_rst_n`` is applied.
   * - ``ring_rst_n``
     - The ring node, through a synchroniser in ``ring_clk``, and the core side of the
       handshake (request synchroniser and acknowledge), through a second
       synchroniser in ``clk``. The answer register is held data and is not
       cleared. A flit that the node still holds in its first reset cycle is lost
       and is not answered, and its access may or may not have been performed. The
       register port opens.
     - The scheduler, the configuration registers and the counters.
   * - Both
     - Everything listed above.
     - Nothing. A ring access that reaches the core side before the core leaves reset
       is answered with the error bit.

The table and wheel macros are not cleared by either reset. Their old contents are
never used, because every register is ready and every wheel row is free after a
reset.

6.2 Timing
----------

The minimum low times are given in the following table. Each covers two
synchroniser stages, one cycle to apply the reset and one cycle of margin.

==============  ==================================================
Reset           Minimum low time
==============  ==================================================
``rst_n``       4 cycles of ``clk``
``ring_rst_n``  4 cycles of ``ring_clk`` and 4 cycles of ``clk``
==============  ==================================================

At power-up both resets should be low together for their minimum low times, with
``ring_rst_n`` rising no earlier than ``rst_n``, which leaves the register port
open. If ``ring_rst_n`` rises at least 5 ``clk`` cycles before ``rst_n``, the port
is left closed, and with less lead it may be left either way. After ``rst_n``
alone, at power-up or later, the scheduler runs and its outputs are known whatever
the ring node holds. The register port then answers every access with the error bit
until ``ring_rst_n`` has been applied, so that a ring node that was never reset
cannot write a register. ``ring_rst_n`` alone may be used at any time.

If ``rst_n`` is low at the rising edge of ``clk`` that ends cycle a, the core is in
reset from cycle a + 2. If it is high at the edge that ends cycle b, the core leaves
reset in cycle b + 2, which is the first cycle with ``now`` = 0. The ring node enters
and leaves reset in the same way in ``ring_clk`` cycles.

The ports accept again after a reset as given in the following table.

====================  ==============================================================
Port                  First use after the reset
====================  ==============================================================
dispatch              ``disp_ready`` is 1 from the second cycle out of reset, unless
                      section 4.1 holds it at 0
miss                  from the cycle in which ``disp_ready`` is first 1
issue and kill        valid only for ops dispatched after the reset
ring input            from the first ``ring_clk`` cycle in which the node is out of
                      reset
ring access to core   answered normally from the first cycle out of core reset if
                      the register port is open, otherwise with the error bit
                      until ``ring_rst_n`` is applied
====================  ==============================================================

6.3 Behaviour during reset
--------------------------

While the core is in reset, ``disp_ready`` is 0 from the first reset cycle on, so
rename keeps a group that it presents in that cycle. ``iss_p{p}_valid`` and every
bit of ``kill_p{p}`` are 0 from the second cycle of reset. In the first they carry
the op selected and the kills matched in the cycle before. The miss inputs are
ignored. A ring access that reaches the core side while the core is in reset is
answered with the error bit set, a read returns 0 and a write changes nothing.

While the ring node is in reset, ``ring_in_valid`` is ignored. ``ring_out_valid``
is 0 from the second ``ring_clk`` cycle of the node reset. In the first it may carry
the flit passed or answered in the cycle before, so the answer to a held flit that
leaves in that cycle reaches the ring.

7 Register Map
==============

7.1 Configuration registers
---------------------------

The configuration registers are given in the following table. They are reset by
``rst_n``.

=========  ==================  ====  ================  =========================================
Address    Name                Bits  Reset             Use
=========  ==================  ====  ================  =========================================
0x00-0x07  latency of class n  4     1,2,3,4,5,6,8,12  L of class n, a stored 0 is used as 1
0x08       retry delay         6     4                 ready cycle of a failed row op, a stored
                                                       value below 3 is used as 3
0x09       high-water mark     4     6                 replay queue count above which dispatch
                                                       is held
0x0A       counter enables     5     0x1F              bit 0 issues, 1 replays, 2 kills,
                                                       3 stalls, 4 misses and cancels
=========  ==================  ====  ================  =========================================

7.2 Debug counters
------------------

The debug counters are given in the following table. Each is 32 bits wide, is reset
to 0 by ``rst_n``, counts while its enable bit is 1 and wraps.

=========  ======  ==================================================================
Address    Enable  Counts
=========  ======  ==================================================================
0x10-0x13  bit 0   ops issued on port 0 to 3 (cycles with ``iss_p{p}_valid`` at 1)
0x14-0x17  bit 1   ops that entered the replay queue of port 0 to 3
0x18-0x1B  bit 2   ops killed on port 0 to 3 (bits set in ``kill_p{p}``)
0x1C       bit 3   cycles with ``disp_ready`` held at 0 by a bank conflict
0x1D       bit 3   cycles with ``disp_ready`` held at 0 by a replay queue above its mark
0x1E       bit 3   cycles with ``disp_ready`` held at 0 by a primary wheel short of rows
0x1F       bit 4   misses acted on
0x20       bit 4   cancels acted on
=========  ======  ==================================================================

A stall cycle counts under every cause that holds in it. A miss or cancel that is
ignored is not acted on and does not count.

7.3 Access
----------

Every mapped register can be read and written over the ring. The answer to each
access is given in the following table.

=============================  ===================================  ================
Access                         Effect                               Answer
=============================  ===================================  ================
read, mapped address           none                                 register value
write, mapped address          register takes the written value     own data
read, unmapped address         none                                 0, error bit
write, unmapped address        none                                 own data, error
any access, core in reset      none                                 as unmapped
=============================  ===================================  ================

The unmapped addresses are 0x0B to 0x0F and 0x21 to 0xFF. Bits above a register's
width are ignored on a write and read as 0, and a read returns the stored value,
also where the scheduler uses a stored value differently. A ring access reaches the
core through a synchroniser, so its core cycle cannot be predicted from the pins. A
testbench that needs exact results should therefore change the configuration only
while the scheduler is idle.
