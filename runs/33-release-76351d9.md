# Release runs of commit 76351d9

`make core-release RELEASE_CORES=3` from a clean clone of commit 76351d9,
with `build` linked to an empty folder of the build cache: the baseline
(the replay of the stock placement), brotula with its committed seed
(seed 1), and seeds 2 and 3, each through the flow, signoff's routing, drc,
lvs, placement, macros, grid, timing and equiv groups, `brotula check` and
`tools/figures.py`, then the bars of each brotula run against the
baseline. The periods are clk 1255 ps and dbg_clk 729 ps. The clone of
commit 76351d9 passed `.ci/run` with an empty HOME (1,290 unit tests
passed, one expected failure, every planted fault caught, 15 min 0 s
beside six flow processes).

The first session ran the plans and every flow to the placement step, then
ended. A new clone of the same commit at the same path, with the same build
folder, ran the same target again: synthesis, floorplan, the plans and the
steps up to placement were kept by their stage hashes, and the flows went
on from the tree step.

## Plans

Each plan read the same floorplan database and netlist, beside one another
and other flow runs, at a load average of about 24 on 15 cores.
Trial TNS is the plan's ideal-clock trial at SS in ns.

| run | seed | candidates dropped by the grid check | kept | trial TNS func / debug | wall time |
|---|---|---|---|---|---|
| release-brotula | 1 | 0 and 2 (PDN-0179) | round 1, candidate 1 (seed 9) | -233.8 / -484.8 | 655 s |
| release-seed2 | 2 | 1 (PDN-0179) | round 0, candidate 2 (seed 18) | -302.0 / -465.7 | 657 s |
| release-seed3 | 3 | none | round 0, candidate 1 (seed 11) | -347.8 / -669.2 | 654 s |

The plans took 654 to 657 s under that load, over the 600 s that the
runtime budget gives 8 free cores; the committed seed's plan took 420 s
with the machine to itself (`runs/31-grid-check.md`).

## Tree step

TNS in the flow's view (all endpoints, placement parasitics) before and
after the tree step's repair:

| run | start (ns) | end (ns) | against the replay's end |
|---|---|---|---|
| release-replay | -66.44 | -9.40 | |
| release-brotula | -75.45 | -11.22 | 19% behind |
| release-seed2 | -100.06 | -1.18 | 87% ahead |
| release-seed3 | -99.48 | -6.70 | 29% ahead |

The replay's tree-step database is byte-identical to that of the replay
of commit b435780 (`4_1_cts.odb` sha1 41774b59d4eb0019c837), whose flow
differs only in the Makefile's `VARIANT=plan` lines: the flow's noise up to
that step is zero. Its routed figures are in `runs/32-routed-1255-729.md`.

At the start of the global route step's repair (flow's view, after the
router's parasitics) the replay stands at -25.08 ns, the committed seed at
-33.91 ns (35% behind), seed 2 at -23.23 ns (7.4% ahead) and seed 3 at
-23.95 ns (4.5% ahead).

The ideal trial against the flow, by the specification's pick rule
(dominance, then the worst mode's lag behind the better of the two), on the
pairs that the flow separates by more than 5%. The replay's trial is the
one of `runs/30-calibration-1255-729.md` (-348.0 / -471.8 ns):

| pair | tree step's end: better | global route's start: better | trial picks |
|---|---|---|---|
| replay / committed seed | replay (19%) | replay (35%) | committed seed |
| replay / seed 3 | seed 3 (29%) | within 5% | replay |
| committed seed / seed 3 | seed 3 (40%) | seed 3 (29%) | committed seed (better in both modes) |
| replay / seed 2 | seed 2 (87%) | seed 2 (7.4%) | seed 2 (better in both modes) |
| committed seed / seed 2 | seed 2 (89%) | seed 2 (31%) | committed seed |
| seed 2 / seed 3 | seed 2 (82%) | within 5% | seed 2 (better in both modes) |

The trial agrees on 2 of the 6 pairs at the end of the tree step and on 1
of the 4 judged at the start of global route. It prefers the committed
seed to every other plan, and the committed seed is last at both points.

The flow's own placement does not predict the end of the tree step either.
Each run's `3_place.odb` with its `3_place.sdc`, the flow's parasitics
script, `estimate_parasitics -placement` and ideal clocks, at SS (one
OpenROAD run each, script in the build cache), against the tree step's end
in the flow's view (`runs/30-calibration-1255-729.md` for the kept plans):

| placement | ideal TNS after placement (ns) | tree step's end (ns) |
|---|---|---|
| replay | -59.4 | -9.40 |
| committed seed (76351d9) | -59.2 | -11.22 |
| seed 2 (76351d9) | -54.0 | -1.18 |
| seed 3 (76351d9) | -70.7 | -6.70 |
| fifth attempt's plan | -67.0 | -24.62 |
| seventh attempt's plan | -45.3 | -3.18 |
| eighth attempt's plan | -66.5 | -9.83 |
| seed 3 of bff5e04 | -67.4 | -5.44 |
| seed 2 of bff5e04 | -43.8 | not ended |

Both seeds 3 are among the worst after placement and among the best at the
end of the tree step; the fifth attempt's plan is as bad as they are after
placement and the worst at the end. What the tree step's repair and the
array taps gain on one arrangement and not on another has not been traced.

## A forced array tap on the committed seed

The tap report of each run at 729 ps (`4_array_taps.rpt`, nine placements
and the two runs at 716 ps) shows one first-round move that its own
prediction called worse: on the committed seed's plan, dbg_clk's arrays
went from the tree builder's net (predicted loss -3,051.5 ps) to the
register tree's root (-35,727.2 ps, shift -116.2 ps), and ended 152 ps
before the registers (arrays 299.5 ps, registers 451.6 ps). The first
round moves whatever the gain, and the present tap is not a net of the
register tree, so no candidate can match it. In every other report the
first move gains or ties.

A first round that moves only when the chosen net is predicted to lose no
more than the present tap (`flow/core/cts_post.tcl`, kept on its own
branch, not on main, and not re-frozen) was run on the committed seed's
placed database, outside the make target (ORFS's `do-4_1_cts` on a copy of
the run's results, the checkout of 76351d9 with that one change): dbg_clk's
arrays stay at 343.7 ps against the registers' 438.8 ps, clk's taps move as
before, and the flow's view at the start of the repair is -67.81 ns against
-75.45 ns. The repair never ended: the machine was replaced first. The
change would leave every other run seen here as it is, since their first
moves are predicted gains or ties.

## Routed

None. The machine that held the build cache was replaced between two
sessions while the four runs were in their global route steps, and the
cache, the clone and the probe's database went with it. Nothing of these
runs past the figures above remains, and they were not run again.

The release moved to commit 8e77ab1 (`runs/34-release-8e77ab1.md`),
since every run had to start again from synthesis in any case: it carries
the periods of the calibration rule (dbg_clk 716 ps, where the baseline of
this record sits below the window) and the first-round tap rule above, which
acts alike on every variant. The committed seed and every planner setting
are those of this commit.
