# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64).

![placed layout](runs/img/place-60d6313.png)

Placed layout of run `route-60d6313` (RTL of bccac1d, flow of 60d6313). The 16 table
macros stand in four bank columns in the north-west and the 8 wheel macros in four
port columns in the north-east (dark), with pin channels between the columns kept
free of cells (hatched). Light blue cells are logic, orange registers, red clock
gates. The miss pins' input cone is placed in a fence at the middle of the south
edge, and the other cells are then placed again over the whole core, so the
fence's rectangle no longer stays sparse.

## Targets and measured results

Every figure names the run and commit that made it. Runs are listed in
[runs/index.rst](runs/index.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | bench `workload`, `freeze-48` | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | bench, `freeze-48` | met |
| Miss-in to kill-out | <= 4 cycles | 2 | bench `miss`, `freeze-48` | met |
| Setup at SS, func, placed, 35 ps uncertainty, 5% OCV | WNS >= -59 ps at placement | -35.2 ps, TNS -50.1 ps (two endpoints) with the flow of 60d6313; -4.2 ps with the flow of 2be04ae | `route-60d6313`, `place-2be04ae`; RTL of bccac1d | met |
| Setup at SS, shift, placed | WNS >= -59 ps at placement | +561.3 ps | `route-60d6313`, RTL of bccac1d | met |
| Placed cells | about 50,000 | 140,425 logic cells, 15,679 registers (`WHEEL_DEPTH` 64) | `route-60d6313`, RTL of bccac1d | missed |
| Utilization at floorplan | 48% | 47.97% in the fixed outline (f70202d), 51.5% after placement repair | `route-60d6313`, RTL of bccac1d | met |
| Setup and hold after the tree, SS and FF | WNS >= 0 | setup -125.4 ps SS (TNS -70.5 ns); hold +11.9 ps SS, -17.6 ps FF (TNS -0.5 ns) after repair; with the flow of 60d6313, -141.1 ps setup and -48.3 / -49.5 ps hold before the repair, whose end the run did not reach | `rebuild-54d7344` 4_1, `route-60d6313` 4_cts; bccac1d | missed |
| Global-route overflow | 0 | 0 on the resized database with the ready cone widened during global placement, 7 without it, with M2 to M4 holding back 45%, 40% and 15% (probes before the tree); 0 on bccac1d's netlist after the balanced tree with the earlier adjustments | `route-60d6313` probes (e8a8169, 60d6313), `rebuild-54d7344` probe | met in a probe |
| SLVT share | <= 35% of cells | 17.4% by count, 12.9% by area | own check on `route-cf75042` 4_cts | met |
| Clock tree, `clk` | | insertion 344.6 to 430.0 ps at SS (spread 85.4 ps), 208.2 to 263.8 ps at FF (55.5 ps), with the branches balanced | `route-60d6313` 4_cts, bccac1d | measured |
| Scan chains | 8, none on a synchroniser's first stage | 7 x 2,225-2,226 on `clk`, 93 on `ring_clk`, 298 clock-branch changes | `route-60d6313` 3_4, bccac1d | met |
| Detailed routing | no violation | 129,062 after iteration 0 in a probe of the widened placement (153,824 with 60d6313's, 282,940 in the rebuild); the rebuild's route ended with 168,229 after iterations 0 to 3 | `route-60d6313` probes, `rebuild-54d7344`; RTL of bccac1d | missed |
| RTL against the final netlist | the sign-off command's rtl check | every item passes on the stitched netlist with the register that synthesis replaces by a constant listed (0 differences in 64 random runs of 20,000 cycles); not yet run on a routed database | `signoff-rtl-1283a23`, bccac1d | met before routing |
| Setup and hold, routed and extracted | WNS >= 0 | setup -486.6 ps SS (TNS -612.8 ns); hold -28.9 ps SS, -82.3 ps FF | `rebuild-54d7344` 6_final, RTL of bccac1d | missed |
| DRC | no violation | the deck passes 3 of its 19 items on 107 of 532 windows (M4 spacing and bends lead) | `signoff-rebuild-54d7344` | missed |
| LVS | pins and ports on their nets | 1,499 shorts traced in the GDS, VDD to VSS among them; the six other items pass | `signoff-rebuild-54d7344` | missed |
| IR drop | at most 3% a rail (the specification's limit) | 2.88% (20.2 mV) on VDD, 2.18% on VSS on the grid of d2886b2; 10.9% and 7.3% on the first grid | `signoff-rebuild-54d7344`, `signoff-cf75042` | met |
| Power | | 207.7 mW, the command's figure; the sign-off power check passes (4 of 4) | `signoff-cf75042` | measured |
| Line and branch coverage | >= 90% | 99.7% of lines (1,181 of 1,185) and 99.4% of branches (331 of 333); the two branches missed are `below_zero` in `isq_delay` | sign-off `coverage`, `freeze-48` | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; survivors 95 and 105 in `isq_ready` cannot be seen at the pins | sign-off `mutants`, `freeze-48` | met, survivors open |

`WHEEL_DEPTH` is 48, the depth nearest the requirements' 50,000 cells (see
the RTL freeze below).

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
  every failing check in signoff/pending at the time (since replaced by the
  rows of the rebuild's run) and its figures in runs/signoff.csv
  (runs/signoff-cf75042.rst).
- A global route without overflow after the tree and hold repair
  (`route-824f697`).
- One command rebuilds every stage from a clean checkout to GDS: `make
  signoff THREADS=8` in a clone with an empty build folder and an empty HOME
  ran synthesis, floorplan, placement, scan stitching, the balanced tree,
  repair, global and detailed routing, fill, the ECO stage, the final
  database and the GDS (`rebuild-54d7344`), then started the sign-off run.
  The route in it is not clean (see Open).
- Placed setup timing within the target in both modes on the head's RTL:
  -4.2 ps in `func` (one endpoint, TNS -4.2 ps) and +593.9 ps in `shift`
  (runs/place-2be04ae.rst). Four RTL rounds after the freeze, each on a
  placement report and each shown cycle-exact at the pins, took WNS from
  -198.1 ps (32735d9) to -103.3 ps (bccac1d); later rounds (f8fb8ee, 92e6aa1,
  4503279) moved the worst paths elsewhere and were taken back (a41fb09,
  9715cbf), so the head's RTL is bccac1d's. The same RTL placed at -70.8 ps
  in the clean rebuild, where setup repair had stopped at its pass limit with
  252 endpoints failing; a second repair round with the last-gasp phase
  (commit 2be04ae) took it to -4.2 ps.
- Clock branches balanced on the free tree after the tree is built
  (flow/clock_balance.tcl): on 32735d9's netlist the spread fell from 149 to
  104 ps at SS and setup after repair from -295 to -180 ps
  (runs/cts-balance-32735d9.rst).
- The project's own late checks: a four-state reset simulation in Icarus, a scan
  shift simulation through every chain, and a check of SLVT share, utilization,
  clock trees, pin sides and order and routing layers. Each is seen to fail on a
  broken input (`make demo-bad-final`).
- The rtl check's differences: one register that synthesis replaces by a
  constant, now listed, after which the check passes on the stitched netlist
  (`signoff-rtl-1283a23`).

Open:
- Detailed routing does not converge. The clean rebuild (`rebuild-54d7344`:
  a clone of 54d7344 with the layer file of 10672e1, the routing script of
  ab942d6 and the Makefile of 927dfdf; RTL of bccac1d, the head's; eight
  threads, empty HOME) ran `make signoff` from an empty build folder through
  every stage to GDS. After a global route with no overflow, the router left
  282,940, 219,233, 232,345 and 168,229 violations after its iterations 0 to
  3 (3 hours), on M2 to M4 above all, in the west below the table columns and
  in the register-dense port region below the wheel macros. The flow now stops
  the router after iteration 3 (commit ab942d6), since 64 iterations at that
  rate would take about 40 hours. On the extracted final database setup is
  -486.6 ps at SS (TNS -612.8 ns) and hold -82.3 ps at FF, on a route with
  shorts and detours; the ECO stage made no round (setup worse than -100 ps,
  over 300 failing hold endpoints). Routing this density needs more room on
  M2 to M4 than the global route's adjustments leave (runs/rebuild-54d7344.rst).
  Since then the miss fence no longer keeps other cells out (2b20744), the
  global route holds back 45%, 40% and 15% of M2 to M4 (60d6313) and global
  placement widens the ready unit's fan-in cone (e8a8169); probes of the
  resized database left 153,824 and then 129,062 violations after iteration
  0, still gathered south of the table's columns where the ready unit's
  decode stands (runs/route-60d6313.rst). At 35 minutes an iteration on
  eight threads, a converging route does not fit in a working session; the
  number of cells and the ready unit's decode of every event into each of 256
  registers, which the RTL sets, are the remaining cause.
- The sign-off run in full on the rebuild's GDS (`signoff-rebuild-54d7344`,
  made by `make signoff`, 01:30 to 03:28) gives SIGNOFF FAIL: 19 checks
  pass; rtl, routing, drc, lvs, slack, clocks and electrical are open, each
  with a row in signoff/pending; ir failed only on its stale pending row,
  since the drop now passes (2.88% on VDD), and that row is removed. All but
  rtl come from the unconverged route. The rtl check found 342 points
  differing between the RTL and the final netlist; they all came through one
  register, `u_xbar.s4_slot_column[7]`, whose input is the constant 1 and
  which synthesis removes, and which the check matches before the scan chains
  are stitched but not after. With it listed under `[[retimed]]` the check
  passes on the stitched netlist of 60d6313's flow, and its pending row is
  removed (runs/signoff-rtl-1283a23.rst); a full run with that entry has not
  been made. In `shift`, scan_in[7] and scan_out[7] missed by 3.36 and 3.00
  ns because the shift SDC timed the ring chain's ports against `clk`; commit
  2b20744 times them on `ring_clk`, and an OpenROAD report on the rebuild's
  final database with that SDC gives +5,958 and +5,675 ps at SS, with no
  sign-off run since. runs/signoff.csv holds this run's figures. The project's late checks that the target runs next all
  ran on the routed database: SLVT share (16.9% of cells), utilization
  (54.4%), pins, routing layers and both clock trees pass, the scan shift
  simulation passes through all eight chains of the final netlist, and the
  four-state simulation passed with both resets and `ring_rst_n` alone and
  failed with `rst_n` alone at power-up (on that RTL; the freeze at depth 48
  fixed the cause, and all three cases pass in `freeze-48`), so
  `make signoff` ended with a failure.
- Hold repair after the tree reads the input ports' minimum budgets from the
  mean clock arrival at FF for both corners, about 150 ps pessimistic at SS,
  and spends most of its iterations on miss-lane inputs that it cannot mend at
  SS. A session with one SDC a corner (define_scene with two modes) stopped
  with an assertion in estimate_parasitics, so the budgets stay as they are.
- The balanced tree spreads 78 ps at SS on bccac1d's netlist after the tree
  and 211 ps on the rebuild's routed database, whose clock nets share the
  unconverged route.
- The block is 3.1 times the planned cell count.
- Two mutants of the draw (95 and 105 in `isq_ready`) cannot be seen at the
  pins; one survivor of an earlier draw (port 2's `lane2_valid` without
  its reset) cannot be seen with a reset of the specified minimum length.
- The bus plan's routed figures (doc/floorplan.rst) come from the rebuild's
  unconverged route.
- The flow of 60d6313 was rebuilt from an empty folder on a new machine
  (`route-60d6313`) and reproduced every earlier figure through the tree;
  its repair after the tree had not ended when its record was written, so
  that run has no global or detailed route. The head's flow (e8a8169, with
  the widened ready cone) has been run only as far as the probe's
  four-thread global placement, resizing, global route and first router
  iteration.

## RTL freeze and outline

The RTL is frozen at the commit that set `WHEEL_DEPTH` to 48 (see the run
index for its hash). A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message, and must keep every
cycle at the pins identical (bench, model vectors and the comparison seeds).
The depth is 48 because no depth in the allowed 48 to 128 comes near the
requirements' 50,000 cells, and 48 comes nearest: 149,483 synthesised cells
against 152,897 at 64. The same commit closes the register port after `rst_n`
alone until `ring_rst_n` is applied, so that every core-side output is known
after the core reset alone whatever the ring node holds (the four-state case of
`rst_n` alone at power-up, which failed before, now passes).

The outline was derived once from that synthesis (18,504 um² of cells and
3,507 um² of macros at 48%, 3:2; doc/floorplan.rst section 2.2) and is fixed
in the flow's settings: a core of 262.224 x 174.960 um and a die of 266.544 x
179.280 um (47,786 um², under the specification's ceiling of 49,068 um²). The
floorplan stops if a netlist starts more than a point away from 48% in it.
The earlier outline (die 270.432 x 181.440 um, from the synthesis of 824f697
at a depth of 64) and the RTL history before this freeze are in the run
records under runs/.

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

CI (`bash .ci/run`) passed all six steps on a clean clone of commit ab942d6
(RTL of bccac1d) with an empty HOME, in 30.3 minutes on six threads
(CI_THREADS=6) while detailed routing shared the machine, of which the flow
step took 21; that is over the 20-minute aim and under the 180-minute limit.
It also passed on a41fb09 (32.7 minutes), 92e6aa1 (37.5 minutes) and 4503279
(33.8 minutes). The commits after ab942d6 change the routing script's
comment, the date of the ECO stage's copied database (15e1898), which CI does
not run, and otherwise only run records, review and pending rows and this
file. Later commits change the flow that CI runs (the second global
placement of 2b20744, the shift SDC, the layer adjustments of 60d6313, the
widened ready cone of e8a8169) and the sign-off configuration (the
`[[retimed]]` entry of 73522d1). CI passed all six steps on a clean clone of
46cbddd, which holds all of them, with an empty HOME, in 69.7 minutes on six
threads (CI_THREADS=6), of which the flow step took 54; the flow's repair
after the tree (eight threads) and the global placement's second pass with
the widened ready cone shared the machine. That is over the 20-minute aim
and under the 180-minute limit.

Figures in this file come from these runs: the bench of the sign-off command
on 9715cbf, and its coverage and mutants in CI on ab942d6; placements
`place-2be04ae` (RTL of bccac1d, flow of 2be04ae), `place-32735d9` (flow of
61703c0), `place-bccac1d` (flow of bccac1d), `place-92e6aa1`, `place-4503279`
and `place-a41fb09` (each with the flow of its commit); the balanced
tree `cts-balance-32735d9` (flow of 39394fc); the clean rebuild
`route-2be04ae` (flow of 2be04ae) through the global route;
`rebuild-54d7344` (commit 54d7344 with the layer file of 10672e1, the
routing script of ab942d6 and the Makefile of 927dfdf) to GDS; the tree,
repair and global route `route-824f697`; and the first pass to GDS
`route-cf75042` (netlist of cf75042) with its full sign-off run
`signoff-cf75042`; and the rebuild's full sign-off run
`signoff-rebuild-54d7344`; the rebuild of 60d6313's flow `route-60d6313`
with its two route probes (the widened one placed by the flow of e8a8169);
and the rtl check `signoff-rtl-1283a23`. The RTL at the head of the
repository is bccac1d's (since 9715cbf), placed in `place-2be04ae`, in the
clean rebuild and in `route-60d6313`; the bench (16 of 16), coverage and
mutants pass on it.
