=========================
isq Design Review Record
=========================

1 Reviews
=========

The plan for the isq block was reviewed before design work started. The reviewers
had only the requirements and the plan, and each finding is a case in which the
planned design failed or could not be built. A second review of the plan followed,
and its cases are numbered R2-1 to R2-5. Every fix is now part of the specification
or of the floorplan document (isq Floorplan, Clocking and Budgets).

The floorplan and power grid at the frozen outline had a review of their own
before the full detailed route, on the same terms, with the requirements, the
floorplan document and the flow scripts. Its cases are numbered FR-1 to FR-11
in section 3, and figures in them were measured on the tree database of the
flow of commit f62a686 (placement repair and tree on eight threads).

2 Findings
==========

The findings are listed in the following table with the fix and the run that covers
each. Section numbers in the fix column refer to the specification unless a document
is named. The status of a row changes when its runs have passed.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 29 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A kill left the killed op's destination ready. A latency-1 chain under a miss
       kept issuing, and the kill of its fourth link left five cycles after the miss.
     - serious
     - A kill clears the killed destination's ready bit in the match cycle, ahead of
       that cycle's issue check, and the match covers the ops in the issue registers.
       Kills leave two cycles after the miss (8.1, 9.3).
     - bench run ``miss`` (miss under a latency-1 chain, later consumer of a killed
       destination), kill latency figure
     - passes (bench ``miss``, kill latency 2, commit a04a214)
   * - DR-2
     - A miss or cancel left an earlier pending set in place. A cancel could be undone
       by a set scheduled before it, a second miss time was ignored, and a miss on the
       destination of a killed load wrote a false early time.
     - serious
     - Each ready bit follows its newest event only. A miss or cancel for a register
       whose producer is killed is ignored (5.3, 9.1, 9.2).
     - bench run ``miss``, with a miss, a cancel and an ignored report for a load
       killed in an earlier cycle and reissued later
     - passes (bench ``miss``, commit 4b831a7). Until 4b831a7 only a kill in the
       miss's own pin cycle was tested.
   * - DR-3
     - With the replay queue and the replay wheel of a port both full, no op could
       move and the port deadlocked.
     - serious
     - The queue head swaps places with a replay row op that was not selected (8.4).
     - bench run ``full`` with a forward-progress watchdog
     - passes (bench ``full``, commit a04a214)
   * - DR-4
     - Killed ops stayed in the history and took the places of new issues.
     - serious
     - An issued op keeps its row only until it leaves the kill window. A killed op
       enters the replay queue when there is room and otherwise stays in its row for
       a lap. The history holds only the window (8.3, 8.5, 9.3).
     - bench run ``miss`` (four kills on a port with a full queue, then a second miss)
     - passes (bench ``miss``, commit a04a214)
   * - DR-5
     - A core reset during a ring access returned cleared data without the error bit.
     - serious
     - The core side of the handshake is reset by ``ring_rst_n`` through a
       synchroniser in ``clk``, and it answers with the error bit while the core is in
       reset (2.2, 11.2).
     - bench run ``reset_ring`` (core reset in each cycle of a ring transfer)
     - passes (bench ``reset_ring``, commit a04a214)
   * - DR-6
     - A ready op whose earliest row was already taken was placed in a later row and
       issued late.
     - serious
     - An op with delay 0 takes the ready lane and issues in its earliest select cycle
       when its check passes (6.4, 8.2).
     - bench run ``ports``, which holds every op to the 7-cycle bound (8 after a
       hold). The latency figure itself is printed by ``workload``.
     - passes (bench ``ports`` and ``workload``, issue latency 7, commit 4b831a7)
   * - DR-7
     - A retry delay of one cycle could not be met, and the priority of the replay row
       op made every third op wait 10 cycles.
     - serious
     - A re-entered op lands at least three rows later, the retry delay is used as 3
       when set lower, and ready ops take the lane ahead of the rows (6.4, 8.2, 8.4,
       11.3).
     - as DR-6, and the ``ring`` run with a retry delay of 2 written over the ring
     - passes (bench ``ports`` and ``ring``, commit 4b831a7). The rule that a retry
       below 3 reads as 3 cannot be seen at the pins, because a retry of 2 and one of
       3 land in the same row behind the queue head, so it rests on the RTL alone.
   * - DR-8
     - The ready bit was set one cycle after the predicted cycle, so a dependent placed
       at that cycle failed its check.
     - serious
     - A dependent at its producer's predicted cycle passes. For latency class 1 the
       check also matches the destinations in the issue registers (8.1, 9.1).
     - bench run ``chains`` with no replay counted
     - passes (bench ``chains``, commit a04a214)
   * - DR-9
     - Forbidding a table read and write of one word in one cycle held back 11.8% of
       groups.
     - serious
     - Both are allowed. The read returns the stored word, and the register being
       written is taken from the bypass (5.2, 6.3).
     - table RAM wrapper test (tests/ram), throughput figure
     - passes (tests/ram and workload 3.401 G ops/s, commit a04a214)
   * - DR-10
     - S3 held too much logic to meet the cycle.
     - serious
     - Relative times are formed in S2 and latency sums in S1. S3 takes a flat maximum
       of 7-bit values, and the destination time is formed in S4 and S5 (3, 5.2, 6.1,
       6.4).
     - flow run, placed timing at SS through ``isq_delay``
     - passes placed (place-2be04ae, RTL of bccac1d), with the table return into
       the S3 leaf values at +5.9 ps and the S5 row offset into delay_s4 at
       +2.4 ps, at SS with placement parasitics, against -259 ps on cf75042's
       placement. After the tree's repair (rebuild-ebf93b1) the S3 leaf
       values miss by 48.4 ps and the S4 delays pass by 19.0 ps. Not yet
       shown routed.
   * - DR-11
     - The in-flight bypass needed the row that a producer one group ahead took in the
       same cycle.
     - serious
     - A consumer one group behind takes its producer's predicted time. A consumer of
       a producer that moved to a later row fails its check and replays (6.3).
     - flow run of placed timing, and bench run ``chains`` (the moved-producer case
       occurs three times there and not in ``ports``)
     - bench passes (RTL of bccac1d, commit 9715cbf). Placed, the S5 row
       offset into the slot group passes by 3.6 ps and into the S6 bypass
       term by 498 ps (place-2be04ae), against -198 ps from the S5 rows on
       32735d9 (place-32735d9). After the tree's repair (rebuild-ebf93b1)
       the slot group passes by 2.4 ps and the S7 bypass terms by
       746.4 ps. Not yet shown routed.
   * - DR-12
     - The eight-cycle latency limit had no spare cycle for the bank hold and the miss
       updates.
     - serious
     - The bank count is taken from the pins in D0. Miss times are held in the pending
       list and compared in S1, and no stage is added (3, 4.2, 5.3, 6.1).
     - bench runs ``bank`` and ``miss``, which hold every op to the latency bound.
       The figure is printed by ``workload``.
     - passes (bench ``bank`` and ``miss``, commit 4b831a7)
   * - DR-13
     - S4 failed setup through the free-slot search.
     - serious
     - The target row is predecoded in S3, and S4 applies it with one gate level of
       mask (6.4, 7.2). Since f70202d the predecoded group and column are registered
       per slot, and S4 selects them for its port before the mask.
     - flow run, placed timing at SS on the free-slot loop paths
     - passes placed (place-2be04ae), with the S3 loop into delay_s4 at
       +2.4 ps and into the slot group and column flops at +3.6 and +8.5 ps,
       and the wheel macro inputs at +3.4 ps, against -140 ps on 32735d9.
       After the tree's repair (rebuild-ebf93b1) the S4 delays pass by
       19.0 ps, the slot group by 2.4 ps and the slot column by 20.3 ps.
       The wheel macro inputs were not timed there. Not yet shown routed.
   * - DR-14
     - The ring flit named 48 bits on 49-bit ports and had no mark for an answer.
     - minor
     - The flit is 50 bits with answer and error flags, and a node passes answers on
       unchanged (11.1).
     - bench run ``ring`` (two nodes emulated by loop-back)
     - passes (bench ``ring``, commit a04a214)
   * - DR-15
     - The free-slot search could wrap round into the rows of the read pipeline.
     - minor
     - The search skips the row in select and the row being read (7.2).
     - bench run ``ports`` with a full wheel
     - passes (bench ``ports``, commit a04a214)
   * - DR-16
     - The per-stage allowance left out clock-to-output and setup.
     - minor
     - The allowance is restated per path type with both included (isq Floorplan,
       Clocking and Budgets, section 8.1).
     - none needed
     - closed, no run needed
   * - DR-17
     - An outline sized from the Liberty macro areas missed 354 um² of LEF area.
     - minor
     - The outline uses the LEF sizes (isq Floorplan, Clocking and Budgets, section
       2).
     - flow run, floorplan check
     - passes (floorplan check, place-0536)
   * - DR-18
     - M6 and M8 were both horizontal, with nothing on M7 to join them.
     - minor
     - Sparse M7 straps join M6 to M8 (isq Floorplan, Clocking and Budgets, section
       5).
     - CI supply connection check, sign-off grid check
     - CI supply check passes (place-0536). Sign-off grid check not run.
   * - DR-19
     - Dependents in the same or the next group used their producer's time from before
       its search, and a miss update could collide with the S5 table write.
     - minor
     - A same-group dependent uses the predicted time and replays when its producer
       moved. A miss time is written only in a free S5 slot (5.2, 6.2, 6.3).
     - as DR-11 and DR-12
     - passes (bench ``chains`` and ``miss``, commit a04a214)
   * - R2-1
     - An op could issue on the result of a producer that was killed in the same
       cycle, through the latency-1 issue-register term.
     - serious
     - The issue-register term counts only for an op that is not killed in that cycle
       (8.1).
     - bench run ``review`` case 1
     - passes (bench ``review`` case 1, commit a04a214)
   * - R2-2
     - The load unit could not know the block's cycle count, which an absolute miss
       time needs.
     - serious
     - The miss time is relative to the transfer cycle, and the block adds its own
       count (9.2).
     - bench run ``review`` case 2, and bench run ``miss``
     - passes (bench ``review`` case 2 and ``miss``, commit a04a214)
   * - R2-3
     - A long delay could find only held rows, and groups already accepted then stalled
       in S4.
     - serious
     - The delay is capped at D - K - 3, the search falls back to the earliest rows,
       and ``disp_ready`` falls while fewer than eight rows are free, so S4 never
       stalls (6.4, 7.2, 10).
     - bench run ``review`` case 3, and bench run ``ports``
     - passes (bench ``review`` case 3 and ``ports``, commit a04a214)
   * - R2-4
     - The two-entry miss update buffer overflowed under full dispatch.
     - serious
     - Pending miss times are held in a 16-entry list that S1 compares. The table
       write waits for a free S5 slot and is dropped after the time matures, so the
       dispatch load cannot overflow the list (5.3).
     - bench run ``review`` case 4, and bench run ``miss``
     - passes (bench ``review`` case 4 and ``miss``, commit a04a214)
   * - R2-5
     - A register written long ago read as far in the future once 2^19 cycles had
       passed.
     - serious
     - A source whose ready bit is set reads as in the past (6.1).
     - bench run ``review`` case 5. A short run does not reach the 2^19 wrap itself.
     - passes for the ready-bit rule (bench ``review`` case 5). The 2^19 wrap
       itself is not reached in a run.

