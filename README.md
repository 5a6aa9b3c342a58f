# isq: countdown issue scheduler

isq is the issue scheduler of one out-of-order server core. It takes four renamed
ops a cycle, predicts when each op's operands are ready from a banked ready-time
table, parks the op in a timing wheel at that cycle, and issues up to one op a
cycle on each of four issue ports. Ops that lose a port conflict or find an
operand not ready go round through a replay wheel, and dependents of a missed
load are killed and re-entered. The block is one flat level in ASAP7 at 850 MHz
with 24 SRAM macros (16 fakeregfile_32x46, 8 fakeregfile_64x64).

**The block is not signed off.** No full detailed route has been run yet, so the
routed checks are open (see below).

![placed layout](runs/img/route-445f5b3-tree.png)

Placement after the clock tree and its repair, on the frozen RTL without the five-
and six-input AO and OA gates (run `route-445f5b3`). The 16 table macros stand in
four bank columns in the north-west and the 8 wheel macros in four port columns
over their ports' issue pins (dark), with pin channels between the columns kept
free of cells (hatched). Light blue cells are logic, orange registers, red clock
gates.

## Targets and measured results

Every figure names its run; runs are listed in [runs/index.rst](runs/index.rst).
The RTL was frozen at 443c911 (`WHEEL_DEPTH` 48). Figures of the RTL before the
freeze (depth 64, a larger outline) are kept in runs/history.rst and are not
repeated here.

| Target | Limit | Measured on the frozen RTL | Run | Status |
|---|---|---|---|---|
| Throughput | >= 3.4 G ops/s | 3.401 (4 ops a cycle at 1.176 ns) | `freeze-48`, bench `workload` | met |
| Dispatch-in to issue-out, ready operands | <= 8 cycles | 7 (8 after a bank-conflict hold) | `freeze-48` | met |
| Miss-in to kill-out | <= 4 cycles | 2 | `freeze-48`, bench `miss` | met |
| Line and branch coverage | >= 90% | 99.7% of lines (1,181 of 1,185), 99.4% of branches (331 of 333) | `freeze-48` | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; survivors 95 and 105 in `isq_ready` cannot be seen at the pins | `freeze-48` | met |
| Four-state reset simulation | no control output unknown after reset | both resets, `rst_n` alone and `ring_rst_n` alone pass | `freeze-48` | met |
| Synthesised cells | at most 300,000 (planned 150,000) | 153,943 without the five- and six-input AO and OA gates (149,483 with them, `freeze-48`) | `probe-b28abfe` | met |
| Die area | at most 49,068 um² | 47,786 um² (266.544 x 179.280 um) | `probe-443c911` floorplan | met |
| Utilization at floorplan | 48% | 48.7% (48.0% with the barred gates) | `probe-b28abfe` floorplan | met |
| Global-route overflow | 0 | 28 after the tree and its repair on the new netlist (single gcells at the table's east edge, 2,468 mm), before the route's own repair; 0 on the resized placement (`probe-b28abfe`) | `route-445f5b3` | missed |
| Detailed routing | no violation | 87,405, 33,842, 35,600 and 7,002 after the router's iterations 0 to 3 on the resized placement of the new netlist; no full route run | `route-445f5b3` (conv-48) | open |
| Setup and hold, placed, after the tree, routed | WNS >= 0 | after the tree and its repair on the new netlist (flow estimate, SDC as written): setup -137.3 ps at SS (miss inputs), hold +21.0 ps at SS and +7.1 ps at FF; on the padded build the global route read -723.5 ps, and -357.6 ps after its repair; not routed | `route-445f5b3` | missed |
| Slew, capacitance, fanout, clock slew, port budgets | the specification's | not yet run on the frozen RTL | - | open |
| DRC, LVS, antennas | clean | not yet run on the frozen RTL | - | open |
| IR drop | at most 3% a rail | not yet run on the frozen RTL (the grid is unchanged; 2.88% on VDD in `signoff-rebuild-54d7344` at depth 64) | - | open |
| CI time | aim 20 minutes | 59.3 minutes at the landing of e240500, with the flow beside the function steps; synthesis takes 21 minutes (17.5 in ABC, one thread) and global placement 46 | landing CI | missed |

The sign-off command has not been run in full on the frozen RTL. Its last full
run (`signoff-rebuild-54d7344`, depth 64, SIGNOFF FAIL) is recorded in
runs/signoff-rebuild-54d7344.rst, and signoff/pending still holds its rows.

## What is closed and what is open

Closed:
- Specification, interface specification, floorplan and budgets, design review
  record and integration notes (doc/), with the integration notes' layout figures
  left to the final run.
- Full RTL at full size with all 24 macros, frozen at a wheel depth of 48. The
  testbench written from the specification passes all twelve runs against the
  reference model's vectors.
- After `rst_n` alone the register port stays closed until `ring_rst_n` is
  applied, so every core-side output is known after the core reset alone, whatever
  the ring node holds.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with the
  project's own stages, checks (each seen to fail on a broken input) and the
  `make handoff` views (tested end to end on a small routed design of the
  platform, and without SPEF on this block after the tree).
- The cause of most of the router's M2 violations: seven five- and six-input AO
  and OA masters, 7% of the cell area, held 66% of them (scripts/drc_masters.py).
  Synthesis and repair now do without them (`probe-b28abfe`).
- The floorplan and grid review (isq Design Review Record, section 3): tie cells
  a load, and the wheel columns over their ports' issue pins, are built.
- Stage stamps ignore comment and blank lines, so a comment edit reruns no stage.
- The style pass of rtl/, tb/, model/ and doc/ changed comments and prose only;
  the function run after it passes (bench 16 of 16, coverage, mutants 30 of 30
  and 18 of 20 with survivors 95 and 105 as before; a7741f3).
- The repair stages read the SDC as written, so each corner takes its port
  budgets from its own arrivals at the reference registers. One OpenSTA mode a
  corner matched it within 1 ps on every port path, and hold repair alone on the
  tree database then added 3,368 buffers instead of 3,906 and kept SS setup at
  -199.1 ps instead of -211.4 ps (`budgets-0a0bf5a`).
- The router converges past its first three passes: on the resized placement of
  the new netlist its iteration 3 left 7,002 of 35,600 violations in 20 minutes
  (`route-445f5b3`).
- The global route repairs slew and capacitance on its own parasitics (on the
  padded build 1,854 buffers, worst setup -723.5 to -357.6 ps, overflow 0).

Open:
- No full detailed route has been run. After iteration 3 the router's violations
  gather in the ready unit's event logic west of the centre below the table
  (x 70 to 115 um, y 45 to 60 um), which is dense in wiring at a cell
  utilization of 52% (`route-445f5b3`). A capped route can be resumed
  (`make route-resume`), but the resumed run reworks its first three passes
  again (50 minutes; 7,002 saved, 7,321 after them, then 4,742 and 3,025 after its
  iterations 3 and 4).
- The tree's global route with the budgets of b24f7e7 and the route's repair has
  not finished; the one before it stopped at an overflow of 28.
- Setup after the tree misses by 137 ps at SS, led by the miss inputs, whose
  trunks carried hold buffers for the old SS budgets.
- The ECO stage, the final stage and the sign-off run on the frozen RTL.
- The effect of the placement padding on the router is not measured alone.
- Review rows FR-1 (ready unit region), FR-4, FR-6, FR-7 (VDD straps at the east
  and north edges), FR-9, FR-10 and FR-11 are not built.
- The review rows DR-10, DR-11 and DR-13 are shown placed only, on the RTL before
  the freeze.
- The two unreached branches (`below_zero` in `isq_delay`) and the two mutant
  survivors, which cannot be seen at the pins.
- CI takes 59 minutes against the aim of 20.

## RTL freeze and outline

The RTL is frozen at 443c911. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message, and must keep every
cycle at the pins identical (bench, model vectors and the comparison seeds).
Commit 4870c73 changed only comments; its synthesis gives a netlist identical
to 443c911's. The depth is 48 because no depth in the allowed 48 to 128 comes near
the requirements' 50,000 cells, and 48 comes nearest (149,483 cells against
152,897 at 64). The outline was derived once from that synthesis (18,504 um² of
cells and 3,507 um² of macros at 48%, 3:2; isq Floorplan, Clocking and Budgets,
section 2.2) and is
fixed in the flow's settings: a core of 262.224 x 174.960 um and a die of 266.544
x 179.280 um.

