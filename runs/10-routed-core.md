# Full-core runs to routing, with incremental global routes allowed to keep overflow

These bars were judged against a baseline whose incremental global routes
had taken repaired nets across the die. `runs/11-calibration-and-detours.md`
repeats the comparison with one full global route before detailed routing:
there the baseline is calibrated and the TNS bar is missed.

These runs used the frozen core (clk 1350 ps, dbg_clk 640 ps) and the flow of
commits af66265 and a754dcd, in which `flow/core/grt_pre.tcl` is the global
route step's hook. Every run took its tree-step database from `runs/09-frozen-core-runs.md`
(see below), and the global route and later steps ran anew. Two flows shared
the machine's 15 cores at 5 threads each, with up to two engine jobs of at
most 4 threads and one CI run beside them. The baseline's detailed route ran
with 10 threads after the fourth attempt's had ended.

## Global route step

The replay and its unedited rerun had stopped in global route with GRT-0232:
after timing repair, the step routes the changed nets again with
`global_route -end_incremental`, which ends the step on any overflow, and the
flow's script passes that call no `-allow_congestion`. The rerun's
congestion report held one track of overflow in 30 tiles over one data-cache
bank, where the step's first route had none.

We chose to let those incremental routes keep a small overflow, for every
variant, rather than calibrate the periods again. The hook wraps
`global_route` so that a call with `-end_incremental` also gets
`-allow_congestion`. The step's first route is unchanged, so a placement that
overflows there still stops. Each incremental route still writes its overflow
to the step's congestion reports, detailed routing gets the guides, and
signoff's routed DRC judges the result. The freeze manifest was written again
with the new hook (`flow/core/freeze.json`). No brotula setting changed.

The first run with the hook (commit af66265) got through the replay's repairs
and its congested incremental routes, and then stopped after 86 min:

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    ...
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The step's antenna repair sets the router's allowance from its own flags, so
it switched the allowance off again, and the router then offers no routes for
parasitics while its last route is congested. From commit a754dcd the hook
gives `repair_antennas` the allowance as well. The replay was started again
from its tree-step database. The fourth attempt's run was then in its hold
repair with the older hook loaded, so a copy of it (`build/core/brotula4b`,
same databases through the tree step, checked with `cmp`) was started with
the new one beside it.

The hook is read by the global route step only, so the databases of the
earlier steps were kept. Their stamps were checked current against the old
hook with a copy of `flow/stage.sh` that computes the hash without running,
and then written for the new one. The fourth attempt's `plan.json` from
commit 38c4af0 equals the current engine's byte for byte (run
`brotula-alone` below); its `plan.tcl` differs only in order, since the
current engine cuts the rows of closed regions before writing the channel
blockage. The run kept the older `plan.tcl`.

## brotula timed alone

`brotula plan` on the frozen floorplan, pinned to 8 cores (`taskset -c 0-7`)
with no flow or other job on the machine (`build/core/brotula-alone`, engine
49f04a6, three candidates):

| wall time | CPU use | peak memory |
|---|---|---|
| 8 min 26 s | 290% | 1.61 GB |

The engine of commit 2a94f94, whose legalizer fallback changed, gave the same
`plan.json`, `plan.tcl` and reports on this floorplan (compared with `cmp`),
since no full-core candidate reaches the fallback.

Beside three and four flow runs the same plan took 8 min 37 s and
8 min 45 s (`runs/09-frozen-core-runs.md`).

## The stock placer at 1 um

The stock placer's run at a 1 um halo (`build/core/base-h1`, tree step from
`runs/09-frozen-core-runs.md`) was given the new hook. Its first route ran
96 extra iterations in 77 min and took the non-default rule off three clock
nets (GRT-0273 on `delaynet_3_dbg_clk`, `delaynet_1_clk`,
`clknet_1_0_0_clk_regs`) without removing the overflow, and was stopped
there. The hook does not touch that route. It stays out of the baseline
candidates, together with the stock runs at 1.5 um and above
(`runs/07-full-core-runs.md`).

## Where the fourth attempt loses after the tree

