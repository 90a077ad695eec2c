Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each finding below is a case on which the plan gave
a wrong or illegal result. Later findings come from the full-size runs, and
rows 28 to 35 from a review of the clock tree trial by a reviewer who had only
the specification and the change. The
table keeps the fix and the test or run that covers it. A row is open until
that test or run exists and passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A 5 um pin channel between two facing fakeram7_256x32 keeps rows 5 um wide after the
       2 um row cut. On the M5 grid with a VDD/VSS pair every 5.4 um those rows miss a whole
       strap pair for about 13% of positions, so their taps and hold buffers float.
     - high
     - Each channel's row span holds a whole VDD and VSS stripe, widening by up to one strap
       pitch, or the channel is closed below the row cut.
     - ``tests/unit/test_channels.py`` and ``tests/unit/spec`` strap sweep; CI runs
       ``check_power_grid`` on VDD and VSS after PDN on the reduced core
     - closed
   * - 2
     - Soft channel blockages are treated as fully blocked by the global placer. A 210 um2
       channel receives only hold buffers and its rows stay empty, which strands a region and
       costs a third of the cell area at full size.
     - high
     - Channel blockages are partial, with a maximum density of one minus the routing share,
       and count as placement area. Stranding is judged from the placed database alone.
     - ``brotula check`` rule ``stranded`` after placement on both variants
     - closed: on the full core the rule passed on the replay of the stock placement (9
       regions) and on the fourth brotula attempt (6), both after routing
       (``runs/10-routed-core.md``), and on the reduced core in CI
   * - 3
     - The floorplan step splits ties, removes buffers and resizes cells, so the database does
       not match the netlist. A minimum keep size of 1000 merges way muxes and tag compares
       into their cache module.
     - medium
     - Leaf modules come from database instance paths, the match allows floorplan ties,
       buffers and resizes, and synthesis keeps hierarchy with no minimum size. A module
       below the smallest cluster that meets a movable macro's signal net is a cluster of
       its own.
     - ``tests/unit/test_netlist.py`` tie split three ways and buffer removed; the reduced
       core's dataflow table lists way-mux and tag-compare modules;
       ``tests/unit/spec/test_macro_clusters.py``
     - closed: tests pass; a plan of the full core by the engine of the commit that added the
       rule lists the way mux and the six tag compares (25 and 26 cells) as clusters
   * - 4
     - ORFS places pins only at 3_2, so the trial placement puts clocks, resets and the debug
       select at (0,0) and the debug-mode estimate describes a placement the flow never makes.
     - medium
     - The shared floorplan places every port. A port neither placed nor in a pin region is an
       error.
     - ``tests/unit/spec`` unplaced port exits 2; the trial log is checked for GPL-0001
     - closed
   * - 5
     - The only seed reaches detailed routing alone, so two seeds give the same placement, and a
       halo chosen once may weaken the baseline.
     - medium
     - The baseline is the best of the stock placer at each halo that fits and of that placement
       replayed through MACRO_PLACEMENT_TCL. Noise comes from an unedited rerun.
     - baseline candidate, replay and rerun records in ``runs/``
     - closed: the stock placer failed the core at every halo, so the replay of its placement at
       1.5 um is the baseline; its unedited rerun was byte-identical through the tree step, and
       its global route step, run twice, gave identical repair tables (``runs/09-frozen-core-runs.md``,
       ``runs/10-routed-core.md``)
   * - 6
     - The 1024x64 SRAM of IHP SG13G2 has 350 Metal2 pins on 84 offsets modulo the 0.42 um
       tracks, and fakeram7_64x21 at 11.2 um tall cannot be on rows and on track in both MX and R0.
     - high
     - One origin grid for each orientation of each master, the manufacturing grid shifted to
       put the most pins on track, and no row alignment for macros.
     - ``tests/unit/test_legalize.py`` and ``tests/unit/spec`` on the installed 1024x64 LEF in
       four orientations; ``make ihp-small`` and its signoff run (``runs/14-ihp-small.md``)
     - closed: the unit test passes, and the small IHP case with four 256x64 arrays in MX and R0
       routed with no violation and no open macro pin (signoff routing, lvs and macros pass)
   * - 7
     - With a baseline of -50 ns and -8 ns, a first round at -38 and -6 meets both bars and a
       second at -33 and -10 has the better sum but fails the debug bar.
     - high
     - A refined plan is kept only if no mode gets worse.
     - ``tests/unit/test_refine.py`` and ``tests/unit/spec`` with these figures
     - closed
   * - 8
     - ORFS sources MACRO_PLACEMENT_TCL and then runs the stock placer, so an old plan on a
       netlist with new arrays places the old ones and lets the stock placer place the rest.
     - high
     - plan.tcl compares block, core and macro list with its embedded copy and stops on a
       difference, then checks every macro is FIXED. ``brotula plan`` deletes old outputs first.
     - stale plan.tcl test on the mini block; a planted bad SDC leaves no plan.tcl
     - closed
   * - 9
     - A fakeram7_2048x39 is 166.6 um tall against a 156 um core, and four 60 x 40 um macros do
       not fit a 100 um square core though their area does. Annealing costs are soft.
     - high
     - A shape check before annealing and a hard legality check after legalization, both
       errors.
     - ``tests/unit/test_precheck.py`` and ``tests/unit/spec``, both cases exit 2
     - closed
   * - 10
     - A flattened netlist credits every array to one module.
     - medium
     - Clusters come from the dataflow walk where a module is too large, module names are hints,
       and the report marks clusters from flattened logic.
     - ``tests/unit/test_dataflow.py`` and ``tests/unit/spec`` flattened against hierarchical
     - closed
   * - 11
     - 29 arrays and 5,200 um2 of cells at 65% give a 135 um core. With emptied channels, halos
       and keep-outs the cells sit at 80% before growth, against a placement density of 0.60.
     - high
     - Channels sized by their largest cross-section, partial blockages counted as placement
       area, and an area budget with growth and density in the pre-check.
     - ``tests/unit/spec`` 29-macro case exits 2; free area, density and hold buffers compared
       between variants on the core
     - closed: the 29-macro test passes; on the full core the fourth attempt and the baseline
       were routed side by side: 68% utilization in both, 6,221 against 6,268 um2 of cells and
       2,412 against 3,188 hold buffers (``runs/10-routed-core.md``)
   * - 12
     - Two trials and two annealings do not fit 10 minutes beside a flow run, and a time limit
       that cuts a round makes the plan depend on load.
     - medium
     - Work fixed by counts, the limit only an error, the budget stated for 8 cores.
     - determinism tests in ``tests/unit``; ``brotula plan`` timed alone and beside a flow run
     - closed: determinism tests pass; on the full core the plan took 8 min 26 s on 8 cores
       alone and 8 min 37 s to 8 min 45 s beside flow runs, with identical ``plan.json``
       (``runs/09-frozen-core-runs.md``, ``runs/10-routed-core.md``)
   * - 13
     - signoff's slack check fails both variants on setup, so it cannot show hold. In the debug
       mode the clk-only paths dominate WNS, and the added way may move the drop's baseline out
       of the calibration window.
     - medium
     - Hold is read from signoff's hold items, setup slack is a listed open item, the debug mode
       is judged on dbg_clk's endpoints too, and the drop's baseline is measured again.
     - per-clock TNS on signoff's parasitics; the drop's baseline run
     - open for the netlist drop only: signoff on the routed baseline and fourth attempt; hold read from the hold and
       output_hold items at FF (baseline -7.5 ps in the debug mode, attempt -0.8 ps in the
       functional mode), setup listed open, TNS on dbg_clk's endpoints -0.938 against -6.295 ns
       (``runs/11-calibration-and-detours.md``); the netlist drop's baseline is not run
   * - 14
     - The two planned baseline seeds are identical up to routing, brotula's free seed can be
       picked for luck, and a fully fixed plan skips the stock placer's cell seeding.
     - medium
     - The replayed stock placement joins the baseline candidates, brotula's seed is frozen
       before tuning, and two other seeds are run at a release.
     - ``make core-gp-hash`` compares 3_3_place_gp.odb for two OR_SEED values; three-seed table
       in ``runs/``
     - open: the seed hash on the reduced core shows that OR_SEED does not reach global
       placement (``runs/04-seed-and-hold-checks.md``); brotula's seed is frozen in
       ``flow/core/freeze.json``; no three-seed table yet
   * - 15
     - Two 20 GB runs leave no room for a third, calibration takes two rounds of runs, and the
       second release from a clean checkout needs about 9 lane-hours.
     - medium
     - A run table for each release, NUM_CORES of 7 for each of two lanes, calibration in
       earlier sessions, each block's release run in its own session.
     - wall time and peak memory of each stage in the first baseline's record in ``runs/``
     - closed: every stage's wall time and peak memory of the routed baseline and of the fourth
       attempt are in ``runs/10-routed-core.md`` (detailed routing 17.5 and 18.8 GB at most)

