# History of the full-core runs and detail of the known issues

This record gathers what the README used to carry about earlier attempts, the
old flow, the calibration and CI, and the detail behind each of its known
issues. Figures come from the records named beside them. Where no record is
named, the figure was stated in the README alone and no log of it is kept in
`runs/`.

## The old flow and the fixed flow

The flow changed at commit 9417fd1 (`runs/15-flow-timing-view.md`). Before it,
the flow SDC put generated clocks on the array clock mux after the tree. With
both corners loaded, those clocks took the other corner's latency up to the
mux, so the flow repaired array paths against misses of 75 ps (setup) and
78 ps (hold) that signoff does not see. From 9417fd1 on, the flow SDC has no
generated clocks after the tree, repair keeps a 20% margin on slew and
capacitance, and leaf buffers far from their registers are moved beside them.
Every routed figure before that commit comes from the old flow.

Commit 5ad3528 froze three more flow changes and a dbg_clk period of 635 ps
for the misses of `runs/21-calibration-1300-630.md` (Core flow notes,
Status). They have not been through a full run. The machine that held the
kept databases was replaced, so every stage starts from synthesis again, and
their effect on the baseline, including whether they weaken it, is
unmeasured.

## Baseline candidates and the route hooks

The baseline is the replay of the stock placement, because the stock placer
fails the core at every halo we tried:

| halo | stock placer's outcome | record |
|---|---|---|
| 3 um and more | MPL-0065 | `runs/07-full-core-runs.md` |
| 2 and 2.5 um | MPL-0040 | `runs/07-full-core-runs.md` |
| 1 and 1.5 um | first global route does not converge | `runs/07-full-core-runs.md`, `runs/10-routed-core.md` |
| 1.5 um, fixed flow at 1300 and 630 ps | arrays placed differently, PDN step stops with PDN-0179 | `runs/19-fixed-flow-baseline.md` |

Two hooks were added to the core's flow after the freeze, and both act on
every variant:

- `flow/core/grt_pre.tcl` lets the global route step's incremental routes
  after repair keep overflow. Without it the baseline stopped with GRT-0232
  on one track of overflow in 30 tiles (`runs/09-frozen-core-runs.md`,
  `runs/10-routed-core.md`).
- `flow/core/drt_pre.tcl` makes the detailed route step first route the
  repaired netlist once more as a whole. Without it the baseline's
  incremental routes took repaired nets across the die, and no repair timed
  them (`runs/11-calibration-and-detours.md`).

The global route step's own database still holds those incremental routes.

## The TNS bar across the attempts

Four brotula attempts have been planned and one, the fourth, has been routed.
The old flow repaired it against the corner-mixed view of the array clocks
described above.

| flow, periods | func TNS, baseline / fourth attempt | debug TNS, baseline / fourth attempt | record |
|---|---|---|---|
| old flow, 1350 / 640 ps, calibrated | -1.919 / -7.347 ns | -1.757 / -9.682 ns | `runs/11-calibration-and-detours.md` |
| fixed flow, 1350 / 640 ps, not calibrated | -1.953 / -1.998 ns | -0.901 / -1.713 ns | `runs/20-fourth-attempt-fixed-flow.md` |

In the old flow the fourth attempt missed by a factor of four (func) to seven
(dbg_clk endpoints). Under the fixed flow it is level in the functional mode
(2% behind) and 90% behind in the debug mode, at periods that are not
calibrated. It misses hold at FF there on array inputs by up to 24 ps and
passes `brotula check`.

The tree step shows where the loss starts (`runs/16-tree-step-trace.md`).
Under the fixed flow the fourth attempt ends that step at -0.765 ns (func)
and -0.447 ns (debug), against the replay's -0.093 and -0.041 ns, so eight
times behind in the functional mode and eleven times in the debug mode. The
loss is on the paths into the arrays. The arrays' clocks arrive 25.7 ps
before those of their feeding registers, where the replay's arrive 9.7 ps
after. The flow balances the arrays' mean latency against all registers, not
against those that feed the arrays. No attempt answering that cause has been
made.

## Bars of the earlier flows

The README's bars table carried these rows before the calibration at 1255 and
690 ps. The runs are listed in the README's Status.

