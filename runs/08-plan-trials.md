# Plan trials from the first to the fourth brotula attempt

The first brotula plan of the full core (`runs/07-full-core-runs.md`) started
the repair after the tree with seven times the replay's setup TNS. Before
spending another three-hour flow run, we compared plans by the trial that the
planner's refinement round already runs: the plan applied to a copy of the
shared floorplan, OpenROAD's global placer at density 0.8 without timing or
routability passes, and OpenSTA in each mode with placement parasitics and
ideal clocks (`tools/plan_trial.py`, `make core-trial`). Nothing is repaired,
so the figures are far below the flow's, but they are deterministic and take
about a minute. The stock placement scored better than the first brotula
plan here too, as it did in the flow.

All plans were made at the frozen periods (clk 1350 ps, dbg_clk 640 ps) on
the frozen floorplan with `flow/core/brotula.toml` and seed 1, by the engine of
commit 1312140 with the changes listed, while three or four flow runs shared
the machine.

## Results

Setup TNS of the trial placement at the slow corner, in ns:

| plan | change from the first attempt | func | debug | plan's own rounds |
|---|---|---|---|---|
| stock | the first calibration run's stock placement, replayed | -211.9 | -537.1 | |
| b1 | none (the first attempt's plan) | -385.1 | -744.2 | round 0 kept |
| c1 | cohesion term, weight 1 | -477.6 | -771.8 | round 0 kept |
| c3 | periphery weight 5 (from 0.5) | -399.1 | -768.1 | round 0 kept |
| c2 | periphery weight 5 and cohesion | no plan | no plan | failed the legality check |
| o2 | wires over the macros | -329.5 | -713.6 | round 0 kept |
| o1 | wires over the macros and cohesion | -296.5 | -757.8 | round 0 kept |
| o3 | as o1, and wrappers skipped with every generate index dropped | -315.8 | -544.2 | round 0 kept |
| o4 | as o1, and wrappers skipped down to the scopes that hold one macro | -218.6 | -612.9 | round 1 kept |

c2 stopped with:

    brotula: error: the plan fails the legality check: u_dcache/g_way[2].g_bank[0].u_data/g_128x64.u_macro and
    u_dcache/g_way[2].g_bank[3].u_data/g_128x64.u_macro overlap with their halos

## Cause and fixes

The first plan's area budget left 909 um2 of slack, while its channels, channel
rows and closed regions took 2,120 um2. Every pair of facing data-cache banks
got an 11.8 um channel, sized for all 138 connected pins of each edge. The
fakeram7 arrays obstruct only M1 to M4, so their pins' wires can rise to M5
and M7 over the arrays' own bodies. The stock placement of the first
calibration run puts the same banks 3 um apart, pins toward a neighbour, and
routed with no violation. Counting the wires over the macros (o2) closed every
pin channel to its halos, cut channels, channel rows and closed regions to 908 um2,
and packed the arrays against the core edges in stacks. The plan's
specification now derives this (Channels, "Wires over the macros").

Raising the periphery weight (c3) did not help, and the cohesion term alone
(c1) made the functional mode worse, because each of the 16 data-cache banks
was still a group of its own and the banks of one way could still land on
different sides. With wires over the macros, skipping the wrapper around each
array makes each way's four banks one tiling, and the innermost rule (o4) put
three ways' banks in 2 x 2 stacks on the right edge and one way in a column on
the left. Dropping every index (o3) made one group of 16, whose 79 x 98 um
tiling did not fit at its target, so the legalizer placed its banks one by one
in pairs around the core. It gained most in the debug mode, where the debug
unit writes every bank, and lost in the functional mode.

o4 is the second attempt: its trial is 43% better than the first attempt's in
the functional mode and 18% in the debug mode, against 3% worse and 14% worse
than the stock placement. Its first round scored -380.9 and -765.8 ns, and the
refinement round's placement was kept, so the gain depends on that round.

The second attempt's flow run (`build/core/brotula2`) made the plan again
from the same engine in 6 min 39 s, beside three flow runs in the repair after
the tree, and its `plan.json`, `plan.tcl`, `report.json` and `report.md` are
byte-identical to o4's.

![o4](08-brotula2-plan.png)

The plan of o4, as the second attempt's run made it again (`tools/draw_plan.py`): pin
edges in red, halos in blue, closed regions in grey, the user blockage at the
top left in dark red.

## Seeds

The second attempt's engine, run again with seeds 2 and 3 (and 4 annealing
processes), spreads as follows:

| seed | round 0 func | round 0 debug | round 1 func | round 1 debug | kept |
|---|---|---|---|---|---|
| 1 (o4) | -380.9 | -765.8 | -218.6 | -612.9 | round 1 |
| 2 | -337.4 | -616.5 | -237.8 | -592.0 | round 1 |
| 3 | -200.8 | -562.8 | -247.6 | -660.0 | round 0 |

