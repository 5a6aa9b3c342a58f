============================================
isq Countdown Issue Scheduler: Specification
============================================

1 Design
========

The isq block is the issue scheduler of one out-of-order server core. It takes up
to four renamed ops per cycle from rename, predicts the cycle in which each op's
source operands are ready, parks the op in a timing wheel at that cycle, and issues
at most one op per cycle on each of four issue ports. An op that loses a port
conflict or finds an operand not ready goes round again through a replay wheel.
Dependents of a load that misses are killed and re-entered after the miss's new
ready time. Configuration and debug counters are reached over a register ring.

The block is one flat level, ``isq``, built in ASAP7 at 850 MHz with about 50,000
placed cells and 24 SRAM macros (16 fakeregfile_32x46 for the ready-time table and
8 fakeregfile_64x64 for the wheels). The ports, fields and registers are listed in
the isq Interface Specification, and the function is given here cycle by cycle.

1.1 Sizes
---------

The main sizes are given in the following table. ``D`` is the wheel depth.

================================  ============================  ==========
Quantity                          Value                         Symbol
================================  ============================  ==========
Dispatch slots, issue ports       4, 4
Physical registers                256 (8-bit number)
Time                              20-bit cycle number           ``now``
Wheel depth                       ``WHEEL_DEPTH``, 48 to 128    ``D``
Kill window                       5 issue cycles                ``K``
Largest wheel delay               ``D - K - 3`` (40 at D = 48)  ``MAXD``
Relative time width               7 bits, saturating at 127
Replay queue                      8 ops per port
Pending miss times                16 registers
Latency classes                   8, each 1 to 15 cycles        ``L``
================================  ============================  ==========

1.2 Notation
------------

A cycle is one period of ``clk``. "In cycle x" means while the registers hold the
values of cycle x. What is computed in cycle x is stored at the rising edge that
ends it and seen in cycle x+1. ``now`` is a 20-bit count that is 0 in the first
cycle after the core leaves reset and counts up by one a cycle, wrapping. Sums and
differences of times are taken modulo 2^20.

Rows of a wheel are numbered 0 to D-1. The row of a cycle is the count of cycles
since the core left reset, modulo D, kept by its own counter. It equals
``now mod D`` while ``now`` has not wrapped, and always when D divides 2^20 (64 and
128), and the text below writes it as ``x mod D``.

The **select cycle** of an op is the cycle in which it is chosen in stage S6. A
selected op is on its port's issue pins in the next cycle. All times in the table,
the wheels and the replay queue are select cycles.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two clocks, each with its own reset, as given in the following table.

==========  ===================  =====================================  ==============
Clock       Period               Domain                                 Reset
==========  ===================  =====================================  ==============
clk         1.176 ns (850 MHz)   scheduler, table, wheels, counters     ``rst_n``
ring_clk    10 ns (100 MHz)      register ring node, asynchronous       ``ring_rst_n``
==========  ===================  =====================================  ==============

In the ``func`` mode both clocks run at these rates. In the ``shift`` mode both run
at 10 ns with ``test_mode`` and ``scan_en`` at 1.

2.2 Resets
----------

Each reset is asynchronous at its pin and passes a two-flop synchroniser in its own
domain. The synchronised reset is applied synchronously, because the ASAP7 scan
flops have no asynchronous reset. The core is in reset (``core_reset``) in every
cycle in which the second stage of the ``rst_n`` synchroniser holds 0. A reset that
goes low at the pin before a rising edge of ``clk`` puts the core in reset two
cycles later, and a reset that rises leaves it two cycles later.

``rst_n`` alone clears every register of the scheduler: the pipeline, the wheels'
row states, the replay queues, the history, the ready vector (every register is
then ready), the pending miss times, the issue and kill outputs, the configuration
registers (to their reset values) and the debug counters. The table and wheel
macros are not cleared. Their contents are never used before they are written,
because every register is ready after reset and every wheel row is free. The ring
node and the core side of the ring handshake keep running, and while the core is
in reset the core side answers each request itself with the error flag.

