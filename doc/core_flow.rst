Core flow notes
===============

The core goes through ORFS on ASAP7 as one flat block with 31 fakeram arrays
(8 in the reduced configuration), two clocks and the array clock mux. Every
variant of the flow shares one synthesis and one floorplan database,
``2_1_floorplan.odb``, and differs only in how the arrays are placed. These
notes give the constraints, the floorplan and the flow settings, and how the
baseline that brotula is judged against is chosen.

Clocks
------

=======  =======  =======  ============  =======================================
clock    port     period   uncertainty   reaches
=======  =======  =======  ============  =======================================
clk      clk      1255 ps  25 ps setup,  pipeline, caches, refill, arrays in the
                           10 ps hold    functional mode
dbg_clk  dbg_clk  695 ps   25 ps setup,  debug unit, arrays in the debug mode
                           10 ps hold
=======  =======  =======  ============  =======================================

The periods are set by the calibration in `Baseline`_. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries. Every SDC derates cells
and nets by 5% early and late. The fakeram views have a single table that
serves both corners, so the arrays' cell delays are derated by 10%.

The constraints are in ``tests/cases/core/constraints``:

=========================  ==========================================================
file                       use
=========================  ==========================================================
``core_common.sdc``        clocks, derates, drivers and loads, port budgets, resets,
                           crossings; sourced by the three files below
``core_func.sdc``          functional mode: ``debug_mode`` held at 0
``core_debug.sdc``         debug mode: ``debug_mode`` held at 1
``core_small_debug.sdc``   the reduced configuration's debug mode:
                           ``core_debug.sdc`` and one bound of its own (below)
``core.sdc``               the flow's SDC: both clocks through the mux
=========================  ==========================================================

signoff and brotula time the two mode SDCs. The flow times ``core.sdc``.

Array clock mux
~~~~~~~~~~~~~~~

The arrays run on ``array_clk`` from ``u_clock_mux/u_mux``, which passes clk
when ``debug_mode`` is 0 and dbg_clk when it is 1. A flow SDC that held
``debug_mode`` at 0 would never time a path from a dbg_clk register to an
array, so debug writes could miss hold with nothing in the flow to see or
repair it. The flow SDC therefore leaves ``debug_mode`` free and lets both
clocks reach the arrays:

- Before the tree, clk and dbg_clk pass the mux as they are and are kept
  apart as asynchronous clocks. The tree builder stops on two clocks at one
  pin (CTS-0114), so the mux output carries no generated clock yet.
- Once the tree is built, ``cts_post.tcl`` reads the SDC again with
  ``clock_tree_built`` set. The asynchronous grouping is lifted, so that the
  crossing bounds apply, and both port clocks reach the arrays through the
  mux. A path from one port clock to an array input, or from an array output
  to the other port clock, is false.
- No generated clock is put on the mux output. With the slow and fast
  corners loaded in one session, the timer gives a generated clock the
  latency up to its source from the other corner. On the replay's tree-step
  database the flow therefore saw the arrays' clocks 75 ps early at the slow
  corner and 78 ps late at the fast one. It read a setup TNS of -30.5 ns and
  a hold TNS of -3.2 ns, where each corner timed alone, as signoff times it,
  gave -1.86 ns and no hold miss (``runs/15-flow-timing-view.md``).
- With ``debug_mode`` at 1 every array input comes from the debug unit, so no
  path runs from one array to another on dbg_clk. The flow SDC cuts those
  paths, which only the functional logic could form. ``make core-hold-check``
  shows with the debug-mode SDC that no such path exists there.

The lifting of the grouping matters. When the second reading left it in
place, the timer timed the two array clocks against each other and repair
after the tree started from a WNS of -1,478 ps on the full core.

Repair after the tree therefore fixes hold from the debug unit into the arrays
as well as from the pipeline. The check in `Checks`_ shows the difference.

