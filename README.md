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

**The block is not signed off.** The final database and GDS of run
`eco-4f4b5af` come from the route of `route-8a3409b` and an ECO round that
repaired hold on the routed database, with the router capped after the
round's iteration 12 (683 violations). The sign-off command's run on them
(`signoff-eco-4f4b5af`, every layout, timing and logic check) passes hold in
both modes at every corner, and DRC on its sampled windows; setup at SS and
TT, IR drop (3.04% on VDD against 3%), routing and LVS shorts, clock skew
and slew, and electrical slew and capacitance fail, each with a row in signoff/pending. Its full run on the
layout before the ECO (`signoff-8a3409b`) passed every function check.

A clean rebuild on this machine (`grt-80f4b10`) leaves a global-route overflow
of 9 after the route's repair at four threads, the Makefile's default; the
global-route stage records it and goes on, and the late check
`global_route_overflow`, which `make signoff` runs, fails on it. After the
global route of that rebuild only a router probe has run (iteration 0 on these
guides, 96,502 violations).

![final layout](runs/img/eco-4f4b5af-final.png)

Final database after the ECO round, on the mended RTL (run `eco-4f4b5af`): logic blue, registers orange, clock gates red, register files dark.

## Targets and measured results

The following table gives every target with its figure on the frozen RTL, the run
and commit of that figure and its status, and the runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | `rebuild-858b982` section 2, bench `workload` | 1bceb58 | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | `rebuild-858b982` section 2 | 1bceb58 | met |
| Miss-in to kill-out | <= 4 cycles | 2 | `rebuild-858b982` section 2, bench `miss` | 1bceb58 | met |
| Line and branch coverage | >= 90% | 99.7% of lines (1,183 of 1,187), 99.4% of branches (331 of 333) | `rebuild-858b982` section 2 | 1bceb58 | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (survivors 95 and 105 in `isq_ready` cannot be seen at the pins) | `rebuild-858b982` section 2 | 1bceb58 | met |
| Four-state reset simulation | no control output unknown after reset | pass with both resets, `rst_n` alone and `ring_rst_n` alone | `rebuild-858b982` section 2 | 8c806a9 | met |
| Synthesised cells | at most 225,000 (1.5 times the planned 150,000) | 154,980 (sign-off size check) | `rebuild-858b982` | 8c806a9 | met |
| Die area | at most the frozen 47,786 um² | 47,786 um² (266.544 x 179.280 um) | `rebuild-858b982` floorplan | 858b982 | met |
| Utilization at floorplan | 48% | 48.7% (48.0% with the barred gates) | `probe-b28abfe` floorplan | b28abfe | met |
| Global-route overflow | 0 | clean rebuild: 9 after the route's repair at four threads (2,448 mm), 2 at eight threads; 0 in `route-8a3409b`, not repeated on this machine | `grt-80f4b10` sections 2 and 3 | 80f4b10 | missed |
| Detailed routing | no violation | 683 after the ECO round's router iteration 12 (2,054 after iteration 6 of the first route), capped and not converged | `eco-4f4b5af` section 3 | 4f4b5af | open |
| Setup, routed | WNS >= 0 | sign-off: -418.5 ps at SS (4,199 endpoints, TNS -578.1 ns), -49.6 ps at TT, met at FF and in shift; -86.7 ps after the tree | `signoff-eco-4f4b5af` | 4f4b5af | missed |
| Hold, routed | WNS >= 0 at every corner | sign-off: met in both modes at SS, TT and FF (worst +5.1 ps); flow report +23.9 ps at SS, +5.1 ps at FF | `signoff-eco-4f4b5af`, `eco-4f4b5af` section 3 | 4f4b5af | met |
| Shift hold at the scan ports | >= 0 at SS and FF | routed and extracted, late check `scan_port_hold`: +16.4 ps at SS and +6.2 ps at FF from `scan_in`, +133.0 and +66.5 ps to `scan_out` | `eco-4f4b5af` section 3 | 4f4b5af | met |
| Slew, capacitance, fanout, clock slew, port budgets | the specification's | slew over 320 ps at 3,519 pins at SS (worst 698.8 ps), capacitance over at 4 pins (35.0 fF against 23.04), clock slew 229.7 ps at TT against 60, port-register skew 79.7 ps at SS against 58.8; port buffers pass | `signoff-eco-4f4b5af` | 4f4b5af | missed |
| DRC, LVS, antennas | clean | DRC deck clean on its 98 of 486 windows; 74 shorts traced in the GDS; the router's rule check 690 markers and 145 shorts; ASAP7 has no antenna rules | `signoff-eco-4f4b5af` | 4f4b5af | open |
| IR drop | at most 3% a rail | 3.04% on VDD (21.3 mV at bank 2's north register file), 2.29% on VSS | `signoff-eco-4f4b5af` | 4f4b5af | missed |
| CI time | aim 20 minutes | 20.4 minutes from a clean clone with an empty HOME, beside a global route and a router probe (27.4 on e474890) | `rebuild-858b982`, section 5 | 1bceb58 | missed |

## What is closed and what is open

Closed:
- Specification, interface specification, floorplan and budgets, design review
  record and integration notes in doc/ (the integration layout figures wait for
  the final run).
- Full RTL at full size with all 24 macros, frozen at a wheel depth of 48 (freeze
  rule in [runs/index.rst](runs/index.rst) section 4, outline in
  [doc/floorplan.rst](doc/floorplan.rst) section 2.2).
- The testbench written from the specification passes all twelve runs against
  the reference model's vectors.
- After `rst_n` alone the register port stays closed until `ring_rst_n` is
  applied, so every core-side output is known after the core reset alone.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with its
  own stages, checks (each seen to fail on a broken input) and `make handoff`
  views (tested end to end on a small routed design of the platform, and without
  SPEF on this block after the tree).
- Seven five- and six-input AO and OA masters (7% of the cell area) held 66% of
  the router's M2 violations (scripts/drc_masters.py). Synthesis and repair now
  do without them (`probe-b28abfe`).
- Two rows of the floorplan and grid review (isq Design Review Record, section 3)
  are built, a tie cell a load and the wheel columns over their ports' issue pins.
- Stage stamps ignore comment and blank lines, so a comment edit reruns no stage.
- The style pass of rtl/, tb/, model/ and doc/ changed comments and prose only.
  The function run after it passes (bench 16 of 16, coverage, mutants 30 of 30
  and 18 of 20 with survivors 95 and 105 as before, a7741f3).
- The repair stages read the SDC as written, so each corner takes its port
  budgets from its own arrivals at the reference registers. One OpenSTA mode a
  corner matched it within 1 ps on every port path, and hold repair alone on the
  tree database then added 3,368 buffers instead of 3,906 and kept SS setup at
  -199.1 ps instead of -211.4 ps (`budgets-0a0bf5a`).
- The router's count falls on the resized placement: 87,405 violations after
  iteration 0, 7,002 after iteration 3 and 839 after iteration 13, in 2.6 h on
  eight threads (`rebuild-ebf93b1`, section 4).
- Scan hops over 10 um are driven by a buffer beside their source flop (893
  buffers). Setup after the tree is -110.5 ps instead of -199.1 ps
  (`rebuild-ebf93b1`, section 2).
- Three stronger density caps over the ready cone and the pin-dense bins each
  raised the densest bins, so the flow's caps stay (`place-8ae5c69`).
- A second comment pass over flow/, scripts/, rtl/, tb/ and model/ changed no
  stage stamp. The function run after it passes (bench 16 of 16, coverage,
  mutants 30 of 30 and 18 of 20 with survivors 95 and 105 as before, 8ae5c69).
- CI runs the flow checks, the broken-input demos and the early sign-off run
  side by side after global placement.
- The global route repairs slew and capacitance on its own parasitics (padded
  build 1,854 buffers, worst setup -723.5 to -357.6 ps, overflow 0).
- `disp_ready` is 0 in every core reset cycle, and the register port stays open
  when the two reset synchronisers take a common release up to two `clk` edges
  apart (8c806a9). The bench tests `reset_ready` and `reset_skew` fail on the
  RTL before these mends and pass after them (`rebuild-858b982`, section 2).
- Hold repair times the scan ports with the shift SDC's earliest change, and
  the late checks' `scan_port_hold` item fails on the tree's database (-2.4 ps
  at SS) and passes after the repair (`rebuild-858b982`, section 3).
- The locked limits are copied again: at most 225,000 synthesised cells and the
  frozen die of 47,786 um², both met.
- The ECO round repairs hold on the routed database whenever it misses, with
  the scan ports timed by the shift SDC's earliest change, reading the SPEF of
  an extraction stage of its own. On the route of `route-8a3409b` it met hold
  in sign-off in both modes at SS, TT and FF, and the late check's
  `scan_port_hold` item on the routed database (`eco-4f4b5af`,
  `signoff-eco-4f4b5af`).
- The global-route stage goes on when overflow is left after its repair: it
  writes FastRoute's routes, records the overflow in its summary, and the late
  check `global_route_overflow` (`make check-grt`, run by `make signoff`) fails
  on it. The check is seen to fail on an overflow, a missing figure, an
  unparsed figure and a missing summary (`make demo-bad-checks`, in CI), and
  it fails on the clean rebuild of `grt-80f4b10`.
- signoff/pending has one row for each failing item of the sign-off run,
  with its figure and cause; a row under which nothing fails is removed.

Open:
- On a clean rebuild the global route leaves overflow after its repair: 9 at
  four threads and 2 at eight (`grt-80f4b10`). The first route's congested
  gcells lie in one gcell column at x 94 um near the south edge, which holds an
  M5 and an M9 power strap among the dispatch input pins; the incremental
  route prints no gcell list, so where its overflow lies is not known. The
  overflow of 0 in `route-8a3409b` does not repeat on this machine from a tree
  database with the same figures, and the cause is not found.
- `make signoff` has not been run to its end from a clean checkout: the
  rebuild of `grt-80f4b10` was taken to the global route, with a router probe
  of iteration 0 after it, and at four threads the uncapped detailed route
  takes longer than a session.
- Sign-off on the layout of `eco-4f4b5af` (`signoff-eco-4f4b5af`) fails:
  setup misses at SS and TT, and IR drop on VDD is 3.04% against 3% at the
  north row of register files, on the grid that gave 2.88% before the
  freeze. That run left out the function checks (they pass on the same RTL
  in `signoff-8a3409b`), and its goals check stopped with an error because
  the bench was not in it. Its routing check, run on its own, finds 690
  markers of the router's rules and 145 shorts.
- The rows of signoff/pending were written from those runs' failing items,
  and no sign-off run has been made with them since, so the command has not
  yet confirmed that each row matches an item that fails.
- Three items failed in `signoff-8a3409b` that passed before the freeze, and
  still fail after the ECO: the port registers' clock skew (the dispatch
  input registers up to 80 ps after the mean), a clock slew of 229.7 ps on a
  gated leaf net of port 3, and the IR drop. Their routed causes are not
  traced.
