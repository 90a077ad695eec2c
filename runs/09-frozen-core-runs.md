# Full-core runs at the frozen periods, with the detailed placer's reach

These runs used the frozen core (clk 1350 ps, dbg_clk 640 ps) and the flow of
commit 1312140 onward, in which `flow/core/dpl_reach.tcl` gives the detailed
placer of the tree and global route steps the reach of the whole core. Every
variant started again from the macro step. Up to five flows and several plans
shared the machine's 15 cores.

## Replay of the stock placement, and its unedited rerun

The replay (`build/core/replay`) takes the first calibration run's stock
placement (`tests/cases/core/placements/stock-h1.5.tcl`). An unedited rerun
(`build/core/replay-rerun`, same command, another folder) gave byte-identical
databases through the tree step:

| database | replay | rerun |
|---|---|---|
| `2_2_floorplan_macro.odb` | 6045f6b356e4d0a4... | same |
| `3_3_place_gp.odb` | 694995dbe95f29b4... | same |
| `3_place.odb` | defc36bb91d61a66... | same |
| `4_cts.odb` | cdc23d95da675fbd... | same |

So far the rerun noise is zero. The tree step, in the flow's own view at the
slow corner (placement parasitics), ended as in the last session:

| run | setup WNS | setup TNS | violations | hold WNS | hold TNS | step time |
|---|---|---|---|---|---|---|
| replay | -81.5 ps | -3.90 ns | 211 | -73.6 ps | -3.30 ns | 1 h 24 min |
| rerun | -81.5 ps | -3.90 ns | 211 | -73.6 ps | -3.30 ns | 1 h 45 min |

Global route (`logs/5_1_grt.log`) first routed 532,853 um at 30.3% of the
resources, with no overflow after its extra iterations, and its setup repair
reached -100.3 ps and -5.91 ns (1,469 endpoints). The incremental route after
the repair then overflowed by one track in a row of tiles at y 58.7 um, over
the data-cache bank at x 123.7 to 140.4 um, and the step stopped after 56 min:

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The rerun's global route step ended the same way after 52 min 39 s, with the
same last repair figures and the same 30 overflowing tiles in
`reports/congestion.rpt`. The flow's global route step ends every incremental
route this way, with no option to allow congestion, so no baseline is routed
at the frozen periods.
Every stock candidate has now failed at them (`runs/07-full-core-runs.md`).
The stock placer at 1 um, whose tree step failed in detailed placement before
the reach hook, was started again (`build/core/base-h1`). Its tree step now
passes: setup -172.2 ps and -17.36 ns (768 endpoints), hold -96.9 ps and
-3.11 ns, register clock latency 175 to 379 ps. Its global route did not
remove the overflow in its 30 extra iterations and then began taking the
clock nets' non-default rules off one net at a time (GRT-0273 on
`delaynet_1_clk`), as the stock run at 1.5 um did in the last session. It was
still in that loop when this was written.

## brotula

The first attempt's plan was run again unchanged (`build/core/brotula`). Its
tree step ended exactly as in the last session (setup -192.5 ps and -29.50 ns,
hold -176.5 ps and -92.33 ns, 1 h 58 min), and the run was stopped in global
route once the next plans were ready.

The later attempts (`runs/08-plan-trials.md`) went through the tree step. At
the start of the repair after the tree, in the flow's view:

| run | CTS-0201 blockages | register clock latency | setup WNS | setup TNS | violations |
|---|---|---|---|---|---|
| replay | 32 | 186 to 369 ps | -342 ps | -41.3 ns | 630 |
| first attempt | 5 | 286 to 603 ps | -409 ps | -90.7 ns | 1,507 |
| second attempt (`brotula2`) | 1 | 264 to 601 ps | -537 ps | -96.4 ns | 2,304 |
| third attempt (`brotula3`) | 2 | 284 to 594 ps | -404 ps | -93.0 ns | 1,684 |
| fourth attempt (`brotula4`) | 31 | 201 to 405 ps | -320 ps | -59.7 ns | 1,138 |

The second attempt's repair was stopped at iteration 1,710 (-288 ps, -71.3 ns)
and the third's at iteration 90, once the tree had shown the cause. The
fourth attempt's setup repair had reached -132.4 ps and -12.31 ns after 2,520
iterations (2 h 25 min into the step) when this was written, where the
replay's ended at -81.5 ps and -3.90 ns and the stock placer's at 1 um at
-172.2 ps and -17.36 ns. The
fourth attempt's plan is the third's (`plan.json` identical), and its tree
step started identical to the scratch run of `runs/08-plan-trials.md`
(`build/core/ctstest`), which is therefore a copy of it about 20 minutes
ahead.

## Where the fourth attempt loses

We timed both placed databases (`results/3_place.odb` with its SDC, the flow's
RC, slow corner, ideal clocks, placement parasitics) with the flow's own
`make run` and `find_timing_paths` on every violating endpoint, and grouped
the endpoints by top module and array pin:

| endpoints | replay | fourth attempt |
|---|---|---|
| all | -34.16 ns, 468 | -31.92 ns, 555 |
| data-cache `addr_in` | -12.59 ns, 124 | -7.74 ns, 122 |
| `u_pipeline` registers | -7.20 ns, 158 | -5.64 ns, 117 |
| instruction-cache `addr_in` | -5.77 ns, 44 | -5.89 ns, 44 |
| `u_fetch` registers | -3.60 ns, 57 | -5.43 ns, 84 |
| data-cache `wd_in` | 0, 0 | -1.65 ns, 89 |

With ideal clocks the fourth attempt's placement is 7% better than the
replay's, as its trial placement said. The gap opens at the tree: the flow's
view at the start of the repair after the tree is -59.7 ns against -41.3 ns.
The arrays' clock pins join the register tree after it is built
(`flow/core/cts_post.tcl`), so how early each array is clocked against the
registers that feed it depends on where the tree's leaves lie around the
arrays. That has not been traced further.

## Plan times

| plan | engine | beside it | wall time |
|---|---|---|---|
| first attempt, again | 1312140 | the replay in the macro and placement steps | 7 min 04 s |
| second attempt | a31ea0d | three flows in the tree step | 6 min 39 s |
| third attempt (3 candidates) | 38c4af0 less its plan.tcl change | three flows | 8 min 37 s |
| fourth attempt (3 candidates) | 38c4af0 | four flows | 8 min 45 s |

The second attempt's plan files were byte-identical to those of trial o4,
made earlier by the same engine, and the third and fourth attempts'
`plan.json` matched trial a3's apart from the settings file's hash. None was
timed on an idle machine.

## Not run

- A routed baseline, its signoff, and therefore every release bar.
- A routed brotula layout at the frozen periods.
