# The sixth and seventh attempts

Both attempts run under the flow of commit 7266ca9, whose array clock taps
are chosen again after each move (`runs/24-tap-rounds.md`), at clk 1300 ps
and dbg_clk 635 ps, beside the replay under the same flow
(`build/core/cal4-replay`).

- The sixth attempt (`build/core/a6-brotula`) is the fifth attempt's plan,
  planned again by the engine of commit 7266ca9 (the same plan). It answers
  the tap that left the fifth attempt's arrays 10 to 66 ps before their
  launching registers.
- The seventh attempt (`build/core/a7-brotula`) is planned by the engine of
  commit e944a46, whose links between clusters carry timing weights, taken
  for each net from its branch toward the other cluster, with the clock that
  launches into its driver (Specification, Timing weights; review rows 36 to
  43). It answers the fetch unit that the fifth attempt's plan put 89 um from
  the pipeline, where the register paths between them lost 7.8 ns against
  5.0 on the stock placement with ideal clocks (`runs/24-tap-rounds.md`).

![seventh attempt's plan](25-seventh-attempt-plan.png)

The plan took 8 min 36 s (dataflow 142 s) beside two flow runs and a CI run,
with four threads. The trials chose the second candidate (seed 9) and
dropped the refinement round, whose trial was worse in both modes:

    | 0 | 1 | 9 | -623367.555 | -262233.641 | yes |
    | 1 | 1 | 9 | -666096.469 | -280043.224 | no |

## At the tree step

The flow's placement puts the fetch unit's cells at (59, 126) um, 58 um
(Manhattan) from the pipeline's centre, against 89 um on the fifth
attempt's and 49 um on the stock placement. With ideal clocks on the placed
databases (each mode's SDC, placement parasitics, slow corner):

| ideal clocks, TNS | replay | fifth and sixth attempts | seventh attempt |
|---|---|---|---|
| func, into arrays | -27.2 ns | -20.4 ns | -19.0 ns |
| func, between registers | -21.3 ns | -28.7 ns | -20.0 ns |
| func, out of arrays | -1.8 ns | -0.2 ns | 0.0 ns |
| debug, between registers | -15.6 ns | -17.1 ns | -13.5 ns |

The tree step's rehearsal (the flow's `4_1_cts` step without its repair) and
the full runs agree on the taps and on the TNS that the repair starts from:

| start of the tree step's repair | replay | sixth attempt | seventh attempt |
|---|---|---|---|
| clk taps, rounds 1 / 2 / 3 | +74.5 / +28.3 / +37.9 ps | +117.6 / +57.4 / +38.1 ps | +70.5 / +66.6 ps, then kept |
| predicted loss on the arrays' pins at the end | -22.4 ns | -21.5 ns | -12.0 ns |
| setup TNS, flow's view (both modes and corners) | -50.0 ns | -54.5 ns | -39.0 ns |
| WNS, flow's view | -175.7 ps | -215.8 ps | -207.3 ps |
| func, slow corner: into arrays / between registers | -13.7 / -36.1 ns | -14.5 / -40.0 ns | -9.4 / -29.4 ns |
| debug, slow corner: between registers | -20.0 ns | -22.3 ns | -19.9 ns |

The seventh attempt starts the repair 22% ahead of the replay, the first
attempt ahead of the baseline at this step in the flow's view, where the
sixth is 9% behind. Its worst endpoint is 31.6 ps worse than the replay's.

The replay's tree step took 1 h 2 min and ended its setup repair at zero TNS
in the flow's view (the previous flow ended at -0.905 ns after 1 h 29 min),
with hold left 11.3 ps inside its 20 ps margin (RSZ-0064).

## The replay under the tap rounds

`build/core/cal4-replay` routed in 2 h 30 min with seven threads beside two
other runs (tree step 1:02, global route 0:36, detailed route 0:44), and
signoff ran the routing, DRC, LVS, placement, macro, grid, timing and
equivalence groups (`build/signoff/core-cal4-replay`):

| replay, signoff | 1300 / 635 ps, flow c8b1ecb (`runs/22`) | 1300 / 635 ps, tap rounds (7266ca9) |
|---|---|---|
| func, clk endpoints: WNS (share of 1300 ps), TNS | -71.7 ps (5.5%), TNS not in the record | -52.4 ps (4.0%), -1.900 ns |
| func, all endpoints: TNS | -7.115 ns | -5.460 ns |
| debug, all endpoints: TNS | -5.420 ns | -4.786 ns |
| debug, dbg_clk endpoints: WNS (share of 635 ps), TNS | -120.8 ps (19.0%), -5.290 ns | -107.9 ps (17.0%), -3.622 ns |
| hold WNS at FF, func / debug | +0.6 / +0.6 ps | +6.2 / +11.9 ps |
| hold buffers | 682 | 1,865 |
| dbg_clk port skew | 37.0 ps on 3 of 179 (fail) | 20.6 ps (pass) |
| clock slew at TT | 27.4 ps (pass) | 83.8 ps on 2 of 3,229 pins (fail) |
| slew | 44 pins, up to 0.3597 ns | 29 pins, up to 0.3567 ns |
| routed DRC, LVS, equivalence | pass | pass |
| detailed-route wirelength, cell area | 432,723 um, 6,140.5 um2 | 434,915 um, 6,218.0 um2 |

The rounds move the arrays later (+108.6 ps after the registers on clk),
which trades setup on the array inputs for 1,183 more hold buffers. The
worst path is still the debug unit's `u_debug/array[0]` to
`u_debug/resp_data[20]`.

The port skew passes. The two clock slew misses are the dbg_clk reset
synchronizer's stages, which the split of `runs/21` moved beside their
registers. They end a path from `dbg_rst_n` that the SDC bounds by
`set_max_delay` alone, so the new port rule kept them on their far leaf:
signoff counts 179 + 71 = 250 port registers, the flow kept 254. The rule
should take only ports with an input or output delay; this was not run.

The baseline is still not calibrated: the clk endpoints fell below the
window (4.0%) and the dbg_clk endpoints stay above it (17.0%).

## Routed results

Signoff ran the same groups on each run. `brotula check` judged each routed
database with its global route step's congestion report and the database
that step read (`4_cts.odb`).

| signoff, SS unless named | replay | sixth attempt | seventh attempt | bar |
|---|---|---|---|---|
| setup TNS, func | -5.460 ns | -12.094 ns | -3.534 ns (35.3% less) | -4.368 ns or better |
| setup TNS, debug | -4.786 ns | -2.363 ns | -2.921 ns (39.0% less) | -3.829 ns or better |
| setup TNS, debug, dbg_clk endpoints | -3.622 ns | -0.493 ns | -1.849 ns (49.0% less) | -2.898 ns or better |
| setup WNS, func / debug | -107.9 / -107.9 ps | -73.9 / -67.2 ps | -55.8 / -55.8 ps | |
| hold WNS at FF, func / debug | +6.2 / +11.9 ps | -40.0 / -41.8 ps | +15.5 / +17.1 ps | 0 or more |
| detailed-route wirelength | 434,915 um | 473,325 um (+8.8%) | 470,595 um (+8.2%) | 443,613 um at most |
| standard-cell area | 6,218.0 um2 | 6,304.4 um2 (+1.4%) | 6,266.7 um2 (+0.8%) | 6,342.4 um2 at most |
| hold buffers | 1,865 | 2,126 | 1,759 | |
| routed DRC, LVS, equivalence, routing, macros, grid | pass | pass | pass | |
| slew | 29 pins, up to 0.3567 ns | 8 pins, up to 0.3955 ns | pass | |
| clock slew at TT, port skew | slew fails on 2 pins | pass | slew 135.1 ps on 5 pins; dbg_clk port skew 40.4 ps on 1 of 179 | |
| `brotula check` | | every rule passes | every rule passes | every rule |
| tree step / global route / detailed route | 1:02 / 0:36 / 0:44 | 1:30 / 0:51 / 0:48 | 1:06 / 1:27 / 0:54 | |

The sixth attempt gains the debug mode (51% less TNS than the replay, 86%
less on the dbg_clk endpoints) and loses the functional mode by a factor of
2.2, with 9% more wire. Its worst functional path runs from the pipeline's
`dtlb_compare_va` registers into a data-cache bank's address, and 566 of its
585 failing functional endpoints are on clk; the endpoints were not grouped
further. Its hold misses at FF are on array enable inputs (`ce_in` of a
data-cache tag), as on the fourth attempt.

The seventh attempt meets the TNS bar in both modes and on the dbg_clk
endpoints against this replay, and holds at FF, but it uses 8.2% more wire
than the replay (the bar allows 2%), and it fails clock slew at TT and
dbg_clk's port skew on the reset synchronizer's stages, which the port rule
keeps on their far leaf. The baseline is not calibrated (clk endpoints at
4.0%, dbg_clk endpoints at 17.0% of their periods), so these figures are
not the release bars. Its worst path now starts at the port `dbg_req_valid`.
Not run: a rerun of either layout for noise, and a recalibration under the
tap rounds.
