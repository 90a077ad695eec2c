# Release runs after the refill-buffer enable change

The refill buffer's enable in the fill phase now takes the sequencer's
count condition instead of the port's ready (commit 33b17bf), since the
ready is gated by the synchronized reset, whose assertion is asynchronous,
and so reached the macro's `ce_in` between clock edges. The change alters
the core's netlist, so every layout whose figures the README gave (the
replay and the three seeds of `runs/34-release-8e77ab1.md`) had to be run
again from synthesis. The same commit made every kept route's congestion
report empty before its route (`flow/core/grt_pre.tcl`) and froze the
manifest again for both files.

`make core-release RELEASE_CORES=4` was started from a clean clone of
commit 33b17bf at `/work/rel-33b17bf`, with `build` linked to an empty
folder of the build cache, on a machine that had again replaced the one of
`runs/34-release-8e77ab1.md`. The clone was later moved forward to commit
0c8b7ea for the mended release judge (`make release-bars`) and the
brotula runs' plans. Between the two commits no file that a flow stage
reads changed, apart from `brotula/check.py`, which the plan stage hashes
with the rest of the package and the plan does not run.

## Plans

The three plans ran side by side beside the replay's flow, the IHP case's
flow and signoff, the unit suite and the test-bench builds, at a load
of up to 27 on 15 cores. All three stopped at the planner's runtime limit
(900 s): two while their last trial was still placing, one while it timed
the debug mode. They were started again together, beside the replay's flow
alone, and all three stopped at the limit again, after their trials
(747 to 801 s) and before the refinement round ended:

    brotula: plan: dataflow done at 312 s
    brotula: plan: trials of the candidates done at 801 s
    brotula: error: the run took longer than runtime_limit_s (900 s)

Run one at a time, the committed seed's plan ended at 750 s beside the
replay's flow. Seeds 2 and 3 were then run one at a time, seed 2 beside the
replay's and the committed seed's flows, seed 3 with both flows stopped
(SIGSTOP) for the length of its plan, and seed 2 again with both flows
stopped; all three stopped at the limit:

| run | flows beside it | dataflow done (s) | trials done (s) | end |
|---|---|---|---|---|
| release-brotula | replay | 202 | 468 | refinement round done at 750 s |
| release-seed2 | replay, committed seed | 287 | 583 | limit, in the refinement round's trial |
| release-seed3 | none (both stopped) | 367 | 721 | limit, after the trials |
| release-seed2 | none (both stopped) | 348 | 718 | limit, after the trials |

The IHP case's signoff (two KLayout DRC processes) ran beside every one of
these. The step times vary by almost a factor of two between runs of the
same inputs on a machine with idle cores, which was not traced.

The committed seed's plan against an earlier machine:

| step | committed seed alone (s) | fifth attempt, `runs/23-fifth-attempt.md` (s) |
|---|---|---|
| dataflow | 202 | 74 |
| trials of the candidates | 468 | 170 |
| refined dataflow | 659 | 228 |
| refinement round | 750 | |

The dataflow steps take about three times as long as in the fifth
attempt's plan on an earlier machine. The mini block's plan, alone on this
machine, took 60 s against the 20 s that the user guide gave. Why this
machine is slower was not traced; numpy is 2.4.6 here, and the version of
the earlier runs is not recorded.

| run | seed | candidates dropped by the grid check | kept | trial TNS func / debug (ns) | wall time |
|---|---|---|---|---|---|
| release-brotula | 1 | candidate 2 (seed 17, PDN-0179) | round 0, candidate 1 (seed 9) | -377.4 / -580.3 | 750 s |

Release 1.0's committed seed kept candidate 2 (seed 17), which passed the
grid check on the earlier netlist. On this netlist the same candidate fails
it, so the committed seed's arrays are placed differently from release
1.0's:

![committed seed's plan](35-release-plan.png)

A profile of seed 2's plan (`python3 -m cProfile`, beside the two flows;
it stopped at the limit after its first candidate) put 552 of its 900 s in
`build_dataflow`, 512 s of them in `_walk`, the walk from each of the
3,514 macro pin bits (358 s in the function itself). Running the walks in
eight forked workers, in chunks of consecutive pin bits, did not shorten
the step (190 s against 149 s for the serial walks of the committed seed's
plan; the parallel run had the IHP case's signoff and a unit test beside
the same two flows); each walk returns arrays over every cell it
reached, and passing those back from the workers is the likely cost. The
change was dropped and is not in the tree.


## Plans with the faster dataflow

