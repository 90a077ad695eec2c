# brotula plan on the full core

`make -f flow/Makefile DESIGN=core VARIANT=brotula full` ran `brotula plan`
on the frozen floorplan (`2_1_floorplan.odb`, clk 1200 ps, dbg_clk 620 ps)
with `flow/core/brotula.toml` (halo 1.5 um, placement density 0.80, cell
growth 0.10, one walk stage, seed 1). The engine was an uncommitted intermediate
state of the changes that landed in commit 9a89e3a, so that commit gives a
different plan on the same inputs. The picture beside this note shows the plan.

The plan took 7 min 20 s of wall time (18:04:40 to 18:12:00) with two trial
placements, on a machine that was also running two flow runs of the core
(about 14 busy threads). It was not timed alone.

| item | figure |
|---|---|
| arrays placed | 30 movable, 1 fixed |
| area budget | 20,372 um2 needed of 21,281 um2 free |
| channels | 38 |
| reason codes | 12 AREA, 12 PERIPHERY, 1 FIXED, 6 within the allowance |

The refinement round was rejected, because the functional mode got worse:

| round | func TNS (ns) | debug TNS (ns) | kept |
|---|---|---|---|
| 0 | -291.0 | -743.5 | yes |
| 1 | -367.8 | -707.9 | no |

These are trial-placement estimates (global placement without timing or
routability passes, placement parasitics, slow corner), not routed figures.

What we see in the plan:

- Many arrays stand in the middle of the core rather than at its edges, and
  12 of them are further from their logic than the allowance, for lack of
  nearer room. The engine now packs the groups toward the nearer core edge
  (commit 9a89e3a), which this run did not yet have.
- channel0, between the fixed refill array and a data-cache bank, keeps rows
  although the channel table counts no whole VDD stripe in its span. The
  flow's `check_power_grid` after PDN passed, so the rows are reached, but
  the table and the rule disagree and this is not yet understood.

The flow run was still in the repair after the clock tree when this note was
written, so no routed figure exists yet. Lines from its log
(`logs/4_1_cts.tmp.log`, slow corner, flow SDC):

    Iter | ... |    WNS   |   StTNS    | Viol | Worst
       0 | ... | -369.652 |  -85521.7  | 1503 | u_icache/g_way[0].g_bank[0].u_data/.../addr_in[5]
    1170 | ... | -136.166 |  -23987.3  | 1503 | u_icache/g_way[0].g_bank[0].u_data/.../addr_in[7]

The worst paths end on an instruction-cache array address, as the floorplan
timing predicted. No stock run has reached the same step with the same flow
settings, so there is nothing to compare these with yet. Its stage databases are kept under
`build/core/brotula/results`.