``rst_n`` alone also closes the register port. Every cycle in which the
synchronised ``ring_rst_n`` is low opens the port. A core reset cycle closes it
only when the synchronised ``ring_rst_n`` is high in that cycle and in the two
cycles before it. While the port is closed, every request is answered with the
error flag and no register is written, so that a ring node that was never reset
cannot change the configuration. After both resets, the port is left open when
``ring_rst_n`` rises no earlier than ``rst_n``. When ``ring_rst_n`` rises at least
5 ``clk`` cycles before ``rst_n``, the port is left closed until ``ring_rst_n`` is
applied again. In between it may be left either way.

``ring_rst_n`` alone clears the ring node, through its synchroniser in
``ring_clk``, and the core side of the handshake (its request synchroniser and
acknowledge), through a second synchroniser in ``clk``, and opens the register
port. The answer register is held data and is not cleared, because the core side
enters reset before the node and a cleared answer could otherwise leave as a valid
one. The scheduler keeps running. A flit that the node still holds in its first
reset cycle is lost and is not answered. Its access may or may not have been
performed.

The minimum low times are given in the following table. Each is set by the slower
clock of what the reset clears, and covers two synchroniser stages, one cycle to
apply the reset and one of margin.

============  ================================================  ===================
Reset         Clears                                            Minimum low time
============  ================================================  ===================
rst_n         scheduler, configuration, counters                4 cycles of clk
ring_rst_n    ring node and core side of the handshake          4 cycles of ring_clk
                                                                and of clk
============  ================================================  ===================

``disp_ready`` is 0 in every cycle in which the core is in reset, the first
included. A group presented in the first reset cycle is therefore not transferred,
and rename keeps it. The issue and kill outputs are registers. In the first reset
cycle they carry the op selected and the kills matched in the cycle before, and
from the second cycle of reset ``iss_p{p}_valid`` and ``kill_p{p}`` are 0. Miss
inputs are ignored in every reset cycle. ``disp_ready`` rises in the cycle after
the first cycle out of reset. The load unit must not present a miss before
``disp_ready`` has risen once after a reset.

While the ring node is in reset, ``ring_in_valid`` is ignored. ``ring_out_valid``
is a register and is 0 from the second ``ring_clk`` cycle of the node reset. In the
first it may carry the flit passed or answered in the cycle before, so that a held
flit whose answer leaves in that cycle is answered.

3 Pipeline
==========

An op whose operands are ready goes from the dispatch pins to the issue pins in
seven cycles. The stages are shown in the following table for a group transferred
in cycle c. No stage after S1 ever stalls.

=====  =====  ===========================================================================
Stage  Cycle  Work
=====  =====  ===========================================================================
D0     c      transfer on the pins, bank count from the pins, input registers
S1     c+1    copy assignment, table read addresses, in-group and in-flight compares,
              destination clears in the ready vector
S2     c+2    table read data, half select, source times relative to the op's
              earliest select cycle, saturation
S3     c+3    in-flight bypass, flat maximum, delay clamp, lane decision, target row
S4     c+4    crossbar, free-slot search, occupancy update, wheel write, lane stage 1
S5     c+5    table write of the destination time, lane stage 2, row read address
S6     c+6    row data, issue check, select, issue register
out    c+7    ``iss_p{p}_valid`` at the pins
=====  =====  ===========================================================================

The earliest select cycle of a group is ``E = c + 6``, two cycles after its S4. A
group held for a bank conflict spends two cycles in S1, so all its later cycles,
including E, are one later. The eighth cycle that the latency limit allows is the
one used by that hold.

4 Dispatch
==========

4.1 Transfer
------------

Slot i transfers an op in cycle c when ``disp_s{i}_valid`` and ``disp_ready`` are
both 1 in cycle c. The valid slots of one cycle form a group, and slot 0 is the
oldest. At most one op of a group goes to each port, and slot i's destination is
in bank i (``preg[1:0] = i``). Rename keeps both rules, and the block's behaviour
is undefined if it does not.

4.2 Bank count and hold
-----------------------

A source counts against the table when its valid bit is 1 and its ready hint is 0.
Its bank is ``preg[1:0]``. The counting sources of a group are numbered in the
order slot 0 source 1, slot 0 source 2, slot 1 source 1, and so on, over the valid
slots. The n-th counting source of bank b (n from 0) reads copy n of bank b in the
first S1 cycle when n < 4, and copy n-4 in a second S1 cycle when n >= 4.

