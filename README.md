# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64). The RTL was
frozen at 443c911 with `WHEEL_DEPTH` 48, and two reset mends followed at
8c806a9.

**The block is not signed off.** The figures below come from run
`clean-01ac646`: `make signoff` from a clean checkout of 01ac646 at the
Makefile's defaults (four threads up to the global route, fourteen from the
detailed route on, the detailed route capped after router iteration 6 and the
ECO round's route after iteration 12). The run reached its end: GDS, the
sign-off command in full, the late checks and the hand-off views.
The sign-off command's verdict is SIGNOFF FAIL: 22 checks pass
(every function, logic, layout and constraint check among them), routing and
slack fail, and IR drop, LVS, clocks and electrical are open under rows of
signoff/pending. The late check `global_route_overflow` fails on the global
route's overflow of 9, and `check-final` fails on its utilization item.

![final layout](runs/img/clean-01ac646-final.png)

Final database of run `clean-01ac646`: logic blue, registers orange, clock gates red, register files dark.

## Targets and measured results

The following table gives every target with its figure on the frozen RTL, the run
and commit of that figure and its status, and the runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | `clean-01ac646` sign-off, bench `workload` | 01ac646 | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 | `clean-01ac646` sign-off | 01ac646 | met |
| Miss-in to kill-out | <= 4 cycles | 2 | `clean-01ac646` sign-off, bench `miss` | 01ac646 | met |
| Line and branch coverage | >= 90% | 99.7% of lines (1,183 of 1,187), 99.4% of branches (331 of 333) | `clean-01ac646` sign-off | 01ac646 | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (survivors in `isq_ready` cannot be seen at the pins) | `clean-01ac646` sign-off | 01ac646 | met |
| Four-state reset simulation | no control output unknown after reset | pass with both resets, `rst_n` alone and `ring_rst_n` alone | `clean-01ac646` late check `check-xprop` | 01ac646 | met |
| Synthesised cells | at most 225,000 (1.5 times the planned 150,000) | 139,270 cells, buffers and ties aside (154,980 with them) | `clean-01ac646` sign-off | 01ac646 | met |
| Die area | at most the frozen 47,786 um² | 47,786 um² (266.544 x 179.280 um) | `clean-01ac646` | 01ac646 | met |
| Global-route overflow | 0 | 9 after the route's repair (M4 6, M5 3; 2,448 mm), late check `global_route_overflow` fails; the ECO round's rerouted nets 0 | `clean-01ac646` section 2 | 01ac646 | missed |
| Detailed routing | no violation | 645 after the ECO round's router iteration 12 (1,995 after iteration 6 of the first route), capped and not converged | `clean-01ac646` section 2 | 01ac646 | open |
| Setup, routed | WNS >= 0 | -711.1 ps at SS (4,474 endpoints, TNS -825 ns), -324.6 ps at TT, -101.1 ps at FF; met in shift | `clean-01ac646` | 01ac646 | missed |
| Hold, routed | WNS >= 0 at every corner | -76.5 ps at FF, -48.6 ps at TT, -8.4 ps at SS, in both modes (5 endpoints at FF) | `clean-01ac646` | 01ac646 | missed |
| Shift hold at the scan ports | >= 0 at SS and FF | routed and extracted, late check `scan_port_hold`: +39.1 ps at SS and +15.4 ps at FF from `scan_in`, +124.9 and +66.7 ps to `scan_out` | `clean-01ac646` section 4 | 14bb834 | met |
| Slew, capacitance, fanout, clock slew, port budgets | the specification's | slew over 320 ps at 3,534 pins at SS (worst 1.40 ns), capacitance over at up to 9 pins (53.9 fF against 23.04), clock slew 232.2 ps at TT against 60, port-register skew 70.5 ps at SS against 58.8; port buffers pass | `clean-01ac646` sign-off | 01ac646 | missed |
| DRC, LVS, antennas | clean | DRC deck: no failing item (258 rules); LVS: 67 shorts traced in the GDS; the router's rule check 645 markers and 133 shorts; ASAP7 has no antenna rules | `clean-01ac646` sign-off | 01ac646 | missed |
| IR drop | at most 3% a rail | 3.04% on VDD (21.3 mV at bank 2's north register file) | `clean-01ac646` sign-off | 01ac646 | missed |
| CI time | aim 20 minutes | 21.8 minutes from a clean clone with an empty HOME, beside the sign-off run | CI of 4f47903 | 4f47903 | missed |

## What is closed and what is open

Closed:
- Specification, interface specification, floorplan and budgets, design review
  record and integration notes in doc/.
- Full RTL at full size with all 24 macros, frozen at a wheel depth of 48 (freeze
  rule in [runs/index.rst](runs/index.rst) section 4, outline in
  [doc/floorplan.rst](doc/floorplan.rst) section 2.2).
- The testbench written from the specification, the coverage and the mutant
  draw pass in the sign-off run of `clean-01ac646`.
- After `rst_n` alone the register port stays closed until `ring_rst_n` is
  applied, so every core-side output is known after the core reset alone;
  `disp_ready` is 0 in every core reset cycle (bench tests `reset_ready` and
  `reset_skew`).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with
  its own stages, late checks (each seen to fail on a broken input) and
  hand-off views.
- `make signoff` runs from a clean checkout to its end at the Makefile's
  defaults: every stage to GDS, the sign-off command in full, the late checks
  and the hand-off views (`clean-01ac646`). It exits non-zero on the items
  listed as missed here.
- No stage ends the flow on global-route overflow. The global-route stage and
  the ECO round's incremental route write FastRoute's routes when it stops
  with GRT-0116 or GRT-0232, record the overflow in their stage summaries, and
  the late checks `check-grt` and `check-eco-grt` (item
  `global_route_overflow`) fail on it. `make demo-bad-checks` (in CI) shows
  the check failing on bad summaries; `make demo-eco-grt` shows the ECO
  round of 9297baf stopping with GRT-0116 on an incremental route made to end
  congested, and the round as it stands going on with overflow 6
  (`clean-01ac646` section 5).
- Seven five- and six-input AO and OA masters, whose short pins held 66% of
  the router's M2 violations, are barred from synthesis and repair.
- Stage stamps hash the content of a stage's inputs, without comment and blank
  lines, so a new checkout or a comment edit reruns no stage.
- The repair stages read the SDC as written, so each corner takes its port
  budgets from its own arrivals at the reference registers (`budgets-0a0bf5a`).
- Scan hops over 10 um are driven by a buffer beside their source flop.
- The global route repairs slew and capacitance on its own parasitics.
- Hold repair, after the tree and in the ECO round on the routed database,
  times the scan ports with the shift SDC's earliest change.
- signoff/pending has one row for each item that fails in the sign-off run of
  `clean-01ac646`, with its figure and cause.

Open:
- Sign-off (`clean-01ac646`) ends in SIGNOFF FAIL; each failing item has a
  row in signoff/pending with its figure and cause. Routing and slack fail; IR drop, LVS, clocks and electrical are open.
- Setup misses: -711.1 ps at SS (4,474 endpoints, TNS -825 ns), -324.6 ps at
  TT and -101.1 ps at FF, worst from u_dispatch.g_input[2].op[10] into
  u_ready.ready_held[112]. On that path a BUFx2 drives a routed net of
  90.6 fF (slew 1.40 ns at the next buffer). Setup was -453.9 ps on the
  extracted route before the ECO round and -359.7 ps on the global route's
  parasitics; the round repairs hold only, and the routed database gets no
  electrical repair. The RTL's logic depth and the ready register's inputs
  miss already after the tree.
- Hold misses after the ECO round's repair: -76.5 ps at FF, -48.6 ps at TT
  and -8.4 ps at SS (5 endpoints at FF, u_ready.pend_due[254] into
  u_dispatch.s2_src_due[154]), in both modes.
- Slew and capacitance: 3,534 pins over 320 ps at SS (worst 1.40 ns at
  _200567_/A), up to 9 pins over 23.04 fF (worst 53.9 fF on hold buffer
  hold11128, one of the ECO round's), with no electrical repair on the routed
  database.
- The global route leaves overflow 9 after its repair (`check-grt` fails). The
  first route's congested gcells lie in one gcell column at x 94 um near the
  south edge, among the dispatch input pins, under an M5 and an M9 power
  strap.
- The ECO round's incremental route starts, in a process of its own, on a
  grid that holds no other route, so its overflow figure (0 here) counts the
  rerouted nets alone, and `check-eco-grt` cannot see congestion with the
  kept routes.
- The router is capped: 645 violations after the ECO round's iteration 12.
  The router's rule check in sign-off finds 645 markers and 133 shorts, 638
  of them in the ready unit's event logic below the table (x 60 to 100 um,
  y 40 to 62 um), and LVS traces 67 shorts in the GDS.
- IR drop on VDD is 3.04% against 3% at the north row of register files. The
  port registers' clock skew (70.5 ps at SS against 58.8 ps, the dispatch
  input registers clocked late) and a clock slew of 232.2 ps on a gated
  leaf net of port 3 fail; their routed causes are not traced.