Seed 3's plan is 5% better than the stock placement in the functional mode
and 5% worse in the debug mode. The seed is frozen at 1, so the flow runs seed
1. The spread across seeds and rounds is as large as the gain over the first
attempt, which points at choosing among several plans by the trial rather
than by the annealing cost alone.

## Third attempt

The second attempt's flow run answered before its tree step was over. At the
start of the repair after the tree its setup WNS was -537 ps and TNS -96.4 ns
(2,304 endpoints), worse than the first attempt (-409 ps, -90.7 ns) and the
replay (-342 ps, -41.3 ns), although its trial had been nearly the replay's.
The trial times ideal clocks and so cannot see the tree. `reports/4_clock_latency.rpt`
showed where the difference lies:

| run | clk register latency (ps) | skew (ps) | clk_array source latency (ps) |
|---|---|---|---|
| replay | 186 to 369 | 183 | 87 to 170 |
| first attempt | 286 to 603 | 317 | 181 to 339 |
| second attempt | 264 to 601 | 336 | 158 to 310 |

clk, debug_mode and dbg_clk enter at 86 to 97 um on the left edge. Both
brotula plans had data-cache banks across that band (the first a bank at y 78
to 100 um, 5 um from the edge; the second one at y 90 to 112 um and another
whose halo left a 1 um gap below it), while the stock placement leaves 40 um
clear. The third attempt keeps a clock entry free of macros from each clock
port to the middle of the core (specification, "Area and shape check"), and
times three candidate plans with the trial before refining the best
(`candidates = 3` in `flow/core/brotula.toml`).

| plan | candidate | seed | round 0 func | round 0 debug | round 1 func | round 1 debug |
|---|---|---|---|---|---|---|
| a3 | 0 | 1 | -254.0 | -668.8 | -181.1 | -535.5 (kept) |
| a3 | 1 | 9 | -268.8 | -740.6 | | |
| a3 | 2 | 17 | -359.4 | -684.3 | | |

The plan took 598 s beside three flow runs. Its kept trial is 15% better
than the stock placement's in the functional mode and level in the debug
mode. The clock entry is not something the trial can judge, so the third
attempt's flow run (`build/core/brotula3`, the same plan made again in
8 min 37 s) was judged first by its clock latency after the tree. It did not
improve: register latency 284 to 594 ps (skew 310 ps), array clock source
latency 173 to 330 ps, and setup at the start of the repair -404 ps and
-93.0 ns (1,684 endpoints).

## Fourth attempt: the tree builder's view of the blockages

The tree step's log gave the cause:

    replay:          [INFO CTS-0201] 32 blockages from hard placement blockages and placed macros will be used.
    brotula3:        [INFO CTS-0201] 2 blockages from hard placement blockages and placed macros will be used.

OpenROAD's tree builder merges the placed macros and the hard placement
blockages into polygons, joining gaps narrower than a buffer, and blocks the
bounding box of each polygon (`TreeBuilder::mergeBlockages`). plan.tcl gave
every macro hard halo blockages and closed its notches with hard blockages,
so the arrays and their halos touched and formed two polygons whose boxes
covered most of the core. The builder then put its buffers on the edges of
those boxes. The first three attempts all ran their trees this way.

We removed the 133 hard blockages that the plan had made from the third
attempt's `results/3_place.odb` (the user blockage and the soft channel
blockage stayed) and ran the flow's tree step on it in a scratch folder
(`build/core/ctstest`):

| run | CTS-0201 blockages | register latency (ps) | skew (ps) | array clock source latency (ps) | setup at the start of the repair |
|---|---|---|---|---|---|
| replay | 32 | 186 to 369 | 183 | 87 to 170 | -342 ps, -41.3 ns, 630 endpoints |
| third attempt | 2 | 284 to 594 | 310 | 173 to 330 | -404 ps, -93.0 ns, 1,684 endpoints |
| third attempt, hard blockages removed | 31 | 201 to 405 | 204 | 101 to 194 | -320 ps, -59.7 ns, 1,138 endpoints |

plan.tcl now makes no placement blockage for halos and closed regions. Its
row cut already keeps cells out of both, since it reaches the larger of the
halo and the row halo from every macro and covers every closed region. Only
the soft, partial channel blockages remain, which the tree builder ignores.
The fourth attempt (`build/core/brotula4`) is the third attempt's engine with
this change.

## Not checked

- Whether the trial's ranking holds after the flow's repair. It did for the
  first attempt against the stock placement (`runs/07-full-core-runs.md`).
- Routing of the closed pin channels. Only the stock placement's 3 um gaps
  have routed so far.
