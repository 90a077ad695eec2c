OpenROAD and OpenSTA notes
==========================

brotula's Tcl layer runs OpenROAD 26Q2 and OpenSTA 3.1.0 as subprocesses and
never holds a database itself. These notes keep the tool behaviour that the
layer depends on. Each item was seen on this machine with the mini block
(tests/cases/mini), and most of them are pinned by a test in
tests/unit/test_extract_tool.py or tests/unit/test_check_tool.py.

How the layer runs the tools
----------------------------

Every step starts a fresh process with ``-no_init -no_splash -exit`` and one
script from brotula/tcl. Inputs arrive in ``BROTULA_*`` environment
variables, and lists (Liberty files, pins) in files with one entry a line, so
that no path or name is ever parsed as Tcl. A step fails when the tool exits
non-zero, runs past its time limit, or prints a line that starts with
``[ERROR``, ``Error:`` or ``Error N:``. OpenROAD always reads a copy of the
database, and the caller's file is hashed before and after.

=================  ==============  ===============================================
script             tool            work
=================  ==============  ===============================================
extract.tcl        openroad        snapshot data, then pdngen on the copy
sta.tcl            sta             one mode on the Verilog netlist
trial.tcl          openroad        plan.tcl, port check, global placement, and with a tree
                                   script detailed placement and the clock tree
trial_sta.tcl      openroad        one mode on the placed copy, ideal or propagated clocks
check.tcl          openroad        geometry for ``brotula check``
slacks.tcl         both            SDC reading and the slack file
json.tcl           openroad        JSON writing
=================  ==============  ===============================================

Database
--------

- ``dbBlock getMinRoutingLayer`` and ``getMaxRoutingLayer`` hold the range
  that the flow's ``set_routing_layers`` set (2 and 7 on ASAP7), so the
  extract step needs no layer options for a flow database.
- ``dbTrackGrid getGridPatternX i`` returns ``{origin count step}``. The ASAP7
  track script calls ``make_tracks M2`` seven times, which leaves seven equal
  x patterns and seven y patterns on M2. We write each distinct pattern once.
- Placement statuses are NONE, UNPLACED, SUGGESTED, PLACED, LOCKED, FIRM and
  COVER. DEF's FIXED is FIRM here, and ``setPlacementStatus FIXED`` stops with
  ``ValueError Unknown placement status``. An instance that is FIRM refuses a
  new orientation (ODB-0360) until its status is lowered.
- ``dbInst getLocation`` is the lower-left corner of the placed bounding box.
- Hierarchical names escape brackets and slashes inside one level
  (``bank\[0\].u/r\[0\]``, ``u.v/a\/b``). OpenSTA prints the same names bare
  (``bank[0].u/r[0]``, ``u.v/a/b``). ``findInst`` needs the escaped form,
  while ``sta::find_pin`` takes either. The snapshot and the slack files use
  the bare form, and plan.tcl escapes the brackets again. A slash inside a
  level cannot be told from a hierarchy separator once bare.
- ``dbBTerm getConstraintRegion`` returns a ``std::optional<Rect>`` for which
  this build has no SWIG conversion, in Tcl or in Python. extract.tcl reads the
  rectangle and the engaged flag through pointers of the same address retyped
  as ``Rect`` and ``Point``, and stops if the handle or the flag looks wrong.
  ``setConstraintRegion`` is kept by ``write_db``.
- Special wires carry a shape type (STRIPE, FOLLOWPIN, RING, DRCFILL).
  ``dbSBox getDirection`` returned 0 for every pdngen stripe, so the direction
  is taken from the longer side.

Power grid
----------

``pdngen`` stops with PDN-0235 when any macro is unplaced, which every macro
is in a floorplan database. The extract step therefore deletes the unplaced
macros from its copy before it sources the PDN script. On the mini block the
ASAP7 core grid gives 9 VDD and 9 VSS stripes on M5 (0.12 um wide, 5.4 um
pitch) and the same on M6, and the M1 and M2 rails come out as FOLLOWPIN.

Macro placement
---------------

- ``place_macro -macro_name NAME -location {X Y} -orientation ORIENT -exact``
  puts the lower-left corner of the placed bounding box at X Y (micrometres)
  and leaves the macro LOCKED. Without ``-exact`` it moves the macro to its
  own grid. An overlap with a placed macro stops it (MPL-0041).
- ``set_macro_guidance_region`` only records the region in the macro placer
  of the running session. Nothing of it reaches the database.
- The flow's macro step sources ``MACRO_PLACEMENT_TCL`` through ``log_cmd``,
  which evaluates it one level up, and then calls ``rtl_macro_placer``. With
  every macro FIRM the placer logs MPL-0062 for each, then MPL-0017 ("No
  unfixed macros") and MPL-0013, and leaves them in place. An ``error`` in the
  sourced script fails the step before the placer runs.

Blockages and the placers
-------------------------

``odb::dbBlockage_create BLOCK x0 y0 x1 y1`` makes a hard blockage with a
maximum density of 0. The global placer fills a blockage to one minus its
maximum density with dummy cells, soft or not. The detailed placer ignores
the density and keeps cells out of every blockage that is not soft. We
measured this on the mini block with a 2 um by 11.2 um blockage in the
channel between two arrays, and counted the cell area inside the 6 um channel:

===============  =====  ===================  ========================
max density (%)  soft   after global (um2)   after detailed (um2)
===============  =====  ===================  ========================
0                no     0.55                 0
0                yes    0.55                 0.70
50               no     5.08                 0
50               yes    5.08                 4.90
80               no     7.98                 0
80               yes    7.98                 8.15
===============  =====  ===================  ========================

A partial channel blockage must therefore be soft as well, or the channel
ends up empty. ``brotula check`` caught exactly this case as two stranded
channels at 0% occupancy.

Global placement prints GPL-0001 ("Initialize GPL Main Data Structures") at
every start. It says nothing about a port without a place, so the trial checks
the ports itself before it places.

Global routing
--------------

``global_route -congestion_report_file F -allow_congestion`` writes F only
when some gcell overflows, and leaves any older file in place. Without
``-allow_congestion`` the router stops on congestion. The report has four
lines for each congested gcell, in micrometres, and the layer is ``-`` because
the capacities are summed over layers::

    violation type: Horizontal congestion
    	srcs: net:addr[5] net:wdata[14] net:wdata[2] net:wdata[5]
    	comment: capacity:3 usage:4 overflow:1
    	bbox = (27.9300, 0.5700) - (28.5000, 1.1400) on Layer -

With a layer adjustment of 0.95 on M2 to M7 the mini block gave 577 such
entries, 62 of them in its two channels. At 0.3 the router found no
congestion and wrote nothing.

The installed ORFS global route step names a report of its own for each
incremental route after a repair (``congestion_post_repair_design.rpt``,
``congestion_post_repair_timing.rpt`` and
``congestion_post_recover_power.rpt``), and the installed ``global_route``
takes ``-congestion_report_file`` before it starts or ends an incremental
route. On an earlier replay of the stock placement, whose first route kept no
overflow and whose route after timing repair kept 30 tiles,
``congestion.rpt`` held those 30 tiles and no
``congestion_post_repair_timing.rpt`` was written, so which file an
incremental route's overflow reaches has not been settled on the installed
tools. The core flow's global route hook (``flow/core/grt_pre.tcl``)
therefore makes all four of the step's reports empty before the first route,
and the detailed-route hook makes ``congestion_route.rpt`` empty before the
full route whose guides detailed routing takes. ``brotula check`` and
``tools/figures.py`` read all five, so overflow kept by any of those routes is
judged whichever file it reaches.

OpenSTA
-------

- The first Liberty file read sets the time unit of every command, SDC
  included. The fakeram7 views are in ns and the ASAP7 cells in ps, so an SDC
  period of 900 means 900 ps after the cell libraries and 900 ns after a
  memory view. We keep the flow's order and switch reports to ps with
  ``set_cmd_units -time ps`` just before the slacks are written, which
  leaves the constraints unchanged. The switch also sets the unit of every
  later command, so it must follow the last read of the SDC.
- ``read_sdc`` runs the file at global scope with ``info script`` set to it,
  as ``source`` does, so an SDC that sources its neighbours by its own path
  works either way. It adds to the constraints already there. A second read
  after ``set_propagated_clock`` and ``estimate_parasitics`` makes signoff's
  ``at_mean_arrival`` give ``-reference_pin``, and its ``set_input_delay``
  replaces the first read's delay on each port. On the full core's memory bus
  input ``mem_resp_data[0]`` the external delay of 540 ps then starts at the
  reference register's clock arrival of 375 ps instead of at 0.
- ``create_clock`` on a clock that exists keeps its propagated flag. The
  trial sets propagated clocks again after the second read all the same.
- ``get_property PIN slack_max`` gives the worst setup slack through a pin in
  the reporting unit, and a port takes the same property.
  ``sta::total_negative_slack_cmd max`` returns seconds.
- ``all_registers -data_pins`` and ``-output_pins`` include the fakeram
  arrays, which have setup checks and a clock-to-output arc.
- ``create_clock ... [get_ports nope]`` only warns (Warning 366) and creates a
  virtual clock. While an SDC is read the layer wraps ``create_clock`` and
  ``create_generated_clock`` and stops on an empty source list. A bare name
  that matches nothing is already an error (Error 132).
- ``estimate_parasitics -placement`` needs wire RC. The ASAP7 technology LEF
  has none, so the trial sources the flow's RC script.

Run times
---------

Measured on the mini block (740 instances, four fakeram7_64x21) with at most
two threads:

=================================================  ========
step                                               seconds
=================================================  ========
flow from RTL to 2_1_floorplan.odb                 16.5
``extract`` with the ASAP7 PDN script              0.5
``run_sta``, two modes in parallel                 2.8
``run_trial``, placement and two modes             3.6
``run_trial`` with a two-line tree script          6.4
``run_check`` without a congestion report          0.4
=================================================  ========

The extract step has not been timed on a block of core size.

Run figures
-----------

``tools/figures.py`` reads the figures of one routed run of the core and of
signoff's output for it, and sets a candidate's figures against the
baseline's. It only extracts and compares, and judges nothing that signoff
judges. Both commands print Markdown for a record in runs/. A missing file, a
missing line or a line that cannot be read stops the command with exit
status 2 and one line starting with ``figures: error:``.

::

    python3 tools/figures.py run --run build/core/base-h1.5 \
        --signoff build/signoff/core-base-h1.5 --json base.json
    python3 tools/figures.py compare --baseline base.json --candidate brotula.json \
        --plan-seconds SECONDS

==============================  ===================================================
figure                          read from
==============================  ===================================================
setup WNS and TNS at SS         ``timing/<mode>/SS/sta.tsv``, checked against the
                                ``setup/<mode>/SS`` item of ``report.json``
hold WNS at FF                  the ``hold/<mode>/FF`` and ``output_hold/<mode>/FF``
                                items
routed DRC violations           the last DRT-0199 line of ``logs/5_2_route.log``
detailed-route wirelength       ``Total wire length =`` in ``logs/5_2_route.log``
global-route wirelength         GRT-0018 in ``logs/5_1_grt.log``
overflow of the first route     the Total line of the last GRT-0096 table, which
                                only the step's first route prints
overflow of the kept routes     ``reports/<route>.rpt`` of each kept route
                                (``congestion``, ``congestion_post_repair_design``,
                                ``congestion_post_repair_timing``,
                                ``congestion_post_recover_power``,
                                ``congestion_route``): its entries (tiles) and
                                the sum of their overflow. The core flow makes
                                each file empty before its route; a missing
                                file or a line that is not part of an entry
                                stops the command
overflow in macro channels      ``rules.channel_overflow`` of brotula check's
                                ``check.json`` (``--check``) on the same
                                reports: its status and violations (gcells)
standard-cell area              the cell type report in ``logs/6_report.log``
design area and utilization     the ``Design area`` line of ``logs/6_report.log``,
                                or else of ``logs/5_3_fillcell.log``
hold buffers                    ``results/6_final.v``
wall time and peak memory       the last ``Elapsed time`` line of each log
==============================  ===================================================

Setup slack comes from the ``slack max setup 0`` rows of sta.tsv, which hold
the register and array pins that signoff's setup item counts. Top-level ports
are left out because signoff judges them as output_setup. An endpoint that
appears in several path groups keeps its worst slack, and TNS is the sum of
the negative slacks. The sums over all clocks must give signoff's WNS, TNS
and number of failing endpoints to signoff's rounding, or the command stops.
The mode totals are those sums, which are more precise than report.json.

Each endpoint is put on a clock as follows:

- A register pin takes the clock of the ``sink`` row of its instance (the pin
  name up to its last slash). A generated clock is replaced by its master
  from the ``clock`` rows.
- An array pin, listed in a ``macro_pin`` row, has no sink row because
  signoff lists only register clock pins there. The mode SDCs pick the array
  clock by case analysis on ``debug_mode`` and define no clock at the mux, so
  the pin takes the clock that the mode passes to the arrays: clk in func and
  dbg_clk in debug. ``--array-clock MODE=CLOCK`` sets another.
- Any other endpoint is an error.

The standard-cell area is the Total of the cell type report
(``report_cell_usage``) less its Macro row, which holds the arrays, and its
Fill cell row. Tap, tie, clock-tree and repair cells count. The final report
prints no design area, since the core's flow sets ``SKIP_REPORT_METRICS``, and
the line of the fill step stands in. It is printed after detailed routing,
counts the arrays but not the fill, and gives the utilization of the whole
core.

Hold buffers are the instances of the final netlist whose leaf name is
``hold`` followed by digits, the name the resizer gives to buffers of hold
repair. Every stage log from 2_2_floorplan_macro to 6_1_merge must be present
and must carry its Elapsed time line. A log cut short, or the ``.tmp.log`` of
a run in progress, is therefore an error.

``compare`` reads two files written by ``run --json`` and prints one row for
each bar:

=====================================  ===============================================
bar                                    passes when
=====================================  ===============================================
routed DRC violations                  the candidate has none
baseline's WNS at SS, func, clk        the baseline's WNS on the clk endpoints in func
endpoints                              is negative and between 5 and 10% of clk's
                                       period, both ends included
baseline's WNS at SS, debug, dbg_clk   the same, on the dbg_clk endpoints in debug
endpoints
setup TNS at SS, func                  ``abs(candidate) <= 0.8 * abs(baseline)``, and
                                       both rows above pass
setup TNS at SS, debug                 the same
setup TNS at SS, dbg_clk in debug      the same, on the dbg_clk endpoints
global-route overflow in macro         the candidate's ``channel_overflow`` (from
channels, kept routes                  ``run --check``) passed and names every kept
                                       route's report
detailed-route wirelength              ``candidate <= 1.02 * baseline``
standard-cell area                     ``candidate <= 1.02 * baseline``
hold WNS at FF, each mode              the worse of hold and output hold is >= 0
``brotula plan``                       under 900 s, given by ``--plan-seconds``
=====================================  ===============================================

The two rows of the baseline are the calibration window of the core flow
notes (Baseline): the TNS bars hold only against a baseline that misses by 5
to 10% of the period. Each clock's period is the ``clock`` row of its master
in ``sta.tsv``, kept in the run's figures as ``period_ns``. A baseline outside
the window, or figures without a WNS or period for one of the two clocks,
fail those rows and every TNS row, and a line below the table gives the
reason. A baseline TNS of 0 is an error, because a reduction of a fifth
cannot be judged from it. A candidate without ``channel_overflow`` is an
error too. The exit status is 1 when any row fails, and the failing rows are
named below the table; it is 0 only when every row passes.

Planted faults
--------------

``tools/mutate.py`` plants the faults of ``tests/faults/table.tsv`` and
judges whether their checks catch them. ``draw`` adds rows to the table and
``run`` judges them. ``make faults`` runs every row, and CI runs the rows of
the unit tests and the other rows in two lanes.

::

    python3 tools/mutate.py run [--only ID ...] [--check CHECK | --except-check CHECK] \
        [--jobs N] [--timeout SECONDS] [--scratch DIR]

Each check runs in a fresh copy of the tree, first once on the unchanged
copy and then once for each active row, with the row's line replaced by its
faulty text. Up to ``--jobs`` runs go side by side. A check runs in a session
of its own, with a marker variable in its environment that its children
inherit. A run that is still going ``--timeout`` seconds (900 by default)
after the check started has timed out. The runner then kills the check's
process group and every other process that carries the marker, such as a
child that started a session of its own, waits at most 10 s for the output
to close, and removes the copy. A process that still carries the marker
after a check has exited is killed in the same way before its copy is
removed. Copying the tree is not counted in the limit.

A check must pass on the unchanged copy and fail on every fault. A check that
cannot run fails, so a time-out is never a catch and never a clean pass.
Every outcome gives one line:

==============  =============  =================================================  =============
run             outcome        line                                               counts as
==============  =============  =================================================  =============
unchanged copy  passes         ``check 'C' passes on the unchanged tree``         nothing
unchanged copy  fails          ``check 'C' fails on the unchanged tree: T``       see below
unchanged copy  times out      ``check 'C' timed out after N s on the unchanged   see below
                               tree``
unchanged copy  cannot run     ``check 'C' could not run on the unchanged tree:   see below
                               E``
fault           check fails    ``fault I: caught by 'C': T``                      passed
fault           check passes   ``fault I: MISSED (F:L O): T``                     failed
fault           times out      ``fault I: TIMED OUT after N s (F:L O)``           failed
fault           cannot run     ``fault I: could not run (F:L O): E``              failed
fault           line changed   ``fault I: line F:L has changed; the row must      failed
                               leave the table``
==============  =============  =================================================  =============

Here C is the check, I the row's id, F, L and O its file, line and operator,
N the time limit in seconds, T the last line of the check's output and E the
runner's own error, such as a copy that could not be made. When a check does
not pass on the unchanged copy, each of its active rows whose line has not
changed gives ``fault I: not judged, since check 'C' did not pass on the
unchanged tree`` and counts as failed, and the rows of other checks are
judged as usual. A row whose status is not ``active`` gives its status and
note and does not count. The last line is ``P passed, F failed``, and the
exit status is 1 when a row failed or none passed, else 0.