| bar | run | baseline | brotula | limit | result |
|---|---|---|---|---|---|
| routed DRC violations | old flow | 0 | 0 | 0 | met |
| setup TNS at SS, func | old flow | -1.919 ns | -7.347 ns | -1.535 ns or better | missed |
| setup TNS at SS, debug | old flow | -1.757 ns | -9.682 ns | -1.405 ns or better | missed |
| setup TNS at SS, debug, dbg_clk endpoints | old flow | -0.938 ns | -6.295 ns | -0.751 ns or better | missed |
| detailed-route wirelength | old flow | 456,054 um | 450,431 um | 465,175 um at most | met |
| standard-cell area | old flow | 6,268 um2 | 6,221 um2 | 6,394 um2 at most | met |
| hold WNS at FF, func / debug | old flow | +9.8 / -7.5 ps | -0.8 / +18.5 ps | 0 or more | missed |
| `brotula check` on the routed layout (mirrors, pins facing the interior, halos, stranded regions, channel overflow) | old flow | | passes | every rule | met |
| `brotula plan` run time | plan alone, 8 cores | | 8 min 26 s | under 15 min | met |
| `brotula plan` run time | replaced machine | | stopped at its 900 s limit | under 15 min | missed |
| `brotula plan` run time | fifth attempt's plan | | 4 min 24 s | under 15 min | met |
| setup TNS at SS, func | fixed flow | -1.953 ns | -1.998 ns | not set | not judged |
| setup TNS at SS, debug | fixed flow | -0.901 ns | -1.713 ns | not set | not judged |
| hold WNS at FF | fixed flow | +12.6 ps | misses on array inputs by up to 24 ps | 0 or more | missed |
| `brotula check` on the routed layout | fixed flow | | passes | every rule | met |
| endpoint TNS in the flow's view during the repair after the tree | fifth attempt | -5.82 ns (iteration 2,440) | -42.0 ns (iteration 3,240) | | not routed |

The fixed flow's TNS rows were not judged, because its baseline was not
calibrated.

## Runs before the tap rounds

The README's table of runs carried these rows before the calibration at 1255
and 690 ps.

| run | record | flow | brotula plan | clk / dbg_clk | outcome |
|---|---|---|---|---|---|
| old flow | `runs/11-calibration-and-detours.md` | 8ae2135 | fourth attempt, planned by commit 38c4af0 | 1350 / 640 ps | baseline calibrated, TNS bar missed |
| plan alone, 8 cores | `runs/10-routed-core.md` | | engine of commit 49f04a6 | 1350 / 640 ps | 8 min 26 s |
| replaced machine | none | | engine of commit 1319f77, 7 flow cores, beside one OpenROAD run | | stopped at 900 s |
| fifth attempt's plan | `runs/23-fifth-attempt.md` | | engine of commit 528c758, alone on the machine | 1300 / 635 ps | 4 min 24 s |
| fixed flow, replay | `runs/19-fixed-flow-baseline.md` | 9417fd1 | | 1350 / 640 ps | baseline not calibrated (3.8%) |
| fixed flow, fourth attempt | `runs/20-fourth-attempt-fixed-flow.md` | 9417fd1 | fourth attempt, planned by commit 38c4af0 | 1350 / 640 ps | level in func, 90% behind in debug |
| calibration, replay | `runs/21-calibration-1300-630.md` | 9417fd1, periods of commit 5171f2f | | 1300 / 630 ps | func inside the window, dbg_clk endpoints above it |
| calibration, replay and rerun | `runs/22-calibration-1300-635.md` | c8b1ecb | | 1300 / 635 ps | rerun byte-identical; func clk endpoints 5.5%, dbg_clk endpoints 19.0%, above the window |
| fifth attempt | `runs/23-fifth-attempt.md` | c8b1ecb | engine of commit 528c758, same plan from 7f040b2 | 1300 / 635 ps | seven times behind at the tree step, stopped there |
| stock placer at 1.5 um | `runs/22-calibration-1300-635.md` | c8b1ecb | | 1300 / 635 ps | PDN-0179 in the PDN step |

## Calibration

The window is a slow-corner WNS of 5 to 10% of the period, for clk in the
functional mode and for dbg_clk's endpoints in the debug mode.