In a later session, on the same machine and build cache, seed 2's plan was
run once more with the engine of commit 0ccbdef, beside the replay's global
route and the committed seed's tree step, and stopped at the limit again
while its refinement round's trial was placing (dataflow done at 252 s,
trials at 595 s, refined dataflow at 853 s).

Commit 0623ce9 then made the dataflow step faster without changing its
result: the walks of pin bits on one net (3,199 macro pin bits on 1,938
nets) are shared, each register's cone is kept as arrays, and the later
stages record the cells first reached from one register as one run. On the
committed seed's inputs, pickled once and timed side by side with the
earlier code at a load of 9 to 11, the step took 42.3 and 40.6 s against
230.0 and 217.9 s, with equal digests of its result and of every walk
(also with slacks rounded to 20 ps so that many endpoints tie, with two
walk stages and with no slacks). A full plan of seed 1 with each engine,
both on three pinned cores with the runtime limit raised to 7,200 s in a
copy of the settings, gave byte-identical `plan.json` and `plan.tcl`; the
reports differed only in the name of the temporary folder of the grid
check's log.

With the clone moved to commit 0623ce9, seeds 2 and 3 were planned one
after the other, then the committed seed again, each beside the replay's
detailed route, the committed seed's tree step and the earlier seeds'
flows (a load of 12 to 14 on 15 cores):

| run | seed | dataflow done (s) | trials done (s) | refined dataflow done (s) | plan (s) | candidates dropped by the grid check | kept | trial TNS func / debug (ns) |
|---|---|---|---|---|---|---|---|---|
| release-seed2 | 2 | 96 | 412 | 442 | 525 | none | round 0, candidate 1 (seed 10) | -335.5 / -626.2 |
| release-seed3 | 3 | 89 | 460 | 491 | 608 | candidates 0 and 2 (PDN-0179) | round 0, candidate 1 (seed 11) | -545.8 / -602.5 |
| release-brotula | 1 | 94 | 520 | 557 | 668 | candidate 2 (PDN-0179) | round 0, candidate 1 (seed 9) | -377.4 / -580.3 |

The committed seed's new `plan.tcl` is byte-identical to the one its flow
was started from, so its flow stages stand. In every plan the refinement
round's candidate was not kept.

