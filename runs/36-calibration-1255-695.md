# Calibration and release runs at 1255 and 695 ps

The present core's replay at 1255 and 716 ps put its dbg_clk endpoints at
-27.3 ps, 3.8% of the period, below the calibration window of the core flow
notes (Baseline), and its clk endpoints at 8.1%, inside it
(`runs/35-release-refill-enable.md`).

## Period

The critical delay of the dbg_clk endpoints was D = 716 + 27.3 = 743.3 ps.

- D / 1.075, the flow notes' rule, gives 691 ps.
- On release 1.0's netlist the routed replay's D grew as the period shrank:
  783.7 ps at 690, 775.2 ps at 716 and 763.6 ps at 729 ps, about 0.5 ps for
  each ps of period, since timing repair closes more of the debug unit's
  read-back paths the longer the period. With that slope from 743.3 ps at
  716 ps, 7.5% of the period is met at 699 ps.

dbg_clk is set to 695 ps, between the two, which the rule puts at 6.9% and
the slope at 8.5%. clk stays at 1255 ps. The SDC, signoff's design and
limits, the flow notes' tables and the manifest follow (commit 8ffc262,
`make freeze`).

## Runs

From a clean clone of commit 8ffc262 (build in
`/var/cache/brotula/rel-695/build`), at 05:15 UTC, each in the background
with four cores:

    make release-run-release-replay RELEASE_CORES=4
    make release-run-release-brotula RELEASE_CORES=4
    make release-run-release-seed2 RELEASE_CORES=4
    make release-run-release-seed3 RELEASE_CORES=4

The replay is the calibration run. The brotula runs go side by side with it
rather than after it, since a full run takes longer than a session here; if
the replay lands outside the window, their bars are not judged and the
period is set again.

## Flows

Tree step (`4_1_cts`), in the flow's own view at the slow corner with
placement parasitics, both modes' clocks together (its log's `tns max` and
`wns max`), before and after the step's timing repair:

| run | start of repair | end of the step | step time |
|---|---|---|---|
| replay | -54.242 ns, -255.7 ps | -3.502 ns, -63.6 ps | 4:24:15 (repair 13,583 s) |
| committed seed | -45.808 ns, -183.0 ps | -2.365 ns, -45.7 ps | 3:18:39 (repair 9,538 s) |
| seed 2 | -74.359 ns, -216.8 ps | -18.081 ns, -113.6 ps | 4:36:46 |
| seed 3 | -47.084 ns, -170.5 ps | not ended at 10:44 UTC | |

At 10:44 UTC the replay, the committed seed and seed 2 were in global
route, and seed 3 in its tree step. In this view seed 2 ends the tree step
with 5.2 times the replay's TNS. None of the four is routed, so the
calibration of dbg_clk at 695 ps is not yet known and no bar is judged.
The stages' databases stay in the build cache, and a stage is run again
only when its inputs' content changes; the plans are byte-identical under
the faster planner of commits e74ff25 to d95ad98, so a new plan step keeps
the later stages.

## Plans

The three plans ran side by side, beside the replay's synthesis and
placement, with the code of commit 8ffc262:

| seed | candidates done at | refinement round done at | kept |
|---|---|---|---|
| 1 (committed) | 259, 401, 548 s | 861 s | round 0, candidate 1 (seed 9); candidate 0 fails the legality check (an instruction-cache tag array that no VSS stripe reaches) |
| 2 | 267, 403, 555 s | 888 s | round 0, candidate 2 (seed 18) |
| 3 | 264, 418, 562 s | 882 s | round 0, candidate 2 (seed 19) |

All three ended within the 900 s limit, by 12 to 39 s. Every refined plan
had more trial TNS than the candidate it came from and was not kept. Each
plan differs from the plan of the same seed at 716 ps. The kept plans,
drawn by `tools/draw_plan.py` over a snapshot of the floorplan database
(`brotula extract`):

![committed seed's plan](36-release-plan.png)

![seed 2's plan](36-release-seed2-plan.png)

![seed 3's plan](36-release-seed3-plan.png)

The plan step ran again when the runs were started again in the next
session (the code of commit c70d758, from a clone of main at that commit,
three plans side by side beside the replay's global route): 465, 464 and 463 s for seeds 1, 2 and 3, with candidates done at
124 to 126, 189 to 190 and 248 to 262 s. They kept the same candidates, and
their `plan.tcl` was byte-identical, so the flow kept each run's macro
placement and every later stage that had ended.

### Where a plan's time goes

Seed 1 was planned again outside the flow on three cores (taskset 12 to
14, one BLAS thread), beside the four flows' tree steps and CI (load 18 to
24), with wrappers that timed each step and a sampler of every process the
planner started:

| step | wall | the time is |
|---|---|---|
| snapshot | 10 s | one OpenROAD process |
| netlist and Liberty | 11 s | Liberty 6.7 s, Verilog 3.3 s |
| timing of the modes | 29 s | two sta processes side by side |
| dataflow | 30 s | the walks; 20 s in the later stages |
| candidates 0, 1, 2 | 125, 139, 144 s | the anneal: two pools of 8 restarts (cluster floorplan, 20,000 moves; macro packing, 5,000 moves) |
| trials of the candidates | 79 s | a global placement (40 to 42 s) and two timing runs (33 to 37 s) a trial |
| refined dataflow | 32 s | the walks again, with the graph built again |
| refinement round | 116 s | a low-temperature anneal, a trial and a grid check |

The whole run took 718 s and 1,740 s of CPU, 1,265 s of it in the anneal.
Half of a cluster floorplan move went to the channel term's per-side numpy
calls, and half of a macro packing move to the two-sided packing's
per-block numpy calls. Every OpenROAD, sta and anneal process ran one
thread, so the plan's time beside other work follows its CPU time.

With the anneal and the kept dataflow graph of commit e74ff25 (split in 2a169da), seed 1 took
507 s (1,162 s of CPU) run right after on the same cores: candidates 79 to
80 s each, refined dataflow 18 s, refinement round 83 s. Seeds 2 and 3
took 565 and 546 s there. plan.json, plan.tcl, report.json and report.md
of all three seeds were byte-identical to the release plans above. Later reruns
with main's tree, seed 2 at e74ff25, seed 1 at 2a169da and seed 3 at
d95ad98 (the kept graphs held by the dataflow module), took 440, 557 and
679 s, again byte-identical.

## Slew on the replay at 716 ps

signoff failed the slew items of the replay at 1255 and 716 ps on 28 pins
at SS and 52 at FF. Read with OpenROAD (one thread) on that run's databases
in the build cache:

- every failing pin at SS and at FF is a load of `u_dcache/net16347`, which
  a placement buffer, `u_dcache/place16348` (BUFx10), drives to 100 pins;
- at the slow corner, with the global-route step's database and placement
  parasitics (`estimate_parasitics -placement`), its worst load read
  156.5 ps; with the flow's final SPEF, 337.3 ps, as signoff read.

The ratio, 2.2, is far above the 1.19 to 1.26 that set the flow's 25% slew
margin, which covers up to 1.33. The global-route estimate that the repair
used was not read here. No change was made to the flow: it would rerun
every layout.
