# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64).

![placed layout](runs/img/place-cf75042.png)

Placed layout of run `place-cf75042` (RTL of commit cf75042). The 16 table
macros stand in four bank columns in the north-west and the 8 wheel macros in four
port columns in the north-east (dark), with pin channels between the columns kept
free of cells (hatched). Light blue cells are logic, orange registers, red clock
gates.

## Targets and measured results

Every figure names the run and commit that made it. Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | bench `workload`, cf75042 | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | bench, cf75042 | met |
| Miss-in to kill-out | <= 4 cycles | 2 | bench `miss`, cf75042 | met |
| Setup at SS, func, placed, 35 ps uncertainty, 5% OCV | WNS >= -59 ps at placement | -261 ps (TNS -148 ns) | `place-cf75042`, cf75042 | missed |
| Setup at SS, shift, placed | WNS >= -59 ps at placement | +431 ps | `place-cf75042`, cf75042 | met |
| Placed cells | about 50,000 | 143,087 logic cells, 14,728 registers (154,386 synthesised; the size check passes) | `place-cf75042`, cf75042 | missed |
| Utilization at floorplan | 48% | 47.8%, 51.7% after repair | `place-cf75042`, cf75042 | met |
| Routed setup and hold, SS and FF | WNS >= 0 | setup -1017 ps SS, hold -144 ps FF at global route; no repair after the tree | `route-c1ca55d`, c1ca55d | missed |
| Global-route overflow | 0 | 0 | `route-c1ca55d`, c1ca55d | met |
| SLVT share | <= 35% of cells | 20.4% by count, 15.0% by area | own check on `route-c1ca55d` 4_cts | met |
| Clock tree, `clk` | | insertion 360 to 432 ps at SS, spread 73 ps at the registers | `route-c1ca55d` 4_cts | measured |
| Scan chains | 8, none on a synchroniser's first stage | 7 x 1,842-1,843 on `clk`, 93 on `ring_clk`; shift simulation passes | `route-c1ca55d` 3_4 | met |
| Detailed routing | no violation | 114,544 after three iterations, not converging; stopped | `route-c1ca55d`, c1ca55d | missed |
| IR drop, DRC, LVS, antennas | the specification's limits | not measured: no routed database and no full sign-off run | | open |
| Line and branch coverage | >= 90% | 100% of lines and branches | sign-off `coverage`, cf75042 | met |
| Mutants | 26 of 30 and 14 of 20 | passes with 5 survivors; later cases catch 2 of them on mutant copies, 1 in part | sign-off `mutants`, cf75042 | met, survivors open |

`WHEEL_DEPTH` is 64. No depth in the allowed 48 to 128 brings the block near
50,000 cells: at 48 rows a port synthesises about 7% smaller in a generic
synthesis (17,425 against 18,723 cells), about 3% of the block. The size is set
by logic that does not scale with depth (the ready vector's per-register event
decode and the ports' issue checks), so 64 is kept and the size stays open.

The block is flat, so there is no separate flat-timing run across a hierarchy.

## What is closed and what is open

Closed:
- Specification, interface specification, floorplan and budgets, design review
  record (doc/).
- Full RTL at full size, all 24 macros, own macro models. The testbench written
  from the specification passes all twelve runs against the reference model's
  vectors, with 100% line and branch coverage.
- Constraints for `func` and `shift`, the flow from ORFS synthesis through the
  project's own floorplan, scan swap, placement, scan stitching, clock tree and
  routing stages, and the CI checks, each seen to fail on a broken input.
- The project's own late checks: a four-state reset simulation in Icarus, a scan
  shift simulation through every chain, and a check of SLVT share, utilization,
  clock trees, pin sides and order and routing layers. Each is seen to fail on a
  broken input (`make demo-bad-final`).

Open:
- Placed setup timing in `func` misses by 261 ps in `place-cf75042` (from
  -1645 ps in `place-a04a214`). The miss pins' flag lookup, the table return into
  S3, the late kill into the ready vector, the table write pick and the issue
  outputs lead (runs/place-cf75042.rst).
- Timing repair after the clock tree does not finish at this size, so the routed
  pass has no hold repair (runs/route-c1ca55d.rst).
- Detailed routing of the first pass did not converge (168k, 105k, then 115k
  violations on M2 to M4) and was stopped, so there is no routed database, GDS or
  full sign-off run in either mode, and no DRC, LVS, IR drop or power figure. The
  global route fitted only with reduced reserves at 53.7% utilization, and the
  netlist is three times its plan (runs/route-c1ca55d.rst).
- The block is 3.1 times the planned cell count.
- The four-state simulation fails when `rst_n` alone is applied at power-up:
  `disp_ready` is unknown, because only `ring_rst_n` clears the handshake's core
  side. The interface specification now requires both resets at power-up, and the
  case stays in the check as a known failure.
- Five mutants of the latest draw survive and need better tests. One survivor of
  the previous draw (port 2's `lane2_valid` without its reset) cannot be seen at
  the pins with a reset of the specified minimum length.
- The bus plan's routed figures (doc/floorplan.rst) wait for the routed database.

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
| scripts/ | the project's own flow and late checks |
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
| `make synth` / `make place` / `make report image` | the flow through placement into build/flow |
| `make route gds image-final` | scan stitching, clock tree, routing, fill, ECO, final database and GDS |
| `make ci-flow BUILD=build/ci/flow` | synthesis through global placement and the flow checks |
| `make signoff` | every stage to GDS, then `signoff run` in full and the own late checks (hours) |
| `bash .ci/run` | everything CI runs |

CI (`bash .ci/run`) passed all six steps on a clean clone of commit 0abb191 with
an empty HOME, in about 41 minutes on eight threads, of which the flow step took
32; that is over the 20-minute aim and under the 180-minute limit.

Figures in this file come from commits cf75042 (placement run `place-cf75042`,
bench, coverage and mutants) and c1ca55d (first pass to global route,
`route-c1ca55d`). The RTL at the head of the repository is cf75042's.
