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

Not run yet when this was written: the routed results and signoff of the
three runs.