| flow | clk / dbg_clk | func WNS | dbg_clk endpoints' WNS | record |
|---|---|---|---|---|
| old flow | 1350 / 640 ps | 5.0% | 7.8% | `runs/11-calibration-and-detours.md` |
| fixed flow | 1350 / 640 ps | 3.8% (-51.5 ps) | 5.7% | `runs/19-fixed-flow-baseline.md` |
| fixed flow | 1300 / 630 ps | 7.2% | 12.1% | `runs/21-calibration-1300-630.md` |
| fixed flow with the changes of 5ad3528 | 1300 / 635 ps | not run | not run | |

The core is therefore not calibrated under the fixed flow. The run at 1300
and 630 ps also failed clock slew at TT on two pins and the slew item on 27.
The next run sets dbg_clk between 630 and 640 ps, and the manifest holds 1300
and 635 ps. The stock placer at 1.5 um stopped in the PDN step at the new
periods. The unedited rerun that measures the noise has not been made under
the fixed flow.

## Slew, clock slew and hold

The old flow's layouts failed signoff's slew items, and clock slew at TT and
hold at FF on one endpoint each (`runs/11-calibration-and-detours.md`,
`runs/12-clock-slew.md`, `runs/13-tree-leaf-probe.md`). The fixed flow
cleared the clock slew and hold items on the replay.

The replay under the fixed flow still fails signoff's slew item at the fast
corner on 14 pins, up to 0.3247 ns against 0.32 ns, although repair keeps a
20% margin (`runs/19-fixed-flow-baseline.md`). They are sinks of one 55-sink
net whose final route no repair saw. Why the fast corner reads more slew there
than the slow one was not traced. The array clock buffers still stand up to
42 um from their pins, since the stock placement's abutting banks leave no
row near them (`runs/16-tree-step-trace.md`).

## Flow run time

The setup repair after the tree is most of a run's time. Its main phase gains
little after about 900 iterations, while its last phase carries most of the
result. The replay's endpoint TNS went from -2.81 to -0.12 ns in that last
phase. A cap on the main phase was not tried
(`runs/15-flow-timing-view.md`).

## Plan run time

`brotula plan` on the full core took 8 min 26 s alone on 8 cores
(`runs/10-routed-core.md`). On the replaced machine it stopped at its runtime
limit of 900 s. That run used the engine of commit 1319f77 with 7 flow cores,
beside one single-threaded OpenROAD run. It printed nothing before the limit,
so the slow step is not known, and the fifth attempt's plan has not been
made.

## Trials and clock entries

Neither trial is fit to choose among the core's plans
(`runs/17-trial-ranking.md`). On the five placements run so far, the ideal
trial agrees with the flow's tree step on 3 of the 9 pairs that the flow
separates by more than 5%, and the clock tree trial (`--tree`) on 6. Both put
the fourth attempt ahead of the stock placement. The core's plans are
therefore still chosen on the ideal trial.

The review of the tree trial left rows 28 to 35 of the Design review open
(Full-size runs). Among them are the parasitics script that the plan is given
(the platform's, where the flow sources its own) and a tree script that hangs
or moves a macro. The core's flow has no tree script in the repository.

The clock entries of the third attempt were added on a wrong diagnosis of the
slow trees (`runs/08-plan-trials.md`). Their own effect on the tree has not
been measured.

## Flow bookkeeping

- A brotula run that reuses an earlier attempt's plan (the `fx-brotula` runs)
  keeps that plan only while its plan stamp matches. Any change to the engine
  makes the plan stage run again with the new engine. Those runs were
  restamped by hand with the hash part of `flow/stage.sh`.
- `brotula check`'s overflow rule needs the router's congestion report, which
  the router writes only when it finds congestion. The core's flow makes the
  report empty before global routing from commit d906948 on. The two routed
  runs of `runs/10-routed-core.md` predate that, so the brotula run was judged
  with an empty report made after the run.
- `tools/figures.py` reads the overflow left after repair from the run's
  congestion report. It stops on runs made before d906948, such as the fourth
  brotula attempt of `runs/10-routed-core.md`, whose folder has no report.
- The stock tapcell row cut leaves a row piece wherever one macro's grown box
  ends inside another's in x (`runs/06-brotula-pdn-rows.md`). brotula's
  plan.tcl cuts the rows itself, but the stock variants still rely on that
  cut.
- OpenROAD's clock tree builder blocks the bounding box of each group of
  touching macros and hard blockages. plan.tcl no longer makes hard halo or
  notch blockages for that reason, but a user's hard blockage touching arrays
  would do the same. This has not been reported upstream.
- The seed hash was taken on the reduced core only. OR_SEED does not reach
  global placement in the installed ORFS (`runs/04-seed-and-hold-checks.md`).

## Settings of the core

- The reduced configuration uses a die sized at 60% utilization. At 65%,
  brotula's area budget (macros, 1.5 um halos, channels, I/O keep-outs, and
  cells grown by a tenth over a density of 0.80) does not fit. The reduced
  configuration is sized by CI's time, not by a cell count (Core, Derivation
  of the main sizes).
