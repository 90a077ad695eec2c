# Second calibration: the baseline's detour, a probe at 1620 ps, and the power-grid rule

The routed baseline of `runs/10-routed-core.md` (the replay of the stock
placement at clk 1350 ps and dbg_clk 640 ps) missed the calibration window:
signoff's functional WNS was -394.6 ps, 29% of the period, against 5 to 10%.
The flow's own view after the global route step's repair was -100.6 ps
(7.5%) and -5.43 ns, inside the window, so the loss came after that repair.

## Where the baseline lost 294 ps

The worst paths of both modes end on `wd_in` of data-cache banks. The net
`u_dcache/net17188` drives `wd_in[5]` of three banks and three buffers from
`u_dcache/wire17189` (BUFx16f) at (99, 75) um. Its pins lie within 42 x 67
um, but in `results/6_final.def` its wiring runs from x 51.9 to 138.3 um and
from y 3.4 to 137.8 um, 388.6 um in all. The detour is already in the global
route: the net's guides in `results/5_1_grt.odb` span x 51.3 to 138.5 um and
y 2.9 to 137.9 um. signoff gives 1.105 ns of slew at the far buffer
(`u_dcache/place12997/A`, limit 0.32 ns).

After each repair the step routes only the nets that the repair changed
(`global_route -end_incremental`), with `-allow_congestion` since commit
af66265. On this placement the route after timing repair kept 30 tiles of
overflow over one data-cache bank, and the repaired nets went round the
banks. No repair runs after that route, so the flow never timed the detour.

## Probe at clk 1620 ps and dbg_clk 1025 ps

Before that cause was found, a probe at longer periods was started in a
separate checkout and build folder, so that the frozen databases were kept.
The periods came from the routed baseline by the rule of the first
calibration, D / 1.075 (functional D = 1350 + 394.6 ps, debug D = 640 +
463.8 ps). The flow was that of commit d906948, with the periods alone
changed.

| item | place |
|---|---|
| checkout | a worktree of 42d58b3 with `core_common.sdc` at 1620 and 1025 ps and the global route hook of d906948, brought to 3924c7d during the tree step (no flow file changed), with `signoff/core.limits.toml` at the same periods for the signoff run |
| run folder | `/var/cache/brotula/cal2-build/core/replay` |
| signoff output | `/var/cache/brotula/cal2-build/signoff/core-cal2-replay` (`--only timing`) |

The flow closed the design before routing: the global route step's repair
ended at -0.002 ps, against -100.6 ps at 1350 ps, and no route of that step
kept overflow (its congestion report stayed empty). Stage times were 13 min
for the tree, 15 min for global route and 61 min for detailed route (0
violations, 17.0 GB), against 1 h 24 min, 1 h 36 min and 53 min at 1350 ps.
signoff's slack check, split by clock with `tools/figures.py`:

| mode | endpoints | WNS (ps) | share of the period | TNS (ns) | failing |
|---|---|---|---|---|---|
| func | all | -12.3 | 0.8% of 1620 ps | -0.012 | 1 |
| debug | on dbg_clk | +31.8 | | 0 | 0 |

Both clocks are far outside the window on the easy side. Hold at FF was
+14.4 ps in both modes, the detailed-route wirelength 441,084 um, the
cell area 5,877.8 um2 and the hold buffers 3,110. The probe shows that the
baseline's paths are not slow by themselves: at 1350 ps the flow's last
view was inside the window, and the periods of the frozen core stand. The
brotula run at these periods was stopped in its tree step once the probe's
global route had closed (see below for its plan).

## A plan that the power grid did not reach

The brotula plan at the probe's periods stopped the flow in its PDN step:

    [WARNING PSM-0039] Unconnected instance u_dcache/g_way\[2\].u_tag/g_64x21.u_macro/VDD at location (96.997um, 144.936um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The tag array (fakeram7_64x21, 5.51 um wide) has VDD bars on M4 from 0.048
to 5.462 um of its width, and the M5 VDD stripes stand 5.4 um apart. The
plan put the bars at x 94.290 to 99.704 um, between the stripes at 94.284 to
94.404 and 99.684 to 99.804 um, each of which overhangs a bar end, and
pdngen made no via. The same stripe positions are in the PDN step's database
of the fourth attempt (`results/2_4_floorplan_pdn.odb`) and in the
snapshot. A second array of that plan missed VSS the same way; the flow
stops at the first net.

From commit 3924c7d the legalizer shifts such a macro by the fewest grid
steps that put a stripe of each supply net within one of its bars, and the
hard check fails a macro that is still not reached (specification,
Legalization). The plan made again on the probe's floorplan had every macro
reached, and its PDN step connected every shape:

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

None of the fourth attempt's macros is unreached by that rule, so its plan is
unchanged. Specification tests written by a non-author (32 cases) fail in
14 cases on the engine before the rule; one of them is an expected failure
listed in the README.

## Incremental routes without congestion iterations

The probe ruled out the periods, so we went back to the frozen core and gave
the step's incremental routes `-congestion_iterations 0` in the global route
hook, leaving the overflow for detailed routing. Copies of both runs of
`runs/10-routed-core.md` (`build/core/replay-grt2`, `build/core/brotula4-grt2`)
took their tree-step databases and ran the global route step and everything
after it again. The hook is read by the global route step only; the copies'
earlier stamps were written with the hash-only copy of `flow/stage.sh`, as in
`runs/10-routed-core.md`, and the brotula copy kept the fourth attempt's
`plan.tcl`.

It changed nothing. Both steps printed the same repair tables as before, the
replay's incremental route after timing repair kept the same 30 tiles (89
tracks of overflow in all), and both `route.guide` files, written from the
step's database at the start of detailed routing, are byte-identical to the
earlier runs'. The change was not committed, and both copies were stopped in
detailed routing. The detour therefore comes from
the incremental route of the nets that the repair changed, not from its
congestion iterations.

