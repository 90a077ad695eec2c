# Release runs of commit 8e77ab1

`make core-release RELEASE_CORES=3` from a clean clone of commit 8e77ab1
at `/work/rel-8e77ab1`, with `build` linked to an empty folder of the
build cache, on a machine that had just replaced the one of
`runs/33-release-76351d9.md`: the baseline (the replay of the stock
placement), brotula with its committed seed (seed 1), and seeds 2 and 3,
each through the flow, signoff's routing, drc, lvs, placement, macros,
grid, timing and equiv groups, `brotula check` and `tools/figures.py`, then
the bars of each brotula run against the baseline.

The periods are clk 1255 ps and dbg_clk 716 ps (the calibration rule's
line through the routed replay's dbg_clk endpoints at 690 and 729 ps,
`runs/32-routed-1255-729.md`), so the replay of this record is also the
calibration run at 716 ps. Against commit 76351d9 the flow differs in the
tree step's first array-tap round, which now moves only when the chosen
tap's predicted loss is no worse than the present one's
(`runs/33-release-76351d9.md`, "A forced array tap on the committed seed").
The planner, its settings and the committed seed are those of 76351d9.

The clone of commit 8e77ab1 passed `.ci/run` with an empty HOME beside the
four runs' synthesis, plans and placements: 1,319 unit tests passed, one
expected failure, every planted fault caught, 10 min 36 s.

## Plans

The three plans read the same floorplan database and netlist, beside one
another, CI and the replay's placement. Trial TNS is each candidate's
ideal-clock trial at SS; the grid check ran pdngen on every candidate.

| run | seed | candidates dropped by the grid check | kept | trial TNS func / debug (ns) | wall time |
|---|---|---|---|---|---|
| release-brotula | 1 | none | round 0, candidate 2 (seed 17) | -413.3 / -602.1 | 560 s |
| release-seed2 | 2 | none | round 0, candidate 1 (seed 10) | -254.1 / -451.8 | 512 s |
| release-seed3 | 3 | none | round 0, candidate 0 (seed 3) | -432.2 / -583.7 | 558 s |

No refined plan was kept: the committed seed's and seed 3's refinement
rounds timed worse in debug than the plans they would replace, and seed
2's refined plan failed the legality check (a data-cache tag array that no
VSS stripe crossed) and was not timed. The plans took 512 to 560 s beside
the other runs, under the 600 s that the runtime budget gives 8 free cores.

The committed seed's plan (`runs/34-release-plan.png`, drawn by
`tools/draw_plan.py` over a snapshot of the run's floorplan database):

