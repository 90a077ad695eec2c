# brotula

brotula places the memories of a block at the floorplan stage of an OpenROAD
flow. It reads the floorplanned database, the hierarchical netlist, Liberty
and the SDC of each timing mode, works out which logic feeds which array and
how many bits cross each module boundary, and places and mirrors every
movable macro with channels sized from the wires that must run through them.

The result is a Tcl script that the flow sources in place of the stock macro
placer (`MACRO_PLACEMENT_TCL`). It holds the macro locations and
orientations, halos, channel blockages and guides, and it stops with an error
when it is replayed on a database whose block, core or macro list differs
from the one it was made for. A report gives the reason for every macro
placed away from its logic.

The engine is Python. OpenROAD and OpenSTA run as subprocesses for database
access, timing and one trial placement, so the engine never holds a database.
The commands, file formats and method are defined in `doc/spec.rst`.

## Install

Python 3.11 or later with numpy is needed, and `openroad` and `sta` on the
path (or named by `BROTULA_OPENROAD` and `BROTULA_STA`) for every step that
reads a database or runs timing.

```
pip install -e .[test]
```

The package also runs from the checkout without installing, as
`python3 -m brotula`.

## Commands

| command | result |
|---|---|
| `brotula plan` | places the macros and writes `plan.tcl`, `plan.json`, `report.md` and `report.json` |
| `brotula plan --previous DIR` | the same after a netlist drop, moving as few macros of the plan in DIR as it can |
| `brotula check` | judges a placed or routed database on the macro rules that signoff does not judge |
| `brotula extract` | writes `snapshot.json`, the engine's view of a database |

A typical run on a floorplan database with two timing modes:

```
brotula plan --odb results/2_1_floorplan.odb --pdn pdn.tcl --rc setRC.tcl \
    --netlist results/1_synth.v --liberty slow.lib --liberty fakeram7_256x32.lib \
    --mode func=func.sdc --mode debug=debug.sdc \
    --min-layer M2 --max-layer M7 --settings brotula.toml --out plan
```

The PDN script is run on a scratch copy of the database to find the power
stripes, and the RC script is read by the trial placement of the refinement
round. With `--snapshot snapshot.json` in place of `--odb` the plan is made
without OpenROAD and without refinement.

`brotula plan` exits 0 with every output written. On any error it prints one
line starting with `brotula: error:`, exits 2 and leaves none of its outputs
in the output folder. The database is only read. The same inputs and seed give
a byte-identical `plan.json` and `plan.tcl`.