- The core's settings walk one register stage instead of the specification's
  default of two. Two stages take about 300 s of the dataflow step on the
  full core's 3,514 macro pin bits, which is over the runtime budget.
- The full core's placement density in `flow/core/brotula.toml` (0.80) is
  above the flow's PLACE_DENSITY (0.60). The stock flow's global placer raises
  its own target to 0.73 on this floorplan, and the budget does not close at
  0.73 with a growth of a tenth.

## Engine

- A module below the smallest cluster that meets a movable macro's signal net
  is now a cluster of its own. The full core's plan therefore lists its six
  tag compares (25 and 26 cells) and the two TLB compares. Each tag compare's
  strongest link is to the data arrays rather than its own tag array, because
  the walk credits it over the wide data buses. The effect on a routed plan
  has not been measured.
- After a netlist drop, the repair that places a group's new arrays beside
  its held ones keeps the mirror that each array had. Next to a held array
  whose pins would then face the core edge from too close, the hard check
  refuses the spot and the group is released, although the other mirror would
  have been legal there. A test case first met it, and the tests now place
  that case away from the edge.
- The netlist drop that adds a fifth data-cache way does not fit the four-way
  core's die at the area budget (1,058 um2 short), so the drop has a die of
  its own, sized like the core's. On it the incremental run from the fourth
  attempt's plan held 13 of 30 arrays and released the four older data ways
  and the DTLB, 17 arrays in all. Each data way is a group of its own, and the
  new way's group has no held arrays to anchor it. No flow stage has run on
  either drop plan (`runs/18-netlist-drop.md`).
- Wrappers are skipped only in hierarchical netlists. In a flattened netlist
  each wrapped array keeps a group of its own, so the same design groups
  differently in the two forms.
- The legalizer's fallback is a bounded search (up to 120 orders of the
  macros it left out), so a legal arrangement can still be missed. On the
  reduced core every candidate now reaches that fallback, because the
  annealer puts the instruction-cache array on the clk entry in every seed.
  The fix made candidate 1 legal, and it won the first round, so the reduced
  core's final trial TNS went from -1,529 to -1,756 ps. With the cluster rule
  of commit 1038c4c the reduced core's plan in CI keeps candidate 0 at
  -1,312 ps in the functional mode.
- The legalizer's fallback names the macros it placed and the channels left
  short of their sized width, with a warning on stderr, but it does not size
  those channels. The reduced core in CI reaches the fallback with all seven
  arrays and prints that warning.
- A channel is sized with the core's strap share, not its own, so one whose
  span holds more strap than the average can be a fraction of a wire short.
- The solver steers a gap between groups until its raw row span is
  `min_region_um`, while the row scan judges whole sites, so a gap steered
  open can still be closed as a notch.
- The legalizer's power-grid rule (a stripe of each supply net wholly within
  one of the macro's supply shapes) was drawn from the flow's PDN step on the
  full core, where a tag array whose VDD stripes each overhung a bar end by 6
  and 100 nm got no via. pdngen's own via rule was not read, so the rule can
  shift a macro that a partial overlap would have powered. A pin's net is its
  connection in the snapshot, or else its name. The snapshot has no supply
  connection for movable macros, because the extraction reads them before the
  PDN script's global connections. Fixed macros are not judged. A plan that
  finds no shift, for the macro alone or with the macros joined to it by a
  channel, gets no other remedy (orientation, refit) before the error.
- The hard check refuses a pin edge within two halos of the core edge that it
  faces, but the solver and the fallback placer do not steer away from it, so
  such a plan is refused rather than mended. One refined plan of the full
  core, made while the cluster rule was being written, was refused that way
  and its round 0 was kept. The shifts of the power-grid rule skip such
  positions.
