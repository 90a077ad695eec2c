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
The commands, file formats and method are defined in the brotula
specification, and the brotula user guide describes how to run it in an ORFS
flow.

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
round. Each plan that passes the hard legality check is then put through the
flow's row cut and PDN script on another scratch copy, beside its trial, and
a plan on which `pdngen` stops (PDN-0179, for example) is refused. A plan
made from a snapshot is not checked this way, and its output says so. With `--tree tree.tcl`, a script that builds the clock tree as the
flow's tree step does without its timing repair, every trial also legalizes
the cells, sources the script and times propagated clocks, and the
candidates and the refined round are judged on those figures. With
`--snapshot snapshot.json` in place of `--odb` the plan is made without
OpenROAD and without refinement.

`brotula plan` exits 0 with every output written. On any error it prints one
line starting with `brotula: error:`, exits 2 and leaves none of its outputs
in the output folder. When OpenROAD or OpenSTA failed, the message names the
log of that run, which is kept in a new `brotula-log-` folder under the
system's temporary folder. A plan that fails the grid check keeps its log in
the output folder as `grid-roundR-candidateC.log`. The database is only read.
The same inputs and seed give a byte-identical `plan.json`, `plan.tcl`,
`report.json` and `report.md`.

### Full-size runs

The CPU core in `tests/cases/core` is described in the Core document, and its
flow in the Core flow notes. Full-size runs are outside CI, one make target
each:

```
make core-full VARIANT=base HALO=1.5          # stock macro placer
make core-full VARIANT=replay PLACEMENT=tests/cases/core/placements/stock-h1.5.tcl
make core-full VARIANT=brotula
make core-trial VARIANT=replay PLACEMENT=tests/cases/core/placements/stock-h1.5.tcl RUN=trial-stock
make core-release                              # baseline and three brotula seeds, judged
```

`make core-release` takes the replay of the stock placement, brotula with its
committed seed and brotula with each of `RELEASE_SEEDS` (2 and 3) through the
whole flow side by side, with `RELEASE_CORES` threads each (4). Each run is
then judged by signoff's routing, drc, lvs, placement, macros, grid, timing
and equiv groups and by `brotula check` on the congestion reports of every
route whose result the flow keeps, and each brotula run is held to the bars
against the replay (`build/signoff/core-<run>/bars.txt`). `make
release-bars`, the target's last step, fails when a bar row fails, when
signoff fails on any run (`signoff/pending` is the only waiver) or when
`brotula check` fails on a brotula run, after printing every verdict.
`brotula check` is reported on the replay too but not held, since the stock
placement is not held to the planner's rules. A brotula run of the flow takes another seed with `SEED=N`, and
`VARIANT=plan PLAN_TCL=<plan.tcl> RUN=<name>` takes a kept plan through the
flow as it is, with no plan stage.

`make core-trial` places the cells of one variant's macro placement with the
global placer and times each mode, as the plan's refinement round does, in
about a minute on the full core. With `TREE=<script>` the trial builds the
clock tree as well (`--tree`), and so does the plan of `make core-full
VARIANT=brotula`.

`tests/cases/ihp_small` is a four-bank buffer of IHP SG13G2 kit SRAMs (1,506
cells). Both ports are valid/ready handshakes, and the bank is addr[1:0]. A
read is answered in request order with rd_data_valid high for one cycle, after
the third rising edge that follows the one accepting it, or the fourth when it
waits a cycle for a write to its bank. rd_corrected marks a word with one bit
corrected and rd_uncorrectable one with two bits wrong. A read and a write of
one address accepted at the same edge return the old or the new word. rst_n is
asynchronous. While it is low both readies are low and no response is given,
and the contents survive it. The readies open after the second rising edge
that follows its release. `make ihp-small` takes it through synthesis, floorplan, `brotula
plan`, the rest of the ORFS flow and `brotula check` in about six minutes
(`flow/ihp_small`, `runs/14-ihp-small.md`), and `signoff run
signoff/ihp_small.toml --only routing,drc,lvs,macros,grid,placement --out
build/signoff/ihp_small` judges the routed database.

Each stage's database is kept under `build/core/<run>/results`, and a stage is
run again only when the content of its inputs changes. The command that a
stage's stamp hashes holds the checkout's absolute path, so a run stopped
part-way resumes from its last stamp only in a checkout at the same path.
`build/` is best a link to a folder outside the checkout. The `final` step
writes no GDS, which signoff's drc and lvs read: use `gds` or `full`.
`tools/figures.py` reads a run's figures from its logs and signoff output
and compares them with the bars (OpenROAD and OpenSTA notes, Run figures).

