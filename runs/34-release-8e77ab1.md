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

The four runs entered the tree step at about 00:40 UTC. Their figures are
added here when the step ends.

## Routed

Not yet.