- A fixed macro whose pins face the core edge, or another fixed macro's back,
  from closer than two halos cannot be mended by any plan. `brotula plan`
  reports it as a pin-facing exception and exits 0, while `brotula check`
  fails the placed database on it. The rule is one function for both.
- `brotula check` judges a congestion report stale only by its modification
  time against the placed database (`--placed`), so a report copied with new
  dates, or a database touched after the route, is not caught.

## Tests

- `test_whole_stripe_counts_where_no_lower_stripe_crosses_the_bars` (in
  `tests/unit/spec/test_power_reach.py`) is an expected failure. It was
  written to an earlier wording of the specification, under which a macro's
  pins count as reached by a stripe on a higher layer where no stripe of the
  lowest layer crosses them. The specification now takes the lowest layer
  with stripes of the net in that direction, since the PDN script connects a
  macro's pins to one layer only.
- Tied-off macro pins no longer count as channel wires, and the strap and row
  tests of the specification build arrays with most write-data inputs tied
  off. Those tests now drive every input for the cases that need rows. Two
  sweeps still pass with tied inputs, where no channel keeps rows, so they
  exercise only their closed-channel branch. They are
  `test_planned_channels_hold_a_strap_pair_or_have_no_rows` and the grid-halo
  cases of `test_channel_stripes_lie_beyond_every_halo`. With every input
  driven, one phase of each fails. A refitted channel of demand 150 is closed
  as a notch, and a 5.38 um gap of demand 0 is closed as a notch, which the
  tests refuse as not exactly two halos. Whether the tests or the engine
  should change there has not been settled.
- The fault runner kills a timed-out check's processes by a marker in their
  environment. A child process that clears its environment would escape the
  kill. This case is not tested.

## IHP SG13G2

Only the small case of `runs/14-ihp-small.md` has been run on IHP SG13G2. Its
lowest stripe layer (TopMetal1, 75.6 um pitch) closed both gaps between the
array columns (56.4 um each). That run found five weaknesses of the engine:

| weakness | state |
|---|---|
| tied-off macro pins (206 on each kit SRAM) counted as channel wires | mended |
| channel capacity from the technology LEF's pitch | mended, the platform's tracks are used (0.42 um on Metal2 and Metal4, 0.48 um on Metal3 and Metal5) |
| fallback placement without a warning | now reported with a warning |
| Metal5 over the arrays credited with wires that must first climb past the obstructed Metal3 and Metal4 | not mended |
| no stripes of a macro grid in the snapshot, since the macros are unplaced at extraction | not mended |

With the two mended, the plan of the case mirrors and swaps the arrays
between the corners, and that plan has not been through the flow. The case
has no smoke test, and its timing was not judged.

## Trying the user guide

Trying the user guide as a new user found these faults, and none of them has
been changed:

- With `--previous` naming the same folder as `--out`, any error empties that
  folder and so deletes the earlier plan.
- The channel table lists closed row pieces along a core edge as channels.
- On IHP SG13G2 the power-grid rule judges nothing, since the SRAMs' supply
  pins carry the names `VDD!`, `VDDARRAY!` and `VSS!`, which no stripe's net
  has.
- The report's logic centroid comes from the annealer's cluster places, so
  the distance and reason code of an unmoved macro change from run to run.
- `brotula check` takes a halo of 2 um unless it is given the plan's
  settings.
- The `stranded` rule of `brotula check` passes when no channel was judged.
- `flow/brotula_plan.sh` passes `--top core`.
- A plan prints nothing on success but its warnings, so the flow's plan log
  is mostly empty.

## Core RTL

The core RTL has 16 registers (RV64E) and no MULH instructions. Its clock mux
is not glitch-free, so `debug_mode` may change only with both clocks stopped.
A gate-level simulation, a four-state Icarus run and line coverage have not
been run.

## CI

CI is `.ci/run` on a clean clone with an empty HOME. Its parts run side by
side.

