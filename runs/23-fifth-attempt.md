# The fifth attempt at the tree step

The fifth attempt answers the cause traced in `runs/16-tree-step-trace.md`:
the fourth attempt's arrays were clocked 25.7 ps before the registers that
feed them, because the flow matched the arrays' mean latency to all
registers. The answer is in the flow, the same for every variant: the array
clock tap is now chosen by the predicted loss on the arrays' own data pins
(commit 5ad3528, Core flow notes). The plan is the committed engine's own at
the frozen settings, with nothing tuned for it.

`build/core/a5-brotula` was planned by the engine of commit 528c758, whose
progress lines then still went to stderr. The engine of commit 7f040b2 gives
a byte-identical `plan.tcl` (`build/core/a5-check`). The plan took 4 min 24 s
alone on the machine and 6 min 58 s beside two flow runs. Each step's line:

    brotula plan: dataflow done at 74 s
    brotula plan: trials of the candidates done at 170 s
    brotula plan: refined dataflow done at 228 s
    brotula plan: refinement round done at 264 s

![fifth attempt's plan](23-fifth-attempt-plan.png)

## Tree step

The attempt ran from the macro step with the replay of
`runs/22-calibration-1300-635.md`, at clk 1300 ps and dbg_clk 635 ps, five
threads each. Its placement is ahead of the replay by wire: the mean
distance from an array input to its driver is 37.6 um against 47.7 um, and
the nets that reach four or more arrays have a mean half-perimeter of 56.7
against 85.1 um (`3_place.odb`). The loss opens at the tree, as with the
earlier attempts.

| flow's view after the tree | replay | fifth attempt |
|---|---|---|
| register tree, clk, mean arrival before the tap | 389.8 ps | 461.6 ps |
| register tree, dbg_clk, mean arrival before the tap | 405.8 ps | 493.0 ps |
| tap shift, clk / dbg_clk | +74.5 / +37.4 ps | +117.6 / +166.2 ps |
| arrays against registers after the tap, clk | +34.3 ps | -29.5 ps |
| arrays against registers after the tap, dbg_clk | -7.3 ps | -7.1 ps |
| repair start: WNS, endpoint TNS | -225.2 ps, -55.5 ns | -320.0 ps, -74.9 ns |
| repair at iteration 2,440 (replay) and 3,240 (attempt): WNS, endpoint TNS | -46.6 ps, -5.82 ns | -158.6 ps, -42.0 ns |
| repair's end | -32.1 ps, -0.905 ns, 448 hold buffers | not reached |

The repair stayed between -40 and -44 ns of endpoint TNS from its 500th
iteration on, with its worst endpoint on the instruction TLB's address
(-148.7 ps) or a data-cache bank of way 1 in the lower right corner. It had
resized 403 cells where the replay's repair resized about 800 by the same
point. We stopped the run after 3 h of the tree step, at iteration 3,240,
before the repair's final phase, because the attempt could not be routed and
judged by signoff before the session's end and its tree step was already
seven times behind. No database of the tree step was kept, so the trace by
endpoint group (`tools/tree_trace.tcl`) was not run on it.

## What limits it

The register tree is 72 to 87 ps deeper on this placement than on the
replay's, and the tap has to move the arrays by 118 and 166 ps to follow it.
A whole net of the tree is the tap's step, so on clk the arrays still land
29.5 ps before the registers. The plan puts macros on all four core edges
and leaves the logic a cross-shaped region, where the stock placement
leaves it one block. We expect the tree's wires and levels to grow with
that shape, but the tree's depth by region was not measured. The trial that
ranks the candidates times ideal clocks and cannot see this
(`runs/17-trial-ranking.md`). Not run: the trace of the tree step, routing,
signoff and `brotula check` on this attempt.
