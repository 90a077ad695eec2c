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