The bank count is taken from the pins in D0. When some bank has more than four
counting sources, the group is held in S1 for a second cycle, and ``disp_ready``
is 0 in cycle c+1, so no group is transferred then and no accepted group ever
waits behind another.

4.3 Destination clear
---------------------

In the (last) S1 cycle of a group, each valid slot with a valid destination clears
that register's ready bit, voids any ready-bit set still pending for it, and clears
its producer-killed flag (section 9).

5 Ready-Time Table
==================

5.1 Organisation
----------------

Each of the 256 registers has a 23-bit entry, which holds a 20-bit time (the select
cycle from which a dependent may be selected) and three flag bits that are written 0
and not read. Bank b holds the registers with ``preg[1:0] = b``, at word
``preg[7:3]`` and half ``preg[2]`` (half 0 in bits 22:0). Each bank has four
copies, which are written together and each give one read a cycle.

5.2 Reads and writes
--------------------

The read address is presented in S1, and the data are used in S2. A read and a
masked write to the same word at the same edge are allowed, and the read returns
the word stored before the edge, with both halves unchanged. A write changes only
the half that its mask selects.

In S5, slot i of a group writes the destination time of its op into bank i, all
four copies, if the slot is valid and has a valid destination. The destination
time is ``T = S + L``, where L is the latency of the op's class and S is:

- E, the earliest select cycle, if the op takes the lane (section 6.4), because
  the lane issues it in E when its check passes.
- Otherwise, the select cycle of the wheel row that the search took.

When bank b's S5 slot writes nothing, the pending miss time of lowest index whose
register is in bank b and that is not yet written is written into bank b instead,
with time equal to its due cycle, and is then marked written. The entry is picked
from the pending entries as they stand at the start of the cycle, so an entry that
matures or is removed in that cycle is still written. This is the only write of a
miss time to the table. No pending miss time is written in a cycle in which a group
spends the first of two S1 cycles, because that group's first reads would miss it
while its S1 compare already sees it as written.

5.3 Pending miss times
----------------------

A miss with a time (section 9.2) takes the free entry of lowest index of 16, which
holds the register, the due cycle and a written flag (lane 0 before lane 1). A
register has at most one entry. A newer miss for it rewrites that entry, and a
cancel, a destination clear, or a kill of its producer removes it. In the cycle
before the due cycle the entry sets the register's ready bit, so it is set from the
due cycle on, and the entry is freed. The load unit keeps at most 16 registers with
a pending miss time. A 17th is dropped, and its register stays not ready until it
is dispatched again as a destination.

6 Delay, Crossbar and Lane
==========================

6.1 Source times
----------------

Each valid source of an op gets a relative time r in S2 (in S3 for the in-flight
bypass), which counts the cycles from the op's earliest select cycle E to the cycle
in which the source is ready. It comes from the first of these that applies:

1. A ready hint of 1 gives r = 0.
2. An in-group producer (6.2) gives no relative time, and the in-group term is used.
3. An in-flight producer (6.3) gives the bypassed time.
4. A ready bit of 1 for the register, sampled in S1, gives r = 0.
5. An unwritten pending miss time for the register, sampled in S1, gives r from its
   due cycle.
6. Otherwise the table gives r from the stored time.

Everything sampled or compared in S1 is taken in the group's last S1 cycle.

A time t gives ``r = t - E`` modulo 2^20. A value of 2^19 or more is in the past and
gives r = 0. A value above 127 gives 127.

6.2 In-group terms
------------------

A source of slot j that equals the valid destination of an earlier slot i of the
same group (the latest such i) takes the term ``d_i + L_i``, where ``d_i`` is slot
i's delay and ``L_i`` its latency.

6.3 In-flight bypass
--------------------