We timed both tree-step databases (`results/4_cts.odb`, propagated clocks,
placement parasitics, slow corner, the flow's SDC with both array clocks) and
summed the violating endpoints of each path group:

| path group | replay | fourth attempt |
|---|---|---|
| `clk` (functional registers) | -0.94 ns, 67 | -5.78 ns, 140 |
| `clk_array` (arrays in the functional mode) | -5.96 ns, 157 | -12.15 ns, 220 |
| `dbg_clk` (debug registers) | -0.41 ns, 31 | -1.47 ns, 68 |
| `dbg_array` (arrays in the debug mode) | -24.15 ns, 718 | -45.24 ns, 932 |

The debug unit's writes into the data-cache arrays dominate both. Their
write data passes the store-data select in the data cache, where the hold
repair put up to nine buffers (about 300 ps) to give the arrays' inputs
their 50 ps of hold at the fast corner. The same buffers sit on the
functional store path, which keeps 100 ps of slack or more. On the worst
such endpoint the debug register is clocked 344 ps after the dbg_clk edge in
the replay and 398 ps in the fourth attempt, and the array 254 and 252 ps
after it. The averages over each group's violating endpoints differ little
(capture at the arrays 250 ps in both, register capture 304 against 327 ps),
so the fourth attempt loses on more endpoints rather than through one
skewed branch. The functional groups alone read -6.9 ns against -17.9 ns.

## The fourth attempt, routed

`build/core/brotula4` (plan of `runs/08-plan-trials.md`, trial a3; picture
`runs/10-brotula4-plan.png`, drawn by `tools/draw_plan.py` over the frozen
floorplan's snapshot) went from its tree-step database through global route,
detailed route, fill, the final report and the GDS merge. Its global route
kept no overflow at any point (no GRT-0115), so the new hook changed nothing
in it: 527,965 um at 30.1% of the resources. Its repair there ended at setup
-123.3 ps and -11.80 ns (970 endpoints) and hold -72.6 ps, in the flow's
view. Detailed routing ended with no violation after 1 h 19 min (17.5 GB):

    [INFO DRT-0199]   Number of violations = 16300.   (0th iteration)
    [INFO DRT-0199]   Number of violations = 2761.    (1st)
    [INFO DRT-0199]   Number of violations = 0.

signoff (`build/signoff/core-brotula4`, 899 s, items routing, drc, lvs,
placement, macros, grid, timing and equiv):

    PASS  routing      4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 52 of the die's 256 windows; --seed draws others
            note: 17024 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  macros       27 of 27 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst u_pipeline/u_multiplier/place11819/A 0.36 ns (at most 0.32)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 11 exceptions match no path in any mode: set_max_delay at tests/cases/core/constraints/core_debug.sdc:14
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 79.181 ps (at most 60), u_debug/array_ce[23]$_SDFFE_PN0P_/CLK; 19 of 3229 pins over
            fail setup/func/SS: -0.076627 ns (at least 0) ... 269 of 4961 endpoints miss, by 7.207 ns in all [open]
            fail setup/debug/SS: -0.078079 ns (at least 0) ... 272 of 4961 endpoints miss, by 7.51 ns in all [open]

Excerpt of the plan's report (`plan/report.md`), which gives a reason for
each array farther from its logic than its allowance:

| macro | distance | allowance | mode | reason |
|---|---|---|---|---|
| `u_dcache/g_way[0].g_bank[0]` | 71.32 um | 48.83 um | func | AREA: no free space nearer its logic fits it with its halo and channels |
| `u_dcache/g_way[0].g_bank[1]` | 91.04 um | 48.83 um | func | GROUP: kept with the 3 other macros of its way's data group |
| `u_dcache/g_way[0].u_tag` | 94.68 um | 38.03 um | func | PERIPHERY: pushed to the top core edge to keep the centre free |
| `u_refill/u_buffer` | 144.90 um | 48.83 um | debug | FIXED in the floorplan |

`brotula check` on `results/6_final.odb` passed every rule (mirror and pin
facing on 31 arrays, halo, stranded regions). The router wrote no congestion
report because it found no congestion, and the overflow rule read an empty
report made for it after the run, so that rule judged no channel.

## The baseline, routed

The replay of the stock placement (`build/core/replay`, placement
`tests/cases/core/placements/stock-h1.5.tcl`, picture
`runs/07-stock-placement.png`) is the baseline, since every run of the stock
placer itself failed (above and `runs/07-full-core-runs.md`). Its global route
step took 1 h 36 min. The first route kept no overflow (532,853 um, 30.3%),
the repair ended at setup -100.6 ps and -5.43 ns and hold -38.8 ps, and the
incremental routes after the repair kept overflow in 30 tiles at y 58.7 um,
over the data-cache bank at x 123 to 140 um (`reports/congestion.rpt`):

    violation type: Horizontal congestion
        comment: capacity:6 usage:9 overflow:3
        bbox = (129.9600, 58.7100) - (130.5300, 59.2800) on Layer -

Detailed routing, started again with 10 threads once the fourth attempt's had
ended, removed every violation in 52 min (18,023 after the 0th iteration,
18.8 GB). signoff (`build/signoff/core-replay`, 545 s, same items):

    PASS  routing, drc, lvs, placement, macros, grid, equiv, constrained, corners, parasitics, sdc
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 140 pins over; worst u_dcache/place12997/A 1.105 ns (at most 0.32)
    FAIL  slack        34 of 42 items passed
            fail output_setup/func/SS: -0.14857 ns, u_debug/resp_data[3] to dbg_resp_data[3]; 4 of 163 endpoints miss
            fail hold/debug/FF: -0.009107 ns, u_debug/array_wdata[25] to u_dcache/g_way[0].g_bank[3] ... wd_in[25]; 1 of 4961
            fail setup/func/SS: -0.39457 ns, u_refill/u_ctrl/count[0] to u_dcache/g_way[1].g_bank[1] ... wd_in[5]; 299 of 4961 endpoints miss, by 28.33 ns in all [open]
            fail setup/debug/SS: -0.46381 ns, u_debug/array_wdata[45] to u_dcache/g_way[1].g_bank[1] ... wd_in[45]; 481 of 4961 endpoints miss, by 48.44 ns in all [open]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 81.547 ps (at most 60), u_debug/array_wdata[46]$_DFFE_PP_/CLK; 16 of 3229 pins over
    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 11 exceptions match no path in any mode: set_max_delay at tests/cases/core/constraints/core_debug.sdc:14

The worst slews are on the data cache's write data. One buffer at (98, 74) um
drives `wd_in` of five banks of four ways, from x 40 to 119 um and y 103 to
127 um, and a repair buffer at (138, 141) um, since the stock placement
scatters each way's banks. The repair buffers at the far end (`place12997`,
`place13100`) see 0.9 to 1.1 ns at their inputs. The worst setup paths of
both modes end on the same kind of pin (`wd_in` of data-cache banks).

## Bars

`tools/figures.py run` on each run and `compare` with the plan's time alone
(506 s):

| bar | limit | baseline (replay) | fourth attempt | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | pass |
| setup TNS at SS, func (ns) | -22.661 or better | -28.326 | -7.207 | pass (-74.6%) |
| setup TNS at SS, debug (ns) | -38.755 or better | -48.443 | -7.510 | pass (-84.5%) |
| setup TNS at SS, debug, dbg_clk endpoints (ns) | -31.085 or better | -38.857 | -3.738 | pass |
| wirelength, detailed route (um) | at most 484,284.8 | 474,789 | 449,674 | pass (-5.3%) |
| standard-cell area (um2) | at most 6,393.6 | 6,268.27 | 6,221.12 | pass (-0.8%) |
| hold WNS at FF, func (ps) | 0 or more | 13.7 | 15.5 | pass |
| hold WNS at FF, debug (ps) | 0 or more | -9.1 | 18.5 | pass |
| brotula plan (s) | under 900 | | 506 | pass |

Other figures:

| figure | baseline (replay) | fourth attempt |
|---|---|---|
| setup WNS at SS, func / debug | -394.6 / -463.8 ps | -76.6 / -78.1 ps |
| failing endpoints, func / debug | 299 / 481 | 269 / 272 |
| global-route wirelength | 532,853 um | 527,965 um |
| global-route overflow after the repairs | 30 tiles, 3 tracks each | none |
| hold buffers | 3,188 | 2,412 |
| design area, utilization | 15,075 um2, 68% | 15,028 um2, 68% |
| signoff slew misses (electrical, SS) | 140 pins, worst 1.105 ns | 13 pins, worst 0.36 ns |
| signoff clock slew misses (TT) | 16 pins | 19 pins |
| wall time, tree / global route / detailed route | 1:24 / 1:36 / 0:53 (10 threads) | 2:55 / 1:31 / 1:19 (5 threads) |

`figures.py` reads the overflow from the first route's table, where both runs
show none; the replay's overflow after the repairs is from its congestion
report. The stage table of each run, with peak memory, is in the figures
output of `tools/figures.py run`; the largest is detailed routing at 17.5 and
18.8 GB.

The bars are met against this baseline, but the margin has a known source.
At the tree step the fourth attempt was behind the replay in the flow's view
(above), and the replay loses most after routing, on its write-data nets
across scattered data-cache banks, which the placement parasitics of the
tree and global route steps underrate. The baseline also missed the
calibration window: its functional WNS is -394.6 ps, 29% of the 1350 ps
period, against the window of 5 to 10%, which was set from the first
calibration run at global route. A new calibration would restart every
variant and was not run.

## Not run or not judged

- The stock placer at 1 um, stopped in its first global route.
- `brotula check`'s overflow rule on the fourth attempt read an empty report
  made after the run, because the router writes none without congestion.
- A second routed brotula run or a seed table; the global route step's
  repeatability was seen on the replay only (identical repair tables).
- signoff's other checks (antenna, power, ir, crossings and the rest).