3 Floorplan and Grid Findings
=============================

The findings of the floorplan and grid review are listed in the following table.
Section numbers in the fix column refer to the floorplan document. A row whose
fix is not yet built says so in its status.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - FR-1
     - The ready unit has no region. Its event-decode cone (2,667 registers, 23,444
       cells, 3,399 um², 16% of the cell area) lies 82% below y = 60 um, where it
       makes up 36% of the cell area and the router's violations stay.
     - serious
     - A region for the cone between the table and the port logic (y 60 to 110 um,
       about 5,700 um²), so that the pin band keeps the port buffers and the first
       registers.
     - cone under 10% of the cell area below y = 60 um at global placement, and
       violations below y = 60 um at router iterations 0 and 2
     - open, not built
   * - FR-2
     - The bins with the most pins lie along the pin edge at a low cell density,
       with 19 to 22 pins/um² at 52 to 56% against 13.9 over the core, or about
       1.0 um of M2 a pin against 1.6. AO32x1, AO221x1 and AOI221x1 give 51 to 80%
       of the pins of the four worst. The only density cap acts on cell area.
     - serious
     - The five- and six-input AO and OA gates are barred from synthesis and
       repair (they also held 66% of the M2 violations after the router's
       iteration 2). A 45% cap on every bin with 13 or more input pins per um²
       after the first placement pass was tried and taken out (b28abfe), because
       it raised the pin density.
     - pins per bin at global placement, and M2 end-of-line and short counts below
       y = 60 um at router iteration 0 against run probe-443c911
     - barred gates built (a833f0b). The cap failed its test (worst bin 17.8
       input pins per um² and 99 bins at 13 or more, against 17.3 and 70).
   * - FR-3
     - The wheels do not stand over their ports' issue pins. Flush with the east
       edge, their pin edges lie 17 to 39 um east of the centres of their pin
       groups, and 220 of the 232 loads of port 0's primary (95%) lie behind its pin
       edge, 29.7 um away on average.
     - moderate
     - Each wheel pair's channel is centred on the boundary between its two ports'
       issue pin groups (wheels at x 159.5, 185.9, 209.4 and 235.8 um).
     - loads behind each wheel's pin edge at floorplan and global placement, and
       the wire of the wheel read data at global route
     - built (d8bb142). The new build's global route is 3.5% shorter than the
       density probe's (run probe-b28abfe), with the barred gates changed too,
       so this row's share is not known.
   * - FR-4
     - Section 3.1 sizes the table channels by their south mouths, but 497 of the
       981 nets of the bank 0/1 channel have a load beside the columns and only 84
       leave south. With the global route's M3 hold-back of 0.40 the mouth holds
       about 910 tracks, so 88% becomes 108%.
     - moderate
     - Size the channels by the cut across the columns as well, and move the table
       unit's control out of the ring corner before any change of width.
     - M6 over banks 0 and 3, and M3, M5 and M7 at each mouth, at global route
     - open. The wider-channel trial is dropped.
   * - FR-5
     - The design has one tie cell a polarity. The tie-high net reaches 522 pins on
       all eight wheels and the tie-low net 106 pins on every table macro, across
       the channels.
     - moderate
     - repair_tie_fanout before global placement, a tie cell a load (521 and 113
       on the netlist of 443c911).
     - largest tie fan-out and length at global placement
     - built (d8bb142). The new build's global route is 3.5% shorter than the
       density probe's (run probe-b28abfe), with the barred gates changed too,
       so this row's share is not known.
   * - FR-6
     - The grid's 28,490 via stacks from M2 to M5 block about 5% of M3 and cut 33%
       of the M4 tracks every 5.4 um, while the global route holds back 15% of M4.
     - moderate
     - Match the M4 hold-back to the grid, or halve the stacks with a wider M5
       pitch and an IR check.
     - M3, M4, V3 and V4 violations near grid vias at router iteration 0
     - open, not built
   * - FR-7
     - No VDD strap on M7 to M9 runs east of x = 243 um below y = 116 um, so the
       port 3 strip is fed from one side through 21.3 um of M6 (3.9 times the drop
       of a span fed from both ends). At the north edge only VSS runs inside the
       last M8 pair, against section 5.
     - moderate
     - Offsets that put a whole VDD and VSS pair inside every edge.
     - worst drop at x > 243 um in the IR check
     - open, not built
   * - FR-8
     - Padding of one site after the tree raises the bins over 75% from 3 to 26
       (densest 85%, one capped ready bin at 79%) and moves the balanced clock
       buffers.
     - moderate
     - Pad in global placement and build the tree on the padded placement, if the
       router shows that padding helps at all.
     - router iteration 0 with and without padding
     - open. The padded build of c650b3a was routed globally only (run
       probe-b28abfe), so the router's figure is not taken.
   * - FR-9
     - 38 of the 617 south pins lie on M5 tracks under a core strap (17) or within
       the spacing that M5 requires beside one (21). Section 4 gave the pin pitch of
       an earlier width.
     - minor
     - Leave strap tracks out of the pin spread, and correct section 4.
     - no pin on a strap track at floorplan
     - open, not built
   * - FR-10
     - The register files are clocked 30 ps ahead of the flop mean, which the budget
       table of section 8.1 leaves out.
     - minor
     - State the lead in the budget table.
     - macro arrival against the flop mean after the tree
     - stated in the floorplan document, section 8.1 (flop to macro 926 ps, macro
       to flop 868 ps). The lead after the tree is not yet measured on the new
       netlist.
   * - FR-11
     - The tree script estimates the clock on M5 and above, while the settings and
       section 6 give M4 to M7.
     - minor
     - One layer range for the tree and its estimate.
     - clock wire by layer at global route
     - open, not built