| commit | machine and load | result | time |
|---|---|---|---|
| 326a3a4 | idle | passed | 605 s, of which the reduced core's flow and its checks 534 s |
| 1038c4c | beside two full-size flow runs at a lower priority | passed | 380 s, of which the reduced core's flow and its checks 331 s |
| e2c2ede | beside two full-size flow runs | passed, the four planted faults caught | 9 min 19 s |
| 3938151 | | passed, the four planted faults caught | 8 min 41 s |
| 5ad3528 | replaced machine | failed | unit suite 19 min 40 s |
| fdce9f4 | replaced machine | passed, four faults caught | about 26 min, unit suite 20 min 38 s |
| 8ff4bba | beside six flow processes | passed, 1,318 unit tests, two expected failures, every fault caught | 10 min 44 s |
| 73160d7 | beside six flow processes | passed, 1,319 unit tests, one expected failure, every fault caught | 17 min 56 s |
| 76351d9 | beside six flow processes | passed, 1,290 unit tests, one expected failure | 15 min 0 s |
| 8e77ab1 | replaced machine, beside the four release runs' synthesis, plans and placements | passed, 1,319 unit tests, one expected failure, every fault caught | 10 min 36 s |
| 4c61159 | beside three detailed routes and a signoff run | passed, 1,319 unit tests, one expected failure, every fault caught | 11 min 0 s |
| 6b649dd | idle | passed, 1,319 unit tests, one expected failure, every fault caught | 7 min 44 s |
| 0c8b7ea | replaced machine, beside two core flows in their tree step and the IHP case's signoff | failed: `test_trial_timeout_covers_placement_and_timing_together` (its fixed 24 s timeout ran out before the timing started); the unit faults lane passed | unit suite 18 min 24 s, reduced core 21 min 29 s |
| 52e2689 | replaced machine, the two core flows stopped, the IHP case's drc beside | passed, 1,412 unit tests, one expected failure, every fault caught | 19 min 16 s (unit suite 894 s, reduced core 1,033 s) |
| 0ccbdef | the run at the end of that session | passed | 1,155 s |
| ae124cd | beside four full-core flows (a detailed route, a global route, two placements and tree steps), load 16 to 32 | failed: `test_check_past_runtime_limit_is_an_error` and `test_plan_stops_on_a_hanging_script_at_the_runtime_limit` (their fixed 40 and 37.5 s limits ran out in the trial placement, before the step that hangs); 1,434 passed, one expected failure; the unit faults lane passed | 30 min 23 s (unit suite 26 min 23 s, reduced core 29 min 51 s) |
| b48e2cf | beside three full-core flows (a global route, two tree steps), load 12 to 23 | passed, 1,440 unit tests, one expected failure, every fault caught | 28 min 39 s (unit suite 23 min 59 s, reduced core 26 min 7 s) |
| 860400d | beside four full-core flows (synthesis, placements, the start of the tree steps) | passed, 1,473 unit tests, one expected failure, every fault caught | about 31 min 30 s (unit suite 27 min 19 s) |
| 1b7387a | beside four full-core tree steps and a plan | failed: planted faults 1 and 3 name lines of `brotula/netlist.py` that a new line in `Netlist.__init__` had moved; 1,476 unit tests passed, one expected failure, fault 2 and the constraints fault caught | unit suite 20 min 12 s |
| d95ad98 | beside four full-core flows (three tree steps, a global route) | passed, 1,476 unit tests, one expected failure, every fault caught | about 25 min (unit suite 22 min 34 s) |
| c70d758 | the run at the end of that session | passed | 717 s |
| 652af95 | beside four full-core flows (a detailed route, two global routes, a tree step) | passed, 1,482 unit tests, one expected failure, every fault caught | about 24 min (unit suite 22 min 18 s, reduced core 23 min 34 s) |
| b326820 | beside one full-core tree step (seed 3) | passed, 1,482 unit tests, one expected failure, every fault caught, exit 0 | about 14 min (unit suite 12 min 38 s, reduced core 13 min 14 s) |

On the earlier machine the reduced core's flow with the checks that follow it
set CI's time. The three candidate plans add two trial placements to the
reduced core's plan step. Commit 7c432e4 moved one test helper, and the unit
tests passed on it (935, one expected failure).

On 5ad3528 the unit suite passed beside the other lanes (935 passed, one
expected failure), but the fault runner timed out its unchanged-tree check at
900 s, so the three unit faults were not judged. The fault lane now gives each
check 2700 s, and the run on fdce9f4 passed with it, over the 20 minutes aimed
at.

## Not checked here

This record moves text and adds no new run. Figures without a record were
taken from the README as it stood at commit c8b1ecb and were not checked
against logs.
