# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64).

![placed layout](runs/img/place-824f697.png)

Placed layout of run `place-824f697` (RTL of commit 824f697). The 16 table
macros stand in four bank columns in the north-west and the 8 wheel macros in four
port columns in the north-east (dark), with pin channels between the columns kept
free of cells (hatched). Light blue cells are logic, orange registers, red clock
gates.

## Targets and measured results

Every figure names the run and commit that made it. Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | bench `workload`, 824f697 | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | bench, 824f697 | met |
| Miss-in to kill-out | <= 4 cycles | 2 | bench `miss`, 824f697 | met |
| Setup at SS, func, placed, 35 ps uncertainty, 5% OCV | WNS >= -59 ps at placement | -123.7 ps (TNS -46.5 ns, 1,056 endpoints) with the miss-pin fence; -220.7 ps without | `place-824f697-fence` (flow d4becc2) and `place-824f697`, 824f697 | missed |
| Setup at SS, shift, placed | WNS >= -59 ps at placement | +503.9 ps | `place-824f697-fence`, 824f697 | met |
| Placed cells | about 50,000 | 143,772 logic cells, 15,410 registers (155,890 synthesised; the size check passes) | `place-824f697`, 824f697 | missed |
| Utilization at floorplan | 48% | 48.1%, 51.9% after repair | `place-824f697`, 824f697 | met |
| Setup and hold after the tree, SS and FF | WNS >= 0 | setup -318 ps SS; hold -4.5 ps FF, +14 ps SS after repair | `route-cf75042` 4_1, cf75042 | missed |
| Global-route overflow | 0 | 1,195 (M6 460, M4 389, M2 283) | `route-cf75042`, cf75042 | missed |
| SLVT share | <= 35% of cells | 17.4% by count, 12.9% by area | own check on `route-cf75042` 4_cts | met |
| Clock tree, `clk` | | insertion 381 to 494 ps at SS (spread 113 ps), 255 to 330 ps at FF | own check on `route-cf75042` 4_cts | measured |
| Scan chains | 8, none on a synchroniser's first stage | 7 x 2,089-2,090 on `clk`, 93 on `ring_clk`, 365 clock-branch changes | `route-cf75042` 3_4 | met |
| Detailed routing | no violation | 269,866 after the first iteration | `route-cf75042`, cf75042 | missed |
| DRC | no violation | the deck fails 19 of 22 rules on 103 of 513 windows | `signoff-cf75042` (unfinished) | missed |
| LVS | pins and ports on their nets | 3,111 shorts traced in the GDS, VDD to VSS among them | `signoff-cf75042` (unfinished) | missed |
| IR drop | the specification's limit | not reported before the session ended | `signoff-cf75042` (unfinished) | open |
| Power | | the sign-off power check passes (4 of 4) | `signoff-cf75042` | met |
| Line and branch coverage | >= 90% | 100% of lines and branches | sign-off `coverage`, 824f697 | met |
| Mutants | 26 of 30 and 14 of 20 | passes with 3 survivors; a later review case catches one (16), two cannot be seen at the pins | sign-off `mutants`, 824f697 | met, survivors open |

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
  project's own floorplan, scan swap, placement, scan stitching by clock branch,
  clock tree, timing repair after the tree, routing, fill, ECO, final and GDS
  stages, and the CI checks, each seen to fail on a broken input.
- The project's own late checks: a four-state reset simulation in Icarus, a scan
  shift simulation through every chain, and a check of SLVT share, utilization,
  clock trees, pin sides and order and routing layers. Each is seen to fail on a
  broken input (`make demo-bad-final`).

Open:
- Placed setup timing in `func` misses by 124 ps in `place-824f697-fence` (from
  -1645 ps in `place-a04a214`). A fence beside the miss pins cleared the miss
  families but costs total slack; the S3 tail into the crossbar masks now leads
  (runs/place-824f697-fence.rst).
- The first pass to GDS (`route-cf75042`, placed database of cf75042) is dirty.
  Setup misses by 318 ps after the tree, the global route overflows by 1,195 in
  a horizontal stripe down the east column of the table macros, and the detailed
  router, stopped after two iterations, leaves 177,624 violations. The pass went
  on from the congested global route by hand, so a rebuild from the committed
  flow stops at global route (runs/route-cf75042.rst).
- The full sign-off run on that GDS was started in both modes and had not
  finished when this was written (runs/signoff-cf75042.rst). Of the checks that
  reported, rtl, drc, electrical, slack, lvs and clocks fail, each with a row
  in signoff/pending; macros, routing, ir, goals, faults and record had not
  reported, so runs/signoff.csv is not written.
- The block is 3.1 times the planned cell count.
- The four-state simulation fails when `rst_n` alone is applied at power-up:
  `disp_ready` is unknown, because only `ring_rst_n` clears the handshake's core
  side. The interface specification now requires both resets at power-up, and the
  case stays in the check as a known failure.
- Two mutants of the draw on 824f697 (95 and 105 in `isq_ready`) cannot be seen
  at the pins; one survivor of an earlier draw (port 2's `lane2_valid` without
  its reset) cannot be seen with a reset of the specified minimum length.
- The bus plan's routed figures (doc/floorplan.rst) come from the dirty pass.

## RTL freeze and outline

The RTL is frozen at commit 824f697. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. The
outline is set from that RTL's synthesis (19,149 um² of cells and 3,507 um² of
macros at 48%, doc/floorplan.rst section 2.2): a core of 266.112 x 177.120 um
and a die of 270.432 x 181.440 um, 3:2. Setup still misses, so retiming
continues under that rule.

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

CI (`bash .ci/run`) passed all six steps on a clean clone of commit d4becc2 with
an empty HOME, in about 39 minutes on four threads, of which the flow step took
about 29; that is over the 20-minute aim and under the 180-minute limit.

Figures in this file come from commits 824f697 (placement runs `place-824f697`
and, with the flow of d4becc2, `place-824f697-fence`; bench, coverage and
mutants) and cf75042 (first pass to GDS, `route-cf75042`,
with the flow of commits f6989e7 to the head). The RTL at the head of the
repository is 824f697's. CI was last run on a clean clone of d4becc2.
