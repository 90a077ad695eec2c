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

Global route step (`5_1_grt`), in the same view with global-route
parasitics, before and after the step's timing repair:

| run | start of repair | end of the step | step time |
|---|---|---|---|
| replay | -13.866 ns, -110.0 ps | -4.724 ns, -83.3 ps | 2:19:32 (repair 7,778 s) |
| committed seed | -20.587 ns, -114.7 ps | -2.062 ns, -32.6 ps | 3:05:37 (repair 10,153 s) |
| seed 2 | -40.589 ns, -158.1 ps | -17.053 ns, -135.6 ps | 2:06:51 (repair 7,015 s) |

The committed seed's and seed 2's hold repair stopped short of the 20 ps
margin in this step (RSZ-0064); the replay's did not. The committed seed's
global route ended in the first session of these runs; the replay's and
seed 2's were lost at its stop and ran again from the tree step's database
in the next session (started 12:49 UTC; the replay's detailed route was
then started again at 15:08 UTC with ten threads in place of five, since
the number of cores is no input of a stage's hash).

The committed seed's detailed route ended with 0 violations and 458,127 um
of wire in 1:51:40 on five threads.

The replay's detailed route ended with 0 violations and 437,017 um of
wire, seed 2's with 0 violations and 461,791 um in 2:05:17 on four threads.
Seed 3 was in its tree step when these notes were written.

## Signoff and bars

Each run was judged by its make target (signoff's groups routing, drc,
lvs, placement, macros, grid, timing and equiv, `brotula check` and
`tools/figures.py run`), then `make release-bars` ran in the same clone
at 16:34 UTC with the replay and the committed seed judged, and again at
17:37 UTC with seed 2 judged too; seed 3's folder is missing, so the
target fails on it as well.

Routed, signoff's setup at SS (ns; WNS in ps):

| mode, endpoints | replay | committed seed | seed 2 |
|---|---|---|---|
| func, all | -8.380 (WNS -84.1, 339 failing) | -6.675 (WNS -105.3, 320 failing) | -20.420 (WNS -126.7, 464 failing) |
| func, on clk | -7.953 (WNS -84.1, 6.7% of 1255 ps) | -6.193 | -18.522 |
| debug, all | -1.636 (WNS -43.7, 108 failing) | -4.697 (WNS -105.3, 202 failing) | -9.460 (WNS -117.9, 240 failing) |
| debug, on dbg_clk | -0.450 (WNS -39.8, 5.7% of 695 ps) | -1.092 (WNS -37.0) | -2.545 (WNS -79.1) |

The replay is inside the calibration window on both clocks, so dbg_clk at
695 ps is calibrated and every TNS row is judged. `make release-bars`
(excerpt of the committed seed's `bars.txt`):

    | setup TNS at SS, func (ns) | -6.704 or better | -8.380 | -6.675 | pass |
    | setup TNS at SS, debug (ns) | -1.309 or better | -1.636 | -4.697 | FAIL |
    | setup TNS at SS, debug, dbg_clk endpoints (ns) | -0.360 or better | -0.450 | -1.092 | FAIL |
    | global-route overflow in macro channels, kept routes (gcells) | 0 | 0 | 0 (pass) | pass |
    | wirelength, detailed route (um) | at most 445,757.3 | 437,017 | 458,127 | FAIL |
    | standard-cell area (um2) | at most 6,365.3 | 6,240.52 | 6,307.28 | pass |
    | hold WNS at FF, func (ps) | 0 or more | -0.7 | 11.0 | pass |
    | hold WNS at FF, debug (ps) | 0 or more | -2.2 | 16.4 | pass |
    | brotula plan (s) | under 900 |  | 465 | pass |
    3 of 12 bars fail: setup TNS at SS, debug (ns); setup TNS at SS, debug, dbg_clk endpoints (ns); wirelength, detailed route (um)

The committed seed has 20.3% less func TNS than the replay (the bar asks
for 20%), 2.9 times its debug TNS, 2.4 times its TNS on the dbg_clk
endpoints, and 4.8% more wire. Routed DRC, the overflow of every kept
route, cell area (1.1% more), hold at FF and the plan's time pass.

Seed 2 fails four bars: 2.4 times the replay's func TNS (-20.420 ns), 5.8
times its debug TNS (-9.460 ns), 5.7 times its dbg_clk endpoints' TNS
(-2.545 ns), and 5.7% more wire (461,791 um). Cell area (0.6% more), hold
at FF (+5.1 / +20.3 ps), DRC, overflow and the plan's time (464 s) pass.
At the end of its tree step it already had 5.2 times the replay's TNS in
the flow's view (above).

Signoff: the replay fails only hold at FF (-0.7 ps in func and -2.2 ps in
debug, on data-cache array inputs from the store buffer and the debug
unit's row register); its slew and clock items pass at 695 ps. The
committed seed fails slew at SS (12 pins, worst 0.416 ns against 0.32 at
the output buffer `output711`; read with OpenROAD on its final database,
`net710` and `net704` are each driven by an INVx1 of the debug unit,
`u_debug/_4632_` and `_4626_`, to an output port's buffer and one gate,
and the rest lie on a decode net driven by `u_pipeline/_09301_`) and
dbg_clk's port skew (36.6 ps against 34.75 ps, 4 of
179 port registers); every other group passes, DRC, LVS and equiv
included. Seed 2 passes every group but setup, which signoff leaves open
by the calibration waiver, so its signoff status is pass. `brotula check`
passes every rule on the committed seed and on seed 2 and fails `stranded`
on the replay (not held to it).

### Where the debug TNS goes

Signoff's endpoint slacks at SS (`timing/MODE/SS/sta.tsv` of each run),
summed over the failing endpoints (ns). Array inputs: func -3.356 (100
endpoints) on the replay against -1.740 (99) on the committed seed; in
debug the arrays are clocked by dbg_clk and 0 or 1 endpoint fails. The
other endpoints, by register group:

| endpoints | replay, func | replay, debug | committed seed, func | committed seed, debug |
|---|---|---|---|---|
| `u_pipeline/dtlb_compare_va` | -0.501 | -0.501 | -1.986 | -1.986 |
| `u_fetch/pc` | -1.470 | 0 | -0.797 | -0.014 |
| `u_pipeline/u_multiplier/partial` | -0.609 | -0.609 | -0.997 | -0.997 |
| `u_pipeline/e_rs1_value`, `e_rs2_value` | -1.592 | 0 | -0.023 | 0 |
| `u_debug/array_ce` | 0 | -0.014 | -0.023 | -0.634 |
| `u_pipeline/w_result` | -0.093 | -0.076 | -0.532 | -0.532 |
| `u_debug/resp_data` | -0.403 | -0.403 | -0.450 | -0.450 |
| `u_predictor/history_index` | -0.233 | 0 | -0.042 | 0 |
| every endpoint but the arrays' inputs, in all | -5.024 | -1.627 | -4.934 | -4.697 |

The committed seed gains, in func, on the arrays' inputs and on the paths
that go through the arrays (fetch PC, operand values, predictor history),
which the debug mode does not time on clk. It loses on register-to-register
paths inside the pipeline (the DTLB compare register fed from the decode
registers `m_dec` and `e_dec`, the multiplier's partial products, the
write-back result) and on the debug unit's array enables from the port
`dbg_req_addr`, the same in both modes. In func the gains outweigh the
losses (20.3% less TNS); in debug only the losses are left. Why the
placement around the kept plan lengthens these pipeline paths was not
traced. The committed seed's worst path (func, SS, in signoff's
`setup.rpt`), from `u_pipeline/m_dec[29]` through the ALU to
`u_pipeline/dtlb_compare_va[54]`, misses by 105.3 ps with 1.301 ns from
the launching clock pin to the D pin, and its capture clock arrives 51 ps
before its launch clock. The replay's worst path to the same register
group (debug, SS: `e_dec[21]` to `dtlb_compare_va[42]`, -43.7 ps) has
1.239 ns of data path and its capture clock 63 ps before its launch, so
the seed loses on the data path (62 ps longer), not on the clock tree.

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