![seed 2's plan](35-release-seed2-plan.png)

![seed 3's plan](35-release-seed3-plan.png)

## Replay, routed

The replay's flow, resumed from its tree-step database, ended global
route and detailed route in this session and was judged by its release
target (`make release-run-release-replay RELEASE_CORES=6`, clone at
commits 0ccbdef to 936f500, none of which changes a file that the flow
reads after the plan). Detailed route ended with no violation. Every kept
route's congestion report is empty.

Signoff (`build/signoff/core-release-replay`, signoff 1.6d) passes
placement, grid, parasitics, corners, lvs, equiv, exceptions, constrained,
clocks (dbg_clk's port skew included), sdc, routing, macros and drc, and
fails electrical on slew:

    FAIL  electrical   7 of 13 items passed, 279 s
            fail slew/func/SS: 28 pins over; worst u_dcache/_3107_/C 0.3373 ns (at most 0.32), u_dcache/_3109_/A1 0.3373 ns (at most 0.32)
            fail slew/func/FF: 52 pins over; worst u_dcache/_3107_/C 0.3533 ns (at most 0.32), u_dcache/_3109_/A1 0.3532 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed, 284 s
            fail setup/func/SS: -0.10149 ns (at least 0), u_pipeline/m_dec[26]$_DFFE_PP_/QN to u_predictor/g_bht.u_bht/g_256x32.u_macro/addr_in[6]; 390 of 4961 endpoints miss, by 14.15 ns in all
            fail setup/debug/SS: -0.081084 ns (at least 0), u_pipeline/dtlb_compare_va[4]$_DFFE_PP_/QN to u_pipeline/w_result[37]$_DFFE_PP_/D; 175 of 4961 endpoints miss, by 6.1 ns in all
    SIGNOFF FAIL core-release-replay (not signed off): 13 passed; failed: electrical; open: slack

Figures (`tools/figures.py run`, setup at SS on signoff's parasitics):

| mode | endpoints | WNS (ps) | share of the period | TNS (ns) | failing |
|---|---|---|---|---|---|
| func | all | -101.5 | 8.1% of 1255 | -14.153 | 390 |
| func | on clk | -101.5 | 8.1% of 1255 | -13.904 | 364 |
| debug | all | -81.1 | | -6.100 | 175 |
| debug | on dbg_clk | -27.3 | 3.8% of 716 | -0.296 | 35 |

| figure | value |
|---|---|
| routed DRC violations | 0 |
| wirelength, detailed route | 438,551 um |
| global-route overflow in macro channels, kept routes | 0 (5 reports) |
| standard-cell area | 6,237.9 um2 |
| hold WNS at FF, func / debug | +15.4 / +17.4 ps |
| hold buffers | 1,251 |
| stage times | tree step 4:07:35, global route 1:53:26, detailed route 1:58:32 (peak 17.5 GB) |

clk's endpoints sit inside the calibration window (5 to 10% of the
period). dbg_clk's endpoints sit at 3.8% of 716 ps, below it: on release
1.0's netlist the same period put them at 8.3%. No TNS bar is judged
against this replay, since the bar holds only against a baseline inside
the window on both clocks; `tools/figures.py compare` now fails every TNS
row against it. dbg_clk was set to 695 ps, and the replay and the brotula
runs were started again there (`runs/36-calibration-1255-695.md`).

`brotula check`, run on the replay for the record and not held to it,
fails `stranded` on one channel (between `u_dcache/g_way[2].u_tag` and
`u_predictor/u_btb`, 5.4 um2 of rows at 0% against a core average of
69.1%) and passes every other rule.

## Test blocks

ihp_small now closes both ports while rst_n is low, and its request
registers, which drive the bank pins, reset synchronously from rst_n taken
through two flip-flops. mini takes a read's bank select and row from the
read's own cycle. Both went through their flows again with the RTL and flow
files of commit 2398166, run from the working tree before that commit with
the same content, beside the core's runs.

`make ihp-small` ended with exit 0 (about 33 minutes beside the core's
synthesis, plans and placement). The plan took 115 s; the detailed route
ended with no violation; every kept route's congestion report was empty,
and `brotula check` passed every rule (mirror 4, pin_facing 4, halo 3,045
cells, stranded 2 channels, channel_overflow 0 with four reports). The
synthesized netlist has 1,510 cells, the four arrays among them.

`signoff run signoff/ihp_small.toml --only
routing,drc,lvs,macros,grid,placement --out build/signoff/ihp_small`:

    PASS  placement    3 of 3 items passed, 15 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  macros       7 of 7 items passed, 41 s
    PASS  routing      4 of 4 items passed, 149 s
    PASS  lvs          10 of 10 items passed, 283 s

and the drc group failed as an error run after 5,545 s, with 2 of its 3
items passed:

    ERROR drc          2 of 3 items passed, 5545 s
            error run: klayout had not finished after 90 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

Of the kit's six extra KLayout decks, five ended within 41 minutes, and
`extra4.drc` (the kit's maximal rule set, `sg13g2_maximal`) wrote nothing
to its log before signoff's time-out, in this
run and in a first one that an outer time-out of 50 minutes stopped.
Whether that deck needs longer on this machine or hangs on this layout was
not traced, so the layout's DRC is unjudged. The routed database's own
check (detailed route) ended with no violation.

`make mini` took the mini block to its floorplan again, and the worked
example of the user guide (plan, placement, global route and `brotula
check` on the four kept routes' reports) ran on it: the plan took 76 s
beside the core's runs, and the check exited 0 with 863 halo cells judged
and all 6 channels closed.

## Flows

The replay's flow (started 16:19 UTC) and the committed seed's (its plan
ended 17:48 UTC) were both still in the tree step (`4_1_cts`) at 20:30 UTC,
after about an hour in all of stops (SIGSTOP) for the plans of seeds 2 and
3 and for CI. In release 1.0 the tree step's repair alone took 5,306 s on
the replay. Neither run had reached global route when these notes were
written, so no routed figure, signoff group, `brotula check` on the kept
routes or bar row of the present core exists yet, and `make release-bars`
has not run on it. The stages' databases stay in the build cache
(`/var/cache/brotula/rel-33b17bf/build`), and a stage is run again only when
its inputs' content changes.

The stop at the end of that session ended both flows. In the next
session, on the same machine with the build cache kept, the replay resumed
from its tree-step database at 21:22 UTC and was routed and judged
(above). The committed seed's tree step, which had not ended, ran again
from its start and ended at 00:38 UTC; its global route was running when
these notes were written. Seeds 2 and 3, planned with the faster dataflow,
ended placement at 00:17 and 00:28 UTC and were in their tree steps. None
of the three brotula runs has a routed layout yet, so no bar of the
present core is judged, and `make release-bars` has not run.

In the session after that, the brotula runs at 716 ps were not resumed:
with the replay's dbg_clk endpoints below the window, their bars could not
be judged, and dbg_clk was set to 695 ps for every layout. Their plans,
tree-step databases and the replay's routed database stay in the build
cache.