- The late check `check-final` fails its utilization item on the final
  database in func mode (core area 45,878.7 um² against the planned
  46,762.9 um², not within 1%); in shift mode every item passes. The scan
  shift simulation of the final netlist and the four-state reset runs pass.
- Hold on the routed database is repaired by the ECO round, not at its cause:
  a macro clock net of the tree (delaynet_28_clk) is routed round the macros.
- Review rows FR-1 (ready unit region), FR-4, FR-6, FR-7 (VDD straps at the
  east and north edges), FR-9, FR-10 and FR-11 are not built; DR-10, DR-11 and
  DR-13 are shown after the tree, not routed.
- The two unreached branches (`below_zero` in `isq_delay`) remain, and so do
  the two mutant survivors, which cannot be seen at the pins.
- CI took 21.8 minutes against the aim of 20, beside the sign-off run.
- Since run `clean-01ac646`, `make signoff` has not been run end to end again:
  only `make check-final` ran with the mend of 14bb834, on that run's final
  database; CI last ran on 4f47903.

## Tools

The project's sign-off is the machine's `signoff` command, and only SIGNOFF PASS
is signed off. The flow also needs Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Verilator, Icarus
Verilog, KLayout, ImageMagick and Python 3 with pytest.

## Running

| Command | Does |
|---|---|
| `python3 model/gen_vectors.py` | regenerates tests/cases/*.vec |
| `signoff run signoff/isq.toml --only lock,design,bench` | the testbench on the RTL |
| `make synth` / `make place` / `make report image` | the flow through placement into build/flow |
| `make check-grt`, `make check-eco-grt` | the global-route overflow of the global-route stage and of the ECO round, from the stage summaries |
| `make check-cts-repair` | the late checks in shift mode, scan-port hold included, on the repaired tree |
| `make route gds image-final` | scan stitching, clock tree, routing, fill, ECO, final database and GDS |
| `make route ROUTE_END_ITER=3`, `make route-resume` | a detailed route capped after router iteration 3 (6 by default; empty for no cap), and its continuation from its own database |
| `make demo-eco-grt` | the ECO round before and after its guard on an incremental route made to end congested (needs a routed build) |
| `make handoff` | the integration views from the final database into build/flow/handoff |
| `make ci-flow BUILD=build/ci/flow` | synthesis through global placement and the flow checks |
| `make signoff` | every stage to GDS, `signoff run` in full, the own late checks and the hand-off views (hours) |
| `bash .ci/run` | everything CI runs |

`THREADS` (default 4) sets the threads of the stages up to the global route
and `ROUTE_THREADS` (default 14) those from the detailed route on, with the
sign-off run's `-j`; a stage repeats its result at a fixed thread count, and
the global route's overflow differs between four and eight threads. Name the
thread counts with a figure.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `isq` is the top |
| models/ | own simulation models of the SRAM macros and the clock-gate cell |
| tb/ | the self-checking testbench, the four-state reset bench and the scan shift bench |
| model/ | the cycle-accurate reference model and the vector generator |
| tests/cases/ | vectors written by model/gen_vectors.py (generated, do not edit) |
| tests/ram/ | wrapper tests of the macros, clock gate and synchroniser |
| flow/ | SDC by mode, ORFS synthesis settings, own Tcl stages, pin order |
| scripts/ | the project's own flow scripts, probes and late checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, floorplan and budgets, design review, integration |
| runs/ | table of runs, run records and the history before the freeze |

The figures come from commit 01ac646 (run clean-01ac646: `make signoff` from
a clean checkout, its stages up to the global route built at four threads from
a clean checkout of 4d86b52 with the global-route stage of 80f4b10, all with
the same inputs), the scan-port hold of the shift check from 14bb834 on that
run's final database, the ECO guard demo from 26d4156, and the CI time from
4f47903. This page was last updated
at the commit that adds the record of run clean-01ac646.