### Tests

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It first takes the small ASAP7 block in `tests/cases/mini` to its floorplan,
because the replay and check tests read that database, and runs `make
freeze-check` (the core's sources, constraints, flow settings, periods and
brotula's seed against the manifest `flow/core/freeze.json`), `make lint`
(Verilator on the core and on the IHP case) and `make reset-paths`
(`tools/reset_paths.py`: no combinational path from an asynchronously
asserted reset into an array pin, on the core in both configurations and on
the IHP case). The unit tests include the self-checking benches of the IHP
case and the mini block (`make -C tests/cases/ihp_small test`, `make -C
tests/cases/mini test`), so they need Verilator.
These parts then run side by side, and each prints its time:

| part | what it runs | after |
|---|---|---|
| `ci-unit` | the unit tests (`python3 -m pytest -q tests/unit`, four test files at a time as `BROTULA_TEST_JOBS` sets) | |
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
other test. A check that times out or cannot run is never a catch. Its row
counts as failed, and so does every row of a check that does not pass on the
unchanged copy (OpenROAD and OpenSTA notes, Planted faults).

The tests that replay `plan.tcl` need `openroad` on the path and the ASAP7
platform of OpenROAD-flow-scripts under `FLOW_HOME`. The older ones are
skipped, with the reason printed, when `openroad` is missing. The row and
stripe tests of the specification fail instead.

## Bars

The bars are judged by signoff on the full core after routing, with the
replay of the stock placement as the baseline. Each row names its run, and
the runs are listed under Status with their records and commits.

| bar | run | baseline | brotula | limit | result |
|---|---|---|---|---|---|
| setup TNS in the flow's view at the start of the tree step's repair | tap rounds | -50.0 ns | -54.5 ns (sixth), -39.0 ns (seventh) | | not a bar |
| setup TNS at SS, func | tap rounds | -5.460 ns | -3.534 ns (seventh) | -4.368 ns or better | met, baseline not calibrated |
| setup TNS at SS, debug | tap rounds | -4.786 ns | -2.921 ns (seventh) | -3.829 ns or better | met, baseline not calibrated |
| setup TNS at SS, debug, dbg_clk endpoints | tap rounds | -3.622 ns | -1.849 ns (seventh) | -2.898 ns or better | met, baseline not calibrated |
| detailed-route wirelength | tap rounds | 434,915 um | 470,595 um (seventh) | 443,613 um at most | missed |
| standard-cell area | tap rounds | 6,218.0 um2 | 6,266.7 um2 (seventh) | 6,342.4 um2 at most | met |
| hold WNS at FF, func / debug | tap rounds | +6.2 / +11.9 ps | +15.5 / +17.1 ps (seventh) | 0 or more | met |
| routed DRC violations, `brotula check` | tap rounds | 0 | 0, every rule passes (seventh) | 0, every rule | met |
| setup TNS in the flow's view at the start of the tree step's repair | 1255 / 690 ps | -69.97 ns | -68.27 ns (eighth) | | not a bar |
| setup TNS at the end of the tree step, SS, placement parasitics, func / debug | 1255 / 690 ps | -7.63 / -3.05 ns | -0.71 / -0.32 ns (eighth) | | not a bar |
| detailed-placement HPWL | 1255 / 690 ps | 371,998 um | 365,772 um (eighth) | | not a bar |
| `brotula plan` run time, to the end of its last step | 1255 / 690 ps | | 478 s (eighth), beside four flow runs | under 15 min | met |
| replay's routed WNS at SS: func clk endpoints / debug dbg_clk endpoints (share of the period) | 1255 / 690 ps | -95.0 ps (7.6%) / -93.7 ps (13.6%) | | 5 to 10% | clk inside the window, dbg_clk above it |
| setup TNS at SS, func / debug / dbg_clk endpoints | 1255 / 690 ps | -11.102 / -3.569 / -1.270 ns | -5.735 / -1.666 / -0.486 ns (eighth) | 20% less | 48%, 53%, 62% less; dbg_clk baseline above the window |
| detailed-route wirelength | 1255 / 690 ps | 438,320 um | 432,798 um (eighth) | 2% more at most | met |
| hold WNS at FF, func / debug | 1255 / 690 ps | +3.2 / +11.3 ps | +15.7 / +17.2 ps (eighth) | 0 or more | met |
| clock slew at TT, port skew | 1255 / 690 ps | 24.9 ps, passes | passes (eighth) | | met |
| replay's routed WNS at SS: func clk endpoints / debug dbg_clk endpoints (share of the period) | 1255 / 729 ps | -82.5 ps (6.6%) / -34.6 ps (4.7%) | | 5 to 10% | clk inside the window, dbg_clk below it |
| setup TNS at SS, func / debug / dbg_clk endpoints | 1255 / 729 ps | -9.473 / -2.224 / -0.110 ns | -6.156 / -1.702 / -0.762 ns (seventh) | 20% less | 35% and 23% less; dbg_clk endpoints missed (6.9 times), baseline below the window |
| detailed-route wirelength | 1255 / 729 ps | 438,697 um | 465,460 um (seventh) | 2% more at most | missed (6.1% more) |
| standard-cell area | 1255 / 729 ps | 6,257.6 um2 | 6,321.3 um2 (seventh) | 2% more at most | met |
| hold WNS at FF, func / debug | 1255 / 729 ps | +1.7 / +8.9 ps | +11.5 / +11.5 ps (seventh) | 0 or more | met |
| routed DRC violations, `brotula check`, signoff apart from setup | 1255 / 729 ps | 0, fails `stranded`, fails slew at FF (12 pins) | 0, every rule, every group (seventh) | 0, every rule | met |
| replay's routed WNS at SS: func clk endpoints / debug dbg_clk endpoints (share of the period) | 1255 / 716 ps | -83.6 ps (6.7%) / -59.2 ps (8.3%) | | 5 to 10% | both inside the window |
| setup TNS at SS, func / debug / dbg_clk endpoints | release 1.0, 1255 / 716 ps | -10.395 / -2.995 / -0.603 ns | -6.382 / -0.998 / -0.049 ns (committed seed) | 20% less | met: 39%, 67%, 92% less |
| detailed-route wirelength | release 1.0, 1255 / 716 ps | 437,676 um | 447,740 um (committed seed) | 2% more at most | missed (2.3% more) |
| standard-cell area | release 1.0, 1255 / 716 ps | 6,258.6 um2 | 6,302.5 um2 (committed seed) | 2% more at most | met (0.7% more) |
| hold WNS at FF, func / debug | release 1.0, 1255 / 716 ps | +11.2 / +7.6 ps | +6.5 / +10.7 ps (committed seed) | 0 or more | met |
| routed DRC violations, global-route overflow, `brotula check` | release 1.0, 1255 / 716 ps | 0, 0, fails `stranded` (not held) | 0, 0, every rule (committed seed) | 0, every rule | met |
| signoff apart from setup | release 1.0, 1255 / 716 ps | fails dbg_clk port skew (39.2 ps against 35.8) | fails slew (29 pins, 0.340 ns against 0.32) and dbg_clk port skew (36.4 ps) (committed seed) | every group | missed |
| `brotula plan` run time | release 1.0, 1255 / 716 ps | | 560 s beside three other plans and CI (committed seed) | under 15 min | met |
| seeds 2 and 3, TNS func / debug / dbg_clk endpoints | release 1.0, 1255 / 716 ps | -10.395 / -2.995 / -0.603 ns | -13.355 / -3.532 / -1.169 ns (seed 2), -7.630 / -6.722 / -1.481 ns (seed 3) | 20% less | missed by both; seed 3 also misses hold at FF (-7.3 ps) |
| replay's routed WNS at SS: func clk endpoints / debug dbg_clk endpoints (share of the period) | present core, 1255 / 716 ps | -101.5 ps (8.1%) / -27.3 ps (3.8%) | | 5 to 10% | clk inside the window, dbg_clk below it |
| replay's setup TNS at SS, func / debug / dbg_clk endpoints; wire; cell area; hold at FF | present core, 1255 / 716 ps | -14.153 / -6.100 / -0.296 ns; 438,551 um; 6,237.9 um2; +15.4 / +17.4 ps | not routed (runs at 716 ps left in global route; see the runs at 695 ps) | | none judged: dbg_clk endpoints below the window |
| replay's routed WNS at SS: func clk endpoints / debug dbg_clk endpoints (share of the period) | present core, 1255 / 695 ps | -84.1 ps (6.7%) / -39.8 ps (5.7%) | | 5 to 10% | both inside the window |
| setup TNS at SS, func / debug / dbg_clk endpoints | present core, 1255 / 695 ps | -8.380 / -1.636 / -0.450 ns | -6.675 / -4.697 / -1.092 ns (committed seed) | 20% less | func met (20.3% less); debug missed (2.9 times the replay's), dbg_clk endpoints missed (2.4 times) |
| detailed-route wirelength | present core, 1255 / 695 ps | 437,017 um | 458,127 um (committed seed) | 2% more at most | missed (4.8% more) |
| standard-cell area | present core, 1255 / 695 ps | 6,240.5 um2 | 6,307.3 um2 (committed seed) | 2% more at most | met (1.1% more) |
| hold WNS at FF, func / debug | present core, 1255 / 695 ps | -0.7 / -2.2 ps | +11.0 / +16.4 ps (committed seed) | 0 or more | met |
| routed DRC violations, global-route overflow of every kept route, `brotula check` | present core, 1255 / 695 ps | 0, 0, fails `stranded` (not held) | 0, 0, every rule (committed seed) | 0, every rule | met |
| signoff apart from setup | present core, 1255 / 695 ps | fails hold at FF (-0.7 / -2.2 ps) | fails slew at SS (12 pins, 0.416 ns against 0.32) and dbg_clk port skew (36.6 ps against 34.75) (committed seed) | every group | missed |
| `brotula plan` run time | present core, 1255 / 695 ps | | 465 s beside two other plans and the replay's global route (committed seed) | under 15 min | met |
| seed 2: TNS func / debug / dbg_clk endpoints; wire; cell area; hold at FF | present core, 1255 / 695 ps | -8.380 / -1.636 / -0.450 ns; 437,017 um; 6,240.5 um2; -0.7 / -2.2 ps | -20.420 / -9.460 / -2.545 ns; 461,791 um; 6,277.4 um2; +5.1 / +20.3 ps | 20% less TNS, 2% more wire and area at most, hold 0 or more | TNS missed in every mode, wire missed (5.7% more); area, hold, DRC, overflow, `brotula check`, signoff apart from setup and plan time (464 s) met |
| seed 3 | present core, 1255 / 695 ps | | not routed (in its tree step when these notes were written) | | not judged; `make release-bars` fails on its missing folder |

The tap rounds' rows compare against a baseline that is not calibrated
(clk endpoints at 4.0%, dbg_clk endpoints at 17.0% of their periods,
`runs/25-seventh-attempt.md`), so they are given but not judged as the bar.
The rows at 1255 and 690 ps come from the runs of commit 5af0ef3
(`runs/27-calibration-1255-690.md`). The rows at 1255 and 729 ps come from
the replay of commit b435780 and the seventh attempt's plan under the flow
of commit 5b5afba (`runs/32-routed-1255-729.md`). The rows at 1255 and
716 ps come from the release runs of commit 8e77ab1
(`runs/34-release-8e77ab1.md`); they are the bars of release 1.0. The
rows of the present core at 716 ps come from its replay, routed with the
flow of commit 33b17bf (`runs/35-release-refill-enable.md`). The rows of
the present core at 695 ps come from the release runs of commit 8ffc262,
whose flow is unchanged at c70d758, with the plans made again by the code
of c70d758 (the same `plan.tcl`), judged by `make release-bars`
(`runs/36-calibration-1255-695.md`); they are the present core's bars. The
rows of the earlier flows are in `runs/00-history.md`.

## Status

Release 1.0 is commit 8e77ab1 (tag `v1.0`). Its release runs, from a
clean clone of that commit with `make core-release`, are recorded in
`runs/34-release-8e77ab1.md`: against the calibrated replay at 1255 and
716 ps the committed seed meets the TNS bar in both modes and on dbg_clk's
endpoints (39%, 67% and 92% less), hold at FF, cell area, DRC and every
`brotula check` rule, and misses the wirelength bar (2.3% more wire against
2%) and signoff's slew and dbg_clk port-skew items. Neither other seed
meets the TNS bar. The figures in this README come from commit 8e77ab1's
runs unless a row names another.

Those figures are of the core before commit 33b17bf, whose refill-buffer
enable change alters the netlist. The present core's replay at 1255 and
716 ps put dbg_clk's endpoints at 3.8% of the period, below the
calibration window (`runs/35-release-refill-enable.md`), so dbg_clk was
set to 695 ps (commit 8ffc262). At 1255 and 695 ps the routed replay puts
clk's endpoints at -84.1 ps (6.7%) and dbg_clk's at -39.8 ps (5.7%), both
inside the window, and `make release-bars` judged the committed seed
against it (`runs/36-calibration-1255-695.md`): it meets the func TNS bar
(20.3% less), cell area, hold at FF, DRC, the overflow of every kept route,
every `brotula check` rule and the plan's time (465 s), and misses the TNS
bar in debug (2.9 times the replay's) and on dbg_clk's endpoints (2.4
times), the wirelength bar (4.8% more) and signoff's slew and dbg_clk
port-skew items. The replay fails signoff's hold at FF by 0.7 and 2.2 ps.
Seed 2, routed and judged too, misses the TNS bar in every mode (2.4 times
the replay's func TNS) and the wirelength bar (5.7% more), and passes the
rest. Seed 3 was in its tree step when these notes were written, so `make
release-bars` also fails on its missing folder, and the present core has
no release.

The manifest holds clk 1255 ps and dbg_clk 695 ps (commit 8ffc262, frozen
again for the new dbg_clk period; first frozen with 40b970e, and again for
the tree step's tap rule with 8e77ab1, and for the refill-buffer enable and
the congestion reports with 33b17bf). The
routed replay at 1255 and 729 ps put clk's endpoints at 6.6% of the period,
inside the calibration window, and dbg_clk's at 4.7%, below it; 716 ps is
where a line through the replay's dbg_clk endpoints at 690 and 729 ps
meets 7.5% (`runs/32-routed-1255-729.md`). The routed replay at 1255
and 716 ps, the baseline of the release runs of commit 8e77ab1, puts
clk's endpoints at -83.6 ps (6.7%) and dbg_clk's at -59.2 ps (8.3%), both
inside the window (`runs/34-release-8e77ab1.md`). The timing repair runs without its progress
table (commit adb70ee, byte-identical tree step). The release runs of
commit 76351d9 (1255 and 729 ps) were lost in global route when the
machine that held their build cache was replaced. The release runs of
commit 8e77ab1 (1255 and 716 ps, with the tree step's first-round tap
rule) started again from synthesis; their replay is the calibration run
at 716 ps. The earlier flows, runs, attempts
and CI are in `runs/00-history.md` and the records it names.

These runs give the figures above and below. A new run adds its row.

| run | record | flow | brotula plan | clk / dbg_clk | outcome |
|---|---|---|---|---|---|
| tap rounds, replay | `runs/25-seventh-attempt.md` | 7266ca9 | | 1300 / 635 ps | port skew passes; clk endpoints 4.0%, dbg_clk endpoints 17.0% |
| tap rounds, sixth attempt | `runs/25-seventh-attempt.md` | 7266ca9 | fifth attempt's plan, engine of commit 7266ca9 | 1300 / 635 ps | routed; debug 51% ahead, func 2.2 times behind, hold at FF -41.8 ps, 8.8% more wire |
| tap rounds, seventh attempt | `runs/25-seventh-attempt.md` | 7266ca9 | engine of commit e944a46 | 1300 / 635 ps | routed; TNS 35%, 39% and 49% less than the replay, hold passes, 8.2% more wire, reset synchronizer clock items fail |
| calibration, replay and rerun | `runs/27-calibration-1255-690.md` | 5af0ef3 | | 1255 / 690 ps | rerun byte-identical through the tree step, then stopped; routed replay: clk endpoints 7.6%, dbg_clk endpoints 13.6%, clock items pass |
| eighth attempt | `runs/27-calibration-1255-690.md` | 5af0ef3 | engine of commit bff5e04, seed 1 | 1255 / 690 ps | routed; 48%, 53% and 62% less TNS than the replay, 1.3% less wire, hold passes; only timing signed off |
| seeds 2 and 3 | `runs/27-calibration-1255-690.md` | 5af0ef3 | engine of commit bff5e04, seeds 2 and 3 | 1255 / 690 ps | 5% ahead and 74% behind at the start of the tree step's repair; stopped there |
| stock placer at 1.5 um | `runs/27-calibration-1255-690.md` | 5af0ef3 | | 1255 / 690 ps | PDN-0179 in the PDN step, the third time |
| netlist drop from the seventh attempt's plan | `runs/28-netlist-drop-seventh.md` | | engine of commit 7bf39d2 | 1255 / 690 ps | 13 of 30 earlier macros held, groups moved whole; plan only |
| quiet repair, replay's tree step again | `runs/30-calibration-1255-729.md` | adb70ee | | 1255 / 690 ps | `4_1_cts.odb` byte-identical without the progress table |
| release run | `runs/30-calibration-1255-729.md` | b435780 | engine of commit b435780, seeds 1, 2, 3 | 1255 / 729 ps | seed 1's plan stopped in PDN (PDN-0179); seeds 2 and 3 lost to a parallel make; the replay went on |
| earlier plans at 729 ps | `runs/30-calibration-1255-729.md` | 5b5afba | fifth, seventh and eighth attempts' plans, seeds 2 and 3 of bff5e04 | 1255 / 729 ps | tree step; the ideal trial agrees on 11 of 14 pairs at its start |
| grid check, seed 1 | `runs/31-grid-check.md` | 6d49db2 | the grid check on the engine of 6d49db2, seed 1 | 1255 / 729 ps | candidates 0 and 2 fail pdngen (PDN-0179) and drop out; the kept plan passes the flow's macro, tapcell and PDN steps; not run further |
| replay at 729 ps | `runs/32-routed-1255-729.md` | b435780 | | 1255 / 729 ps | routed; clk endpoints 6.6%, dbg_clk endpoints 4.7%; fails slew at FF on 12 pins and `stranded` |
| seventh attempt at 729 ps | `runs/32-routed-1255-729.md` | 5b5afba | seventh attempt's plan, engine of commit e944a46 | 1255 / 729 ps | routed; 35% and 23% less TNS in func and debug, dbg_clk endpoints 6.9 times the replay's, 6.1% more wire; every signoff group but setup passes |
| release runs | `runs/33-release-76351d9.md` | 76351d9 | engine of commit 76351d9, seeds 1, 2, 3 | 1255 / 729 ps | tree step: seeds 2 and 3 87% and 29% ahead of the replay, seed 1 19% behind; replay byte-identical to b435780's; lost in global route with the machine |
| release runs | `runs/34-release-8e77ab1.md` | 8e77ab1 | engine of commit 8e77ab1, seeds 1, 2, 3 | 1255 / 716 ps | tree step: committed seed 76% and seed 3 98% ahead of the replay, seed 2 level, seed 3's hold repair stopped short of its margin; the ideal trial orders the three plans in reverse; replay routed inside the window; committed seed routed: TNS bar met (39%, 67%, 92% less), 2.3% more wire, slew and port skew fail at signoff; seed 2 behind in every mode; seed 3 27% less func TNS but debug 2.2 times, hold at FF missed |
| release runs of the present core | `runs/35-release-refill-enable.md` | 33b17bf, 0c8b7ea, 0623ce9 | engines of commits 0c8b7ea and 0623ce9 (same plans), seeds 1, 2, 3 | 1255 / 716 ps | plans side by side stopped at the 900 s limit twice, seeds 2 and 3 also alone; with the faster dataflow of 0623ce9 seeds 2, 3 and 1 planned in 525, 608 and 668 s, the committed seed's `plan.tcl` byte-identical; replay routed (clk endpoints 8.1%, dbg_clk endpoints 3.8%, slew fails at signoff); the brotula runs left in global route for the runs at 695 ps |
| calibration and release runs at 695 ps | `runs/36-calibration-1255-695.md` | 8ffc262 | engines of commits 8ffc262 and c70d758 (same plans), seeds 1, 2, 3 | 1255 / 695 ps | replay routed inside the window (clk 6.7%, dbg_clk 5.7%); committed seed routed: func TNS 20.3% less, debug 2.9 times and dbg_clk endpoints 2.4 times the replay's, 4.8% more wire, slew and port skew fail at signoff; seed 2 routed: 2.4 times the replay's func TNS, 5.7% more wire, signoff passes apart from setup; seed 3 in its tree step when these notes were written |

### Met

- The present core's baseline is calibrated: at 1255 and 695 ps the
  routed replay's clk endpoints sit at 6.7% and its dbg_clk endpoints at
  5.7% of their periods (`runs/36-calibration-1255-695.md`). Against it
  the committed seed's routed layout has 20.3% less setup TNS at SS in
  func, 1.1% more cell area, hold at FF of +11.0 / +16.4 ps, no DRC
  violation, no overflow in any kept global route, and passes every
  `brotula check` rule and signoff's DRC, LVS, equiv, routing, placement,
  macros and grid groups; its plan took 465 s beside two other plans and
  a flow. Its misses are under Open and in the known issues.
- Release 1.0 (commit 8e77ab1, `runs/34-release-8e77ab1.md`): against the
  replay at 1255 and 716 ps, whose clk and dbg_clk endpoints sit at 6.7%
  and 8.3% of their periods inside the calibration window, the committed
  seed's routed layout has 39%, 67% and 92% less setup TNS at SS in func,
  in debug and on dbg_clk's endpoints, 0.7% more cell area, hold at FF of
  +6.5 / +10.7 ps, no DRC violation, no global-route overflow, and passes
  every `brotula check` rule; its plan took 560 s beside three other plans.
  It misses the wirelength bar and two signoff items (Open).
- Under the tap rounds (commit 7266ca9, 1300 and 635 ps) the seventh
  attempt, planned by the engine of commit e944a46, routes with zero DRC,
  passes `brotula check`, LVS, equivalence and hold at FF, stays within the
  cell-area bar, and has 35%, 39% and 49% less setup TNS than the replay in
  func, debug and on the dbg_clk endpoints (`runs/25-seventh-attempt.md`).
  That replay is not calibrated, and the attempt misses the wirelength bar
  (Open).
- The flow is deterministic on this machine: an unedited rerun of the
  replay gave a byte-identical routed database at 1300 and 635 ps
  (`runs/22-calibration-1300-635.md`) and a byte-identical tree-step
  database at 1255 and 690 ps (`runs/27-calibration-1255-690.md`).
- At 1255 and 690 ps both routed databases, the replay's and the eighth
  attempt's, pass signoff's routing, drc, lvs, placement, macros, grid and
  equiv groups, and the eighth attempt meets every bar against that replay:
  48%, 53% and 62% less setup TNS, 1.3% less wire, 0.4% more cell area,
  hold at FF +15.7 / +17.2 ps, no DRC violation, every `brotula check` rule
  (`runs/27-calibration-1255-690.md`). That replay's dbg_clk endpoints sit
  above the window, so this is not the calibrated bar.
- `brotula plan` on the full core takes 8 to 11 minutes beside other flow
  runs (478 to 565 s at 1255 and 690 ps, 654 to 657 s with the grid check
  beside seven other flow processes at a load average of about 24).
- The timing repair without its progress table gives a byte-identical tree
  step (`runs/30-calibration-1255-729.md`).
- Every plan is checked by the power grid generator itself (Design review
  row 46, `runs/31-grid-check.md`): the committed seed's candidate that
  stopped the flow's PDN step now drops out, and all four flows of the
  release run at commit 76351d9 passed their PDN and placement steps.
- The engine, `brotula check` and the unit tests are in, with a test for
  every finding of the reviews that falls to the tool, or the finding listed
  as open (Design review).
- The core test block (`tests/cases/core`) synthesizes to 49,962 cells, the
  31 arrays among them, in its full configuration, and its smoke test passes
  on both configurations.
- The netlist drop that adds a fifth data-cache way has been planned
  incrementally and afresh from the seventh attempt's plan, and the
  incremental run holds 13 of the 30 earlier macros and moves whole groups
  (`runs/28-netlist-drop-seventh.md`).
- The small IHP SG13G2 case routes with no open macro pin and passes
  signoff's layout checks (`runs/14-ihp-small.md`). `make ihp-small` passed
  again, `brotula check` included, with the engine of commit 20b3bd5, and
  with the port and request-register reset changes of commit 2398166,
  after which signoff's placement, grid, macros, routing and lvs groups
  pass and its drc group fails as an error run, one KLayout deck not
  finished in 90 minutes (`runs/35-release-refill-enable.md`, Known
  issues).
- No combinational path runs from an asynchronously asserted reset into an
  array pin of the core, in either configuration, or of the IHP case
  (`make reset-paths`, in CI). The IHP case's and the mini block's
  self-checking benches pass (`tests/unit/test_block_benches.py`), and
  fail on the RTL before the reset and read-alignment changes.
- CI (`.ci/run` on a clean clone, empty HOME) passed on 73160d7 in
  17 min 56 s beside six flow processes, with 1,319 unit tests passed, one
  expected failure, and every planted fault caught, and on the release
  candidate 76351d9 in 15 min 0 s (1,290 passed, one expected failure),
  and on the release candidate 8e77ab1 in 10 min 36 s beside the four
  release runs' plans and placements (1,319 passed, one expected failure,
  every planted fault caught), and on 4c61159, whose changes since
  8e77ab1 are records and docs, in 11 min 0 s beside three detailed routes
  (the same counts), and on 52e2689 (the reset-path check, the block
  benches and the mended release judge),
  in 19 min 16 s on a replaced machine beside the IHP case's drc (1,412
  passed, one expected failure, every planted fault caught), and on
  b48e2cf (the faster dataflow step and its tests, the runtime-limit tests
  that measure the machine) in 28 min 39 s beside three full-core flows
  (1,440 passed, one expected failure, every planted fault caught).
  Earlier CI runs are in `runs/00-history.md`.

### Open

- The present core's release at 1255 and 695 ps
  (`runs/36-calibration-1255-695.md`): the committed seed misses the TNS
  bar in debug and on dbg_clk's endpoints, the wirelength bar, and
  signoff's slew and dbg_clk port-skew items, and seed 2 misses the TNS
  bar in every mode and the wirelength bar (Known issues). Seed 3 was in
  its tree step when these notes were written; `make release-bars` fails
  on its missing folder.
- The TNS bar on the other seeds, and its history. At 1255 and 729 ps the routed
  replay's dbg_clk endpoints sit at 4.7% of the period, below the window,
  with five failing endpoints (-0.110 ns). Against it the seventh attempt's
  plan has 35% and 23% less TNS in func and debug but 6.9 times the TNS on
  the dbg_clk endpoints, three quarters of it from the input port
  `dbg_req_valid` to the debug unit's write-data registers, and 6.1% more
  wire (`runs/32-routed-1255-729.md`). At 1255 and 716 ps the routed
  replay sits inside the window (func -10.395 ns, debug -2.995 ns, dbg_clk
  endpoints -0.603 ns, `runs/34-release-8e77ab1.md`), and the release's
  committed seed meets the TNS bar against it (Met); seeds 2 and 3 miss it.
- Release 1.0's misses, from its runs of `make core-release` on a clean
  checkout of commit 8e77ab1 (baseline, committed seed, seeds 2 and 3), at
  1255 and 716 ps (`runs/34-release-8e77ab1.md`). At the end of the tree
  step, in the flow's view, the committed seed is 76% and seed 3 98% ahead of the
  replay (-2.51 and -0.25 against -10.55 ns) and seed 2 level with it;
  seed 3's hold repair stopped short of the 20 ps margin there (worst
  -35.8 ps) and at global route (-4.5 ps). Routed, seed 3 has 27% less
  func TNS than the replay but 2.2 times its debug TNS and 2.5 times its
  dbg_clk endpoints' TNS, 5.6% more wire, and misses hold at FF by 7.3 ps;
  it fails the TNS, wirelength and hold bars. Seed 2 is behind the replay
  in every mode (func 28% more TNS) with 3.7% more wire. The committed
  seed's misses (wirelength, slew, dbg_clk port skew) are in the known
  issues. The release runs of commit 76351d9 at 729 ps reached global route and were
  lost with the machine; at the end of their tree step seed 2 was 87% and
  seed 3 29% ahead of the replay and the committed seed 19% behind
  (`runs/33-release-76351d9.md`).
- The wirelength bar on the seventh attempt, which used 8.2% more wire than
  the replay, on long logic nets of the debug read-back and of the execution
  units that its macro arrangement spread apart (`runs/26-wire-trace.md`).
  The eighth attempt's routed wire is 1.3% under its replay's, so the miss
  comes with some of the engine's arrangements and not with all.
- Release 1.0's replay's clock item at 1255 and 716 ps: dbg_clk's port
  skew, 39.2 ps against 35.8 at the debug reset synchronizer's second stage
  (Known issues). Its slew item, which failed at FF at 690 and 729 ps,
  passes at 716 ps. The present core's replay passes the clock items and
  fails the slew items (Known issues).
- The L2 slice on IHP SG13G2 and the routed netlist drop (second release).

## Known issues

Each entry gives the reason in short. The detail is in the record named, or
in `runs/00-history.md`.

- The present core's committed seed misses the TNS bar in debug and on
  dbg_clk's endpoints at 1255 and 695 ps: -4.697 ns against the replay's
  -1.636 ns (the bar asks for -1.309 ns or better), and -1.092 ns against
  -0.450 ns on the dbg_clk endpoints, while it meets the bar in func
  (-6.675 against -8.380 ns, 20.3% less). Its gains lie on the arrays'
  inputs and on clk paths through the arrays, which the debug mode does not
  time on clk; its losses lie on register-to-register paths in the
  pipeline (the DTLB compare register, the multiplier, the write-back
  result) and on the debug unit's array enables from the port
  `dbg_req_addr`, the same in both modes. Why the placement around the
  kept plan lengthens those paths was not traced; no planner change for it
  has been made (`runs/36-calibration-1255-695.md`).
- The present core's committed seed misses the wirelength bar: 458,127 um
  of detailed-route wire against the replay's 437,017 um, 4.8% more where
  2% is allowed, with 2,077 hold buffers against the replay's 1,210. Not
  traced. Its signoff fails slew at SS on 12 pins (worst 0.416 ns against
  0.32: two nets that a one-size inverter of the debug unit, INVx1, drives
  to an output port's buffer and a gate, and a decode net in the pipeline
  driven by `u_pipeline/_09301_`) and dbg_clk's
  port skew (36.6 ps against 34.75 ps, 4 of 179 port registers). The
  replay fails signoff's hold at FF by 0.7 ps (func) and 2.2 ps (debug) on
  data-cache array inputs. None of these was traced.
- Seed 2 of the present core at 1255 and 695 ps misses the TNS bar in
  every mode (func -20.420, debug -9.460, dbg_clk endpoints -2.545 ns
  against the replay's -8.380, -1.636 and -0.450 ns) and the wirelength
  bar (461,791 um, 5.7% more); it was 5.2 times behind the replay already
  at the end of its tree step, in the flow's view. Not traced. Seed 3 is
  not routed: a full layout takes longer than a session here, and its tree
  step has been restarted at each stop. The release target fails on its
  missing signoff folder (`runs/36-calibration-1255-695.md`).
- The present core's replay at 716 ps failed signoff's slew items (28 pins
  at SS, 52 at FF, worst 0.337 ns at SS against 0.32, in the data cache),
  as release 1.0's committed seed did (`runs/35-release-refill-enable.md`).
  Every failing pin, at both corners, is a load of one 100-load net driven
  by a placement buffer (BUFx10). OpenROAD on the replay's databases gave
  its worst load 156 ps with placement parasitics and 337 ps with the
  routed SPEF, 2.2 times, where the 25% slew margin allows for 1.33
  (`runs/36-calibration-1255-695.md`). The flow has no fanout limit and
  no margin that covers such a net; not mended. At 695 ps the replay
  passes the slew items and the committed seed fails them on other nets
  (above).
- `brotula plan`'s time on the full core varies with the load more than
  its CPU time explains. The release plans at 1255 and 695 ps took 861,
  888 and 882 s, three at a time beside four flows, with the code of
  commit 8ffc262, within 12 to 39 s of the 900 s limit. With the faster
  anneal and kept dataflow graph of commits e74ff25 to c70d758 the same
  three plans, byte-identical, took 465, 464 and 463 s three at a time
  beside the replay's global route (`runs/36-calibration-1255-695.md`). The same plan
  has taken up to 1.8 times as long from one run to the next here, and the
  mini block's plan took 60 s against 20 on an earlier machine; neither
  was traced.
- The IHP case's signoff drc group fails as an error run after the changes
  of commit 2398166: the kit's maximal rule set (`extra4.drc`) had not finished after
  signoff's 90 minutes and wrote nothing to its log, while the other five
  decks ended within 41 minutes. Whether it needs longer on this machine or
  hangs on this layout was not traced, so that layout's DRC is unjudged
  (`runs/35-release-refill-enable.md`).
- `tools/reset_paths.py` treats a latch as a register that ends a path,
  although a transparent latch passes its data; neither test block has a
  latch. A path line names its nets without bit indices, so a bus gives one
  identical line for each bit.

- Release 1.0's committed seed misses the wirelength bar: 447,740 um of
  detailed-route wire against the replay's 437,676 um, 2.3% more where 2%
  is allowed. Its signoff fails slew at every corner on up to 29 pins of the
  CSR unit (worst 0.340 ns at FF against 0.32) and dbg_clk's port skew at
  the debug reset synchronizer's second stage (36.4 ps against 35.8), an
  item the baseline also fails (39.2 ps). None of the three was traced.
  Seeds 2 and 3 miss the TNS bar, and seed 3 misses hold at FF by 7.3 ps,
  where the flow's hold repair stopped short of its margin (RSZ-0064)
  (`runs/34-release-8e77ab1.md`).
- The seventh attempt meets the TNS bar against the replay under the same
  flow (func -3.534 against -5.460 ns, debug -2.921 against -4.786 ns,
  dbg_clk endpoints -1.849 against -3.622 ns) and holds at FF, but that
  replay is not calibrated, and the attempt uses 8.2% more wire than the 2%
  allowed (`runs/25-seventh-attempt.md`). The wire lies on long logic nets:
  the debug read-back from a data-cache way on the far edge to the debug
  pins, and the pipeline's execution units placed in separate pockets
  between the macros (`runs/26-wire-trace.md`). The plan models the debug
  unit as one movable cluster and sizes clusters at a density of 0.80
  against the flow's 0.63. No planner change for it has been made. The
  sixth attempt (the fifth's plan under the tap rounds) is 2.2 times behind
  in func and misses hold at FF on array enable inputs by 41.8 ps. At 1255
  and 729 ps the same plan used 6.1% more wire than the replay and lost the
  dbg_clk endpoints to the paths from the input port `dbg_req_valid` to
  the debug unit's write-data registers. The worst such path is traced
  part by part (the registers' clock against dbg_clk's mean arrival, a hold
  buffer, a longer fan-out), but why the placement puts these registers
  48 um from the port against the replay's 22 um is not
  (`runs/32-routed-1255-729.md`).
- Hold at FF is missed on array inputs by the fourth attempt under the fixed
  flow, by up to 24 ps. The flow repairs hold before the detailed route step
  routes every net again, and what that route took from these inputs was not
  traced (`runs/20-fourth-attempt-fixed-flow.md`).
- The core's dbg_clk calibration took three routed replays. At 1255 and 690 ps the
  routed replay's clk endpoints were at -95.0 ps (7.6%), inside the window,
  and its dbg_clk endpoints at -93.7 ps (13.6% of 690 ps). The path that sets
  them runs from the debug unit's array-select register through three
  placement buffers to 122 read-back loads, the same net that fails slew at
  FF, so every variant carries it. At 729 ps, by the rule, the routed
  replay's dbg_clk endpoints came to -34.6 ps, 4.7% of the period and below
  the window, since the repair closed more of these paths than the period
  gave (59 ps for 39). dbg_clk is now 716 ps, where a line through the two
  points meets 7.5%; there the routed replay's clk endpoints are at
  6.7% and dbg_clk's at 8.3%, inside the window 1.7 points below its upper
  edge (`runs/27-calibration-1255-690.md`, `runs/32-routed-1255-729.md`,
  `runs/34-release-8e77ab1.md`). No unedited rerun of the replay at 716 ps
  was made; reruns at earlier periods were byte-identical.
- The replay at 1255 and 716 ps fails signoff's port skew on dbg_clk in
  both modes: the debug reset synchronizer's second stage is clocked
  39.2 ps after the mean of dbg_clk's 179 port registers, against at most
  35.8 ps (5% of the period). The same item passed at 729 ps, where the
  limit is 36.45 ps. The placement of that stage's clock copy was not
  traced (`runs/34-release-8e77ab1.md`).
- Under the tap rounds the replay failed clock slew at TT on the two stages
  of the dbg_clk reset synchronizer (83.8 ps against 60), and the seventh
  attempt the same (135.1 ps) and dbg_clk's port skew (40.4 ps against
  31.75), because the far-leaf split kept these stages on their far leaf.
  The split now moves them to a copy of the leaf, placed where the port
  registers on it arrive nearest their clock's mean (commit 5af0ef3).
  On the routed replay at 1255 and 690 ps signoff's clock checks pass:
  clock slew at TT is 24.9 ps at most, and the synchronizer's second stage
  is 15.6 ps from dbg_clk's mean (`runs/27-calibration-1255-690.md`). The
  eighth attempt passes the same checks.
- The replay fails signoff's slew item, on 44 pins up to 0.3597 ns against
  0.32 (`runs/22-calibration-1300-635.md`) and on 29 under the tap rounds. The five worst are far sinks of
  one 126-load net in the debug unit, `u_debug/net17387`, driven by the
  placement buffer `u_debug/place17388` (BUFx10). In signoff's extraction
  the buffer's output slew is 118 ps at SS and the far sink's 354 ps, over
  39.7 fF of wire, where the global route step's own estimate gave the same
  sink 142 ps over 36.0 fF of wire. The estimate thus misses most of the
  wire's resistance on this net, and design repair, which acts on the
  estimate at 75% of the limit, saw no miss. A fanout limit for design repair
  would split such nets but has not been run.
- The array clock buffers of the stock placement stand up to 42 um from
  their pins, since its abutting banks leave no row near them
  (`runs/16-tree-step-trace.md`).
- The old flow's layouts fail signoff's slew items, and clock slew at TT and
  hold at FF on one endpoint each. The clock slew comes from dbg_clk leaf
  buffers across the arrays (`runs/12-clock-slew.md`). The fixed flow cleared
  clock slew and hold on the replay.
- An earlier stop of `brotula plan` at its 900 s limit, on an earlier
  replaced machine, was not seen again there: the fifth attempt's plan took
  4 min 24 s alone (dataflow 56 s, refined dataflow 58 s). The plan prints
  a line for each step, so a stop names its step; the stops on the present
  machine are in the entry on plan time above.
- The unit suite runs four test files at a time through a conftest hook
  (`tests/unit/file_jobs.py`), not a published plug-in. A test file that
  writes shared state outside the session's temporary folder would race.
- The baseline is the replay of the stock placement, because the stock
  placer fails the core at every halo, and under the fixed flow at the new
  periods it stopped in the PDN step three times, the last at 1255 and
  690 ps (`runs/07-full-core-runs.md`, `runs/10-routed-core.md`,
  `runs/19-fixed-flow-baseline.md`, `runs/22-calibration-1300-635.md`,
  `runs/27-calibration-1255-690.md`).
- The route hooks `flow/core/grt_pre.tcl` and `flow/core/drt_pre.tcl` act on
  every variant and were added after the freeze. Without them the baseline
  stopped in global route or kept detoured nets that no repair timed
  (`runs/10-routed-core.md`, `runs/11-calibration-and-detours.md`).
- The setup repair after the tree is most of a run's time, and its last phase
  carries most of the result. A cap on the main phase was not tried
  (`runs/15-flow-timing-view.md`). At 1255 and 690 ps the replay's tree step
  took 3 h 17 min. The repair now runs without its progress table, which
  gave a byte-identical tree step, and at 729 ps the replay's tree step took
  1 h 39 min beside nine other flow processes, but the brotula placements'
  took 2 to 2.5 hours, so a full run still barely fits one session
  (`runs/30-calibration-1255-729.md`). In release 1.0's runs a full run
  took 5 h 22 min (replay) to about 7 h (committed seed) from synthesis to
  signoff, on 3 threads beside three others (`runs/34-release-8e77ab1.md`).
  A run stopped by a session's end resumes from its last kept stage.
- The tree step's array tap moved in its first round whatever the
  predicted gain. On the committed seed's plan of commit 76351d9 that moved
  dbg_clk's arrays to a tap predicted to lose 35.7 ns against 3.1 ns, and
  they ended 152 ps before the registers. Since commit 8e77ab1 the first
  round moves only on a predicted gain or tie; on that database it started
  the repair at -67.81 ns against -75.45 ns, and the run was lost before
  the repair ended (`runs/33-release-76351d9.md`). In the release runs of
  8e77ab1, whose plans differ from those of 76351d9 since the period
  differs, every first-round move was a predicted gain or tie, so the rule
  changed nothing there, and its effect at the end of a tree step has not
  been seen (`runs/34-release-8e77ab1.md`).
- Neither trial is shown fit to choose among the core's plans. On the five
  placements of the older flows both ranked pairs unlike the flow's tree
  step (3 and 6 of 9 pairs agree, `runs/17-trial-ranking.md`). At 1255 and
  729 ps the ideal trial agrees with the start of the tree step's repair on
  11 of the 14 pairs of six placements that it separates by more than 5%,
  and with its end on 5 of 9 (`runs/30-calibration-1255-729.md`). The start
  of the repair does not predict its end either: seed 3 of bff5e04 starts
  26% behind the replay and ends 42% ahead. The plans of attempts one to
  four are no longer kept, so they were not run again. On the release plans
  of commit 76351d9 it agrees on 2 of 6 pairs at the end of the tree step
  and 1 of 4 at the start of global route: it prefers the committed seed,
  which ends the tree step 19% behind the replay, to seeds 2 and 3, which
  end it 87% and 29% ahead (`runs/33-release-76351d9.md`). On the release
  plans of commit 8e77ab1 at 716 ps it orders the three plans in the
  reverse of the flow's order at the end of the tree step, agreeing on none
  of the three pairs, and with the routed signoff TNS on 2 of 3, where the
  tree step's end put routed seed 3 first and it ended behind the committed
  seed in both modes (`runs/34-release-8e77ab1.md`). There, the arrays'
  mean clock lead over the registers that launch into them, after the
  taps, falls in the flow's order on all four placements; it has not been
  tried as a predictor. A tree step whose
  repair ran only its last phase, tried as a quicker predictor, had not
  ended after 90 minutes on any of the four placements. The core's
  plans are still chosen on the ideal trial.
- The committed seed's plan of the engine at commit b435780 passed the hard
  check but stopped the flow's PDN step with PDN-0179 on a 1.1 um strip of
  rows under two data-cache banks (`runs/30-calibration-1255-729.md`). The
  power-grid rule judges each supply pin against the stripes, and pdngen's
  channel repair is not modelled. The grid check now runs pdngen on every
  plan and drops that candidate, and the plan kept in its place passes the
  flow's PDN step (`runs/31-grid-check.md`), but no release has been made
  since.
- Rows 28 to 30 and 34 of the Design review (Full-size runs), from the review
  of the tree trial, stay open with no fix, among them the parasitics script
  given to the plan. Rows 31 to 33 and 35 (the time left under the runtime
  limit, floorplan changes, a tree for every clock pin, the hashes of the
  files the script reads) are closed by the tree tests of `tests/unit/spec`,
  which run the mini block's trial with scripts that break each guard. The
  core's flow has no tree script in the repository.
- The clock entries were added on a wrong diagnosis of the slow trees, and
  their own effect on the tree has not been measured
  (`runs/08-plan-trials.md`).
- The `fx-brotula` runs keep an earlier attempt's plan only while its plan
  stamp matches. They were restamped by hand with the hash part of
  `flow/stage.sh`.
- `brotula check`'s overflow rule needs the router's congestion report, which
  the router writes only when it finds congestion. The brotula run of
  `runs/10-routed-core.md` predates the empty report and was judged with one
  made after the run.
- `tools/figures.py` stops on runs made before commit d906948, such as the
  fourth attempt of `runs/10-routed-core.md`, because their folders have no
  congestion report.
- The stock variants rely on the stock tapcell row cut, which leaves stray
  row pieces between macros (`runs/06-brotula-pdn-rows.md`). brotula's
  plan.tcl cuts the rows itself.
- A user's hard blockage touching arrays would make OpenROAD's clock tree
  builder block the bounding box of the group, as the plan's hard halo
  blockages once did. This has not been reported upstream.
- The seed hash was taken on the reduced core only, and OR_SEED does not
  reach global placement in the installed ORFS
  (`runs/04-seed-and-hold-checks.md`).
- The reduced configuration uses a die sized at 60% utilization, because at
  65% brotula's area budget does not fit. It is sized by CI's time, not by a
  cell count (Core, Derivation of the main sizes).
- The core's settings walk one register stage instead of the specification's
  default of two, because two take about 300 s of the dataflow step on the
  full core, over the runtime budget.
- The full core's placement density in `flow/core/brotula.toml` (0.80) is
  above the flow's PLACE_DENSITY (0.60), because the budget does not close at
  the 0.73 that the stock global placer uses on this floorplan.
- Small modules that meet a movable macro's signal net are clusters of their
  own, and each tag compare then links most strongly to the data arrays,
  because the walk credits the wide data buses. The effect on a routed plan
  has not been measured.
- After a netlist drop, a group's new arrays keep their mirror beside the
  held ones. A spot that the other mirror would make legal is then refused
  and the group is released.
- The netlist drop does not fit the four-way core's die at the area budget
  (1,058 um2 short), so it has a die of its own. No flow stage has run on
  either drop plan (`runs/18-netlist-drop.md`).
- Wrappers are skipped only in hierarchical netlists, and the same design
  groups differently when flattened.
- The legalizer's fallback is a bounded search (up to 120 orders) and can
  miss a legal arrangement. Every candidate of the reduced core reaches it,
  because the annealer puts the instruction-cache array on the clk entry.
- The legalizer's fallback warns about channels left short of their sized
  width but does not size them. The reduced core in CI reaches the fallback
  with all seven arrays.
- A channel is sized with the core's strap share rather than its own, and
  can be a fraction of a wire short.
- The solver steers a gap open by its raw row span, while the row scan judges
  whole sites. A steered gap can therefore still be closed as a notch.
- The legalizer's power-grid rule was drawn from one PDN failure, and
  pdngen's own via rule was not read. The rule can therefore shift a macro
  that a partial overlap would have powered. Fixed macros are not judged.
- The grid check runs `pdngen` after a row cut alone. The flow's tapcell
  step also inserts taps and endcaps, which the check leaves out, and a plan
  made from a snapshot is not checked at all. The grid check starts no release
  in an incremental run, so a drop whose candidates all fail it stops.
- The hard check refuses a pin edge within two halos of the core edge it
  faces, but the solver and the fallback do not steer away from it. Such a
  plan is refused rather than mended.
- A fixed macro whose pins face the core edge, or another fixed macro's back,
  from closer than two halos cannot be mended. `brotula plan` reports it and
  exits 0, while `brotula check` fails the database on it.
- `brotula check` judges a congestion report stale only by its modification
  time. A copied report, or a database touched after the route, is not
  caught.
- `test_whole_stripe_counts_where_no_lower_stripe_crosses_the_bars` is an
  expected failure, because it was written to an earlier wording of the
  specification's stripe rule.
- Two sweeps of the specification's strap and row tests pass only with tied
  inputs, where they exercise their closed-channel branch alone. With every
  input driven one phase of each fails, and whether the tests or the engine
  should change has not been settled.
- The fault runner kills a timed-out check by an environment marker, so a
  child process that clears its environment would escape. This is not
  tested.
- On IHP SG13G2 only the small case has been run, and two of the engine
  weaknesses it found are not mended. Its mended plan has not been through
  the flow, it has no smoke test, and its timing was not judged
  (`runs/14-ihp-small.md`).
- Of the eight weaknesses found by trying the user guide as a new user,
  all eight are mended. Four were mended earlier: `--previous` at or inside
  `--out` is refused before any file is touched, `stranded` fails on
  unplaced cells and every rule names what it did not judge,
  `flow/brotula_plan.sh` takes the top from `TOP`, and the plan prints its
  steps. Now the channel table lists only channels (closed row pieces along
  a core edge are closed regions), the report measures each macro against
  the centre of its clusters' cells in the kept plan's trial placement, and
  `brotula check` takes its halo from `--settings` or the new `--plan` and
  stops when it has neither. A plan without a trial (`--snapshot` or
  `refine = false`) still measures against the annealer's cluster places,
  and its report says so. These three changes have tests written from the
  specification by an engineer who did not write them (34 cases, 33 of which
  failed on the engine before the change), among them that of row 44 of the
  Design review (a notch that made its two macros neighbours), which the
  channel change mends. `make ihp-small` passed with them, `brotula check`
  included, and the release runs of commit 76351d9 use them.
- The eighth, the IHP SRAMs' supply pins (`VDD!`, `VDDARRAY!`, `VSS!`)
  that the power-grid rule could not judge, is mended. The extract step now
  sources the PDN script once with every macro present, so the snapshot
  holds each macro's supply nets from the script's global connections and
  the stripe definitions of its macro grids. The rule judges each supply pin
  on its own, against the stripes that the macro's grid lays over it as well
  as the block's. On `make ihp-small` the three warning lines are gone, and
  all 12 supply pins of the four arrays (200 Metal4 bars each) are judged on
  the SRAM grid's Metal5 stripes and connected, as the flow's PDN database
  confirms (`runs/29-ihp-supply-pins.md`). The reduced core's plan is
  byte-identical. What is not mended: the strap share and the channels'
  stripe rule still count no stripes of an unplaced macro's grid, the rule
  still takes the lowest stripe layer above a bar rather than reading the
  grid's `add_pdn_connect` layers, and a macro grid stripe with
  `-snap_to_grid` or `-followpins`, or one that takes its nets from a
  voltage domain other than the core's, stops the extract step with an
  error. The tests written from the specification text are in
  `tests/unit/spec` (Design review, row 45); the release runs of commit
  76351d9 are the first core runs with the change.
- The core RTL has 16 registers (RV64E), no MULH instructions, and a clock
  mux that is not glitch-free, so `debug_mode` may change only with both
  clocks stopped.
- A gate-level simulation, a four-state Icarus run and line coverage of the
  core have not been run.
- The L2 slice on IHP SG13G2 is not built, and the netlist drop is not
  routed. Both belong to the second release.