![committed seed's plan](34-release-plan.png)

## Tree step

TNS in the flow's view (all endpoints, placement parasitics) before and
after the tree step's repair, the repair's wall time on 3 threads beside the
other three runs, the hold buffers that the repair inserted, and the mean
clock arrivals after the array taps (`4_array_taps.rpt`):

| run | start (ns) | end (ns) | against the replay's end | repair | hold buffers | clk registers / arrays (ps) | dbg_clk registers / arrays (ps) |
|---|---|---|---|---|---|---|---|
| release-replay | -63.40 | -10.55 | | 5,306 s | 525 | 352.3 / 417.2 | 346.2 / 360.8 |
| release-brotula | -105.10 | -2.51 | 76% ahead | 8,639 s | 1,565 | 354.1 / 438.6 | 350.6 / 359.4 |
| release-seed2 | -89.79 | -10.55 | level (0.1% behind) | 7,911 s | 930 | 348.2 / 400.2 | 351.4 / 363.5 |
| release-seed3 | -71.50 | -0.25 | 98% ahead | 8,124 s | 51 | 324.9 / 418.4 | 334.5 / 337.6 |

The repair's hold pass found 544 (replay), 952 (committed seed), 711
(seed 2) and 1,048 (seed 3) endpoints below the 20 ps hold margin. The
first three ended with every hold slack at the margin (+20.0 ps). Seed 3's
stopped after 51 buffers with RSZ-0064 ("Unable to repair all hold checks
within margin"), its worst hold slack at -35.8 ps and the sum of its hold
misses at -267.6 ps, in the flow's view; its global route step's hold pass
found 167 endpoints, inserted 15 buffers and stopped the same way at
-4.5 ps (sum -11.3 ps). Why the repair stopped was not traced; routed,
seed 3 misses hold at FF at signoff (below). Seed 3's lead in setup at
this step thus comes with hold that the flow did not close.

Every first-round tap move in the four reports is a predicted gain or tie,
so the first-round rule of 8e77ab1 stopped no move here. On the committed
seed's plan the tree builder fed dbg_clk's arrays from the register tree's
leaf net this time, and the round moved them to a delay net of that tree
(predicted loss 0.0 ps both). The replay ends its tree step 1.15 ns worse
than at 729 ps (-9.40 ns, `runs/33-release-76351d9.md`).

The ideal trial against the flow, by the specification's pick rule
(dominance, then the worst mode's lag behind the better of the two), on the
pairs of plans that the flow separates by more than 5% at the end of the
tree step. No trial of the replay's placement was run at 716 ps, so the
pairs with the replay are left out:

| pair | tree step's end: better | trial picks |
|---|---|---|
| committed seed / seed 2 | committed seed (76%) | seed 2 (better in both modes) |
| committed seed / seed 3 | seed 3 (90%) | committed seed (lag 3.2% in debug against 4.6% in func) |
| seed 2 / seed 3 | seed 3 (98%) | seed 2 (better in both modes) |

The trial agrees on none of the three pairs: its order (seed 2, committed
seed, seed 3) is the reverse of the flow's. At 729 ps it agreed on 2 of 6
pairs (`runs/33-release-76351d9.md`). Against the routed signoff TNS
(below) by the same rule, the trial agrees on 2 of the 3 pairs: the
committed seed over seed 3 (better in both modes routed) and seed 2 over
seed 3 (seed 2's worst lag 75% in func against seed 3's 90% in debug); it
disagrees on the committed seed against seed 2, which the committed seed
beats in every mode. The tree step's end thus did not predict the routed
order either.

`tools/tree_trace.tcl` on the four tree-step databases (`4_cts.odb`), one
mode at a time at the slow corner with placement parasitics and propagated
clocks (TNS in ns, failing endpoints; an endpoint counts once by its own
pin, and paths that start at an array are counted again on their own line).
The arrays' lead is each array's clock arrival less the mean clock arrival
of the registers that launch its 20 worst input paths, averaged over the 31
arrays, in func:

| group | replay | committed seed | seed 2 | seed 3 |
|---|---|---|---|---|
| func: into the arrays | -4.829, 121 | -0.396, 38 | -4.818, 108 | -0.113, 16 |
| func: register endpoints | -6.384, 221 | -2.387, 183 | -6.263, 222 | -0.171, 32 |
| func: paths from the arrays | -0.085, 5 | -0.365, 42 | -0.258, 19 | -0.0001, 1 |
| debug: register endpoints | -4.551, 124 | -1.265, 89 | -2.547, 115 | -0.120, 14 |
| debug: into and from the arrays, ports | 0 | 0 | 0 | 0 |
| func: arrays' lead over their launching registers, mean (least, largest) | 60.4 (8.2, 114.6) ps | 72.8 (30.1, 105.9) ps | 43.0 (0.0, 70.7) ps | 79.7 (28.2, 118.7) ps |
| array clock buffers, mean / largest distance from the pin | 18.0 / 42.1 um | 12.2 / 30.9 um | 11.0 / 30.9 um | 9.4 / 45.1 um |
| instances whose name starts with hold, all / within six cells of an array input (the tree step's repair inserted 525, 1,565, 930 and 51; where the others come from was not traced) | 1,033 / 757 | 1,565 / 870 | 930 / 641 | 1,554 / 921 |

The two runs that end the step at -10.55 ns lose alike: about 4.8 ns on
paths into the arrays and 6.3 ns on register endpoints in func. On these
four placements the arrays' mean lead over their launching registers falls
in the same order as the step's end (seed 3, the committed seed, then the
replay and seed 2). The arrays' clock comes from the tap that the rounds
chose on each register tree, so the lead follows that choice as well as the
registers' own leaves. This is one observation on four placements; it has not
been tried as a predictor, and the register endpoints, which are most of the
loss, were not traced further.

A tree step whose setup repair ran only its last phase
(`repair_timing -phases LAST_GASP`, the flow's other settings unchanged) was
tried as a quicker predictor on copies of the four placed databases, at a
lower priority beside the release runs (a copy of `cts_post.tcl` outside the
repository, ORFS's `do-4_1_cts`). Up to the repair each copy's log gave the
same flow view as its release run. None had ended after 90 minutes of CPU,
and they were stopped, since they took cores from the release runs. That
phase alone is therefore no quick substitute on this core; its result was
not seen.

## Global route step

TNS in the flow's view (after the router's parasitics) before and after the
global route step's repair, its wall time and the hold buffers it inserted:

| run | start (ns) | end (ns) | against the replay's end | repair | hold buffers |
|---|---|---|---|---|---|
| release-replay | -26.92 | -6.34 | | 4,963 s | 74 |
| release-brotula | -17.00 | -3.32 | 48% ahead | 7,060 s | 121 |
| release-seed2 | -26.55 | -9.11 | 44% behind | 4,983 s | 644 |
| release-seed3 | -15.66 | -1.69 | 73% ahead | 3,379 s | 15 |

Detailed route holds about 15 to 20 GB a run (the replay's peaked at
20.3 GB); with three in that step
and the fourth in global route, seed 2's detailed route was stopped
(SIGSTOP) at 10.6 GB and let go on when the replay's ended.

## Routed

### The replay (baseline and calibration at 716 ps)

Signoff (`build/signoff/core-release-replay`, signoff 1.6d), figures from
`tools/figures.py`:

| figure | replay at 716 ps | replay at 729 ps (`runs/32-routed-1255-729.md`) |
|---|---|---|
| WNS at SS, func, clk endpoints (share of 1255 ps) | -83.6 ps (6.7%) | -82.5 ps (6.6%) |
| WNS at SS, debug, dbg_clk endpoints (share of the period) | -59.2 ps (8.3% of 716) | -34.6 ps (4.7% of 729) |
| setup TNS at SS, func / debug / debug's dbg_clk endpoints | -10.395 / -2.995 / -0.603 ns | -9.473 / -2.224 / -0.110 ns |
| hold WNS at FF, func / debug | +11.2 / +7.6 ps | +1.7 / +8.9 ps |
| routed DRC violations | 0 | 0 |
| detailed-route wirelength | 437,676 um | 438,697 um |
| standard-cell area | 6,258.6 um2 | 6,257.6 um2 |
| global-route overflow | 0 | 0 |

Both calibration figures now lie inside the window of 5 to 10% of the
period: clk's endpoints at 6.7% and dbg_clk's at 8.3%, 1.7 points below
the upper edge (the aim was 7.5%). The manifest was frozen at 716 ps with
commit 40b970e and again for the tap rule with 8e77ab1, so no period
changes.

Signoff passes the routing, drc, lvs, placement, macros, grid, equiv,
electrical, parasitics, corners, constrained, exceptions and sdc groups;
setup stays open by calibration. It fails one clock item in each mode:
dbg_clk's port skew, where the second stage of the debug reset
synchronizer (`u_dbg_reset_sync/stages[1]`) is clocked 39.2 ps after the
mean of dbg_clk's 179 port registers, against at most 35.8 ps (5% of
716 ps). At 729 ps the same item passed. The slew item that failed at FF at
729 ps (12 pins) passes here. `brotula check` fails its `stranded` rule on
one macro, as at 729 ps; the stock placement is not held to it.

Stage times on 3 threads beside the other runs: tree step 6,181 s, global
route 5,304 s, detailed route 5,668 s (peak 20.3 GB), signoff 1,088 s.

No unedited rerun of this replay was made. The flow up to the tree step
gave byte-identical databases on reruns at 690 and 729 ps
(`runs/27-calibration-1255-690.md`, `runs/33-release-76351d9.md`), and
the routed database at 1300 / 635 ps (`runs/22-calibration-1300-635.md`).

### Seed 3

Signoff (`build/signoff/core-release-seed3`) and the bars against the
replay (`tools/figures.py compare`, the command of `make core-release`,
run by hand on the two runs' figures since the target compares only once
all four runs end):

| bar | limit | replay | seed 3 | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | pass |
| setup TNS at SS, func (ns) | -8.316 or better | -10.395 | -7.630 | pass, 27% less |
| setup TNS at SS, debug (ns) | -2.396 or better | -2.995 | -6.722 | fail, 2.2 times |
| setup TNS at SS, debug, dbg_clk endpoints (ns) | -0.483 or better | -0.603 | -1.481 | fail, 2.5 times |
| wirelength, detailed route (um) | at most 446,429.5 | 437,676 | 462,169 | fail, 5.6% more |
| standard-cell area (um2) | at most 6,383.7 | 6,258.56 | 6,314.14 | pass, 0.9% more |
| hold WNS at FF, func (ps) | 0 or more | 11.2 | -7.3 | fail |
| hold WNS at FF, debug (ps) | 0 or more | 7.6 | -6.4 | fail |
| brotula plan (s) | under 900 | | 558 | pass |

Signoff fails two groups besides open setup. Slack: hold at FF, five
endpoints in each mode (worst -7.3 ps into the branch predictor's BHT
address, -6.4 ps into an instruction-cache array's enable), the hold that
the flow's repair left short of its margin at the tree and global route
steps. Clocks: dbg_clk's port skew at SS, TT and FF in both modes, the
debug unit's write-data registers clocked up to 38.4 ps before dbg_clk's
mean over its port registers (19 of 179 over at SS), against at most
35.8 ps. `brotula check` passes every rule; global route had no overflow.

Seed 3 was 98% ahead of the replay at the end of the tree step and 73% at
the end of the global route step in the flow's view, and ends the route
27% ahead in func and 2.2 times behind in debug: in debug mode its clk
endpoints lose -5.242 ns against the replay's -2.392 ns (worst path from
the refill controller's counter to a pipeline result register, -159.2 ps),
and its dbg_clk endpoints -1.481 against -0.603 ns. Why the flow's view
did not show that loss was not traced.

Stage times: tree step 9,172 s, global route 3,791 s, detailed route
5,982 s.

### Seed 2

| bar | limit | replay | seed 2 | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | pass |
| setup TNS at SS, func (ns) | -8.316 or better | -10.395 | -13.355 | fail, 28% more |
| setup TNS at SS, debug (ns) | -2.396 or better | -2.995 | -3.532 | fail, 18% more |
| setup TNS at SS, debug, dbg_clk endpoints (ns) | -0.483 or better | -0.603 | -1.169 | fail, 1.9 times |
| wirelength, detailed route (um) | at most 446,429.5 | 437,676 | 453,873 | fail, 3.7% more |
| standard-cell area (um2) | at most 6,383.7 | 6,258.56 | 6,300.44 | pass, 0.7% more |
| hold WNS at FF, func (ps) | 0 or more | 11.2 | 7.0 | pass |
| hold WNS at FF, debug (ps) | 0 or more | 7.6 | 15.0 | pass |
| brotula plan (s) | under 900 | | 512 | pass |

Signoff fails one group besides open setup: electrical, slew at SS on
three pins in each mode (worst `place19020/A` at 0.3349 ns and
`u_icache/_287_/B` at 0.3274 ns, against 0.32). `brotula check` passes every
rule; global route had no overflow. Seed 2 was level with the replay at the
end of the tree step and 44% behind at the end of global route, and ends
the route behind it in every mode. Stage times: tree step 8,731 s, global
route 5,332 s, detailed route 8,000 s (35 minutes of it held by SIGSTOP).

### Committed seed

| bar | limit | replay | committed seed | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | pass |
| setup TNS at SS, func (ns) | -8.316 or better | -10.395 | -6.382 | pass, 39% less |
| setup TNS at SS, debug (ns) | -2.396 or better | -2.995 | -0.998 | pass, 67% less |
| setup TNS at SS, debug, dbg_clk endpoints (ns) | -0.483 or better | -0.603 | -0.049 | pass, 92% less |
| wirelength, detailed route (um) | at most 446,429.5 | 437,676 | 447,740 | fail, 2.3% more |
| standard-cell area (um2) | at most 6,383.7 | 6,258.56 | 6,302.53 | pass, 0.7% more |
| hold WNS at FF, func (ps) | 0 or more | 11.2 | 6.5 | pass |
| hold WNS at FF, debug (ps) | 0 or more | 7.6 | 10.7 | pass |
| brotula plan (s) | under 900 | | 560 | pass |

The committed seed meets the TNS bar in both modes and on dbg_clk's
endpoints against the calibrated replay, and misses the wirelength bar by
1,310 um (2.3% more wire against 2% allowed). `brotula check` passes every
rule and global route had no overflow.

Signoff fails two groups besides open setup. Electrical: slew at every
corner in both modes, 26 pins at SS, 16 at TT and 29 at FF, worst
`u_pipeline/u_csr/_2581_/A2` at 0.3313, 0.3278 and 0.3403 ns against
0.32. Clocks: dbg_clk's port skew at SS in both modes at the debug reset
synchronizer's second stage, 36.4 ps against 35.8, the item the replay
fails by 39.2 ps. Neither was traced.

Stage times: tree step 9,461 s, global route 7,403 s, detailed route
5,890 s.

## The release

| run | TNS func / debug / dbg_clk endpoints (ns) | wire | hold at FF | signoff besides setup | `brotula check` |
|---|---|---|---|---|---|
| replay (baseline) | -10.395 / -2.995 / -0.603 | 437,676 um | +11.2 / +7.6 ps | fails dbg_clk port skew | fails `stranded`, not held |
| committed seed | -6.382 / -0.998 / -0.049: bar met | +2.3%: missed | +6.5 / +10.7 ps | fails slew (29 pins), dbg_clk port skew | passes |
| seed 2 | -13.355 / -3.532 / -1.169: missed | +3.7%: missed | +7.0 / +15.0 ps | fails slew (3 pins) | passes |
| seed 3 | -7.630 / -6.722 / -1.481: missed in debug | +5.6%: missed | -7.3 / -6.4 ps: missed | fails hold, dbg_clk port skew | passes |

`make core-release` then ended on its own: its `bars.txt` for each brotula
run holds the same rows as the tables above, made by hand from the same
figures, and its `brotula check` lines pass for the three brotula runs.

The committed seed meets the TNS bar and every bar but wirelength and
signoff's slew and dbg_clk port-skew items; neither of the two other seeds
meets the TNS bar. The seeds' spread is wide: at the
tree step's end the flow's view ranked seed 3 first, and routed it is the
worst in debug. The baseline itself fails one clock item.