## Tests

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It first takes the small ASAP7 block in `tests/cases/mini` to its floorplan,
because the replay and check tests read that database, and runs `make
freeze-check` (the core's sources, constraints, flow settings, periods and
brotula's seed against the manifest `flow/core/freeze.json`) and `make lint`.
These parts then run side by side, and each prints its time:

| part | what it runs | after |
|---|---|---|
| `ci-unit` | the unit tests (`python3 -m pytest -q tests/unit`) | |
| `ci-unit-faults` | the planted faults in the planner, which the unit tests must catch | |
| `ci-smoke` | the core's smoke test on its reduced configuration | |
| `ci-core` | `make core-small-ci PLAN=1`: the reduced core through synthesis, floorplan, `brotula plan`, the macro step, tapcell, PDN with `check_power_grid` on VDD and VSS, placement, global route and `brotula check` | |
| `ci-constraints` | `make constraints-check`: signoff's early run on the reduced core's constraints in both modes, and `tools/check_flow_sdc.py` on the flow's SDC | `ci-core` |
| `ci-core-faults` | every other planted fault, such as those in the constraints, which `make constraints-check` must catch | `ci-core` |

The planted faults are the rows of `tests/faults/table.tsv`, and `make
faults` runs all of them in one go. Each fault is planted in a fresh copy of
the tree and must make its check fail. The check is first run on an unchanged
copy, where it must pass. For a fault in `brotula/NAME.py`, pytest runs
`test_NAME.py` first, so that `-x` stops at the failure early. The rest of
the tests follow, so a fault that this file misses is still caught by any
other test.

The tests that replay `plan.tcl` need `openroad` on the path and the ASAP7
platform of OpenROAD-flow-scripts under `FLOW_HOME`. The older ones are
skipped, with the reason printed, when `openroad` is missing. The row and
stripe tests of the specification fail instead.

## Test blocks and full-size runs

The CPU core in `tests/cases/core` is described in `doc/core.rst`, and its
flow in `doc/core_flow.rst`. Full-size runs are outside CI:

```
make core-full VARIANT=base HALO=1.5          # stock macro placer
make core-full VARIANT=replay PLACEMENT=tests/cases/core/placements/stock-h1.5.tcl
make core-full VARIANT=brotula
make core-trial VARIANT=replay PLACEMENT=tests/cases/core/placements/stock-h1.5.tcl RUN=trial-stock
```

`make core-trial` places the cells of one variant's macro placement with the
global placer and times each mode, as the plan's refinement round does, in
about a minute on the full core.

Each stage's database is kept under `build/core/<run>/results`, and a stage is
run again only when the content of its inputs changes. `build/` is best a
link to a folder outside the checkout. `tools/figures.py` reads a run's
figures from its logs and signoff output and compares them with the bars
(`doc/tools.rst`).

## Status

Figures come from the runs recorded in `runs/`, each of which names the
commit or state it ran. This section was written after commit 38c4af0. Its
full-size figures come from the runs of `runs/08-plan-trials.md` and
`runs/09-frozen-core-runs.md`, made by the engines of commits a31ea0d and
38c4af0. CI (`.ci/run` on a clean clone, empty HOME) passed on 1a89b52 in
1,566 s, with the four planted faults caught.

Met:

- The engine, `brotula check` and the unit tests are in, with a test for
  every finding of the reviews that falls to the tool
  (`doc/design_review.rst`). The specification's own tests pass, those for
  wires over the macros, wrapper groups, cohesion, candidate choice, clock
  entries and plan.tcl's blockages among them.
- The core test block (`tests/cases/core`) synthesizes to 49,962 cells, the 31
  arrays among them, in its full configuration, and its smoke test passes on
  both configurations.
- `brotula plan` gives a legal plan on the full core and on the reduced one.
  On the full core a plan with three candidates took 8 min 37 s and 8 min
  45 s beside three and four flow runs, under the 15-minute bar, and every
  plan made twice was identical (`runs/09-frozen-core-runs.md`).
- CI (`.ci/run` with an empty HOME) passes and catches each of the four
  planted faults.
- The core is frozen at clk 1350 ps and dbg_clk 640 ps (`flow/core/freeze.json`).
  An unedited rerun of the replay gave byte-identical databases through the
  tree step.
- Every dbg_clk-to-array hold path is timed in the debug mode on the full
  core after the tree, worst +20.7 ps (`runs/04-seed-and-hold-checks.md`).

Open:

- No baseline is routed at the frozen periods, so no bar of the first release
  is judged. The replay of the stock placement reached the end of global
  route's repair (setup -100.3 ps, -5.91 ns in the flow's view) and then
  stopped on one track of overflow in the incremental route (GRT-0232). Every
  other stock candidate failed earlier (`runs/07-full-core-runs.md`).
- Against the replay at the tree step, the fourth brotula attempt starts the
  repair after the tree at setup -320 ps and -59.7 ns, where the replay starts
  at -342 ps and -41.3 ns, and its repair had reached -12.3 ns where the
  replay's ended at -3.90 ns, so the TNS bar is not met there. The stock
  placer at 1 um ended that repair at -17.4 ns and the first attempt at
  -29.5 ns (`runs/09-frozen-core-runs.md`). With ideal clocks the fourth
  attempt's placement is 7% better than the replay's, so the gap opens at
  the tree.
- No brotula layout at the frozen periods has been routed or judged by
  signoff.

## Known issues

- No routed baseline exists at the frozen periods. The stock placer fails
  the core at every halo: MPL-0065 at 3 um and more, MPL-0040 at 2 and
  2.5 um, and an unconverged global route at 1 um (run again with the reach
  hook, which carried it through the tree step) and at 1.5 um. The replay of the
  first calibration run's stock placement now passes the tree step, but the
  global route step's incremental route after its repair overflows by one
  track over a data-cache bank and stops with GRT-0232
  (`runs/09-frozen-core-runs.md`). The flow's script gives that route no
  option to allow congestion. Either the step is allowed to hand a small
  overflow to detailed routing, for every variant, or the periods are
  calibrated again with the stock flow routing. Both restart every variant.
- The TNS bar is missed at the tree step by all four brotula attempts
  (`runs/08-plan-trials.md`). The first put each data-cache bank in a group of
  its own in a ring of wide pin channels. The second counted the wires over
  the arrays, tiled each way's banks and added a cohesion term, which brought
  its trial placement level with the stock placement's, but its tree was
  slow. The third added clock entries and three candidate plans and was no
  better at the tree. The cause of the slow trees was plan.tcl's hard halo
  blockages, which OpenROAD's tree builder merges with the macros into
  bounding boxes that cover most of the core. Without them (the fourth
  attempt) the register clock latency fell from 284-594 ps to 201-405 ps,
  against the replay's 186-369 ps, and setup at the start of the repair after
  the tree is -320 ps and -59.7 ns against the replay's -342 ps and -41.3 ns.
  With ideal clocks its placement is 7% better than the replay's, so the
  remaining gap lies in the tree and the arrays' clock taps, and has not been
  traced further. Its repair after the tree was still running when this was
  written.
