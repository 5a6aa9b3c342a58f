# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64).

![placed layout](runs/img/place-a04a214.png)

Placed layout of run `place-a04a214` (RTL of commit a04a214). The 16 table
macros stand in four bank columns in the north-west and the 8 wheel macros in four
port columns in the north-east (dark), with pin channels between the columns kept
free of cells (hatched). Light blue cells are logic, orange registers, red clock
gates.

## Targets and measured results

Every figure names the run and commit that made it. Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | bench `workload`, a04a214 | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | bench, a04a214 | met |
| Miss-in to kill-out | <= 4 cycles | 2 | bench `miss`, a04a214 | met |
| Setup at SS, func, placed, 35 ps uncertainty, 5% OCV | WNS >= -59 ps at placement | -1645 ps | `place-a04a214`, a04a214 | missed |
| Setup at SS, shift, placed | WNS >= -59 ps at placement | +197 ps | `place-a04a214`, a04a214 | met |
| Placed cells | about 50,000 | 123,257 logic cells, 11,694 registers (131,507 synthesised) | `place-a04a214`, a04a214 | missed |
| Utilization at floorplan | 48% | 47.8%, 52.2% after repair | `place-0536`, `place-a04a214` | met |
| Hold at SS and FF, SLVT share, IR drop, DRC, LVS | see the specification's limits | not measured: no clock tree or routing yet | | open |
| Line and branch coverage | >= 90% | passes (3 of 3 items) | sign-off `coverage`, a04a214 | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | sign-off `mutants`, c7943b0 | met, 2 survivors open |

`WHEEL_DEPTH` is 64. No depth in the allowed 48 to 128 brings the block near
50,000 cells: at 48 rows a port synthesises about 7% smaller in a generic
synthesis (17,425 against 18,723 cells), about 3% of the block. The size is set
by logic that does not scale with depth (the ready vector's per-register event
decode and the ports' issue checks), so 64 is kept and the size stays open.

## What is closed and what is open

Closed:
- Specification, interface specification, floorplan and budgets, design review
  record (doc/), with the second review's five cases settled in the specification.
- Full RTL at full size, all 24 macros, own macro models; the testbench written
  from the specification passes all twelve runs against the reference model's
  vectors; coverage and mutant bars met.
- Constraints for `func` and `shift`, the flow from ORFS synthesis through the
  project's own floorplan, scan swap, placement and repair stages, and the CI
  checks (constraints, macro legality, supplies, floorplan and pin targets), each
  seen to fail on a broken input.

Open:
- Placed setup timing in `func` misses by more than one period. In
  `place-a04a214` the worst path is the table's miss-time pick into a macro's
  write mask (117 stages), then the miss inputs through the transitive kill into
  the ready vector and the issue select. Commit c1ca55d flattens the pick and
  moves the match-cycle clears, the completion starts and the queue writes off the
  select, with the bench passing, but it has not been placed yet. The S6 row
  check, the S2 table return and the S5 bypass into the S3 target mask also need
  work.
- The block is 2.5 times the planned cell count.
- Clock tree, scan stitching, routing, GDS and the full sign-off run are not built.
- Two surviving mutants of the latest draw need tests (runs/index.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `isq` is the top |
| models/ | own simulation models of the SRAM macros and the clock-gate cell |
| tb/ | the self-checking testbench |
| model/ | the cycle-accurate reference model and the vector generator |
| tests/cases/ | vectors written by model/gen_vectors.py (generated, do not edit) |
| tests/ram/ | wrapper tests of the macros, clock gate and synchroniser |
| flow/ | SDC by mode, ORFS synthesis settings, own Tcl stages, pin order |
| scripts/ | the project's own flow checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, floorplan and budgets, design review |
| runs/ | table of runs and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off, and the block is not signed off. It also needs
Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform
($FLOW_HOME), Verilator, Icarus Verilog, KLayout, ImageMagick and Python 3 with
pytest.

## Running

| Command | Does |
|---|---|
| `python3 model/gen_vectors.py` | regenerates tests/cases/*.vec |
| `signoff run signoff/isq.toml --only lock,design,bench` | the testbench on the RTL |
| `make synth` / `make place` / `make report image` | the flow into build/flow |
| `make ci-flow BUILD=build/ci/flow` | synthesis through global placement and the flow checks |
| `bash .ci/run` | everything CI runs |

Figures in this file come from commits a04a214 (bench, coverage, placement
run `place-a04a214`), 442d950 (first placement) and c7943b0 (mutants). The RTL at
the head of the repository is c1ca55d's, which passes the bench and is not yet
placed.