Synthesis without the five- and six-input AO and OA gates (b28abfe) gives
153,943 cells and 18,857 um² of cells, which start at 48.7% in the fixed
outline, within the one point that the floorplan allows.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off, and the block is not signed off. It also needs Yosys
with read_slang, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform
($FLOW_HOME), Verilator, Icarus Verilog, KLayout, ImageMagick and Python 3 with
pytest.

## Running

| Command | Does |
|---|---|
| `python3 model/gen_vectors.py` | regenerates tests/cases/*.vec |
| `signoff run signoff/isq.toml --only lock,design,bench` | the testbench on the RTL |
| `make synth` / `make place` / `make report image` | the flow through placement into build/flow |
| `make route gds image-final` | scan stitching, clock tree, routing, fill, ECO, final database and GDS |
| `make route ROUTE_END_ITER=3`, `make route-resume` | a detailed route capped after router iteration 3, and its continuation from its own database |
| `make handoff` | the integration views from the final database into build/flow/handoff |
| `make ci-flow BUILD=build/ci/flow` | synthesis through global placement and the flow checks |
| `make signoff` | every stage to GDS, `signoff run` in full, the own late checks and the hand-off views (hours) |
| `bash .ci/run` | everything CI runs |

Pass `THREADS=8` to the flow targets: results repeat exactly at a fixed thread
count, and the figures above name theirs.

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

Figures on this page come from commits 443c911 (RTL, bench, coverage, mutants,
the synthesis with all gates), b28abfe (the new netlist's flow and its route
probes), 445f5b3 (the tree repair and global route of the new netlist),
c650b3a with the stages of f62a686 (the padded build) and 41c75b8 with the
budget readings of budgets-0a0bf5a; the page was written at the commit that
added run route-445f5b3.
