# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64).

![placed layout](runs/img/place-32735d9.png)

Placed layout of run `place-32735d9` (RTL of commit 32735d9). The 16 table
macros stand in four bank columns in the north-west and the 8 wheel macros in four
port columns in the north-east (dark), with pin channels between the columns kept
free of cells (hatched). Light blue cells are logic, orange registers, red clock
gates. The sparse rectangle at the middle of the south edge is the fence that
holds the miss pins' input cone.

## Targets and measured results

Every figure names the run and commit that made it. Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | bench `workload`, 32735d9 | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | bench, 32735d9 | met |
| Miss-in to kill-out | <= 4 cycles | 2 | bench `miss`, 32735d9 | met |
| Setup at SS, func, placed, 35 ps uncertainty, 5% OCV | WNS >= -59 ps at placement | -123.7 ps (TNS -46.5 ns, 1,056 endpoints) on 824f697 with the miss-pin fence; -201.9 ps (TNS -15.0 ns, 498 endpoints) on the retimed RTL of f70202d; -198.1 ps (TNS -7.7 ns, 351 endpoints) on 32735d9 | `place-824f697-fence`, `place-f70202d`, `place-32735d9` | missed |
| Setup at SS, shift, placed | WNS >= -59 ps at placement | +491.3 ps | `place-32735d9`, 32735d9 | met |
| Placed cells | about 50,000 | 143,765 logic cells, 15,435 registers | `place-32735d9`, 32735d9 | missed |
| Utilization at floorplan | 48% | 47.97% in the fixed outline, 52.2% after repair | `place-32735d9`, 32735d9 | met |
| Setup and hold after the tree, SS and FF | WNS >= 0 | setup -223.0 ps SS; hold -1.8 ps SS, -19.8 ps FF after repair with 4,046 hold cells | `route-824f697` 4_1, 824f697 | missed |
| Global-route overflow | 0 | 0 at 51.4% of the resources after the tree and hold repair, with M2 and M4 holding back 15% and 5% (31 with 20% and 10%) | `route-824f697`, 824f697 | met |
| SLVT share | <= 35% of cells | 17.4% by count, 12.9% by area | own check on `route-cf75042` 4_cts | met |
| Clock tree, `clk` | | insertion 347 to 445 ps at SS (spread 98 ps), 200 to 265 ps at FF | `route-824f697` 4_cts | measured |
| Scan chains | 8, none on a synchroniser's first stage | 7 x 2,186-2,187 on `clk`, 93 on `ring_clk`, 343 clock-branch changes | `route-824f697` 3_4 | met |
| Detailed routing | no violation | 177,624 after two iterations | `route-cf75042`, cf75042 | missed |
| DRC | no violation | the deck fails 19 of 22 rules on 103 of 513 windows | `signoff-cf75042` | missed |
| LVS | pins and ports on their nets | 3,111 shorts traced in the GDS, VDD to VSS among them | `signoff-cf75042` | missed |
| IR drop | at most 3% a rail (the specification's limit) | 10.9% on VDD, 7.3% on VSS, worst at the table macros | `signoff-cf75042` | missed |
| Power | | 207.7 mW, the command's figure; the sign-off power check passes (4 of 4) | `signoff-cf75042` | measured |
| Line and branch coverage | >= 90% | 100% of lines (1,139) and branches (324) | sign-off `coverage` in CI on 7cac0c0 (RTL 32735d9) | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; survivors 95 and 105 in `isq_ready` cannot be seen at the pins | sign-off `mutants` in CI on 7cac0c0 (RTL 32735d9) | met, survivors open |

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
- The full sign-off run in both modes and at SS, TT and FF on the first GDS, with
  every failing check in signoff/pending and its figures in runs/signoff.csv
  (runs/signoff-cf75042.rst).
- A global route without overflow after the tree and hold repair
  (`route-824f697`).
- The project's own late checks: a four-state reset simulation in Icarus, a scan
  shift simulation through every chain, and a check of SLVT share, utilization,
  clock trees, pin sides and order and routing layers. Each is seen to fail on a
  broken input (`make demo-bad-final`).

Open:
- Placed setup timing in `func` misses. The retimed RTL of f70202d cut TNS from
  -46.5 to -15.0 ns and the failing endpoints from 1,056 to 498, but a split of
  t-E in it put the worst path at -201.9 ps (runs/place-f70202d.rst). Commit
  32735d9 takes that split back, which gives -198.1 ps and TNS -7.7 ns
  (runs/place-32735d9.rst). The worst families are now the S2 bypass of the
  in-flight rows into the table return, and the S3 loop from delay_s4.
- No routed database of the current RTL exists. The tree, repair and global
  route of 824f697's netlist (`route-824f697`) leave setup at -223 ps after the
  tree; the global route now has no overflow (1,195 in the first pass) with the
  hold delay cells and new layer adjustments, but detailed routing was not
  started while setup misses by that much (runs/route-824f697.rst).
- The only GDS is the first pass (`route-cf75042`, netlist of cf75042), whose
  route stopped unconverged after two iterations with 177,624 violations. The
  full sign-off run on it (runs/signoff-cf75042.rst) gives SIGNOFF FAIL: rtl,
  drc, lvs, slack, clocks, electrical, routing and ir fail, each with a row in
  signoff/pending, and 20 checks pass. The IR drop (10.9% on VDD, 7.3% on VSS at
  the table macros) is the only miss not caused by the unconverged route, and
  its cause is not yet confirmed.
- Hold repair after the tree stops at a cap of 2% of the instances, because the
  flow reads the input ports' minimum budgets from the mean clock arrival at FF
  for both corners, about 160 ps pessimistic at SS.
- The clock tree spreads 98 ps at SS, so port registers stand up to 113 ps from
  the mean arrival against the sign-off limit of 58.8 ps.
- The block is 3.1 times the planned cell count.
- The four-state simulation fails when `rst_n` alone is applied at power-up:
  `disp_ready` is unknown, because only `ring_rst_n` clears the handshake's core
  side. The interface specification now requires both resets at power-up, and the
  case stays in the check as a known failure.
- Two mutants of the draw (95 and 105 in `isq_ready`) cannot be seen at the
  pins; one survivor of an earlier draw (port 2's `lane2_valid` without
  its reset) cannot be seen with a reset of the specified minimum length.
- The bus plan's routed figures (doc/floorplan.rst) come from the dirty pass.

## RTL freeze and outline

The RTL was frozen at commit 824f697. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. Two
have been made since, both on placement reports and both shown cycle-exact at
the pins against 824f697 by the comparison bench: f70202d (the S3 tail and the
port, ready and dispatch paths) and 32735d9 (the t-E borrow split of f70202d
taken back). The outline was set from 824f697's synthesis (19,149 um² of cells
and 3,507 um² of macros at 48%, doc/floorplan.rst section 2.2) and is fixed in
the flow's settings: a core of 266.112 x 177.120 um and a die of 270.432 x
181.440 um, 3:2. The floorplan stops if a netlist starts more than a point away
from 48% in it; f70202d's starts at 47.97%.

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

CI (`bash .ci/run`) passed all six steps on a clean clone of commit 7cac0c0 with
an empty HOME, in about 41 minutes on four threads while other runs shared the
machine, of which the flow step took 31; that is over the 20-minute aim and
under the 180-minute limit. The commits after 7cac0c0 change only run records,
the review table and this file.

Figures in this file come from these runs: the bench, coverage and mutants in CI
on 7cac0c0 (RTL of 32735d9); placements `place-824f697-fence`,
`place-f70202d` and `place-32735d9` with the flow of 61703c0; the tree, repair
and global route `route-824f697` with the flow of 61703c0 and the layer
adjustments of 7cac0c0; and the first pass to GDS `route-cf75042` (netlist of
cf75042) with its full sign-off run `signoff-cf75042`. The RTL at the head of
the repository is 32735d9's.