- The router stopped at the ECO round's cap with 683 violations (74 shorts
  in the GDS), so LVS and routing stay open.
- Hold on the routed database is met by the ECO's hold repair, not at its
  cause: a macro clock net of the tree (delaynet_28_clk) is routed round the
  macros with about 100 ps of wire delay, which placement parasitics did not
  show (`route-8a3409b`, section 2), and the tree stage is unchanged.
- The ECO round needs a machine to itself: its router peaked at 31.5 GB on
  14 threads, and was killed for memory twice beside a sign-off run
  (`eco-4f4b5af`, section 2).
- On the resized placement the router's passes grow to 15 minutes and more from
  iteration 13, with 839 violations left, so a full route does not fit in a
  session's six hours after a rebuild (`rebuild-ebf93b1`, section 4). After
  iteration 3 the violations gather in the ready unit's event logic west of the
  centre below the table (x 70 to 115 um, y 45 to 60 um), dense in wiring at a
  cell utilization of 52% (`route-445f5b3`).
- A capped route can be resumed (`make route-resume`), but the resumed run
  reworks its first three passes (50 minutes, 7,002 saved, 7,321 after them, then
  4,742 and 3,025 after its iterations 3 and 4).
- Setup after the tree's repair misses by 86.7 ps at SS (`rebuild-858b982`). The
  worst families are logic depth (33 levels from port 3's older ops), the S5 row
  into the table's bank 0 write, and the dispatch inputs into the ready register,
  whose transfer gate is an x1 NAND with 225 ps of slew.
- The effect of the placement padding on the router is not measured alone.
- Review rows FR-1 (ready unit region), FR-4, FR-6, FR-7 (VDD straps at the east
  and north edges), FR-9, FR-10 and FR-11 are not built.
- Review rows DR-10, DR-11 and DR-13 are shown after the tree, not routed. After
  the tree's repair the S3 leaf values miss by 48.4 ps (DR-10), and the other
  groups pass (`rebuild-ebf93b1`, section 6).
- The two unreached branches (`below_zero` in `isq_delay`) remain, and so do the
  two mutant survivors, which cannot be seen at the pins.
- CI took 20.4 minutes in its last local run against the aim of 20. Synthesis
  (ABC on one thread) and global placement are most of it.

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
| `make check-grt` | the global route's overflow after its repair, from the stage summary |
| `make check-cts-repair` | the late checks in shift mode, scan-port hold included, on the repaired tree |
| `make route gds image-final` | scan stitching, clock tree, routing, fill, ECO, final database and GDS |
| `make route ROUTE_END_ITER=3`, `make route-resume` | a detailed route capped after router iteration 3, and its continuation from its own database |
| `make handoff` | the integration views from the final database into build/flow/handoff |
| `make ci-flow BUILD=build/ci/flow` | synthesis through global placement and the flow checks |
| `make signoff` | every stage to GDS, `signoff run` in full, the own late checks and the hand-off views (hours) |
| `bash .ci/run` | everything CI runs |

Pass `THREADS=8` to the flow targets, and name the thread count with a figure.
On this machine a stage repeats its result at a fixed thread count (the
four-thread global route of `grt-80f4b10` gave the same route twice), but the
first global route of `route-8a3409b` did not repeat in `grt-80f4b10` from a
tree database with the same figures.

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

The figures come from commits 80f4b10 (the clean rebuild to the global route
of run grt-80f4b10), 4f4b5af (the ECO round, final database and GDS
of run eco-4f4b5af and its sign-off run signoff-eco-4f4b5af), 8a3409b (the
global route and capped detailed route of run route-8a3409b, and the full
sign-off run signoff-8a3409b on its GDS), 8c806a9 with the flow of 858b982 (the
mended RTL's synthesis, tree, repair after the tree and scan-port hold), 1bceb58
(bench, coverage, mutants and CI time on the mended RTL), 443c911 (the synthesis
with all gates), b28abfe (the new netlist's flow and its route probes), 8ae5c69
(the placement variants), ebf93b1 (the router probe to iteration 13, the review
paths and the global route of that build), 445f5b3 (the resumed route),
c650b3a with the stages of f62a686 (the padded build) and 41c75b8 with the
budget readings of budgets-0a0bf5a. This page was last updated at the commit
that adds the record of run grt-80f4b10.