A source compared in S1 against the valid destinations of the groups then in S2,
S3, S4, S5 and S6 takes the nearest match. The S6 group's write is already in the
table unless the consumer was held for a bank conflict, whose first-cycle reads
miss it, and the bypass gives the same time as the table. Let k be the producer
group's distance ahead (1 for S2, up to 5 for S6), so that
``E_consumer = E_producer + k``. The producer's time relative to its own E is
``d + L`` for a group that was in S2 (its predicted delay, because its row is being
searched in the consumer's S3), and ``a + L`` for groups that were in S3 to S6,
where a is the offset of the producer's actual select cycle S (section 5.2) from its
E. The consumer's term is that value minus k, and at least 0.

6.4 Delay and lane
------------------

The delay of slot j is::

    d_j = min(MAXD, max(0, r of each own source, d_i + L_i of each in-group producer))

computed in slot order. An op with ``d = 0`` is ready by its minimum row and takes
the lane. Its target row is ``(E + d) mod D``, predecoded in S3.

6.5 Crossbar
------------

In S4 each valid slot's op goes to the wheel of the port that its port field names,
with its target row, its lane flag and its E.

7 Wheels
========

7.1 Rows
--------

Each port has a primary wheel and a replay wheel of D rows, each row holding one
64-bit op in the macro and a state in flops. The state is FREE, WAITING (an op that
has not issued or must be checked again) or HELD (an op that has issued and is in
the kill window). A row is occupied unless it is FREE.

7.2 Free-slot search
--------------------

An insert in cycle x may use any row but those of cycles x and x+1 (the row in
select and the row being read). It takes the first FREE row, by the row states at
the start of cycle x, in increasing row order (wrapping from D-1 to 0) from its
target row. That order runs forward in time from the target to the cycle x+D-1 and
then on from the cycle x+2, so a search that finds nothing ahead of its target
falls back to the earliest rows. The row taken becomes WAITING and the op is
written into it at the end of the cycle, and the occupancy update closes in the
same cycle so back-to-back inserts never take the same row.

The primary wheel takes one insert a cycle, from dispatch in S4. Dispatch is held
off (section 10) while fewer than eight rows are free, so the search always finds a
row. The replay wheel takes one insert a cycle, from the head of its replay queue.

8 Issue, Select and Replay
==========================

8.1 Issue check
---------------

A source is ready in cycle x when its valid bit is 0, or when:

- its ready bit is 1 and it is not cleared in cycle x by a miss, cancel or kill
  (section 9), or
- it equals the valid destination of the op in some port's issue register whose
  class has a latency of 1, and that op is not killed in cycle x.

An op passes its check when both sources are ready. The check uses the op as stored,
so hints play no part.

8.2 Candidates and select
-------------------------

In cycle x each port has up to three candidates:

- the lane op, whose E is x,
- the replay row op, in row ``x mod D`` of the replay wheel, if that row is WAITING,
- the primary row op, in row ``x mod D`` of the primary wheel, if that row is WAITING.

When the lane op's wheel copy is the primary row op (its row is ``x mod D``), the two
are one op. It is checked once, issues from the lane if it passes, and otherwise
takes the primary row op's path below.

The first candidate that passes its check is selected, in the order lane, replay
row op, primary row op. The selected op goes into the port's issue register and is
on the pins in cycle x+1. Its row (for a lane op, the row of its wheel copy) becomes
HELD, and it enters the history. In a cycle with no selected op the issue register
is cleared, so ``iss_p{p}_op`` is 0 whenever ``iss_p{p}_valid`` is 0.

A row op that is not selected either passed and lost, and gets a ready cycle of
x+3, or failed, and gets a ready cycle of x plus the retry delay (a configuration
register, read as 3 when below 3). A lane op that is not selected does nothing
more. Its wheel copy stays WAITING and is checked in its row.

A lane op that passes is selected ahead of both row ops. A row op whose operands
are ready can therefore wait for as long as its port has a passing lane op in every
cycle, and the block sets no bound on that wait.

8.3 Replay queue
----------------

Each port's replay queue holds up to eight ops with their ready cycles, in order of
entry. In cycle x up to two ops enter it, taken in this order while room remains,
where the room is eight less the count at the start of the cycle:

1. the replay row op, if it was not selected,
2. the primary row op, if it was not selected,
3. the ops killed in cycle x on this port, oldest first (section 9.3).

An op that enters leaves its row, which becomes FREE. A row op that finds no room
stays WAITING and comes round D cycles later. A killed op that finds no room
returns its row from HELD to WAITING and comes round when that row is next read.

8.4 Queue head
--------------

In cycle x the head of the queue (its oldest op at the start of the cycle) tries to
enter the replay wheel. Its relative time is its ready cycle less x+2, read as in
6.1 (past gives 0) and clamped to MAXD, and its target row is x+2 plus that, modulo
D. If the search finds a row, the head is written there and leaves the queue.

If the search finds none and the queue is full, and the replay row op of cycle x is
not selected, the head is written into that row (``x mod D``, which stays
WAITING), and the replay row op takes the head's place at the tail with its ready
cycle from 8.2. That entry is the replay row op's entry under 8.3, and no other op
enters in that cycle. Otherwise the head waits.

An op re-entered from row x therefore lands no earlier than row x+3.

8.5 Row release
---------------

A HELD row is released when its op leaves the history without having been killed.
The row becomes FREE at the end of the cycle in which the op is the history's
oldest entry (entry 4, five cycles after it was selected). A killed entry releases
nothing when it leaves, because its row was freed or returned to WAITING at the
kill.

9 Ready Vector and Miss Tracking
================================

9.1 Ready vector
----------------

The ready vector holds one bit a register, all 1 after reset. A bit is cleared by a
destination clear (4.3), a miss or cancel for the register, and a kill of its
producer. It is set by a completion or a pending miss time that matures. Each
register's bit follows its newest event only. A clear voids any set still pending
for that register, and when a clear and a set or a completion start meet in one
cycle, the clear wins.

An op selected in cycle x with a valid destination and latency L starts a completion
that sets the destination's bit from cycle ``x + max(L, 2)``. With L = 1 the
issue-register term of 8.1 covers cycle x+1. The same selection clears the
destination's producer-killed flag, unless a kill sets it in the same cycle.

9.2 Miss and cancel inputs
--------------------------

Each miss lane's inputs are registered at the pins in the cycle m of the transfer
and acted on in the match cycle m+1. A cancel (``miss_l{j}_cancel`` = 1) says that
the register's data will come later at a time not yet known. A miss gives the time.
``miss_l{j}_time`` is the number of cycles T from the transfer cycle m to the first
cycle in which a dependent may be selected, and values below 3 read as 3. The due
cycle is ``m + T``, so a dependent can be on the issue pins in cycle m+T+1.

In the match cycle, a miss or cancel for a register whose producer-killed flag is 1
at the start of the cycle is ignored altogether. Otherwise it clears the register's
ready bit (also for the issue check of that cycle), voids its pending sets and its
pending miss time, and a miss then enters a new pending miss time. When both lanes
name one register in one cycle, lane 1 is the newer event.

The load unit must present a load's miss or cancel no later than ``t + L + 3``, where
t is the cycle in which the load was on the issue pins and L its latency, so that
every dependent that issued is still in the history.

9.3 History and kill
--------------------

Each port keeps a history of K = 5 entries. Entry 0 is the op in the issue register
(on the pins in the current cycle), and entries 1 to 4 are the ops on the pins one
to four cycles before. Each entry holds the op, its wheel and row, and a killed
flag.

In the match cycle x, an entry that is not already killed is killed when one of its
valid sources equals a register named by a miss or cancel that is acted on, or the
valid destination of an entry killed in cycle x that issued earlier (a higher entry
number, on any port). Each killed entry then acts as follows.

- It drives ``kill_p{p}[e]`` in cycle x+1, where e is its entry number, so
  ``kill_p{p}[e]`` in cycle y names the op that was on ``iss_p{p}`` in cycle y-1-e.
- It clears its destination's ready bit (also for the issue check of cycle x), voids
  its pending sets and pending miss time, and sets its producer-killed flag.
- It offers its op to the replay queue (8.3) with a ready cycle equal to the due
  cycle of the miss with the larger time T among those acted on in cycle x, or x
  plus the retry delay when only cancels were acted on.

Kills leave on the pins two cycles after the miss input, within the limit of four.
When a kill and a miss name one register in one cycle, the kill is the newer event.
The register then ends not ready, with no pending miss time and its producer-killed
flag set.

10 Dispatch Ready
=================

``disp_ready`` is 0 in every cycle in which the core is in reset. In every other
cycle it is the value of a register, which is 1 in cycle x+1 unless one of these
holds in cycle x:

- the core is in reset,
- a group transferred in cycle x has a bank conflict (4.2),
- some port's replay queue holds more ops than the high-water mark (a configuration
  register),
