=============================================
isq Run History Before the Freeze at Depth 48
=============================================

1 Status at the Freeze
======================

The status of the block as it stood when the RTL was frozen at a wheel depth of
48 is given below, as the project's summary carried it until then. Every figure
comes from the run that it names, on the RTL and flow of that run (``WHEEL_DEPTH``
64, die 270.432 x 181.440 um).

Closed:

- Specification, interface specification, floorplan and budgets, design review
  record (doc/).
- Full RTL at full size, all 24 macros, own macro models. The testbench written
  from the specification passes all twelve runs against the reference model's
  vectors, with 100% line and branch coverage.
- Constraints for ``func`` and ``shift``, the flow from ORFS synthesis through the
  project's own floorplan, scan swap, placement, scan stitching by clock branch,
  clock tree, timing repair after the tree, routing, fill, ECO, final and GDS
  stages, and the CI checks, each seen to fail on a broken input.
- The full sign-off run in both modes and at SS, TT and FF on the first GDS, with
  every failing check in signoff/pending at the time (since replaced by the
  rows of the rebuild's run) and its figures in runs/signoff.csv
  (runs/signoff-cf75042.rst).
- A global route without overflow after the tree and hold repair
  (``route-824f697``).
- One command rebuilds every stage from a clean checkout to GDS: `make
  signoff THREADS=8` in a clone with an empty build folder and an empty HOME
  ran synthesis, floorplan, placement, scan stitching, the balanced tree,
  repair, global and detailed routing, fill, the ECO stage, the final
  database and the GDS (``rebuild-54d7344``), then started the sign-off run.
  The route in it is not clean (see Open).
- Placed setup timing within the target in both modes on the head's RTL:
  -4.2 ps in ``func`` (one endpoint, TNS -4.2 ps) and +593.9 ps in ``shift``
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
  broken input (``make demo-bad-final``).
- The rtl check's differences: one register that synthesis replaces by a
  constant, now listed, after which the check passes on the stitched netlist
  (``signoff-rtl-1283a23``).

Open:

- Detailed routing does not converge. The clean rebuild (``rebuild-54d7344``:
  a clone of 54d7344 with the layer file of 10672e1, the routing script of
  ab942d6 and the Makefile of 927dfdf; RTL of bccac1d, the head's; eight
  threads, empty HOME) ran ``make signoff`` from an empty build folder through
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
- The sign-off run in full on the rebuild's GDS (``signoff-rebuild-54d7344``,
  made by ``make signoff``, 01:30 to 03:28) gives SIGNOFF FAIL: 19 checks
  pass; rtl, routing, drc, lvs, slack, clocks and electrical are open, each
  with a row in signoff/pending; ir failed only on its stale pending row,
  since the drop now passes (2.88% on VDD), and that row is removed. All but
  rtl come from the unconverged route. The rtl check found 342 points
  differing between the RTL and the final netlist; they all came through one
  register, ``u_xbar.s4_slot_column[7]``, whose input is the constant 1 and
  which synthesis removes, and which the check matches before the scan chains
  are stitched but not after. With it listed under ``[[retimed]]`` the check
  passes on the stitched netlist of 60d6313's flow, and its pending row is
  removed (runs/signoff-rtl-1283a23.rst); a full run with that entry has not
  been made. In ``shift``, scan_in[7] and scan_out[7] missed by 3.36 and 3.00
  ns because the shift SDC timed the ring chain's ports against ``clk``; commit
  2b20744 times them on ``ring_clk``, and an OpenROAD report on the rebuild's
  final database with that SDC gives +5,958 and +5,675 ps at SS, with no
  sign-off run since. runs/signoff.csv holds this run's figures. The project's late checks that the target runs next all
  ran on the routed database: SLVT share (16.9% of cells), utilization
  (54.4%), pins, routing layers and both clock trees pass, the scan shift
  simulation passes through all eight chains of the final netlist, and the
  four-state simulation passed with both resets and ``ring_rst_n`` alone and
  failed with ``rst_n`` alone at power-up (on that RTL; the freeze at depth 48
  fixed the cause, and all three cases pass in ``freeze-48``), so
  ``make signoff`` ended with a failure.
- Hold repair after the tree reads the input ports' minimum budgets from the
  mean clock arrival at FF for both corners, about 150 ps pessimistic at SS,
  and spends most of its iterations on miss-lane inputs that it cannot mend at
  SS. A session with one SDC a corner (define_scene with two modes) stopped
  with an assertion in estimate_parasitics, so the budgets stay as they are.
- The balanced tree spreads 78 ps at SS on bccac1d's netlist after the tree
  and 211 ps on the rebuild's routed database, whose clock nets share the
  unconverged route.
- The block is 3.1 times the planned cell count.
- Two mutants of the draw (95 and 105 in ``isq_ready``) cannot be seen at the
  pins; one survivor of an earlier draw (port 2's ``lane2_valid`` without
  its reset) cannot be seen with a reset of the specified minimum length.
- The bus plan's routed figures (doc/floorplan.rst) come from the rebuild's
  unconverged route.
- The flow of 60d6313 was rebuilt from an empty folder on a new machine
  (``route-60d6313``) and reproduced every earlier figure through the tree;
  its repair after the tree had not ended when its record was written, so
  that run has no global or detailed route. The head's flow (e8a8169, with
  the widened ready cone) has been run only as far as the probe's
  four-thread global placement, resizing, global route and first router
  iteration.

2 CI Runs
=========

CI (``bash .ci/run``) passed all six steps on a clean clone of commit ab942d6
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
``[[retimed]]`` entry of 73522d1). CI passed all six steps on a clean clone of
46cbddd, which holds all of them, with an empty HOME, in 69.7 minutes on six
threads (CI_THREADS=6), of which the flow step took 54; the flow's repair
after the tree (eight threads) and the global placement's second pass with
the widened ready cone shared the machine. That is over the 20-minute aim
and under the 180-minute limit.

Figures in this file come from these runs: the bench of the sign-off command
on 9715cbf, and its coverage and mutants in CI on ab942d6; placements
``place-2be04ae`` (RTL of bccac1d, flow of 2be04ae), ``place-32735d9`` (flow of
61703c0), ``place-bccac1d`` (flow of bccac1d), ``place-92e6aa1``, ``place-4503279``
and ``place-a41fb09`` (each with the flow of its commit); the balanced
tree ``cts-balance-32735d9`` (flow of 39394fc); the clean rebuild
``route-2be04ae`` (flow of 2be04ae) through the global route;
``rebuild-54d7344`` (commit 54d7344 with the layer file of 10672e1, the
routing script of ab942d6 and the Makefile of 927dfdf) to GDS; the tree,
repair and global route ``route-824f697``; and the first pass to GDS
``route-cf75042`` (netlist of cf75042) with its full sign-off run
``signoff-cf75042``; and the rebuild's full sign-off run
``signoff-rebuild-54d7344``; the rebuild of 60d6313's flow ``route-60d6313``
with its two route probes (the widened one placed by the flow of e8a8169);
and the rtl check ``signoff-rtl-1283a23``. The RTL at the head of the
repository is bccac1d's (since 9715cbf), placed in ``place-2be04ae``, in the
clean rebuild and in ``route-60d6313``; the bench (16 of 16), coverage and
mutants pass on it.