We then counted, in each step's database, the nets whose guides reach more
than 50 um beyond the box of their pins (sum of the excess in x and y):

| run | nets with guides | over 50 um | over 100 um | largest |
|---|---|---|---|---|
| replay (`build/core/replay`) | 57,121 | 84 | 11 | 159 um, `u_dcache/net22534` |
| fourth attempt (`build/core/brotula4`) | 56,414 | 0 | 0 | 27 um, `u_debug/net17162` |

The replay's five largest are two nets inside data-cache bank modules, where
the hold repair put its buffers, two debug read-data nets (`dc_dbg_rdata`)
and one data-cache net. `net17188` has 113 um of excess, and one of its
loads is the hold buffer `hold22046`, which the step's hold repair added, so
the net was among those routed again after that repair. Only the first 5 of
the 84 nets were looked at by name.

## One full global route before detailed routing

A full global route of the replay's repaired database (`results/5_1_grt.odb`,
`global_route -congestion_iterations 30 -allow_congestion`) ended with no
overflow, and `net17188`'s guides then stayed within x 96.3 to 138.5 um
and y 70.7 to 141.9 um, against x 51.3 to 138.5 and y 2.9 to 137.9 um from
the incremental route. From the commit of this record the detailed route step's hook
(`flow/core/drt_pre.tcl`) routes the repaired netlist once more as a whole,
with the arguments of the global route step's first route, before detailed
routing takes its guides. The global route step, its repairs and its
database are unchanged, so the copies `build/core/replay-drt` and
`build/core/brotula4-drt` took the global route databases of
`runs/10-routed-core.md` (placements drawn in `runs/07-stock-placement.png`
and `runs/10-brotula4-plan.png`) and ran detailed routing and the later steps again
(stamps through global route written with the hash-only copy of
`flow/stage.sh`; those databases were made by the hook of a754dcd, which
differs from the current one only in making the congestion report empty).

| full route before detailed routing | replay | fourth attempt |
|---|---|---|
| overflow (max H / max V / total) | 0 / 0 / 0 | 0 / 0 / 0 |
| wirelength | 540,666 um | 532,198 um |
| wall time | 80 s | 41 s |

Timed in the flow's view (the flow SDC with both array clocks, slow corner,
propagated clocks, global-route parasitics of each step's database), before
detailed routing:

| guides | replay WNS | replay TNS | fourth attempt WNS | fourth attempt TNS |
|---|---|---|---|---|
| the step's incremental routes (as routed in `runs/10-routed-core.md`) | -485.6 ps | -47.30 ns | -85.4 ps | -8.44 ns |
| one full route of the same netlist | -74.9 ps | -1.03 ns | -107.7 ps | -10.38 ns |

The flow's own last figure for the replay, printed by the repair before the
incremental routes, was -100.6 ps and -5.43 ns, so the step's database as
written was 385 ps and 42 ns worse than the step reported. With one full
route the replay is ahead of the fourth attempt by a factor of ten in TNS.

Both detailed routes ended with no violation (replay 58 min, 18.1 GB;
fourth attempt 56 min, 18.3 GB; 7 threads each, side by side), and the
final report, fill and GDS merge followed. signoff ran on each
(`build/signoff/core-replay-drt`, 855 s, and `core-brotula4-drt`, 894 s;
items routing, drc, lvs, placement, macros, grid, timing, equiv):

    replay-drt:   PASS routing, drc, lvs, placement, macros, grid, equiv, exceptions, sdc, constrained, corners, parasitics
                  fail setup/func/SS: -0.068025 ns, u_pipeline/dtlb_compare_va[12]$_DFFE_PP_/QN to u_dcache/g_way[2].g_bank[0].u_data/g_128x64.u_macro/addr_in[6]; 117 of 4961 endpoints miss, by 1.919 ns in all
                  fail hold/debug/FF: -0.00753 ns, u_debug/array_wdata[25]$_DFFE_PP_/QN to u_dcache/g_way[0].g_bank[3].u_data/g_128x64.u_macro/wd_in[25]
                  fail slew/func/SS: 27 pins over; worst u_refill/_0803_/A 0.3304 ns (at most 0.32)
                  fail clocks slew/func/TT: 102.01 ps (at most 60), u_debug/array_wdata[36]$_DFFE_PP_/CLK; 17 of 3229 pins over
    brotula4-drt: PASS the same twelve checks
                  fail setup/func/SS: -0.10813 ns, u_debug/array[3]$_DFFE_PP_/QN to u_debug/resp_data[31]$_SDFFCE_PN0P_/D; 279 of 4961 endpoints miss, by 7.347 ns in all
                  fail hold/func/FF: -0.00085 ns, u_pipeline/resolve_history_index[7]$_DFFE_PP_/QN to u_predictor/g_bht.u_bht/g_256x32.u_macro/addr_in[7]
                  fail slew/func/SS: 17 pins over; worst u_pipeline/_12722_/B 0.3872 ns (at most 0.32)
                  fail clocks slew/func/TT: 67.901 ps (at most 60), u_debug/array_ce[23]$_SDFFE_PN0P_/CLK; 22 of 3229 pins over