- some port's primary wheel has fewer than eight FREE rows.

The queue counts and row states are those at the start of cycle x.

The groups already accepted when ``disp_ready`` falls (those in D0 to S4) each put at
most one op into each primary wheel, and two rows are outside the search, so eight
free rows are enough.

11 Register Ring, Configuration and Counters
============================================

11.1 Ring node
--------------

A flit has 50 bits, which hold data (32), address (8), error, answer, write and hop
count (7), as laid out in the interface specification. In each ``ring_clk`` cycle
with ``ring_in_valid`` = 1, the node:

- passes an answer flit unchanged to ``ring_out_data`` in the next cycle,
- takes any other flit whose hop count is 0, and holds it,
- passes any other flit on in the next cycle with its hop count less one.

Only one flit circulates at a time. A flit that arrives while the node holds one,
or before the acknowledge has fallen, is not taken and is passed on with its hop
count less one (0 becomes 127). The node raises a request to the core side and
holds the taken flit until the core side acknowledges. It then sends the flit on
with the answer bit set, the hop count unchanged, the read data in the data field
for a read (a write returns its own data), and the error bit when the core side
reported one. It drops the request, and takes no new flit until the acknowledge has
fallen.

11.2 Handshake
--------------

The request and the acknowledge are levels, each through a two-flop synchroniser in
the receiving domain, and the flit and the answer are held stable while they are
open. On a rising synchronised request the core side performs the access, loads the
answer register and raises the acknowledge. It drops the acknowledge when the
synchronised request falls. While the core is in reset, or for an address that is
not mapped, it answers with the error bit set, reads return 0, and writes change
nothing. A read returns the stored value of a register, with unused upper bits 0.
A write to a counter in a cycle in which it counts takes the written value.
Configuration is changed only while no op is in flight, because the latencies are
used in several stages.