The first review also found that the plan's worked channel example counted VDD
and VSS among the pins and used the strap pitch of a grid the core does not
use. The example in the specification uses the core's own grid.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 16
     - With a flow SDC that selects the functional mode by case analysis, a dbg_clk register
       driving an array input in the debug mode is neither repaired nor reported. If the array
       clock arrives 60 ps after the register's clock and the data takes 30 ps, hold fails.
     - high
     - CTS and repair see an SDC in which both clocks pass the mux as exclusive clocks, and
       fast-corner hold is judged in both modes.
     - directed hold report on a dbg_clk-to-array path in the debug mode
     - closed: on the full core after the tree, all 1,738 dbg_clk-to-array hold paths are timed in
       the debug mode, worst +20.7 ps (``runs/04-seed-and-hold-checks.md``); routed hold is read
       from signoff's hold items
   * - 17
     - One criticality per macro pin: read pins at -60 ps to the way mux in the functional mode
       and +300 ps to the debug unit in the debug mode weigh the debug unit as heavily as the
       way mux, on every array.
     - high
     - Criticality is kept for each connection between a macro pin bit and a cluster, from the
       worse of its modes.
     - ``tests/unit/test_dataflow.py`` with exactly these slacks
     - closed
   * - 18
     - A tag output reaches the stall logic, which enables every pipeline register, so the walk
       merges most of the core into one cluster and pulls every logic centroid to the middle.
     - high
     - The walk stops at clock, constant and high-fanout nets, and clusters come from module
       boundaries, with cells no walk reaches kept in their module.
     - ``tests/unit/test_dataflow.py`` stall-net case
     - closed

