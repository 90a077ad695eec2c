# Why the fifth attempt's register tree was deeper, and the tap rounds

We rehearsed the tree step on the placed databases of the replay at 1300 and
635 ps (`build/core/cal3-replay`) and of the fifth attempt
(`build/core/a5-brotula`), both `3_place.odb` of `runs/22` and `runs/23`. The
rehearsal is the flow's own `4_1_cts` step with `cts_post.tcl` cut before its
repair, so the figures at its end are those the repair starts from. A walk
down each clock's tree recorded every buffer's depth and arrival, and
`tools/tree_trace.tcl` grouped the endpoints. The scratch scripts are not
committed.

## The deeper register tree

The tree builder splits each port clock into the mux (which feeds the arrays'
tree) and the registers' tree, and balances the two with a chain of delay
buffers at the root of the registers' tree, one buffer every 10 um. The
fifth attempt's arrays are spread wider, so the builder's array tree is
deeper and the chain longer. Below the chain the two register trees are alike.

| after the tree builder | replay | fifth attempt |
|---|---|---|
| delay buffers before the register tree, clk / dbg_clk | 4 / 7 | 7 / 11 |
| H-tree levels and leaf buffers, clk | 4 levels, 185 | 4 levels, 187 |
| mean sink wire, clk | 115.5 um | 119.5 um |
| registers' mean arrival, clk / dbg_clk | 389.4 / 390.4 ps | 460.7 / 484.4 ps |

The chain is common to every register path, so with common path pessimism
removal (on in the flow's timer) it costs register-to-register paths
nothing. It matters through the array tap, which `cts_post.tcl` must move down
the chain to follow it.

## Where the arrays landed

After the tap the fifth attempt clocked every array 10 to 66 ps before the
registers that feed it (mean -38 ps on clk), where the replay clocked them
+30 ps after. Endpoint groups at the start of the repair, func mode:

| group | replay | fifth attempt |
|---|---|---|
| into arrays | -26.8 ns (220) | -37.8 ns (258) |
| between registers | -28.5 ns (405) | -37.1 ns (392) |
| out of arrays | -1.9 ns (86) | -0.1 ns (9) |
| debug mode, between registers | -20.3 ns (297) | -22.6 ns (277) |

The tap's measure (the predicted loss on the arrays' data pins, see Core flow
notes, Array clocks), evaluated on the slacks after the move for shifts of
the arrays' clock, put the least loss 40 ps later on the replay (-27.4
against -30.3 ns) and 60 to 70 ps later on the fifth attempt (-29.6 against
-38.5 ns). At the move itself the prediction for the chosen net was -57.2 ns,
and the slacks after the move gave -38.5 ns. The move takes the old branch
off the port net, whose first delay buffer then sees its input 28 ps earlier,
and both trees move with it. Which array paths the prediction misjudged
beyond that was not traced.

## The change

`cts_post.tcl` now makes the choice again on the slacks after each move, for
up to three rounds, and stops when no tap moves or a move gains less than
1 ns (commit 7266ca9). The same commit keeps registers with a timed path to
or from a port on their leaf, for the port skew miss of `runs/22`. The
rehearsal with the change (the figures in `reports/4_array_taps.rpt`):

| | replay | fifth attempt |
|---|---|---|
| clk taps, rounds 1 / 2 / 3 | +74.5 / +28.3 / +37.9 ps | +117.6 / +57.4 / +38.1 ps |
| dbg_clk taps | +37.4 ps, then kept | +166.2 ps, then kept |
| clk arrays against registers, end | +108.6 ps | +77.3 ps |
| setup TNS at the start of repair, before | -55.5 ns | -74.9 ns |
| the same, with the rounds | -50.0 ns | -54.5 ns |
| WNS, before / with the rounds | -225.2 / -175.7 ps | -320.0 / -215.8 ps |
| registers kept on their leaf for ports | 254 | 254 |

The rounds add about 12 minutes to the tree step. Each round still gained
more than it predicted, so the third round may not be the last that would
help.

## What is left at the tree step

With ideal clocks on the placed databases (each mode's SDC, placement
parasitics) the fifth attempt is ahead into the arrays and behind between
registers:

| ideal clocks, func | replay | fifth attempt |
|---|---|---|
| into arrays | -27.2 ns | -20.4 ns |
| between registers | -21.3 ns | -28.7 ns |
| out of arrays | -1.8 ns | -0.2 ns |
| debug, between registers | -15.6 ns | -17.1 ns |

Of the 400 worst func endpoints, the failing register paths start at the
pipeline's write-back registers (`u_pipeline/w_rd`) and its decode stage,
and end in the pipeline (-18.3 against -14.0 ns) and in the fetch unit's
program counter (-7.8 against -5.0 ns). The fetch unit's cells sit at
(69, 11) um on the fifth attempt, 89 um from the pipeline's centre, between
its predictor and refill arrays at the lower core edge; on the replay they
sit at (86, 62) um, 49 um away. The planner weighs each net between two
clusters as one, whatever its slack, while the arrays' links carry their
timing weights. That is what the seventh attempt answers.

Not run: the rehearsal's figures are those at the start of the repair, not
after it. The flow with the rounds runs in full on the replay
(`build/core/cal4-replay`) and as the sixth attempt
(`build/core/a6-brotula`).
