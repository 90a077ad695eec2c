# The replay at 1300 and 635 ps with the flow changes of 5ad3528

The replay of the stock placement went through the whole flow on the
replaced machine, from synthesis, at clk 1300 ps and dbg_clk 635 ps, with
the three flow changes of commit 5ad3528 (slew margin 25%, design repair
after the global route step's timing repair, far-leaf split and array taps
by predicted loss) and the parasitics estimate of commit c8b1ecb
(`build/core/cal3-replay`). An unedited rerun in `build/core/cal3-replay-b`
ran beside it, and the fifth attempt beside both (`runs/23-fifth-attempt.md`),
five threads each. Signoff 1.6d ran routing, drc, lvs, placement, macros,
grid, timing and equiv (`build/signoff/core-cal3-replay`), and
`tools/figures.py` read the figures.

The first start stopped in the tree step with EST-0104: the split edits
the database directly, and `insert_buffer` for the array clock buffers then
found the placement parasitics invalid. Commit c8b1ecb estimates them again
after the moves and splits, and both runs were started again.

| figure | at 1300 / 630 ps (`runs/21`) | at 1300 / 635 ps, this run |
|---|---|---|
| func WNS at SS, clk endpoints (share of 1300 ps) | -93.9 ps (7.2%) | -71.7 ps (5.5%) |
| func WNS at SS, all endpoints | -93.9 ps | -120.8 ps, on dbg_clk endpoints |
| func TNS at SS | -6.550 ns | -7.115 ns |
| debug, dbg_clk endpoints, WNS (share of 635 ps) | -76.5 ps (12.1%) | -120.8 ps (19.0%) |
| debug, dbg_clk endpoints, TNS | -1.415 ns | -5.290 ns |
| debug TNS at SS | -2.447 ns | -5.420 ns |
| hold WNS at FF, func / debug | +15.6 / +15.4 ps | +0.6 / +0.6 ps |
| clock slew at TT | 73.6 ps on 2 pins (fail) | 27.4 ps at most (pass) |
| port skew, dbg_clk | pass | 37.0 ps against 31.75 on 3 of 179 port registers (fail) |
| slew items | 27 pins at SS, up to 0.366 ns | 44 pins at SS and FF, up to 0.3597 ns (fail) |
| routed DRC violations | 0 | 0 |
| detailed-route wirelength | 434,362 um | 432,723 um |
| standard-cell area | 6,161.4 um2 | 6,140.5 um2 |
| hold buffers | 579 | 682 |
| tree / global route / detailed route | | 1:28:55 / 0:38:39 / 1:07:17 |

Every other item of the checks run passed: equiv, placement, macros, grid,
routing, drc, lvs, corners, parasitics, sdc, constrained and exceptions.
The rerun's tree step ended at the same figures (-1078.28 ps of TNS in the
flow's view, 448 hold buffers) and its `6_final.odb` is byte-identical to
this run's, so the noise of the flow on this machine is zero. Only the GDS
files differ, by their time stamps. Signoff was run on this run alone.

## What the changes did

The tap report (`reports/4_array_taps.rpt`) moved the clk tap 74.5 ps later
and the dbg_clk tap 37.4 ps later. On the tree step's database
(`tools/tree_trace.tcl`, placement parasitics) 26 of the 31 arrays are
clocked after the registers that launch their worst input paths, by up to
80 ps, and the other five up to 17.8 ps before them, where the fourth
attempt's arrays were 25.7 ps before on average. There, no array input
fails setup in the debug mode, and 60 fail in the functional mode (-0.723
ns in all). The split put 12 groups of far registers on copies of their
leaves, and clock slew at TT passes.

The dbg_clk endpoints left the window upward. The worst path is a register
path inside the debug unit, from `u_debug/array[0]` to `u_debug/resp_data[20]`.
Its capture leaf arrives 57 ps before its launch leaf under the same branch
of the dbg_clk tree (0.311 against 0.368 ns at SS), and its data path has a
BUFx3 placement buffer driving 42 loads in 216 ps:

    fail setup/debug/SS: -0.12083 ns, u_debug/array[0]$_DFFE_PP_/QN to
      u_debug/resp_data[20]$_SDFFCE_PN0P_/D; 180 of 4961 endpoints miss
    fail port_skew/debug/SS/dbg_clk: 0.037006 ns (at most 0.03175),
      u_debug/resp_data[34]$_SDFFCE_PN0P_/CLK at 0.3166, mean 0.3536

`u_debug/resp_data[34]` sits on `clkbuf_4_12_0_dbg_clk_regs_split0`, a
copy with three loads that stands 4.0 um from the buffer driving it, where
its leaf has 13 loads and stands 25.0 um away (`4_cts.odb`). The copy
therefore arrives earlier than its leaf, and a port register on it pulls the
port skew over its limit. The
split must match the leaf's arrival, or leave port registers alone. The launch
leaf of the worst path (`clkbuf_4_1_0_dbg_clk_regs`) stands 10.4 um from its
loads' centre, under the move's 15 um, so it was not moved, and why it
arrives 57 ps after the capture leaf on the same branch was not traced. The five worst slew misses that we looked up are sinks of one 126-load net,
`u_debug/net17387`, which the placement buffer `u_debug/place17388`
(BUFx10) drives on that same select path from `u_debug/array[0]`, and no
repair split it. Why design repair with its 25% margin left that net was not
traced.

## The stock placer at 1.5 um

`make -f flow/Makefile DESIGN=core VARIANT=base HALO=1.5 RUN=cal3-base pdn`
stopped in the PDN step again, as in `runs/19-fixed-flow-baseline.md`:

    [WARNING PDN-0178] Remaining channel (142.5060, 120.9510) - (150.5520, 122.0490) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The replay stays the baseline.

## Calibration

The core is still not calibrated. The functional mode's clk endpoints are
inside the window near its lower edge (5.5%), and the dbg_clk endpoints are
far above it (19.0%), with the loss traced to tree skew inside the debug
unit rather than to the period. The periods were not changed again: the
split's arrival and the leaf move come first, since a period set around
them would be tuned to their error. Not run: a trace of the moved leaves,
signoff on the rerun, and `brotula check` (the baseline has no plan).