Full-size runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 19
     - pdngen puts no via from the rails to a stripe within its 2 um macro-grid halo. A row
       segment beside the DTLB whose only stripes lay 1.7 and 1.9 um from the array was counted
       as powered, and check_power_grid failed on its endcaps.
     - high
     - The snapshot carries the grid halo, and a stripe powers a row only outside every macro's
       box grown by it.
     - ``tests/unit/test_legalize.py`` grid-halo cases, ``tests/unit/spec/test_rows_and_stripes.py``;
       the full core's brotula variant passes check_power_grid (``runs/06-brotula-pdn-rows.md``)
     - closed
   * - 20
     - The flow cuts rows 2 um from each macro on whole sites, while the plan assumed rows from
       its 1.5 um halo. A VDD stripe overhung a channel's row end by 12 nm.
     - high
     - ``row_halo_um`` sets where rows begin, and segments are shrunk to whole sites before their
       stripes are counted.
     - ``tests/unit/spec/test_rows_and_stripes.py`` row-halo sweep; ``runs/06-brotula-pdn-rows.md``
     - closed
   * - 21
     - A closed region keeps its rows, so pdngen lays rails there that reach no stripe, and the
       tapcell row cut leaves a row piece where one macro's grown box ends inside another's.
     - high
     - plan.tcl cuts the rows itself around every macro and under every closed region, so the
       tapcell step has nothing left to cut.
     - ``tests/unit/test_extract_tool.py`` and ``tests/unit/spec/test_rows_and_stripes.py`` replay
       on the mini block; the full core's PDN step after the fix (``runs/06-brotula-pdn-rows.md``)
     - closed
   * - 22
     - Every pin's wire was carried along its channel, although the fakeram7 arrays obstruct only
       M1 to M4 and M5 and M7 run over them. Facing data-cache banks got 11.8 um channels, and
       channels, channel rows and closed regions took 2,120 um2 against an area slack of 909 um2,
       so the arrays went wherever they fitted. The stock placement's 3 um gaps in front of the
       same pins routed clean.
     - high
     - Wires over the macros: each layer along a channel that a master leaves free carries wires
       over its body, and they come off the channel's pin demand, the open-area need and the area
       budget.
     - ``tests/unit/spec/test_over_macro_wires.py``; trials o1, o2 and the second attempt's run
       (``runs/08-plan-trials.md``)
     - closed: the fourth attempt closes 17 channels between facing arrays to their two halos
       (3 um), and it routed with no global-route overflow and no routed DRC violation
       (``runs/10-routed-core.md``, ``runs/11-calibration-and-detours.md``)
   * - 23
     - Each array's wrapper made it a group of its own, and the first plan spread the 16
       data-cache banks over three core sides, so the way mux and the debug unit's write data
       reached across the core (trial TNS -385 ns in the functional mode against the stock
       placement's -212 ns).
     - high
     - A wrapper that holds one macro is skipped, so a way's banks form one group, and a cohesion
       term gathers groups that share logic.
     - ``tests/unit/spec/test_wrapper_groups.py`` and ``tests/unit/spec/test_cohesion.py``; trials o3
       and o4 (``runs/08-plan-trials.md``)
     - closed for the grouping: the routed fourth attempt keeps each way's four banks in one
       tiling (``runs/10-brotula4-plan.png``); its setup TNS is still behind the baseline's, which
       the README lists
   * - 24
     - plan.tcl gave every macro hard halo blockages and closed its notches with hard
       blockages. OpenROAD's clock tree builder merges touching macros and hard blockages and
       blocks each group's bounding box, so on the full core it saw 2 blockages covering most of
       the core, and the register tree's latency rose to 284-594 ps against the stock
       placement's 186-369 ps.
     - high
     - Halos and closed regions get no placement blockage, only the row cut, which already keeps
       cells out of both.
     - ``tests/unit/spec/test_no_hard_blockages.py`` and ``tests/unit/spec/test_plan_outputs.py``;
       the fourth attempt's tree step, 31 blockages and 201-405 ps
       (``runs/08-plan-trials.md``, ``runs/09-frozen-core-runs.md``)
     - closed
   * - 25
     - With clock entries, two of three candidate plans of the reduced core failed the hard
       check, and a run with one candidate stopped with an error.
     - medium
     - A candidate that fails the hard check drops out, and the run fails only when all do. The
       cause was the legalizer's one-at-a-time fallback: the clock entries left the tall arrays
       room in one row, the first pass left one array out, and the engine dropped that result,
       so the array stayed on its neighbour and the check reported a halo overlap. The fallback
       now places left-out macros first in every order of them (up to 120 passes), and a macro
       that still finds no spot is named in the error with the obstacles that leave it none.
     - ``tests/unit/spec/test_candidate_errors.py``,
       ``tests/unit/spec/test_legalize_fallback.py``; the reduced core in CI, where all three
       candidates now pass the hard check
     - closed
   * - 26
     - After the tree the flow SDC put two generated clocks on the array clock mux output. With
       the slow and fast corners in one session, the timer gave them the other corner's latency up
       to the mux, so every array pin looked 75 ps short of setup and 78 ps short of hold. The
       replay's tree step read -30.5 ns where each corner alone gave -1.86 ns, repair chased it for
       82 and 88 minutes, and one real hold miss was left at signoff.
     - high
     - No generated clock on the mux output. Both port clocks reach the arrays, with false paths
       from each port clock to the arrays and from the arrays to the other port clock.
     - ``runs/15-flow-timing-view.md``: the new SDC's two-corner view equals each corner alone on
       the replay's tree-step database; the fixed flow's tree step of the replay ended at
       -0.093 ns (func) with 405 hold buffers
     - closed
   * - 27
     - The planner's trial times ideal clocks. On the full core it put the fourth attempt 15%
       ahead of the stock placement in the functional mode, while the flow's tree step had it
       26% behind before repair, so it chose among plans by a figure the flow does not reach.
     - high
     - A trial that builds the clock tree with the flow's tree script (``--tree``) and times
       propagated clocks, used for every trial of a run when it is given.
     - ``tests/unit/spec/test_tree_rounds.py``, ``test_tree_trial.py``, ``test_tree_plan.py``;
       the ranking against the flow's tree step in ``runs/17-trial-ranking.md``
     - open: the tree trial still ranks the five placements unlike the flow (row 28), so the
       core's plan does not use it
   * - 28
     - Review of the tree trial, stock placement with the first and fourth attempts as three
       candidates: the flow's tree step has the fourth 26% behind the stock placement and the first
       level with it. The tree trial picks the fourth in every set-up tried (as specified, with
       the flow's parasitics, with the flow's design repair before the tree, at the flow's density),
       and puts the first 1.5 to 2.4 times behind. Design repair alone cut the trial's debug TNS
       15-fold.
     - high
     - None yet. The tree trial stays off the core's plan until one set-up reproduces the flow's
       order on the placements already run. The measure (flow SDC against the mode SDCs) and the
       flow's timing-driven placement are still untried causes.
     - ``runs/17-trial-ranking.md``
     - open
   * - 29
     - ``--rc`` took the platform's ``SET_RC_TCL``, whose clock wire is 51 ohm/um, while the flow
       sources ``LAYER_PARASITICS_FILE`` (19 ohm/um on M5). The tree trial's register latency came
       out 4 to 6% high, and the first attempt's functional TNS 11% off.
     - medium
     - Not done: the plan should get the script that the flow's load step sources
       (``LAYER_PARASITICS_FILE``, else the platform's RC script). The core's file sources the
       platform's script through ``PLATFORM_DIR``, which the plan's tool runs do not set.
     - the review's runs: with the flow's file the trial's register latencies lay within 2% of the
       flow's
     - open
   * - 30
     - Three candidates and a refined round with tree trials add about 53 s to each of the two
       rounds, about 612 s against the 600 s of the 8-core budget.
     - medium
     - None yet: the budget holds only without the tree trial.
     - the timed plan that a tree set-up of row 28 would need
     - open
   * - 31
     - A tree script that hangs ends the run on ``runtime_limit_s`` with a message that names
       neither the script nor a log, and one that calls ``exit`` ends with "the trial placement
       wrote no database".
     - medium
     - Every tool run of a trial gets the time left under ``runtime_limit_s`` as its time-out,
       and the run's own alarm waits during the trials. Expiry while the script runs names the
       script and the limit and keeps the log, and a script that ends the session (``exit``, a
       crash) is named with its exit status (specification, "Refinement" and "Tree script
       guards").
     - ``tests/unit/spec/test_tree_guards.py`` (an error line, ``exit``, ``exit 3``, a crash, a hang
       ended at ``runtime_limit_s`` or at the trial's timeout, placement and timing time-outs) and
       ``test_tree_guard_runs.py`` (``brotula plan`` on a script that exits or hangs)
     - closed
   * - 32
     - A tree script that moves a macro or loads another database is not detected: the trial only
       checks that the instance count rose, so every candidate could be timed on one placement.
     - medium
     - The block name, every macro's master, place and orientation and every placement
       blockage are recorded before the script and compared after it. Any change stops the
       run with an error that names the script and lists the changes (specification, "Tree
       script guards"). Loading another database with ``read_db`` already fails (ORD-0047).
     - ``tests/unit/spec/test_tree_floorplan.py`` (a moved, flipped, removed, added or swapped macro,
       added, removed and changed blockages, their order and the ten-change limit) and
       ``test_tree_guard_runs.py``
     - closed
   * - 33
     - The added-instance check does not show that every clock a mode times got a tree; a clock
       missing from the script's SDC is timed propagated on an unbuffered net.
     - low
     - Each mode's timing after the tree checks every register and macro clock pin of every
       clock (``all_registers -clock_pins``) for an instance added by the script on its way back
       to the clock's source, and stops with an error naming the script, the clock, the mode and
       a bare pin. Pins are counted rather than clocks, because a clock left out of the script's
       SDC can still reach the arrays through a mux output that another clock's tree buffered
       (specification, "Tree script guards").
     - ``tests/unit/spec/test_tree_check.py`` (no tree, clock pins left on the bare clock net, the
       order of modes and clocks, a virtual clock) and ``test_tree_guard_runs.py``
     - closed
   * - 34
     - OpenROAD prints an error line before Tcl's ``catch`` sees it, so a tree script that
       recovers from an expected error fails the trial.
     - low
     - The failure is loud. Not changed.
     - none
     - open
   * - 35
     - plan.json hashes the tree script only, not the files it sources, and the core has no tree
       script in the repository.
     - low
     - The trial wraps ``source`` and OpenSTA's file reader behind ``read_sdc`` while the
       script runs, and every file they open is hashed into plan.json and plan.tcl as
       ``tree:NAME``. Files read in other ways are not hashed, and the specification says so
       (sections "Tree script guards" and "plan.json"). The core still has no tree script in
       the repository, since its plan does not use the tree trial (row 28).
     - ``tests/unit/spec/test_tree_files.py`` (files sourced and read with ``read_sdc``, their
       order, hashes and ``#2`` names in plan.json and plan.tcl, a file gone or changed during
       the run)
     - closed for the hashes. The core's own tree script waits on row 28

Timing weights between clusters
-------------------------------

Rows 36 to 43 come from a review of the first version of the timing weights
on links between clusters, by a reviewer who had only the specification and
the change. The reviewer ran the old and new engines on the full core's
netlist and floorplan in both modes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 36
     - 3,576 of the core's 3,866 nets between clusters are driven by gates, which have no clock
       pin, so they took the mode's shortest period (dbg_clk's 635 ps) in the functional mode
       too: a pipeline gate at -102.6 ps got crit 1.81 where clk's 1300 ps gives 1.39.
     - high
     - A combinational driver takes the period of the clock of the registers that reach it through
       combinational cells, the shortest when none or several do.
     - ``test_cluster_link_branches.py``
     - closed
   * - 37
     - A driver's slack is that of its worst fanout path, so a gate at -17.8 ps whose sinks in the
       divider are at +620.8 ps made the pipeline's link to the divider critical (133 such cases on
       the core).
     - high
     - A net's slack toward a cluster is the larger of its driver's slack and the worst slack of its
       sinks in that cluster; untimed sinks are left out, and a branch with none takes the driver's.
     - ``test_cluster_link_branches.py``
     - closed
   * - 38
     - The first round times the netlist without wires, and 66 of the 68 nets from the pipeline into
       the fetch unit sit at +200 to +290 ps there, so the rule moves that link by 6%, while the
       pipeline's links to the divider, multiplier and ALU grow threefold. On a placed database 25
       of the 68 become critical.
     - medium
     - The specification says that the rule acts on the fetch unit's nets through the refinement
       round's trial, which times placed wires. The seventh attempt's trials dropped that round,
       so its plan came from the first round alone.
     - the seventh attempt (``runs/25-seventh-attempt.md``)
     - open
   * - 39
     - The macro-only annealing keeps the links between clusters, which are fixed terminals there,
       as a constant that swells the wirelength normaliser (5.6% to 8.9% of its initial value) and
       weakens the macro links against the other terms.
     - medium
     - Links between two terminals are left out of the macro-only annealing.
     - ``test_anneal.py``, ``test_cluster_link_branches.py``
     - closed
   * - 40
     - The text named drivers that are not leaf cells, but the engine skips nets driven by a port or
       a macro altogether.
     - low
     - The text says that such nets belong to no link between clusters.
     - ``test_cluster_link_branches.py``
     - closed
   * - 41
     - A three-state or bidirectional driver's pin was left out of the slack file by the filter on
       output pins, so its nets weighed one without notice.
     - low
     - The timing step writes every pin of a leaf cell that is not an input and is off the clock
       network.
     - ``test_three_state_slacks.py`` and ``test_cluster_link_branches.py``, with the IHP SG13G2
       ``sg13g2_ebufn_2``
     - closed
   * - 42
     - A slack file from the earlier timing step has no gate outputs, and the nets that gates drive
       then fall back to weight one without notice.
     - low
     - The text says what such a file gives: the sinks' and drivers' register slacks.
     - ``test_untimed_links.py``
     - closed
   * - 43
     - When no mode of a link has a finite slack, its mode is the first mode in sorted order
       instead of None, for macro links as for links between clusters.
     - low
     - Such a link has no mode (null). No such link exists on the core.
     - ``test_untimed_links.py``
     - closed

Channel table
-------------

Row 44 was found while taking closed row pieces out of the channel table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 44
     - The mini block's plan closed a one-row notch along the bottom core edge between
       ``bank1/ram`` and ``bank2/ram`` and listed it as a channel with those two sides. An
       incremental run counts the two sides of a channel as neighbours, so ``bank2/ram`` counted
       as beside ``bank1/ram`` with 34.61 um between their bodies, against a reach of 10 to
       15.4 um.
     - low
     - Notches and closed gaps to the core edge are closed regions, not channels, so they join no
       macros.
     - ``test_channel_table.py``, ``test_mini_notch_along_the_core_edge_joins_no_macros``
     - closed

Macro supply pins
-----------------

Row 45 was found on the small IHP SG13G2 case and checked against tests written
from the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 45
     - The IHP SG13G2 SRAMs' supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` were judged by
       nothing. The snapshot was taken after the unplaced arrays were removed, so the PDN
       script's global connections never reached them, and each pin counted under its own name,
       which no stripe carries. The plan of the small IHP case printed three warnings, one for
       each pin. The rule also judged a net as a whole, so a ``VDDARRAY!`` bar with no stripe
       across it passed on the ``VDD!`` bars of the same net, and the arrays' own Metal5 grid
       was left out of the judgement.
     - high
     - The PDN script is sourced once with every macro present. The snapshot keeps each macro's
       supply nets (``supplies``) and the stripes of the script's macro grids (``macro_grids``),
       and refuses a macro grid it cannot describe. Each supply pin is judged on its own, on the
       block's straps and the stripes that its macro's own grid lays over it.
     - ``test_macro_grid_stripes.py``, ``test_macro_supply_plans.py`` and
       ``test_macro_grid_extract.py``; ``runs/29-ihp-supply-pins.md``
     - closed: the three files pass on the change and 92 of their 99 cases fail on the engine
       before it

Grid check
----------

Row 46 comes from the full core's release run, whose plan stopped in the
flow's PDN step.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 46
     - The full core's plan with its committed seed passed the hard check, power-grid rule
       included, but the flow's PDN step stopped after the row cut with ``[ERROR PDN-0179]
       Unable to repair all channels.`` (a VSS channel on M2 left between macro grids). The
       same OpenROAD commands on the macro step's database, ``cut_rows`` at 2 um, the PDN
       script and ``pdngen``, fail the same way, and pass on the plans of two other seeds.
     - high
     - Every plan that passes the hard check with a database gets a grid check: plan.tcl,
       the row cut at ``row_halo_um`` and the PDN script with ``pdngen``, in its own OpenROAD
       process beside the trial. A candidate that fails drops out, a refined plan that fails
       is not kept, and the verdict is kept in plan.json's ``rounds`` and in the report. A
       run from a snapshot records the check as not run.
     - ``tests/unit/spec/test_grid_check.py``, with a PDN-0179 channel on the mini block
     - closed: 26 of its 29 cases fail on the engine before the change; 28 passed on it, and
       the missing-tool case, which expects ``ToolError``, passes since ``run_grid`` turns the
       launcher's error into one (all 29 pass)