11.3 Configuration registers
----------------------------

The configuration registers are given in the following table. They are reset by
``rst_n``.

=========  ==================  =====  ====================  ======================================
Address    Name                Bits   Reset                 Use
=========  ==================  =====  ====================  ======================================
0x00-0x07  latency of class n  4      1,2,3,4,5,6,8,12      L of class n, and 0 reads as 1
0x08       retry delay         6      4                     ready cycle of a failed row op, and below 3 reads as 3
0x09       high-water mark     4      6                     replay queue count that holds dispatch
0x0A       counter enables     5      0x1F                  bit 0 issues, 1 replays, 2 kills, 3 stalls, 4 misses and cancels
=========  ==================  =====  ====================  ======================================

11.4 Debug counters
-------------------

The 32-bit debug counters are given in the following table. They are reset by
``rst_n``, count while their enable bit is 1, wrap, and take the written value on a
write.

=========  =========================================================================
Address    Counts
=========  =========================================================================
0x10-0x13  ops issued on port 0 to 3 (cycles with ``iss_p{p}_valid``)
0x14-0x17  ops that entered port 0 to 3's replay queue
0x18-0x1B  ops killed on port 0 to 3 (bits of ``kill_p{p}``)
0x1C       cycles with ``disp_ready`` held at 0 by a bank conflict
0x1D       cycles with ``disp_ready`` held at 0 by a replay queue above its mark
0x1E       cycles with ``disp_ready`` held at 0 by a primary wheel short of rows
0x1F       misses acted on
0x20       cancels acted on
=========  =========================================================================

A stall cycle counts under each cause that holds in it.

12 Test
=======

Every flop is on one of eight scan chains, seven on ``clk`` and one on ``ring_clk``,
except the two stages of each of the five synchronisers (for ``rst_n``, and in the
ring node for the node reset, the handshake reset, the request and the
acknowledge). These ten stages are plain flops and are on no chain. The flow swaps
the other flops for SDFH scan flops and stitches the chains by location. Clock
gates are ICGx1 cells behind ``isq_icg``, with the test enable tied to ``scan_en``.
``scan_out`` is gated by ``test_mode``, so it is constant in ``func``.
