===========================================
Run freeze-48: RTL Freeze at Wheel Depth 48
===========================================

1 Setup
=======

The RTL was set to ``WHEEL_DEPTH`` 48 and the register port rule after ``rst_n``
alone was added (isq Countdown Issue Scheduler: Specification, section 2.2). The model, the
vector generator and the bench were brought to depth 48 (largest wheel delay 40)
and to the port rule, and the vectors were generated again. On the work tree of
the freeze commit the following were run:

- ``python3 -m pytest -q model``;
- ``signoff run signoff/isq.toml --only lock,design,bench``, then ``--only
  coverage`` and ``--only mutants``, each with its own output folder;
- ``make check-xprop``;
- ``make synth`` on eight threads, and a generic Yosys synthesis with the
  hierarchy kept for the count by unit.

2 Results
=========

The function results are given in the following table.

=============================  ==================================================
Check                          Result
=============================  ==================================================
Model tests                    29 passed (three new: default depth 48 with a
                               largest delay of 40, a delay clamped at 40 at
                               the pins, rows counting across the wrap of
                               ``now``)
Sign-off lock, design, bench   2 of 2, 14 of 14, 16 of 16; all twelve runs pass
Throughput                     3.401 G ops/s (8,000 ops, cycles 14 to 2,013)
Latencies                      issue 7 cycles (8 after a bank-conflict hold),
                               kill 2 cycles
Coverage                       99.66% of lines (1,181 of 1,185), 99.40% of
                               branches (331 of 333)
Mutants                        30 of 30 and 18 of 20
Four-state reset simulation    both, ``rst_n`` alone and ``ring_rst_n`` alone
                               pass (``rst_n`` alone failed with 377 unknown
                               samples on the RTL before the port rule)
=============================  ==================================================

The two unreached branches are the ``below_zero`` arms in ``isq_delay``. They need
a latency-1 producer off the lane whose wheel search wraps back to the row of its
own earliest select cycle, read by a consumer two groups later, which only
happens when the producer's target region is all held or waiting at its insert.
No vector builds that case yet.

Mutant 15 (``isq_rtt``, a pending-entry compare inverted) survived the first
draw at depth 48. A new vector case makes two bank-1 miss times wait in pending
entries 13 and 14 and reads entry 14's register, and the final run kills it.
Mutants 95 and 105 in ``isq_ready`` survive and cannot be seen at the pins: 95
matters only when slot 3 renames a bank-2 register, which the rule that slot
i's destination is in bank i forbids, and the count that 105 leaves in place is
cleared and masked a cycle later by the registered copy of the same rename,
the only path that reads it.

The bench's port tests were shown to fail on the ring unit from before the
rule: ``reset_ring`` fails with 131 failed checks there.

Synthesis gave 149,483 cells (15,449 registers) against 152,897 at depth 64,
with 18,504 um² of cells. The outline derived from it is in isq Floorplan,
Clocking and Budgets, section 2.2, and the count by unit in section 2.3.

3 Open
======

- The specification's case of ``ring_rst_n`` rising before ``rst_n`` (port closed
  after the core reset) is stated but has no bench run.
- The row counter across the wrap of ``now`` at 2^20 cycles is tested in the
  model only, since the bench cannot run that long.
