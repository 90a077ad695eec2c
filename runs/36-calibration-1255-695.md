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