- The planner's trial placement times ideal clocks, so it cannot see the
  tree. Its ranking held for the first attempt against the stock placement
  but not for the second, whose trial was level with the stock placement's
  and whose tree step started far worse.
- The clock entries were added on a wrong diagnosis of the slow trees, and
  their own effect on the tree has not been measured.
- The calibration at 1350 ps and 640 ps rests on the first calibration run
  (`runs/03-calibration-1400.md`) and is not confirmed by a routed run.
- brotula has not been timed on an idle machine, only beside flow runs.
- The seed hash was taken on the reduced core only. OR_SEED does not reach
  global placement in the installed ORFS (`runs/04-seed-and-hold-checks.md`).
- The reduced configuration has about 20,000 cells, against the limit of
  8,000. Its pipeline stages, register file and multiplier alone exceed 8,000
  cells at XLEN 32, and area-oriented synthesis gave a similar count. It also
  uses a die sized at 60% utilization, because at 65% brotula's area budget
  (macros, 1.5 um halos, channels, I/O keep-outs and cells grown by a tenth
  over a density of 0.80) does not fit.
- The core's settings walk one register stage instead of the specification's
  default of two. Two stages take about 300 s of the dataflow step on the
  full core's 3,514 macro pin bits, over the runtime budget.
- The full core's placement density in `flow/core/brotula.toml` (0.80) is
  above the flow's PLACE_DENSITY (0.60). The stock flow's global placer
  raises its own target to 0.73 on this floorplan, and the budget does not
  close at 0.73 with a growth of a tenth.
- In the full core's dataflow table the tag compares merge into their cache
  module, since each is below the smallest cluster (100 cells). The way mux
  is listed. Design-review finding 3 asks for both.
- After a netlist drop the incremental run can move a group's logic away
  from its held arrays and place the new array beside the moved logic, which
  splits the group. No test fails on it, since the specification does not
  forbid it.
- Wrappers are skipped only in hierarchical netlists. In a flattened netlist
  each wrapped array keeps a group of its own, so the same design groups
  differently in the two forms.
- The legalizer's fallback is a bounded search (up to 120 orders of the
  macros it left out), so a legal arrangement can still be missed. On the
  reduced core every candidate now reaches that fallback, because the
  annealer puts the instruction-cache array on the clk entry in every seed.
  The fix made candidate 1 legal, and it wins the first round, so the
  reduced core's final trial TNS is now -1,756 ps against -1,529 ps before.
- A channel is sized with the core's strap share, not its own, so one whose
  span holds more strap than the average can be a fraction of a wire short.
  Some channels without rows come out wider than their two halos where the
  legalizer's fallback refits them without strap widening, against the
  specification's rule that such a channel is closed to two halos.
- The specification lets a macro sit flush with the core edge with its halo
  outside, while its shape check speaks of the macro with its halos fitting
  the core.
- The legality check does not enforce the pin-facing rule. `brotula check`
  judges it on the placed database.
- On an error the scratch folder is deleted, together with the tool log that
  the error message names.
- An empty congestion report passes `brotula check`'s overflow rule, since
  the router writes the report only when it finds congestion. A stale empty
  report would also pass.
- Nothing has been run on IHP SG13G2 beyond the origin-grid unit test. Its
  lowest stripe layer (TopMetal1, 75.6 um pitch) will make every channel
  with rows widen by up to that pitch or close.
- The core RTL has 16 registers (RV64E) and no MULH instructions, and its
  clock mux is not glitch-free, so `debug_mode` may change only with both
  clocks stopped. A gate-level simulation, a four-state Icarus run and line
  coverage have not been run.
- CI took 24 to 26 minutes on a machine shared with full-size runs, above
  the aim of 20, while its parts ran one after another. They now run side by
  side, and the reduced core's flow with the checks that follow it sets the
  time. From the parts' times in the 1,566 s run we expect 9 to 12 minutes,
  but a whole CI run has not been made since. The three candidate plans add
  two trial placements to the reduced core's plan step.
- The stock tapcell row cut leaves a row piece wherever one macro's grown box
  ends inside another's in x (runs/06). brotula's plan.tcl cuts the rows
  itself, but the stock variants still rely on that cut.
- `tools/figures.py` has been run only on the first calibration run, since no
  run of the frozen core reached its final report.
- OpenROAD's clock tree builder blocks the bounding box of each group of
  touching macros and hard blockages. plan.tcl no longer makes hard halo or
  notch blockages for that reason, but a user's hard blockage touching
  arrays would do the same. This has not been reported upstream.
