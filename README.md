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
How to run it in an ORFS flow is described in `doc/user_guide.rst`.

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
    --netlist results/1_2_yosys.v --liberty slow.lib --liberty fakeram7_256x32.lib \
    --mode func=func.sdc --mode debug=debug.sdc \
    --min-layer M2 --max-layer M7 --settings brotula.toml --out plan
```

The PDN script is run on a scratch copy of the database to find the power
stripes, and the RC script is read by the trial placement of the refinement
round. With `--tree tree.tcl`, a script that builds the clock tree as the
flow's tree step does without its timing repair, every trial also legalizes
the cells, sources the script and times propagated clocks, and the
candidates and the refined round are judged on those figures. With
`--snapshot snapshot.json` in place of `--odb` the plan is made without
OpenROAD and without refinement.

`brotula plan` exits 0 with every output written. On any error it prints one
line starting with `brotula: error:`, exits 2 and leaves none of its outputs
in the output folder. When OpenROAD or OpenSTA failed, the message names the
log of that run, which is kept in a new `brotula-log-` folder under the
system's temporary folder. The database is only read. The same inputs and seed
give a byte-identical `plan.json` and `plan.tcl`.

## Tests

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It first takes the small ASAP7 block in `tests/cases/mini` to its floorplan,
because the replay and check tests read that database, and runs `make
freeze-check` (the core's sources, constraints, flow settings, periods and
brotula's seed against the manifest `flow/core/freeze.json`) and `make lint`
(Verilator on the core and on the IHP case).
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
other test. A check that times out or cannot run is never a catch: its row
counts as failed, and so does every row of a check that does not pass on the
unchanged copy (OpenROAD and OpenSTA notes, section "Planted faults").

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
about a minute on the full core. With `TREE=<script>` the trial builds the
clock tree as well (`--tree`), and so does the plan of `make core-full
VARIANT=brotula`.

`tests/cases/ihp_small` is a four-bank buffer of IHP SG13G2 kit SRAMs (1,506
cells). `make ihp-small` takes it through synthesis, floorplan, `brotula
plan`, the rest of the ORFS flow and `brotula check` in about six minutes
(`flow/ihp_small`, `runs/14-ihp-small.md`), and `signoff run
signoff/ihp_small.toml --only routing,drc,lvs,macros,grid,placement --out
build/signoff/ihp_small` judges the routed database.

Each stage's database is kept under `build/core/<run>/results`, and a stage is
run again only when the content of its inputs changes. `build/` is best a
link to a folder outside the checkout. `tools/figures.py` reads a run's
figures from its logs and signoff output and compares them with the bars
(`doc/tools.rst`).

## Status

Figures come from the runs recorded in `runs/`, each of which names the
commit or state it ran. The flow changed at commit 9417fd1: after the clock
tree the flow SDC no longer puts generated clocks on the array clock mux,
repair keeps a 20% margin on slew and capacitance, and leaf buffers far from
their registers are moved beside them (`runs/15-flow-timing-view.md`). With
both corners loaded, the generated clocks had taken the other corner's
latency up to the mux, so the flow had repaired array paths against misses
of 75 ps (setup) and 78 ps (hold) that signoff does not see. Every routed
figure before that commit comes from the old flow.

Under the fixed flow the replay of the stock placement (`runs/19-fixed-flow-baseline.md`)
routes in 2 h 33 min instead of about 5 h and passes every signoff item that
was run apart from setup and one slew item at the fast corner (14 pins,
1.5% over). Hold at FF is clean (+12.6 ps) and clock slew passes. Its
functional WNS is -51.5 ps, 3.8% of 1350 ps, under the calibration window,
so the core is not calibrated under the fixed flow. At clk 1300 ps and
dbg_clk 630 ps (`runs/21-calibration-1300-630.md`) the functional WNS is
7.2% of the period, inside the window, but the dbg_clk endpoints' is 12.1%,
above it, and that run fails clock slew at TT on two pins and the slew item
on 27. The manifest holds clk 1300 ps and dbg_clk 635 ps, with three flow
changes for those misses (`doc/core_flow.rst`, Status); no run has been made
at these periods or with those changes yet.

Bars on the full core, routed and judged by signoff, from the old flow
(`runs/11-calibration-and-detours.md`, baseline the replay, brotula the
fourth attempt planned by commit 38c4af0):

| bar | baseline | brotula | limit | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | met |
| setup TNS at SS, func | -1.919 ns | -7.347 ns | -1.535 ns or better | missed |
| setup TNS at SS, debug | -1.757 ns | -9.682 ns | -1.405 ns or better | missed |
| setup TNS at SS, debug, dbg_clk endpoints | -0.938 ns | -6.295 ns | -0.751 ns or better | missed |
| detailed-route wirelength | 456,054 um | 450,431 um | 465,175 um at most | met |
| standard-cell area | 6,268 um2 | 6,221 um2 | 6,394 um2 at most | met |
| hold WNS at FF, func / debug | +9.8 / -7.5 ps | -0.8 / +18.5 ps | 0 or more | missed |
| `brotula plan`, 8 cores, alone | | 8 min 26 s | under 15 min | met |

- Under the fixed flow the fourth attempt's tree step ends at -0.765 ns
  (func) and -0.447 ns (debug) against the replay's -0.093 and -0.041 ns,
  mostly on paths into the arrays, whose clocks come 25.7 ps before the
  registers that feed them (`runs/16-tree-step-trace.md`). Routed and judged
  by signoff at the same periods as the replay, it is level in the
  functional mode (-1.998 against -1.953 ns) and 90% behind in the debug
  mode (-1.713 against -0.901 ns), misses hold at FF on array inputs by up
  to 24 ps, and passes `brotula check` (`runs/20-fourth-attempt-fixed-flow.md`).
- Neither the planner's ideal trial nor the new clock tree trial (`--tree`)
  ranks the five placements run so far as the flow's tree step does (3 and 6
  of 9 pairs, `runs/17-trial-ranking.md`), so the core's plans are still
  chosen on the ideal trial.
- `brotula check` passes on the routed brotula layout of the old flow
  (mirrors, pins facing the interior, halos, stranded regions, channel
  overflow).
- The engine, `brotula check` and the unit tests are in, with a test for
  every finding of the reviews that falls to the tool, or the finding listed
  as open (`doc/design_review.rst`). 935 unit tests pass and one is an
  expected failure (below).
- The core test block (`tests/cases/core`) synthesizes to 49,962 cells, the
  31 arrays among them, in its full configuration, and its smoke test passes
  on both configurations.
- The netlist drop that adds a fifth data-cache way has been planned
  incrementally and afresh, not yet run through the flow
  (`runs/18-netlist-drop.md`).
- The small IHP SG13G2 case routes with no open macro pin and passes
  signoff's layout checks (`runs/14-ihp-small.md`); `make ihp-small` passed
  again, `brotula check` included, with the engine of commit 8d2f8cd.
- CI (`.ci/run` on a clean clone, empty HOME) passed on e2c2ede in 9 min
  19 s beside two full-size flow runs and on 3938151 in 8 min 41 s, the four
  planted faults caught each time. Commit 7c432e4 moved one test helper, and
  the unit tests passed on it (935, one expected failure).

Open:

- The TNS bar on the full core, after four attempts, and the calibration
  under the fixed flow.
- The slew item at the fast corner on the replay under the fixed flow.
- The L2 slice on IHP SG13G2 and the routed netlist drop (second release).

## Known issues

- The baseline is the replay of the stock placement, because the stock
  placer itself fails the core at every halo: MPL-0065 at 3 um and more,
  MPL-0040 at 2 and 2.5 um, and a first global route that does not converge
  at 1 and 1.5 um (`runs/07-full-core-runs.md`, `runs/10-routed-core.md`).
  Run again at 1.5 um under the fixed flow and the periods of 1300 and 630
  ps, it placed the arrays differently and stopped in the PDN step with
  PDN-0179 (`runs/19-fixed-flow-baseline.md`).
- The global route step lets its incremental routes after repair keep
  overflow (`flow/core/grt_pre.tcl`), and the detailed route step first
  routes the repaired netlist once more as a whole (`flow/core/drt_pre.tcl`).
  Both act on every variant and were added after the freeze. Without the
  first the baseline stopped with GRT-0232 on one track of overflow in 30
  tiles; without the second its incremental routes took repaired nets
  across the die and no repair timed them. The global route step's own
  database still holds those routes.
- The TNS bar is missed by the fourth attempt, the only one routed, by a
  factor of four (func, -7.35 against -1.92 ns) to seven (dbg_clk
  endpoints), in the old flow (`runs/11-calibration-and-detours.md`), and
  under the fixed flow by 2% (func) to 90% (debug) against the replay at the
  same, uncalibrated periods (`runs/20-fourth-attempt-fixed-flow.md`). That
  flow repaired against a corner-mixed view of the array clocks
  (`runs/15-flow-timing-view.md`). Under the fixed flow the attempt still
  ends the tree step eight times behind in the functional mode and eleven
  times in the debug mode, on the paths into the arrays, whose clocks arrive
  25.7 ps before their feeding registers' where the replay's arrive 9.7 ps
  after (`runs/16-tree-step-trace.md`). The flow balances the arrays' mean
  latency against all registers, not against those that feed the arrays.
  No attempt answering that cause has been made.
- The flow changes and the dbg_clk period of 635 ps frozen at commit
  "Flow: slew margin 25%, slew repair after timing repair, far-leaf split,
  array taps by predicted loss; dbg_clk 635 ps" have not been through a full
  run. The machine that held the kept databases was replaced, so every stage
  starts from synthesis. Their effect on the baseline, and whether they weaken
  it, is unmeasured.
- `brotula plan` on the full core stopped at its runtime limit of 900 s on
  the replaced machine (the engine of commit 1319f77, 7 flow cores, beside
  one single-threaded OpenROAD run), where it had taken 8 min 26 s alone on
  8 cores. It printed nothing before the limit, so the slow step is not
  known; the fifth attempt's plan has not been made.
- CI on a clean clone of commit 5ad3528, on the replaced machine, failed: the
  unit suite took 19 min 40 s beside the other lanes (935 passed, one
  expected failure) and the fault runner timed out its unchanged-tree check
  at 900 s, so the three unit faults were not judged. The fault lane now
  gives each check 2700 s, and CI on a clean clone of fdce9f4 passed in about
  26 minutes, over the 20 aimed at (unit suite 20 min 38 s, four faults
  caught).
- The core is not calibrated under the fixed flow. At 1350 and 640 ps the
  replay's functional WNS was 3.8% of the period, under the window of 5 to
  10% (`runs/19-fixed-flow-baseline.md`); at 1300 and 630 ps it is 7.2%, but
  the dbg_clk endpoints' is 12.1%, above it
  (`runs/21-calibration-1300-630.md`). The next run sets dbg_clk between 630
  and 640 ps. The stock placer at 1.5 um stopped in the PDN step at the new
  periods, and the rerun for the noise has not been made. The manifest holds
  1300 and 635 ps, not yet run.
- The replay under the fixed flow fails signoff's slew item at the fast
  corner on 14 pins, up to 0.3247 ns against 0.32, although repair keeps a
  20% margin. They are sinks of one 55-sink net whose final route no repair
  saw, and why the fast corner reads more slew there than the slow one was
  not traced. The
  array clock buffers still stand up to 42 um from their pins, since the
  stock placement's abutting banks leave no row near them.
- The old flow's layouts failed signoff's slew items, clock slew at TT and
  hold at FF on one endpoint each (`runs/11-calibration-and-detours.md`,
  `runs/12-clock-slew.md`, `runs/13-tree-leaf-probe.md`). The fixed flow
  cleared the clock slew and hold items on the replay.
- The setup repair after the tree is most of a run's time. Its main phase
  gains little after about 900 iterations, while its last phase carries most
  of the result (the replay's endpoint TNS went from -2.81 to -0.12 ns
  there). A cap on the main phase was not tried
  (`runs/15-flow-timing-view.md`).
- A brotula run that reuses an earlier attempt's plan (the `fx-brotula`
  runs) keeps that plan only while its plan stamp matches: any change to the
  engine makes the plan stage run again with the new engine. Those runs were
  restamped by hand with the hash part of `flow/stage.sh`.
- `brotula check`'s overflow rule needs the router's congestion report, which
  the router writes only when it finds congestion. The core's flow makes it
  empty before global routing from commit d906948 on. The two routed runs
  of `runs/10-routed-core.md` predate that, so the brotula run was judged
  with an empty report made after the run.
- Neither trial is fit to choose among the core's plans: on the five
  placements run so far the ideal trial agrees with the flow's tree step on
  3 of the 9 pairs that the flow separates by more than 5%, and the clock
  tree trial (`--tree`) on 6 (`runs/17-trial-ranking.md`). Both put the
  fourth attempt ahead of the stock placement. The review of the tree trial
  left rows 28 to 35 of `doc/design_review.rst` open, among them the
  parasitics script that the plan is given (the platform's, where the flow
  sources its own) and a tree script that hangs or moves a macro. The core's
  flow has no tree script in the repository.
- The clock entries were added on a wrong diagnosis of the slow trees, and
  their own effect on the tree has not been measured.
- The seed hash was taken on the reduced core only. OR_SEED does not reach
  global placement in the installed ORFS (`runs/04-seed-and-hold-checks.md`).
- The reduced configuration uses a die sized at 60% utilization, because at
  65% brotula's area budget (macros, 1.5 um halos, channels, I/O keep-outs
  and cells grown by a tenth over a density of 0.80) does not fit. It is
  sized by CI's time, not by a cell count (`doc/core.rst`).
- The core's settings walk one register stage instead of the specification's
  default of two. Two stages take about 300 s of the dataflow step on the
  full core's 3,514 macro pin bits, over the runtime budget.
- The full core's placement density in `flow/core/brotula.toml` (0.80) is
  above the flow's PLACE_DENSITY (0.60). The stock flow's global placer
  raises its own target to 0.73 on this floorplan, and the budget does not
  close at 0.73 with a growth of a tenth.
- A module below the smallest cluster that meets a movable macro's signal
  net is now a cluster of its own, so the full core's plan lists its six tag
  compares (25 and 26 cells) and the two TLB compares. Each tag compare's
  strongest link is to the data arrays, not to its own tag array, because
  the walk credits it over the wide data buses. The effect on a routed plan
  has not been measured.
- After a netlist drop, the repair that places a group's new arrays beside
  its held ones keeps the mirror that each array had. Next to a held array
  whose pins would then face the core edge from too close, the hard check
  refuses the spot and the group is released, although the other mirror
  would have been legal there. A test case first met it; the tests now
  place that case away from the edge.
- The fault runner kills a timed-out check's processes by a marker in their
  environment. A child process that clears its environment would escape the
  kill. This case is not tested.
- Tied-off macro pins no longer count as channel wires, and the strap and
  row tests of the specification build arrays with most write-data inputs
  tied off. Those tests now drive every input for the cases that need rows,
  but two sweeps (`test_planned_channels_hold_a_strap_pair_or_have_no_rows`
  and the grid-halo cases of `test_channel_stripes_lie_beyond_every_halo`)
  still pass with tied inputs, where no channel keeps rows, so they exercise
  only their closed-channel branch. With every input driven, one phase of
  each fails: a refitted channel of demand 150 is closed as a notch, and a
  5.38 um gap of demand 0 is closed as a notch, which the tests refuse as not
  exactly two halos. Whether the tests or the engine should change there has
  not been settled.
- The netlist drop that adds a fifth data-cache way does not fit the
  four-way core's die at the area budget (1,058 um2 short), so the drop has
  a die of its own, sized like the core's. On it the incremental run from
  the fourth attempt's plan held 13 of 30 arrays and released the four older
  data ways and the DTLB, 17 arrays in all, since each data way is a group of
  its own and the new way's group has no held arrays to anchor it. No flow
  stage has run on either drop plan (`runs/18-netlist-drop.md`).
- Wrappers are skipped only in hierarchical netlists. In a flattened netlist
  each wrapped array keeps a group of its own, so the same design groups
  differently in the two forms.
- The legalizer's fallback is a bounded search (up to 120 orders of the
  macros it left out), so a legal arrangement can still be missed. On the
  reduced core every candidate now reaches that fallback, because the
  annealer puts the instruction-cache array on the clk entry in every seed.
  The fix made candidate 1 legal, and it won the first round, so the
  reduced core's final trial TNS went from -1,529 to -1,756 ps. With the
  cluster rule of commit 1038c4c the reduced core's plan in CI keeps
  candidate 0 at -1,312 ps in the functional mode.
- A channel is sized with the core's strap share, not its own, so one whose
  span holds more strap than the average can be a fraction of a wire short.
- The legalizer's power-grid rule (a stripe of each supply net wholly within
  one of the macro's supply shapes) was drawn from the flow's PDN step on
  the full core: a tag array whose VDD stripes each overhung a bar end by 6
  and 100 nm got no via. pdngen's own via rule was not read, so the rule can
  shift a macro that a partial overlap would have powered. A pin's net is its
  connection in the snapshot, or else its name, and the snapshot has no
  supply connection for movable macros, because the extraction reads them
  before the PDN script's global connections. Fixed macros are not judged,
  and a plan that finds no shift, for the macro alone or with the macros
  joined to it by a channel, gets no other remedy (orientation, refit)
  before the error.
- The hard check refuses a pin edge within two halos of the core edge that it
  faces, but the solver and the fallback placer do not steer away from it,
  so such a plan is refused rather than mended. One refined plan of the full
  core, made while the cluster rule was being written, was refused that way
  and its round 0 was kept. The shifts of the power-grid rule skip such
  positions.
- `test_whole_stripe_counts_where_no_lower_stripe_crosses_the_bars` (in
  `tests/unit/spec/test_power_reach.py`) is an expected failure. It was
  written to an earlier wording of the specification, under which a macro's
  pins count as reached by a stripe on a higher layer where no stripe of the
  lowest layer crosses them. The specification now takes the lowest layer
  with stripes of the net in that direction, since the PDN script connects a
  macro's pins to one layer only.
- A fixed macro whose pins face the core edge, or another fixed macro's
  back, from closer than two halos cannot be mended by any plan. `brotula
  plan` reports it as a pin-facing exception and exits 0, while `brotula
  check` fails the placed database on it. The rule is one function for both.
- `brotula check` judges a congestion report stale only by its modification
  time against the placed database (`--placed`), so a report copied with new
  dates, or a database touched after the route, is not caught.
- The legalizer's fallback now names the macros it placed and the channels
  left short of their sized width, with a warning on stderr, but it does not
  size those channels. The reduced core in CI reaches the fallback with all
  seven arrays and prints that warning.
- The solver steers a gap between groups until its raw row span is
  `min_region_um`, while the row scan judges whole sites, so a gap steered
  open can still be closed as a notch.
- On IHP SG13G2 only the small case of `runs/14-ihp-small.md` has been run.
  Its lowest stripe layer (TopMetal1, 75.6 um pitch) closed both gaps
  between the array columns (56.4 um each). That run found five weaknesses
  of the engine. Two are mended since: tied-off macro pins (206 on each kit
  SRAM) no longer count as channel wires, and channel capacity takes the
  platform's tracks (0.42 um on Metal2 and Metal4, 0.48 um on Metal3 and
  Metal5) in place of the technology LEF's pitch. With both, the plan of the
  case mirrors and swaps the arrays between the corners, and it has not been
  through the flow. The fallback that placed its arrays is now reported
  with a warning. Two are not mended: Metal5 over the arrays is credited with
  wires that must first climb past the obstructed Metal3 and Metal4; and the
  snapshot has no stripes of a macro grid, since the macros are unplaced at
  extraction. The case has no smoke test, and its timing was not judged.
- Trying the user guide as a new user found these, none of them changed:
  with `--previous` naming the same folder as `--out`, any error empties
  that folder and so deletes the earlier plan; the channel table lists
  closed row pieces along a core edge as channels; on IHP SG13G2 the
  power-grid rule judges nothing, since the SRAMs' supply pins carry the
  names `VDD!`, `VDDARRAY!` and `VSS!`, which no stripe's net has; the
  report's logic centroid comes from the annealer's cluster places, so the
  distance and reason code of an unmoved macro change from run to run;
  `brotula check` takes a halo of 2 um unless it is given the plan's
  settings; its `stranded` rule passes when no channel was judged;
  `flow/brotula_plan.sh` passes `--top core`; and a plan prints nothing on
  success but its warnings, so the flow's plan log is mostly empty.
- The core RTL has 16 registers (RV64E) and no MULH instructions, and its
  clock mux is not glitch-free, so `debug_mode` may change only with both
  clocks stopped. A gate-level simulation, a four-state Icarus run and line
  coverage have not been run.
- CI's parts run side by side, and the reduced core's flow with the checks
  that follow it sets the time (534 s of the 605 s run on 326a3a4, idle
  machine; 331 s of the 380 s run on 1038c4c, beside two full-size flow
  runs at a lower priority). The three candidate plans add two trial
  placements to the reduced core's plan step.
- The stock tapcell row cut leaves a row piece wherever one macro's grown box
  ends inside another's in x (runs/06). brotula's plan.tcl cuts the rows
  itself, but the stock variants still rely on that cut.
- `tools/figures.py` reads the overflow left after repair from the run's
  congestion report, which the core's flow writes from commit d906948 on.
  It stops on runs made before that, such as the fourth brotula attempt of
  `runs/10-routed-core.md`, whose folder has no report.
- OpenROAD's clock tree builder blocks the bounding box of each group of
  touching macros and hard blockages. plan.tcl no longer makes hard halo or
  notch blockages for that reason, but a user's hard blockage touching
  arrays would do the same. This has not been reported upstream.
