# Routed at 1255 and 729 ps: the replay below the window on dbg_clk, the seventh attempt's bars

The replay of the stock placement (commit b435780, `make core-release`'s
baseline flow) and the seventh attempt's plan (`VARIANT=plan`, commit
5b5afba's flow, the plan kept from the engine of commit e944a46) were in
detailed routing at the end of the last session
(`runs/30-calibration-1255-729.md`). Both went on from their global route
databases, with the flow's `final` and `gds` steps, then signoff's routing,
drc, lvs, placement, macros, grid, timing and equiv groups, `brotula check`
with the congestion report of the run's own global route, and
`tools/figures.py`. Between the two commits only `flow/Makefile` (the
`VARIANT=plan` lines) and the manifest's hash of it differ in `flow/`,
`signoff/` and the constraints.

## The replay: clk inside the window, dbg_clk below it

| endpoints at SS | WNS | share of the period | window |
|---|---|---|---|
| func, on clk | -82.5 ps | 6.6% of 1255 ps | inside |
| debug, on dbg_clk | -34.6 ps | 4.7% of 729 ps | below |

At 690 ps the dbg_clk endpoints were at -93.7 ps (13.6%). The rule moved
the period by 39 ps and aimed at 7.5% (-54.7 ps), but the endpoints gained
59 ps: the repair closes more of these paths when they start nearer the
period. Five dbg_clk endpoints fail, four of them the debug unit's response
registers from its array-select register (-0.100 ns of the -0.110 ns).

A line through both points, -93.7 ps at 690 ps and -34.6 ps at 729 ps,
meets 7.5% of the period at 716 ps. clk stays at 1255 ps. Commit 40b970e
sets dbg_clk to 716 ps with signoff's clock entries and the manifest, and
its replay was started from synthesis; it had not reached the tree step
when this record was written.

The replay's signoff (`core-release-replay-full`): routing, drc, lvs,
placement, macros, grid, equiv, corners, parasitics, clocks, sdc,
constrained and exceptions pass. Electrical fails slew at FF on 12 pins,
worst `u_pipeline/_15117_/A2` at 0.3237 ns against 0.32, in both modes; at
690 ps the slew item failed on the debug unit's select net instead, which
now passes. Setup is open by calibration. Hold at FF: +1.7 ps (func),
+8.9 ps (debug). `brotula check` fails the replay on `stranded` (rows
between abutting data-cache banks), as at 690 ps; the stock placement is
not held to it.

## The seventh attempt against that replay

Bars from `tools/figures.py compare` on the two runs' figures:

| bar | limit | replay | seventh | result |
|---|---|---|---|---|
| routed DRC violations | 0 | 0 | 0 | pass |
| setup TNS at SS, func (ns) | -7.578 or better | -9.473 | -6.156 | pass, 35% less |
| setup TNS at SS, debug (ns) | -1.779 or better | -2.224 | -1.702 | pass, 23% less |
| setup TNS at SS, debug, dbg_clk endpoints (ns) | -0.088 or better | -0.110 | -0.762 | fail, 6.9 times |
| wirelength, detailed route (um) | at most 447,470.9 | 438,697 | 465,460 | fail, 6.1% more |
| standard-cell area (um2) | at most 6,382.8 | 6,257.6 | 6,321.3 | pass, 1.0% more |
| hold WNS at FF, func (ps) | 0 or more | 1.7 | 11.5 | pass |
| hold WNS at FF, debug (ps) | 0 or more | 8.9 | 11.5 | pass |

Its signoff (`core-k-a7-full`) passes every group but setup, electrical
included, and `brotula check` passes every rule. Hold buffers: 2,131
against the replay's 1,239. Wall time on 4 threads beside other runs: tree
step 2 h 15 min, global route 1 h 59 min, detailed route 1 h 39 min.

Where the dbg_clk endpoints lose, from the debug mode's endpoints at SS in
signoff's `sta.tsv` (failing dbg_clk endpoints, grouped by register and
start point):

| endpoints | start point | seventh: count / TNS | replay: count / TNS |
|---|---|---|---|
| `u_debug/array_wdata` | input port `dbg_req_valid` | 32 / -0.556 ns | 0 |
| `u_debug/resp_data` | input port `dbg_req_valid` | 6 / -0.050 ns | 1 / -0.010 ns |
| `u_debug/resp_data` | `u_debug/array` (array select) | 4 / -0.113 ns | 4 / -0.100 ns |
| `u_debug/array` | input port `dbg_req_valid` | 3 / -0.043 ns | 0 |

Three quarters of the seventh's dbg_clk TNS is one input port's fan-out to
the debug unit's write-data registers, which the replay meets. In the
routed databases (read with OpenROAD: the port's pin and the mean location
of the 64 `u_debug/array_wdata` registers) the port sits at (152.5, 77.7)
on the right core edge in both; the registers' mean is at (105.3, 69.2),
48 um away, in the seventh and at (145.1, 57.5), 22 um away, in the
replay. The plan links clusters to I/O groups as well as to arrays, but
its `cluster-io` links weigh one for each port bit and carry no
criticality (Specification, the dataflow's link table), while the debug
unit's links to the data-cache arrays weigh up to 1,095 each in the
seventh's plan.json; whether that is what put the unit's registers so far
from the port in the flow's placement was not traced.

The worst path of each, from `report_checks -from dbg_req_valid` on
signoff's SS parasitics and the debug SDC at 729 ps (signoff's own timing
script up to its reads, with the report added), the seventh's to
`array_wdata[39]` at -37.2 ps and the replay's to `array_wdata[4]` at
+21.6 ps:

| part of the path | seventh (ps) | replay (ps) | seventh's loss (ps) |
|---|---|---|---|
| launch: dbg_clk's mean register arrival, which the port's input delay follows | 371.0 | 345.0 | +26.0 |
| capture: the register's clock arrival (later is a gain) | 305.4 | 301.8 | -3.6 |
| input pin and input buffer | 33.6 | 62.6 | -29.0 |
| hold buffer on the port's path | 33.7 | none | +33.7 |
| inverter and OR3 | 40.2 | 80.8 | -40.6 |
| fan-out to the 64 registers: placement buffers and the AO21 | 263.2 (BUFx3, BUFx5) | 190.4 (BUFx5) | +72.8 |

The port's input delay follows dbg_clk's mean register arrival, and the
seventh's `array_wdata` registers are clocked 66 ps before that mean where
the replay's are 43 ps before it: 22 ps of the loss. A hold buffer that the
flow put on the port's path costs 34 ps, and the slower fan-out over the
longer distance 36 ps net. A later mean arrival on a plan whose arrays are
spread wider is the delay-buffer chain at the root of the register tree
(`runs/24-tap-rounds.md`); its share here, against the spread of these
registers' own arrivals, was not split. The select path that limits the
replay costs the seventh about the same, and the debug read-back wire of
`runs/26-wire-trace.md` points the same way as the distance here.

At 1255 / 690 ps the eighth attempt (engine of commit bff5e04) met every bar
against the replay of that period (`runs/27-calibration-1255-690.md`); its
plan ended the tree step at 729 ps 4.5% behind the replay in the flow's
view and was not routed at 729 ps.

## Figures named here

- `/work/rel` at commit b435780, `build/signoff/core-release-replay-full`
  (replay), and the main checkout at commit 246e4e0 with the flow of
  5b5afba, `build/signoff/core-k-a7-full` (seventh attempt). The build
  folders are in the build cache and not committed.
- The seventh attempt's plan is the one pictured in
  `runs/25-seventh-attempt-plan.png`.