Interfaces
----------

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` from signoff's ``sdc.tcl``), so they follow the tree. They
are given as shares of the period of the port's clock.

====================  =========  =============================================  ===========  ===========
group                 clock      ports                                          input delay  output delay
====================  =========  =============================================  ===========  ===========
memory bus, status    clk        ``mem_req_*``, ``mem_resp_*``, ``halted``      5% to 40%    0 to 40%
debug port            dbg_clk    ``dbg_req_*``, ``dbg_resp_*``                  5% to 40%    0 to 40%
====================  =========  =============================================  ===========  ===========

The first figure of each range is the ``-min`` delay and the second the
``-max``. Every input, clocks included, is driven by a BUFx4_ASAP7_75t_R, and
every output drives 4 fF.

``rst_n`` and ``dbg_rst_n`` are asynchronous. Each is bounded by one period of
its own clock with ``set_max_delay -ignore_clock_latency`` and has no hold
check. ``debug_mode`` is a strap that changes only with both clocks stopped.
The mode SDCs hold it by case analysis, and the flow SDC cuts it with a false
path.

Clock crossings
~~~~~~~~~~~~~~~

Every path between clk and dbg_clk is bounded by the capturing clock's period
with ``set_max_delay -ignore_clock_latency``, and has no hold check. That
covers each crossing of the specification's table:

=========================  ================  =========  =========================================
crossing                   from, to          bound      why the bound is enough
=========================  ================  =========  =========================================
halt request               dbg_clk, clk      1255 ps    level into ``u_halt_sync``
halted                     clk, dbg_clk      695 ps     level into ``u_halted_sync``
array outputs, functional  clk, dbg_clk      695 ps     the debug unit captures no array data
                                                        in this mode
array outputs, debug       dbg_clk, clk      1255 ps    the functional domain captures nothing
                                                        in this mode
=========================  ================  =========  =========================================

Each array input is selected from its own mode's unit. In the reduced
configuration synthesis merges the data-cache tag array's address select into
logic that case analysis does not see through, so in the debug mode pipeline
registers on clk still reach that array's six address pins. Timed against
dbg_clk, they fail by up to 311 ps on the reduced core's floorplan database.
They carry nothing in that
mode, so ``core_small_debug.sdc`` (the reduced configuration's debug mode:
``core_debug.sdc`` and this one bound) bounds the paths from clk to the array
inputs by clk's period instead. In the full configuration no path from clk
reaches an array input in the debug mode, on the synthesized netlist as on
the routed ones, and signoff fails an exception that matches no path, so
``core_debug.sdc`` does not set the bound. No false path
stands between the two clocks in a mode SDC, since signoff counts a crossing
cut that way as unbounded.

Floorplan
---------

The floorplan is the same for every variant and is written once, as
``build/core/floorplan/results/2_1_floorplan.odb``. Its settings and hooks are
in ``tests/cases/core/floorplan``.

Sizes
~~~~~

The core is square, sized by ``CORE_UTILIZATION`` of 65, which counts the
arrays as well as the cells, with a margin of 2 um to the die. The reduced
core is sized at 60% instead, because its eight arrays and their halos leave
the stock macro placer no solution at 65%.

==========================  ==================  ==================
figure                      full                reduced
==========================  ==================  ==================
cells after synthesis       49,962              20,961
instances at floorplan      49,688              20,106
standard-cell area          5,575 um2           2,314 um2
array area                  8,807 um2           1,752 um2
core                        148.5 x 148.2 um    82.2 x 82.1 um
die                         152.6 um square     86.3 um square
utilization                 65.2%               60.2%
==========================  ==================  ==================

Cell counts include the arrays and the clock mux cells. The cells take 42% of
the core left free by the arrays. The flow's placement density is 0.60, so the
stock macro placer has to fit the arrays and their halos into the core together
with the cells at that density. At full size that leaves room for halos of
1.5 um at most. We ran it on the shared floorplan at halos of 10, 5, 2.5, 2,
1.5 and 1 um: at 10 and 5 um the cells no longer fit (MPL-0065), at 2.5 and
2 um its annealing finds no solution (MPL-0040), and at 1.5 and 1 um it
places all 31 arrays.

Pins
~~~~

Every port is placed in the floorplan step, so the trial placement in
``brotula plan`` and the first global placement see the pins where the flow
puts them. The floorplan stops if a port is neither placed nor in a region.
The bus and debug ports are constrained to regions and placed by
``place_pins``. The global placement step places them again inside the same
regions.

=============================  ======  ==================================================
ports                          edge    place
=============================  ======  ==================================================
``mem_req_*``, ``mem_resp_*``  bottom  from 4 um right of the refill array, 40% of the
                                       die width long
``dbg_req_*``, ``dbg_resp_*``  right   30% to 70% of the die height
clk, rst_n, debug_mode,        left    2 um apart on M4, centred at 60% of the die height
halted, dbg_rst_n, dbg_clk
=============================  ======  ==================================================

Fixed array and blockage
~~~~~~~~~~~~~~~~~~~~~~~~

- The refill buffer array (``u_refill/u_buffer``) is FIXED in the bottom-left
  corner of the core, mirrored (MY) so that its pin edge faces the bus pins
  that start 4 um to its right. It moves every bus word in both directions,
  and its place is part of the block's interface with the level above, so no
  macro placer may move it.
- A hard placement blockage covers the top-left 12% by 12% of the core. It
  keeps room for the spare cells of later metal-only changes, so it stays free
  in every variant. Its lower edge is on a row boundary, and it starts one tap
  width in from the core edge, because tapcell puts row-end taps there
  whatever the blockage. Where a macro ends rows under it, the row-end taps
  that tapcell puts inside are removed after tapcell, since no cell can be
  placed in those rows.
- ``u_clock_mux/u_mux`` and ``u_clock_mux/u_select_inv`` are dont-touch from
  the start of the floorplan step, ahead of its timing repair. They take
  ``debug_mode`` from a buffer of their own (``u_clock_mux_select``) on a
  dont-touch net. Without it, port buffering and repair of the strap's
  high-fanout net stop on the dont-touch pins (RSZ-3006).

Flow settings
-------------

``flow/core/config.mk`` holds the design and synthesis settings and includes
the floorplan's ``floorplan.mk`` and ``flow/core/backend.mk``. Everything in
``backend.mk`` and the hooks it names applies after the shared floorplan and is
the same for every variant. ``flow/core_small/config.mk`` changes only the
top-level parameters and the utilization.

=================  ===============================  =================================================
stage              setting                          reason
=================  ===============================  =================================================
synthesis          ``SYNTH_HIERARCHICAL = 1``,      keeps every module, way mux and tag compare
                   ``SYNTH_MINIMUM_KEEP_SIZE = 0``  included, for brotula's dataflow walk
synthesis          ``SYNTH_HDL_FRONTEND = slang``   the RTL uses packages and SystemVerilog types
synthesis          empty ``ADDER_MAP_FILE``,        at this size the stock adder map and ABC's
                   ``SYNTH_ARGS = -noabc``,         area mapping set the clock; these map for delay
                   ``ASAP7_USE_VT = LVT RVT SLVT``
synthesis          ``CORNER = WC``                  the platform maps at the fast corner otherwise
all                ``DONT_USE_CELLS`` with          DFFHQx4 has no scan twin; the list goes on
                   ``DFFHQx4*`` added               make's command line, since the platform
                                                    overwrites it
all                ``CORNERS = slow fast``, with    the stock flow repairs one corner; the fakeram
                   the fakeram views in both        views serve both
all                clock wires on M5                the platform's clock wire is about 51 ohm/um
                   (``parasitics.tcl``)             against 19 on M5
floorplan          ``CORE_UTILIZATION = 65``        see `Sizes`_
macro placement    ``MACRO_PLACE_HALO``             given by each base run; 1.5 um by default
power grid         stock M1-M2-M5-M6 grid,          the grid strategy brotula's channel sizing
                   ``check_power_grid``             assumes; the check finds floating rows
                   ``-floorplanning`` on VDD, VSS
placement          ``PLACE_DENSITY = 0.60``         the platform's value, also brotula's setting
taps               taps that overlap the spare      tapcell ends rows there where a macro cuts
                   cell blockage removed            them, and detailed placement rejects such taps
                   (``tapcell_post.tcl``)
clock tree         dont-touch lifted on the mux     the tree builder must reconnect the clock
                   cells, then set again            inputs (ODB-0370)
clock tree         ``SKIP_CTS_REPAIR_TIMING = 1``   repair runs in ``cts_post.tcl``, after the
                                                    SDC is read again with the tree's latencies
clock tree         array clock buffers and taps     see `Array clocks`_
repair             ``HOLD_SLACK_MARGIN = 20``       room at the fakeram inputs, which need 50 ps
                                                    of hold at every corner
repair             ``SLEW_MARGIN = 20``,            repair with no margin left slews of up to
                   ``CAP_MARGIN = 20``              0.39 ns at signoff against the 0.32 ns limit
clock tree         leaf buffers more than 15 um     a leaf across an array from its registers
                   from their registers moved       broke the clock slew limit at TT
                   beside them (``cts_post.tcl``)   (``runs/12-clock-slew.md``)
repair             detailed placement reach of the  a repair buffer inside a block of abutting
                   whole core in the tree and       arrays lay beyond the default 500 sites and
                   global route steps               100 rows (DPL-0036), see ``dpl_reach.tcl``
repair             timing repair without            each progress row walks the whole design;
                   ``-verbose``, with               at 1255 / 690 ps the tree step's repair
                   ``report_tns`` and               printed 2,600 of them in 10,747 s
                   ``report_wns`` before and
                   after (``repair_quiet.tcl``)
global route       incremental routes after repair  the route after timing repair on the stock
                   allow congestion                 placement kept one track of overflow in 30
                   (``grt_pre.tcl``)                tiles and ended the step (GRT-0232); the
                                                    first route must still be free of overflow,
                                                    and detailed routing and the routed DRC
                                                    check judge what is left
detailed route     one full global route of the     the incremental routes took repaired nets
                   repaired netlist before          round the stock placement's congested banks
                   detailed routing                 and across the die, after the last repair
                   (``drt_pre.tcl``)                (``runs/11-calibration-and-detours.md``)
reports            ``SKIP_REPORT_METRICS = 1``      saves half a minute a stage
final report       ``read_spef -corner`` for each   one SPEF read for both corners leaves
                   corner (``final_post.tcl``)      fast-corner hold a few ps off
=================  ===============================  =================================================

No strap above M6 is used, so M8 and M9 need no ``set_layer_rc``.

Array clocks
~~~~~~~~~~~~

The tree builder puts the arrays on a tree of their own, below the mux, and
feeds each mux input from a separate branch at the root of clk or dbg_clk.
Two things go wrong with that tree as built:

- It stops splitting at 15 sinks, and an array clock pin is 25 fF. On the full
  core one leaf drove 10 arrays with 276 fF, their clock pins saw up to 527 ps
  of slew, and the arrays' clocks came up to 200 ps late at the fast corner.
  Repair after the tree then left fast-corner hold at -160 ps on the data
  arrays' ``ce_in``.
- The array tree does not line up with the registers' tree.

``cts_post.tcl`` therefore gives every array a BUFx12f_ASAP7_75t_L of its own,
2.5 um outside its clock pin edge, and legalizes them. It then measures, with
each clock selected in turn, the mean clock arrival at the registers and at
the arrays, and moves the mux input for that clock to the net of the register
tree whose arrival makes up the difference. The branch left without a load is
removed. The figures are in ``reports/4_array_taps.rpt``. On the full core's
placed database, with clk at 1400 ps, a rehearsal of these steps without the
repair gave:

==============  ================  ================  ================
clock           registers,        arrays, before    registers and
                before            the taps move     arrays after
==============  ================  ================  ================
clk             389 ps            352 ps            350, 363 ps
dbg_clk         387 ps            357 ps            348, 362 ps
==============  ================  ================  ================

The worst array clock slew at the slow corner fell from 527 to 101 ps. The
registers gain too, because the branch that fed the mux input loaded the root
of their tree.

The mean-latency match was later replaced by a predicted loss on the arrays'
own data pins, and that choice is now made again on the slacks after each
move, for up to three rounds, until a round moves no tap or gains less than
1 ns (``reports/4_array_taps.rpt`` has one pair of lines per clock and
round). The tree builder puts a chain of delay buffers at the root of each
register tree, to balance it against its own array tree, so the register
trees are 4 to 11 buffers deep before their first branch, and the tap can
land on any net of that chain. On the fifth attempt's placed database one
move left the arrays 29.5 ps before the registers, and the rounds took the
setup TNS at the start of the repair from -74.9 to -54.5 ns, and on the
replay's from -55.5 to -50.0 ns (``runs/24-tap-rounds.md``).

Since commit 8e77ab1 the first round, like the later ones, moves a tap only
when the chosen net's predicted loss is no worse than the present tap's. The
first round used to move whatever the prediction: on one plan at 1255 and
729 ps the tree builder had fed dbg_clk's mux input from a net that is not on
the register tree, and the round moved the arrays to a net predicted to lose
35.7 ns against 3.1 ns, which left them 152 ps before the registers
(``runs/33-release-76351d9.md``).

The arrays' own clock pins stay on the tree below the mux. Taking them off the
tree before the tree is built, as one would for arrays on a port clock, would
leave the mux output with nothing to build a tree for, so the arrays are
buffered and the mux taps are moved instead.

Register leaves
~~~~~~~~~~~~~~~

The tree builder can leave a leaf buffer far from its registers, or a few of
its registers on the far side of an array. ``cts_post.tcl`` moves a leaf
that stands more than 15 um from the centre of its registers onto the
register nearest that centre. Registers still more than 15 um from their
leaf are then split off, in groups within 15 um of each other, onto a copy
of the leaf that the leaf's own input net drives, so they keep its depth in
the tree.

A copy drives fewer loads than its leaf, so at its group's centre it
arrives early, and signoff holds the registers on port paths to 5% of the
period around their clock's mean. A copy whose group holds such a register
is therefore placed once the array taps are chosen. It is tried at five
points from its leaf (0) to its group (1), and goes to the point where those
registers arrive nearest their clock's mean, among the points where the
group's clock slew is no worse than at the clock's other register pins
(``reports/4_port_copies.rpt``). A port register here ends a path timed by
an input delay or starts one to an output. The reset synchronizers' first
stages, which ``rst_n`` and ``dbg_rst_n`` reach through a maximum delay
alone, are not port registers. On the replay's and the seventh attempt's
placed databases a rehearsal put every dbg_clk port register within
16.1 ps of the mean at the slow corner, and the reset synchronizers' clock
pins at 19 ps of slew.

Variants
--------

==========  ==============================  ========================================================
variant     folder                          macro placement
==========  ==============================  ========================================================
base        ``build/core/base-h<HALO>``     stock ``rtl_macro_placer`` at ``MACRO_PLACE_HALO`` =
                                            HALO, no guides
replay      ``build/core/replay``           a base run's ``2_2_floorplan_macro.tcl``, or a
                                            committed placement, through ``MACRO_PLACEMENT_TCL``
brotula     ``build/core/brotula``          ``build/core/brotula/plan/plan.tcl`` through
                                            ``MACRO_PLACEMENT_TCL``
==========  ==============================  ========================================================

The replay takes exactly the path that a brotula plan takes: placements sourced
ahead of the stock placer, which then finds every array fixed. The base run's
script is replayed through ``flow/replay_macros.tcl``, which skips the array
that the floorplan already holds FIXED, because ``place_macro`` refuses it as
an overlap with itself (MPL-0041). ``tests/cases/core/placements/stock-h1.5.tcl``
is the stock placement of the first calibration run, kept so that the
replay candidate can be rebuilt from committed files.

Synthesis is in ``build/core/synth`` and the shared floorplan in
``build/core/floorplan``. Each variant's folder holds its ``results``,
``logs``, ``reports`` and ``objects``, with every stage's database kept.
``flow/Makefile`` runs each stage through ``flow/stage.sh``, which redoes a
stage only when the hash of its inputs' contents, its settings and its ORFS
command line changes. Dates play no part, and ``NUM_CORES`` is left out of the
hash. A second run of the same stage waits on a lock and then finds the stamp
current.

The brotula plan is made by ``flow/brotula_plan.sh`` from the shared
floorplan, the hierarchical netlist ``1_2_yosys.v``, the two mode SDCs, the
slow-corner Liberty, the stock PDN script and ``flow/core/brotula.toml``. It
stops with an error if the ``brotula`` package cannot be imported.

==============================================  ==========================================================
target                                          does
==============================================  ==========================================================
``make core-synth``, ``make core-floorplan``    the shared stages of the full core
``make core-full VARIANT=base HALO=1.5``        one full-size variant to the final report and GDS;
                                                ``VARIANT=replay FROM=base-h1.5`` (or
                                                ``PLACEMENT=file``) and ``VARIANT=brotula``
                                                likewise
``make core-small-ci`` (``PLAN=1``)             the reduced core through synthesis, floorplan, the stock
                                                placer (or ``brotula plan``), tapcell, PDN with its check
                                                and placement, then a global route of the placed
                                                database and ``brotula check``
``make core-small-route``                       the reduced core to the final report
``make core-gp-hash``                           global placement of the reduced core with OR_SEED 1 and
                                                2, and a comparison of the two ``3_3_place_gp.odb``
``make core-hold-check``                        the debug hold check below
``make smoke``, ``make lint``                   the testbench and the linter of ``tests/cases/core``
``make freeze``, ``make freeze-check``          write the freeze manifest, or compare the tree with it
==============================================  ==========================================================

Baseline
--------

The baseline is the best of the stock runs by slow-corner setup TNS in the
functional mode, after routing and extraction. Its candidates are the base runs
at the two halos that fit, 1.5 and 1 um, and a replay of the better of them.

The clock periods are then calibrated so that the baseline's slow-corner WNS
is negative and between 5 and 10% of the period, for clk in the functional
mode and for the endpoints on dbg_clk in the debug mode. If a run's critical
delay is D = T - WNS, the next period is D / 1.075, which aims at the middle of
the window, and this is repeated until both clocks are inside it.

The periods are 1255 ps for clk and 695 ps for dbg_clk. clk has been at
1255 ps since the routed replay at 1255 and 690 ps put its endpoints at
7.6% of the period, and every later routed replay kept them inside the
window. dbg_clk's endpoints follow D / 1.075 only loosely, because timing
repair closes more of the debug unit's read-back paths, which set them, the
shorter the period: on release 1.0's netlist the routed replay put them at
13.6% of 690 ps, 4.7% of 729 ps and 8.3% of 716 ps, and on the present
netlist, whose refill-buffer enable no longer sees the reset, at 3.8% of
716 ps. 695 ps lies between the 691 ps that D / 1.075 gives from that run
and the 699 ps that the slope of D against the period on the earlier netlist
gives, and is inside the window under either. The routed replay at 1255 and
695 ps, the calibration run of these periods, puts clk's endpoints at 6.7%
and dbg_clk's at 5.7% of their periods, both inside the window
(``runs/36-calibration-1255-695.md``). ``tools/figures.py compare`` fails
every TNS bar against a baseline outside the window.

When both clocks are inside the window, the RTL, constraints, floorplan and
flow settings, the periods and brotula's seed are frozen, with a manifest of
their hashes, before brotula is tuned. ``signoff/core.limits.toml`` carries
the frozen periods as the specification's limits.

``make freeze`` writes the manifest, ``flow/core/freeze.json``. It holds the
SHA-256 of every file under ``tests/cases/core/rtl``,
``tests/cases/core/constraints``, ``tests/cases/core/floorplan`` and
``flow/core``, and of ``flow/Makefile`` and ``flow/stage.sh``, with
``clk_period`` and ``dbg_clk_period`` as set in ``core_common.sdc``.
Of ``flow/core/brotula.toml`` only the seed is kept, because brotula is tuned
through its other settings after the freeze. Files of the reduced
configuration in those folders (``core_small`` in the name) are left out,
since no full-size run reads them.
``make freeze-check`` exits non-zero and lists every file that has changed,
appeared or gone. A missing manifest or a period that cannot be read is an
error.

Checks
------

- The CI flow runs ``check_power_grid`` on VDD and VSS after the grid is
  built. Cells are not placed then, so it runs with ``-floorplanning`` and
  judges taps, arrays and straps.
- ``make core-hold-check`` runs ``flow/debug_hold_check.sh`` on the reduced
  core's database after the tree. It times fast-corner hold from the dbg_clk
  registers to the array inputs and passes when such paths are found, and it
  looks for any path from one array to another. The expected results are:

  =================  ====================  =====================================
  case               SDC                   expected
  =================  ====================  =====================================
  flow               ``core.sdc``          hold paths found
  flow_functional    ``core.sdc``,         none found: the check fails
                     debug_mode held at 0
  debug_mode         ``core_debug.sdc``    hold paths found
  debug_array_paths  ``core_debug.sdc``    no array-to-array path
  flow_array_paths   ``core.sdc``,         array-to-array paths: the check fails
                     debug_mode held at 0
  =================  ====================  =====================================

  The two failing cases are the bad inputs on which each part of the check is
  seen to fail. The script exits non-zero when any case differs from its
  expected result, and writes ``reports/debug_hold_check.txt``. On the reduced
  core after the tree (clk at 1400 ps, placement parasitics), every case gave
  its expected result. The flow SDC and the debug-mode SDC each timed hold on
  305 paths from dbg_clk registers to array inputs, the worst at +58.4 ps on
  ``u_itlb/u_ram/g_64x25.u_macro/addr_in[0]``. Before the arrays had clock
  buffers of their own, the same check found -25.0 ps on an instruction-tag
  address bit.
- ``make core-gp-hash`` compares the global placements of two OR_SEED values,
  which only detailed routing reads. On the reduced core both
  ``3_3_place_gp.odb`` files had the SHA-256 ``f38a9aad...bc41b``.
  ``flow/same_hash.sh`` exits 1 on two different files.
- ``signoff/core.toml`` judges a routed run in both modes at the slow, typical
  and fast corners, with the variant's folder in ``[vars]``. Setup slack is an
  open item in ``signoff/pending`` until calibration, since the calibration
  makes it negative on purpose.

Early runs
----------

These are the reduced core's runs and the full core's runs up to the tap
rounds, at the periods of their time. The later runs, and where the core
stands, are in the README's Status and in ``runs/00-history.md``.

- The reduced core has gone through the whole flow at clk 1400 ps and
  dbg_clk 620 ps, with the stock placer at 1 um. Global route had no overflow
  (21% of the tracks used) and detailed routing ended with no violation.
  ``signoff --early`` on its placed database passed sdc, constrained,
  exceptions and the tap rule. A signoff run limited to the timing and layout
  checks passed placement, macros, routing, parasitics, corners, clocks,
  electrical, sdc, constrained, exceptions and slack (setup +47.6 ps, hold
  +18.6 ps, both modes, all three corners). It failed grid: global_connect
  had left the supply pins of the two dont-touch mux cells unconnected.
  ``pdn_check.tcl`` now releases them for a global_connect, which connected
  them on that run's grid database; no flow run has been made since.
  The design check was not run on it, and the other checks were left out.
- The flow's own final report on the reduced core showed fast-corner hold of
  -21 ps from clk to an ITLB address pin, where signoff found +18.6 ps. With
  ``clk_array`` a clock of its own, the flow's report gives that path no
  reconvergence credit on the clock path that clk and ``clk_array`` share,
  where paths between registers on clk get about 30 ps. So the flow sees
  array paths more pessimistically than signoff does, and repairs them
  further than needed.
- The full core's first run, at clk 1200 ps, reached global route, which had
  no overflow at a halo of 1.5 um (35% of the tracks used), and stopped in
  its repair on the mux select pin (RSZ-3006), which the select buffer now
  avoids. Its tree also showed the array clock problem above. It is not
  routed.
- The full core's run at clk 1400 ps ended repair after the tree at a setup
  WNS of -92 ps (6.6% of the period) and TNS of -19.4 ns, at placement
  parasitics. Hold repair went from -137 to -86 ps (against its 20 ps margin)
  and 1.4% more area, and then stopped on the data arrays' ``ce_in``, which
  also end setup-critical paths. Global route then had no overflow (31% of
  the tracks used). After its repair the worst setup path was a dbg_clk
  endpoint, ``u_debug/resp_data[59]``, at -85 ps (14% of 620 ps), setup TNS
  was -3.2 ns, and hold stood at -35 ps against the margin on a data array's
  ``we_in``. The figures after the tree are from placement parasitics and
  the later ones from global routing. This run was made before the grid fix
  above, so its mux cells have no supply connections.
- That run was then routed with no violation left. The flow's final report,
  with the flow SDC and the extracted parasitics read for each corner, gave
  these worst slacks:

  ==========  ===============  =============
  group       setup, slow      hold, fast
  ==========  ===============  =============
  clk         -47.6 ps         +12.9 ps
  clk_array   -89.0 ps         -21.0 ps
  dbg_clk     -63.2 ps         +20.8 ps
  dbg_array   -140.2 ps        -54.5 ps
  ==========  ===============  =============

  Setup TNS at the slow corner was -39.0 ns in the flow's view.
- signoff's slack check on that run, with its own extraction, passed 40 of 42
  items. Hold is clean in both modes at every corner (worst +12.9 ps). Setup
  misses at the slow corner only:

  ======  ==================  ========================  ==========  =========
  mode    WNS                 share of the period       TNS         endpoints
  ======  ==================  ========================  ==========  =========
  func    -54.8 ps            3.9% of 1400 ps           -2.05 ns    155
  debug   -68.5 ps (dbg_clk)  11.0% of 620 ps           -3.36 ns    217
  ======  ==================  ========================  ==========  =========

  The functional worst path runs from the DTLB's read data to a data array's
  address, and the debug one from the debug unit's write data to a data
  array. Neither clock is inside the window yet. With D / 1.075 the next
  periods are 1350 ps for clk and 640 ps for dbg_clk. The flow's own report
  is more pessimistic on the array paths (-140 ps for dbg_clk), for the
  reason given above.
- The run took 2 h 47 min with ``NUM_CORES`` of 7 on a shared machine: 8 min
  of global placement, 64 min for the tree and its repair, 31 min of global
  route with repair, and 54 min of detailed routing at a peak of 17.8 GB.
- The baseline is the replay of the stock placement at 1.5 um
  (``runs/10-routed-core.md``). With one full global route before detailed
  routing (``drt_pre.tcl``) its routed functional WNS at the slow corner is
  -68.0 ps (5.0% of 1350 ps) and the debug mode's on dbg_clk's endpoints
  -49.7 ps (7.8% of 640 ps), so the frozen periods are inside the window. A
  probe at 1620 and 1025 ps gave -12.3 ps and a clean dbg_clk
  (``runs/11-calibration-and-detours.md``).
- The baseline fails signoff's clock slew at TT (102 ps against 60) on
  debug-unit registers whose leaf buffer the tree builder put on the far side
  of an array, and the arrays' own clock buffers land up to 47 um from their
  pins after legalization (``runs/12-clock-slew.md``). Moving the leaf buffers
  beside their registers cleared the clock slew and hold items, but took
  dbg_clk's endpoints to -97.5 ps, out of the window, so ``cts_post.tcl``
  was left as it is (``runs/13-tree-leaf-probe.md``).
- The flow's repair after the tree and after global routing worked on the
  corner-mixed view of the generated array clocks described in `Array clock
  mux`_. It chased setup and hold misses at the array pins that signoff does
  not see, put up to nine hold buffers on one debug path into an array, and
  stopped hold repair with RSZ-0064 where both misses met on one pin. Those
  two repairs took 82 and 88 minutes of the replay's five-hour run. The
  generated clocks were taken out, and the slew and capacitance margins and
  the leaf-buffer move added, in one change, after which the baseline is
  calibrated again (``runs/15-flow-timing-view.md``).
- Under the fixed flow the replay's functional WNS fell to -51.5 ps, 3.8% of
  1350 ps, and its dbg_clk endpoints to 5.7% of 640 ps
  (``runs/19-fixed-flow-baseline.md``). The periods were set to 1300 and
  630 ps, 1401.5 / 1.075 and 676.2 / 1.075 rounded, for the next
  calibration.
- At 1300 and 630 ps the replay's functional WNS was 7.2% of the period and
  its dbg_clk endpoints' 12.1% (``runs/21-calibration-1300-630.md``). The
  dbg_clk period was then set to 635 ps, between the 640 ps that gave 5.7%
  and the 630 ps that gave 12.1%, with clk at 1300 ps.
- Three flow changes answered the misses of that run, for every variant. The
  slew margin is 25% instead of
  20%, since signoff's extraction read 1.19 to 1.26 times the global route
  step's own slew estimate on the same nets. The global route step runs its
  slew and capacitance repair once more after its timing repair
  (``grt_pre.tcl``), since that repair loaded a 37-sink net to 308 ps at the
  slow corner. ``cts_post.tcl`` splits registers more than 15 um from their
  leaf onto a copy of the leaf beside them, at the leaf's own depth, for the
  two reset synchronizer stages that failed clock slew at TT; and it picks
  each array clock tap by the predicted loss on the arrays' own paths (setup
  and hold slack of each array data pin, shifted by the tap's arrival, with
  the hold margin taken out of setup) instead of matching the arrays' mean
  latency to all registers', which clocked the fourth attempt's arrays
  25.7 ps before the registers that feed them
  (``runs/16-tree-step-trace.md``).
- The first full run with those changes stopped in the tree step with
  EST-0104, since the split's direct database edits left the placement
  parasitics invalid for ``insert_buffer``. ``cts_post.tcl`` now estimates
  them again after the moves and splits. The replay then routed at 1300 and
  635 ps, and an unedited rerun gave a byte-identical database
  (``runs/22-calibration-1300-635.md``). Clock slew at TT and hold at FF
  (+0.6 ps) pass, and the tap clocks most arrays after their feeding
  registers. The functional clk endpoints are at 5.5% of the period, and the
  dbg_clk endpoints at 19.0%, because a capture leaf in the debug unit
  arrives 57 ps before its launch leaf. The split's copies arrive early
  too, since they drive fewer loads than their leaf, and one port register
  on a copy fails dbg_clk's port skew. The split must match its leaf's
  arrival before the periods are set again. The tree step took 1 h 29 min,
  global route 39 min and detailed route 1 h 7 min, with five threads
  beside two other runs.
- A rehearsal of the tree step on the replay's and the fifth attempt's
  placed databases found why the fifth attempt's register tree was 72 to
  87 ps deeper: the tree builder's chain of delay buffers, which balances the
  register tree against its own array tree, had 7 and 11 buffers there
  against 4 and 7 on the replay. Under common path pessimism removal the
  chain costs register-to-register paths nothing; it moves where the array
  tap has to go, and the tap's single prediction left the attempt's arrays
  10 to 66 ps before the registers that feed them. The tap choice is now
  repeated on the slacks after each move, and registers with a timed path to
  or from a port stay on their leaf instead of moving to a split copy
  (``runs/24-tap-rounds.md``). The replay and the sixth attempt run under
  that flow.