## Calibration

The baseline with one full route before detailed routing, split by clock
with `tools/figures.py run`:

| mode | endpoints | WNS (ps) | share of the period | TNS (ns) | failing |
|---|---|---|---|---|---|
| func | all | -68.0 | 5.0% of 1350 ps | -1.919 | 117 |
| func | on clk | -68.0 | | -1.337 | 80 |
| debug | all | -55.5 | | -1.757 | 110 |
| debug | on dbg_clk | -49.7 | 7.8% of 640 ps | -0.938 | 70 |

Both clocks are inside the window of 5 to 10%, the functional one by 0.5 ps
(the window starts at -67.5 ps). The frozen periods therefore stand, and
this run is the baseline from this commit on. A rerun of the flow that moved
the functional WNS by a picosecond could put it outside; no rerun of these
steps was made.

## Bars

`tools/figures.py compare` with the plan's time alone (506 s):

| bar | limit | baseline (`replay-drt`) | fourth attempt (`brotula4-drt`) | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | pass |
| setup TNS at SS, func (ns) | -1.535 or better | -1.919 | -7.347 | FAIL |
| setup TNS at SS, debug (ns) | -1.405 or better | -1.757 | -9.682 | FAIL |
| setup TNS at SS, debug, dbg_clk endpoints (ns) | -0.751 or better | -0.938 | -6.295 | FAIL |
| wirelength, detailed route (um) | at most 465,175.1 | 456,054 | 450,431 | pass |
| standard-cell area (um2) | at most 6,393.6 | 6,268.27 | 6,221.12 | pass |
| hold WNS at FF, func (ps) | 0 or more | 9.8 | -0.8 | FAIL |
| hold WNS at FF, debug (ps) | 0 or more | -7.5 | 18.5 | pass |
| brotula plan (s) | under 900 | | 506 | pass |

The TNS bar is missed by far in both modes. The pass of
`runs/10-routed-core.md` came from the baseline's detoured nets, and with
them gone the comparison is the one that the tree step had already shown in
the flow's view: the fourth attempt fails more endpoints, 279 against 117 in
the functional mode (179 against 80 on clk) and 217 against 70 on dbg_clk in
the debug mode. Its global-route and detailed-route wirelength stay below the
baseline's (527,965 and 450,431 um against 532,853 and 456,054 um), and its
cell area and hold-buffer count too (2,412 against 3,188). It now misses
hold at the fast corner by 0.8 ps on one BHT address pin, where the
baseline misses by 7.5 ps on one debug write, so neither meets the hold
item.

`brotula check` passes on the routed fourth attempt (mirror, pin facing,
halo, stranded regions, and channel overflow on the report of the full
route, which is empty). The global route step's own report of that run was
made empty after the run, since its database predates the hook that makes
it; its log has no GRT-0115.

## Rerun of the baseline's detailed routing

A copy of the new baseline (`build/core/replay-drt-rerun`) took the same
global route database and ran the detailed route step and the later steps
again, unedited except for 14 threads instead of 7. The full route gave the
same wirelength (540,666 um), detailed routing the same violation counts in
every iteration and 0 at the end (33 min, 20.6 GB), and its
`results/5_2_route.odb` is byte-identical to the baseline's, as is
`6_final.def` outside its header. signoff's timing checks on it
(`build/signoff/core-replay-drt-rerun`, 309 s) gave the same setup items,
-0.068025 ns and 117 endpoints by 1.919 ns in the functional mode and
-0.055547 ns and 110 endpoints by 1.757 ns in the debug mode. The routing
part of the rerun noise is
therefore zero, and so is the calibration margin's: the functional WNS of
-68.0 ps comes back as long as the global route database does. The earlier
steps' rerun was byte-identical through the tree step
(`runs/09-frozen-core-runs.md`) and gave identical repair tables in global
route (`runs/10-routed-core.md`).

## Not run or not judged

- The global route step was not run again with the new detailed-route hook;
  the hook acts after it, so its databases were reused.
- No second brotula run and no seed table.
- The stock placer at 1 um (stopped in its first global route in
  `runs/10-routed-core.md`) was not run with the new hook.
- signoff's other checks (antenna, power, ir, crossings and the rest).
- The probe's brotula run at 1620 ps was stopped in its tree step.
