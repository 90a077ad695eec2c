brotula user guide
==================

brotula places the memories of a block at the floorplan stage of an
OpenROAD-flow-scripts (ORFS) run. It reads the floorplan database, the
hierarchical netlist, the slow-corner Liberty and the SDC of each timing
mode. From these it works out which logic feeds which array and how many bits
cross each module boundary, and it places and mirrors every movable macro with
channels sized from the wires that must run through them. The result is
``plan.tcl``, which the flow sources at its macro step in place of the stock
macro placer.

In a flow, brotula sits between the floorplan and the macro step:

#. Synthesis keeps the module hierarchy.
#. The floorplan step (``2_1_floorplan``) places every port.
#. ``brotula plan`` reads ``2_1_floorplan.odb`` and writes ``plan.tcl``,
   ``plan.json``, ``report.md`` and ``report.json``.
#. The macro step (``2_2_floorplan_macro``) sources ``plan.tcl`` through
   ``MACRO_PLACEMENT_TCL``. ORFS still calls ``rtl_macro_placer`` after it,
   but the placer finds every macro fixed (MPL-0062 for each, then MPL-0017
   "No unfixed macros" and MPL-0013) and leaves them where they are.
#. Tapcell, PDN, placement, clock tree and routing run as in the stock flow.
#. ``brotula check`` judges the placed or routed database on the macro rules
   that signoff does not judge.

The engine is a Python package. OpenROAD and OpenSTA run as subprocesses for
database access, timing and the trial placement of the refinement round, so
the engine never holds a database. The database is only read, and its hash is
compared before and after each step. The method and file formats are defined
in the brotula specification. This guide covers how we run the tool, read its
outputs and port it to another kit.

Installation
------------

brotula needs Python 3.11 or later with numpy, and ``openroad`` and ``sta``
on the path or named by ``BROTULA_OPENROAD`` and ``BROTULA_STA``. It runs as
``python3 -m brotula`` when the checkout's root is the working folder or is
on ``PYTHONPATH``, and as ``brotula`` after ``pip install -e .``. The examples
below run from the checkout's root. ``FLOW_HOME`` is the ORFS ``flow`` folder
(``/opt/orfs/flow`` by default in our makefiles).

Inputs
------

==================  ==========================  ================================================
input               option                      where an ORFS run keeps it
==================  ==========================  ================================================
floorplan database  ``--odb FILE``              ``results/<platform>/<design>/<variant>/``
                                                ``2_1_floorplan.odb``
netlist             ``--netlist FILE``          ``1_2_yosys.v`` in the same folder
top module          ``--top NAME``              the design name, by default the block name
                                                of the database
Liberty             ``--liberty FILE``,         ``make print-SLOW_LIB_FILES``, or
                    repeated                    ``print-LIB_FILES`` when ``CORNERS`` is not set
SDC of each mode    ``--mode NAME=SDC``,        the design's ``SDC_FILE`` for a single mode, or
                    repeated                    one SDC of the design's own for each mode
PDN script          ``--pdn FILE``              ``make print-PDN_TCL``
RC script           ``--rc FILE``               ``make print-SET_RC_TCL``
clock tree script   ``--tree FILE``             none, optional, a script of the block's own (see
                                                `Clock tree trial`_)
routing layers      ``--min-layer``,            ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``
                    ``--max-layer``
settings            ``--settings FILE``         a TOML file of the block (see `Settings`_)
==================  ==========================  ================================================

ORFS prints any of its variables with ``make -C $FLOW_HOME
DESIGN_CONFIG=<config.mk> print-NAME``. The last line of the output is
``NAME: value``.

Netlist
~~~~~~~

The dataflow walk needs the module tree, so synthesis must keep every module:

.. code-block:: make

    export SYNTH_HIERARCHICAL      = 1
    export SYNTH_MINIMUM_KEEP_SIZE = 0

ASAP7's platform sets ``SYNTH_MINIMUM_KEEP_SIZE`` to 1000, which flattens
small modules such as way muxes and tag compares into their parent. The
floorplan step edits the netlist (ties split, buffers removed, cells resized),
so brotula matches the two by hierarchical path and allows those edits. Any
other difference is an error. A flattened netlist is accepted too. Its large
clusters are then split by the walk and marked as flattened in the report, but
wrappers around single arrays are skipped only in a hierarchical netlist, so
the same design groups differently in the two forms.

Ports
~~~~~

Every port must be placed, or lie inside a pin region, in
``2_1_floorplan.odb``. ORFS places pins only at ``3_2_place_iop`` by default,
and a port without a place is an error. Our blocks place them in the floorplan
step with a script that ends in ``place_pins``:

- ``FOOTPRINT_TCL`` (the mini block and the IHP SG13G2 case), which also makes
  the placement stage keep the pins where they are.
- ``IO_CONSTRAINTS`` (the core), whose ``set_io_pin_constraint`` regions the
  placement stage keeps when it places the pins again.

The pin layers must be given to ``place_pins`` explicitly, because the flow
clears ``IO_PLACER_H`` and ``IO_PLACER_V`` before the floorplan step.

Liberty
~~~~~~~

brotula reads the slow corner only. Give the standard-cell files and the
memory views in the flow's order, because OpenSTA takes the time unit of every
command, the SDC included, from the first file it reads. On ASAP7 the fakeram
views are in ns and the cells in ps. Every macro master needs a Liberty cell.

Timing modes
~~~~~~~~~~~~

Each ``--mode NAME=SDC`` is one timing mode. A block with one mode gives the
flow's SDC. The core gives its functional and debug SDCs
(``core_func.sdc`` and ``core_debug.sdc``), which hold the clock mux select
by case analysis, and not the flow's ``core.sdc``. Every mode is timed, and
each path keeps its worse criticality. A clock whose source matches no port
or pin is an error, where OpenSTA alone would only warn and make a virtual
clock.

PDN and RC scripts
~~~~~~~~~~~~~~~~~~

The PDN script is sourced twice on a scratch copy of the database. The first
time every macro is present, so the script's global connections give each
macro's supply pins their nets, and its macro grids are recorded with the
layer, width, spacing, pitch, offset and nets of their stripes. The second
time the unplaced macros have been removed, and ``pdngen`` builds the grid,
whose power stripes are read back. Rings and followpins are left out. A
script that builds no stripe is an error. The script runs outside ORFS, so
any environment variable it reads must be set for ``brotula plan`` as well
(the IHP SG13G2 case sets ``PLATFORM_DIR``).

A macro grid's stripes are laid over each macro at its planned place and
orientation when the plan judges its supply pins. Stripes snapped to tracks
(``-snap_to_grid``), followpins in a macro grid, and stripes that take their
nets from a voltage domain other than the core's, or from a core domain with
secondary or switched nets, are refused with an error naming the grid. Give
such a stripe its ``-nets``, or drop the option.

The RC script is read by the trial placement of the refinement round, because
``estimate_parasitics -placement`` needs wire RC and the ASAP7 technology LEF
has none. Without ``--rc`` the run is an error unless the settings say
``refine = false``.

Routing layers
~~~~~~~~~~~~~~

Without ``--min-layer`` and ``--max-layer`` brotula takes the range that the
flow's ``set_routing_layers`` stored in the database (M2 to M7 on ASAP7,
Metal2 to Metal5 on IHP SG13G2). Channel capacity counts only the layers in
that range.

Running brotula plan
--------------------

Worked example
~~~~~~~~~~~~~~

The mini block in ``tests/cases/mini`` has four fakeram7_64x21 arrays behind
input registers and a registered bank mux. A request is taken at each rising
edge with ``en`` high. With ``we`` high it writes ``wdata`` XOR ``wdata``
rotated right by one bit into row ``addr`` of bank ``bank_sel``, and with
``we`` low it reads that row, returning the stored word plus the row on
``rdata`` after the fourth rising edge, counting the one that takes it. Its ``config.mk`` already keeps the
hierarchy and places the pins with ``FOOTPRINT_TCL``. We take it to its
floorplan, plan it, and run the ORFS flow on with the plan:

.. code-block:: bash

    make mini

    orfs="make --no-print-directory -C /opt/orfs/flow \
      DESIGN_CONFIG=$PWD/tests/cases/mini/config.mk WORK_HOME=$PWD/build/mini"
    results=build/mini/results/asap7/mini/base
    liberty=$($orfs print-LIB_FILES | tail -n 1 | sed 's/^[A-Z_]*: *//')
    pdn=$($orfs print-PDN_TCL | tail -n 1 | sed 's/^[A-Z_]*: *//')
    rc=$($orfs print-SET_RC_TCL | tail -n 1 | sed 's/^[A-Z_]*: *//')

    python3 -m brotula plan --odb $results/2_1_floorplan.odb \
      --netlist $results/1_2_yosys.v $(printf -- '--liberty %s ' $liberty) \
      --mode func=tests/cases/mini/mini.sdc --pdn $pdn --rc $rc --out build/mini/plan
    echo "exit $?"

    $orfs MACRO_PLACEMENT_TCL=$PWD/build/mini/plan/plan.tcl place

``make mini`` runs ORFS to ``2_1_floorplan.odb`` in ``build/mini`` (about
15 s). The plan took 76 s with the default settings beside other flow runs,
printed one progress line for each step (``brotula: plan: ... done at N s``)
and no warning, and exited 0, since the mini block gives it nothing to warn
about. The macro step's log,
``build/mini/logs/asap7/mini/base/2_2_floorplan_macro.log``, shows
``place_macro`` placing the four arrays (MPL-0035) and the stock placer
skipping them. The mini block is set up with
``CORNER = WC``, so ``LIB_FILES`` holds the slow corner. A block with
``CORNERS`` set takes ``SLOW_LIB_FILES``.

In a block's own ``config.mk`` the plan is named once:

.. code-block:: make

    export SYNTH_HIERARCHICAL      = 1
    export SYNTH_MINIMUM_KEEP_SIZE = 0
    export FOOTPRINT_TCL           = $(DESIGN_DIR)/pins.tcl
    export MACRO_PLACEMENT_TCL     = $(WORK_HOME)/plan/plan.tcl

ORFS lists ``MACRO_PLACEMENT_TCL`` among the inputs of the macro step. Until
the plan exists, make stops before the macro step with no rule to make it, so
the flow runs in two parts, as in the example, first to ``2_1_floorplan.odb``
and then on from the plan. A newer plan makes the macro step and everything
after it run again.

Outputs and exit status
~~~~~~~~~~~~~~~~~~~~~~~

``brotula plan`` first deletes the earlier outputs in ``--out``, and writes
exactly four files there:

==================  ===============================================================
file                contents
==================  ===============================================================
``plan.tcl``        the OpenROAD commands that the macro step sources (see
                    `Replaying plan.tcl`_)
``plan.json``       the same plan as data, with every setting in force
``report.md``       the report (see `Reading the report`_)
``report.json``     the same report as data
==================  ===============================================================

It exits 0 with every output written. It may still print warning lines on
stderr, each starting with ``brotula: warning:``, once the outputs are
written:

.. code-block:: text

    brotula: warning: the legalizer's fallback placed these macros: NAME, NAME, ...
    brotula: warning: CHANNEL between SIDE and SIDE is W um wide, short of its sized width of S um for a demand of D wires
    brotula: warning: pin_facing exception: NAME has its pins on its EDGE edge, G um from the core edge
    brotula: warning: pin_facing exception: NAME has its pins on its EDGE edge, G um from the EDGE edge of OTHER, which has no pins
    brotula: warning: the block has no stripe of NET, so the power-grid rule judged no supply pin of NET on these macros: NAME, NAME, ...

The first means that the macros were placed one at a time and that their
channels no longer follow their demand. The second names a channel narrower
than its demand needs. The next two name a fixed macro whose pins face the
core edge, or the back of another fixed macro, from closer than two halos,
which no plan can mend (see `Legalization`_). The last names a supply net of
the movable macros that no stripe of the block or of the macro's own grid
carries, so nothing checked that the grid reaches those pins. It usually
means that the PDN script connects the pins to no net of its grid (no
``add_global_connection`` matches them), or that it built no stripes for that
net. A plan with warnings is legal
and replays, but it should be read before the flow goes on. The reduced core
in CI reaches the fallback and prints the first line.

On any error ``brotula plan`` prints one line, ``brotula: error:
<message>``, on stderr, exits 2 and leaves none of its outputs in ``--out``.
Two errors are found before any file is touched and leave the earlier
outputs in ``--out`` as they were: an option that the parser refuses, and a
``--previous`` at or inside ``--out``. A plan that must be kept (such as the
one a netlist drop starts from) still belongs in a folder of its own. When OpenROAD or OpenSTA failed, the message ends with ``(log
PATH)``, and the log is kept in a new ``brotula-log-`` folder under the
system's temporary folder. The same inputs and seed give a byte-identical
``plan.json`` and ``plan.tcl``, whatever the load and the number of
processes.

Every plan made from a database also goes through the grid check: on a
scratch copy of the database, plan.tcl is sourced, the rows are cut
``row_halo_um`` from the macros as the flow's tapcell step cuts them, and the
``--pdn`` script runs ``pdngen``. A plan on which pdngen stops, such as with
``[ERROR PDN-0179] Unable to repair all channels.``, would stop the flow's PDN
step, so it is refused. Set ``row_halo_um`` to the platform's
MACRO_ROWS_HALO (2 um on ASAP7), or the check cuts fewer rows than the flow.
The check runs beside each trial, so it costs no time of its own. On stdout,
these lines show what it refused:

.. code-block:: text

    brotula: plan: candidate C drops out: the plan fails the grid check: MESSAGE (log PATH)
    brotula: plan: the refined plan is not kept: the plan fails the grid check: MESSAGE (log PATH)

PATH is the check's log, kept in ``--out`` as ``grid-roundR-candidateC.log``
for round R and candidate C, also when the run ends on it; the report names
it by that name. A new run into the same folder removes the earlier run's.

A plan made from ``--snapshot`` has no database to check. It prints
``brotula: plan: the grid check was not run, because --snapshot gives no
database``, and its report and ``plan.json`` say the same. Take such a plan
through the flow's PDN step before trusting it.

The core's flow
~~~~~~~~~~~~~~~

``flow/Makefile`` runs the plan of the core through ``flow/brotula_plan.sh``.
The script takes its inputs from the environment (``ODB``, ``NETLIST``,
``TOP``, ``MODES``, ``LIBERTY``, ``PDN``, ``RC`` and ``SETTINGS_TOML``, with
``MIN_LAYER`` and ``MAX_LAYER`` defaulting to M2 and M7, and ``TREE`` and
``PREVIOUS`` optional), and it stops before the plan when one of the required
ones is unset or empty. ``TOP`` is the design's top module, which the script
passes as ``--top``. ``flow/Makefile`` sets it to the configuration's
``DESIGN_NAME`` as ORFS prints it, so the reduced core and the netlist drop
get ``core`` from the core's ``config.mk``, which they include. The script
copies the plan's stdout and stderr, warnings included, to ``<out>.log``.
It serves the core's flows only.

==============================  ================================================================
target                          runs
==============================  ================================================================
``make core-small-ci PLAN=1``   the reduced core through synthesis, floorplan, ``brotula plan``,
                                the macro step, tapcell, PDN, placement, a global route and
                                ``brotula check`` (7.5 minutes here, 2.3 of them in the plan)
``make core-full VARIANT=...``  the full core to the final report and GDS, with the plan when
                                ``VARIANT=brotula``
``make ihp-small``              the IHP SG13G2 case with its own plan, to ``brotula check`` on
                                the routed database (about 6 minutes)
==============================  ================================================================

The reduced core's plan is in ``build/core_small/brotula/plan`` and the check
in ``build/core_small/brotula/ci/check``. ``TREE=<script>`` on ``make
core-full VARIANT=brotula`` or ``make core-trial`` hands a clock tree script
to the plan or the trial (see `Clock tree trial`_). The core's flows are run
without it.

Clock tree trial
~~~~~~~~~~~~~~~~

By default the trial placements time ideal clocks, so they cannot see where
the tree joins each array's clock pin or how early each array is clocked.
With ``--tree FILE`` every trial of the run builds the tree instead, and the
candidates, the weights of the refined round and the choice to keep it are
all judged on propagated clocks. After global placement the trial legalizes
the cells and sources the script at global scope, in the trial's scratch
folder, with ``BROTULA_TRIAL_DIR`` naming a folder for any reports. No SDC
has been read at that point, so the script reads the constraints that the
flow's tree step reads and then does what that step does without timing
repair. Each mode is then timed with propagated clocks, and its SDC is read a
second time so that port budgets taken from the clock arrival hold.

- ``--tree`` needs the refinement round, so it is refused with ``--snapshot``
  and with ``refine = false``.
- The run stops on a script that fails, calls ``exit``, is still running
  when ``runtime_limit_s`` runs out, moves or swaps a macro, changes a
  placement blockage, or adds no instance to the block.
- Each mode's timing then checks that every register and macro clock pin of
  every clock is reached through an instance that the script added. A clock
  that the script's SDC leaves out is caught here, and the message names
  the clock, the mode and one bare pin.
- The script is hashed as the input ``tree``, and every file that it
  sources or reads with ``read_sdc`` as ``tree:NAME``. Files read in other
  ways (``read_liberty``, ``open``) are not hashed.
- The timing estimates gain a ``trial`` column, which reads ``tree``.
- A trial with a two-line tree script took 6.4 s on the mini block against
  3.6 s without one (OpenROAD and OpenSTA notes, section "Run times"). A
  mini plan with the script below took 34 s and exited 0.

.. code-block:: tcl

    read_sdc <checkout>/tests/cases/mini/mini.sdc
    clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list BUFx4_ASAP7_75t_R

Note that the script runs in the trial's scratch folder, so the file names
in it must be absolute (``<checkout>`` stands for the checkout's root).

The core's plan is made without ``--tree``, and the repository has no tree
script for it. On the five core placements run so far, neither trial ranked
the placements as the flow's tree step did. The tree trial agreed on 6 of the
9 pairs that the flow separates by more than 5%, and the ideal trial on 3
(run record "Trial rankings against the flow's tree step").

Without a database
~~~~~~~~~~~~~~~~~~

``brotula extract --odb FILE --pdn FILE --out DIR`` writes the engine's view
of a database, ``snapshot.json``, with the log ``extract.log``. ``brotula plan
--snapshot DIR/snapshot.json`` then plans without OpenROAD and without the
refinement round, and ``--pdn``, ``--min-layer``, ``--max-layer`` and
``--tree`` are refused with it. ``--slacks FILE`` gives pin slacks in place of a timing run
(specification, section "Pin slacks"). The SDCs of any ``--mode`` options are
still read then, so that a bad one fails here and not later in the flow.

Settings
--------

Settings are a TOML file. Every key has a default, an unknown key is an error,
and the settings in force are copied into ``plan.json``. Lengths are in
micrometres. ``--seed`` overrides the seed.

===========================  =========  ===============================================================
key                          default    meaning, and when to change it
===========================  =========  ===============================================================
``seed``                     1          seed of restart 0, restart k using seed + k. Freeze it with the
                                        block before tuning, and change it only for a seed run.
``restarts``                 8          independent annealing runs, shared among the ``processes``.
                                        More restarts search more packings and take longer.
``processes``                8          worker processes for the restarts. Set it to the cores the run
                                        may use. It changes no placement.
``moves``                    20000      annealing moves of each restart
``refine_moves``             5000       moves of the refinement round, and of an incremental run
``refine``                   true       the refinement round, run only with ``--odb``. Set it to false
                                        when no RC script or mode SDC is at hand, or for a quick plan.
                                        ``--tree`` needs it on.
``candidates``               1          plans made before refinement, of which the trial chooses one.
                                        The core uses 3, because its trial TNS moved by up to 2.4 times
                                        between seeds. Each adds a trial placement, run side by side.
``halo_um``                  2.0        halo on every side of every macro. Match the halo of the stock
                                        placement that the plan is judged against (1.5 um on the core),
                                        or the macro grid's halo (2 um on the IHP case).
                                        ``brotula check`` reads it from the plan or the settings.
``row_halo_um``              0.0        distance from a macro at which rows start, where it exceeds
                                        ``halo_um``. Set it to the flow's own row cut (ASAP7's
                                        ``MACRO_ROWS_HALO`` of 2 um) or to what the kit's well rules
                                        need (2.5 um for the IHP SRAMs).
``track_use``                0.5        share of a channel's tracks given to signals. Lower it when
                                        global routing overflows in the channels. It widens every
                                        channel.
``min_region_um``            2.0        shortest row segment that placement can use. Narrower gaps are
                                        closed or widened.
``walk_stages``              2          register stages walked beyond the first registers. The full
                                        core uses 1, since two stages took about 300 s there.
``walk_max_fanout``          32         nets with more sinks are not walked through, so stall, enable
                                        and reset trees do not tie every array to the whole pipeline
``min_cluster_cells``        100        modules with fewer leaf cells merge into their parent, unless
                                        one of their own cells shares a net with a movable macro's
                                        signal pin (a tag compare or way mux)
``max_cluster_share``        0.25       a cluster with a larger share of all cells is split by the walk
``timing_weight``            4.0        weight of criticality on a connection
``criticality_margin``       0.2        slack, as a share of the clock period, at which criticality is
                                        zero
``cell_growth``              0.15       expected cell area growth from floorplan to route, used by the
                                        area budget only. The core uses 0.10.
``placement_density``        0.60       the flow's placement density. It sets the area of the soft
                                        clusters, the area budget and the density of the trial
                                        placement. The full core uses 0.80, above its flow's 0.60. Its
                                        global placer raises its own target to 0.73 on that floorplan,
                                        and the budget does not close at 0.73.
``away_share``               0.10       the report's allowance, as a share of the core half-perimeter.
                                        It moves no macro.
``runtime_limit_s``          900        wall time after which the run is an error. It never cuts work
                                        short.
``weights.wirelength``       1.0        weights of the annealing cost terms (specification, section
                                        "Cost")
``weights.outline``          10.0
``weights.periphery``        0.5
``weights.overlap``          20.0
``weights.notch``            2.0
``weights.channel``          1.0
``weights.clock_spread``     0.2
``weights.cohesion``         1.0
===========================  =========  ===============================================================

``processes`` and ``runtime_limit_s`` are copied into ``plan.json`` and
``plan.tcl`` like every setting, so a change to either changes their hashes
but no placement, channel or blockage. ``flow/core/brotula.toml`` and
``flow/ihp_small/brotula.toml`` give the reasons for each value that differs
from the default.

Reading the report
------------------

``report.md`` starts with the seed and the SHA-256 of every input, and then
has these sections.

Timing estimates
~~~~~~~~~~~~~~~~

There is one row for each trial. Round 0 has a row for each candidate, and
round 1 is the refinement of the chosen one. TNS is in ps, from a global
placement of the cells with ideal clocks and parasitics estimated from
placement, so it ranks plans and does not predict the routed figure.
Exactly one row is kept. A refined plan is kept only if no mode is worse
than in round 0, and a smaller sum over the modes never decides. With
``--tree`` the table has a ``trial`` column after ``seed``, and the TNS is
that of propagated clocks after the trial's tree. A candidate or refined plan
that failed the hard check is listed below the table with the check's
message. The ``grid`` column gives each plan's grid check (``pass``,
``fail`` or ``not run``), and a plan that failed it is listed below the table
too, with pdngen's message and its log. Without a trial the section says that
there is no estimate.

Grid check
~~~~~~~~~~

One sentence says whether the kept plan passed the grid check, and at which
row cut, or that the check was not run because the plan was made from a
snapshot. ``report.json`` holds the same under ``grid``, with every plan that
failed the check and its log.

Legalization
~~~~~~~~~~~~

This section names the step that placed the macros: the fitted gaps, the
refit (gaps without strap widening), or the fallback, which places them one
at a time at the nearest legal spot. After a fallback it names every macro
that the fallback placed. It then lists each short channel, one whose width
is below its sized width (the width that the refit would give its final
demand), with the columns channel, sides, width, sized width and demand, or
says that every channel has the width its demand needs. Last come the pin
facing exceptions and the supply nets that no stripe carries, as in the
warning lines. ``plan.json`` holds the same under ``legalization``,
``exceptions`` and ``unjudged_nets``.

A fallback plan passes the hard check, but the fallback keeps only the gaps
of planned channels. Macros can meet in pairs that were never planned, with a
pin edge across a gap sized for no wires. The first IHP SG13G2 run ended that
way, one array 30.5 um below another across a channel whose demand of 409
wires needed about 176 um, and global routing failed. A larger core cured
it. Read a fallback plan's short channels before routing, and give the block
more room or another seed.

Macros
~~~~~~

=============  ======================================================================
column         contents
=============  ======================================================================
macro          instance path
master         master name
location       lower-left corner of the placed box, um
orient         R0, MX, MY or R180
logic          where the logic that the macro's group serves was placed (below), um
distance       Manhattan distance from the macro's centre to its logic, um
allowance      ``away_share`` times the core half-perimeter, plus half the macro's own
               half-perimeter
mode           mode of the group's heaviest connection
reason, note   a code and a sentence, for every macro further than its allowance and
               every macro moved in an incremental run
=============  ======================================================================

The logic is taken from the trial placement of the kept plan. Each cluster
that the group links to sits at the area-weighted centre of its placed cells,
and the logic is the centroid of those centres, weighted by link weight. It is
what we would look at in the flow's own placement, whereas the annealer's
cluster places are only a guide and move from run to run. A run without a
trial (``--snapshot`` or ``refine = false``) has no placed cells, so it takes
the clusters' places from the annealer instead, and a sentence above the
table says which of the two was used.

The code is that of the first test that holds, in this order:

==================  ==============================================================================
code                meaning
==================  ==============================================================================
``FIXED``           not movable (FIXED, LOCKED or dont-touch in the floorplan)
``AREA``            moved in an incremental run, because the new macros did not fit near their
                    logic
``PREVIOUS``        kept at its place in the previous plan (incremental run)
``SPLIT_LOGIC``     two clusters that each carry a fifth or more of the group's weight lie more
                    than twice the allowance apart, and the macro sits between them
``GROUP``           another macro of its group is nearer the logic
``OBSTACLE``        the macro with its halos, centred on its logic, would overlap a fixed macro,
                    a hard blockage or a port's pins or pin region
``PERIPHERY``       it lies within one halo plus ``min_region_um`` of a core edge, pushed there
                    to keep the centre free for standard cells
``AREA``            no free space nearer its logic fits it with its halo and channels (every
                    other case)
==================  ==============================================================================

The annealer packs macro groups against the core edges to leave the middle
to the cells, so ``PERIPHERY`` is common. ``AREA`` explains the least, and a
macro with that code is the one to look at first.

Incremental run
~~~~~~~~~~~~~~~

This section appears only after ``--previous``. It names the new, removed
and moved macros, the released macro groups in the order of release, the
held clusters, and the anchor of each group with new macros (see `Netlist
drops`_). ``report.json`` holds the same under ``incremental``.

Dataflow
~~~~~~~~

Each row is a link between a macro group and a standard-cell cluster, with
the bits behind the link, its weight, its criticality in each mode and the
mode that set it. Macro groups are named by parent module and master
(``dcache/fakeram7_256x32``). Clusters are module instance paths, and a piece
of a cluster split by the walk is named by the cluster, ``@`` and the macro
group. The line under the table lists the clusters split from flattened logic.
A criticality of 0 means a slack of at least ``criticality_margin`` times
the period, and the cap is 2.

Channels
~~~~~~~~

=============  ======================================================================
column         contents
=============  ======================================================================
channel        name, ``channel0`` and on
axis           V for a channel that runs up and down between two edges, else H
sides          the two macros, or a macro and ``core``
width          um, halos included
demand         the largest number of signal wires crossing any section of the channel
tracks/um      signal tracks per um along the channel, less the straps, before
               ``track_use``
rows           whether the channel keeps rows. A channel without rows is closed by the
               row cut and gets no blockage.
density        the maximum density of its soft partial placement blockage
straps         whole VDD and VSS stripes in its row span (vertical channels)
=============  ======================================================================

A channel is the gap in front of a pin edge, up to another macro or the core
edge. It is closed to exactly two halos when its demand fits over the halos,
and otherwise widened until its rows hold a whole VDD and VSS stripe. A gap
between two macros stays in the table when it is closed, since the pins'
wires still run along it. A gap to the core edge is listed only while it
keeps rows, or when it is short. Closed gaps to the core edge and the row
pieces that the legalizer closes as notches (whole sites spanning less than
``min_region_um``, or missing a whole stripe) are not channels. They appear
only among the ``closed`` blockages of ``plan.json``, whose rows plan.tcl
cuts. ``report.json`` also gives each channel its ``sized_width`` and whether
it is ``short`` (see `Legalization`_).

A macro signal pin on a constant net is tied off. The floorplan step gives
it a tie cell of its own beside the pin, so it counts in no channel demand,
and neither does a pin on no net or on a supply net. ``plan.json`` gives each
macro's count of tied-off pins as ``tied``.
Each kit SRAM of the IHP SG13G2 case has 206 tied-off pins (the BIST inputs,
``A_BM`` and ``A_DLY``), and the mini block's arrays have none.

Track pitches
~~~~~~~~~~~~~

One row for each routable layer, with its direction and the pitch that sizes
the channels, the wires over the macros and the I/O keep-outs. The pitch is
the mean spacing of the layer's track lines over the core, taken from the
track grid in the database, with every track set of the layer counted and a
shared line counted once. A layer with fewer than two track lines in the core
takes its LEF pitch, shown as ``lef`` in the source column and in a sentence
below the table. On the mini block:

=====  =========  ==========  ======
layer  direction  pitch (um)  source
=====  =========  ==========  ======
M2     H          0.039       tracks
M3     V          0.036       tracks
M4     H          0.048       tracks
M5     V          0.048       tracks
M6     H          0.064       tracks
M7     V          0.064       tracks
=====  =========  ==========  ======

ASAP7's M2 has seven track sets of 0.27 um step, whose lines lie 0.0386 um
apart on average against the LEF's 0.036 um.

Area budget
~~~~~~~~~~~

The budget that the pre-check closed before annealing, in um2: ``core``,
``obstacles`` (fixed macros with halos and hard blockages), ``free``,
``macros``, ``halos``, ``channels`` (the minimum channels), ``io_keepouts``,
``cells``, ``cells_grown`` (cells times ``(1 + cell_growth) /
placement_density``), ``required`` and ``slack``. ``closed_um2`` and
``channel_rows_um2`` are the closed regions and channel rows of the finished
plan. A small ``slack`` means that the annealer had little room, and a
negative one stops the run (see `Errors`_).

Replaying plan.tcl
------------------

``plan.tcl`` is a plain sequence of OpenROAD commands for the same floorplan
database in a fresh session, and should not be edited. It holds, in order:

#. A header with the generator, the seed and the SHA-256 of each input.
#. A copy of the block name, the core box and the list of macro instances and
   masters.
#. The self-check against that copy.
#. ``place_macro ... -exact`` for each movable macro, then ``setPlacementStatus
   FIRM`` (the database's name for FIXED).
#. The row cut around each macro, grown by the larger of ``halo_um`` and
   ``row_halo_um``, and under each closed region. The flow's tapcell step then
   finds no row left to cut.
#. One soft partial blockage for each channel with rows. Halos and closed
   regions get no blockage, only the row cut, because the clock tree builder
   blocks the bounding box of every group of touching macros and hard
   blockages.
#. ``set_macro_guidance_region`` with each macro's own box, for handing the
   same intent to the stock placer.
#. The closing check.

The script stops with ``error``, and with it the flow's macro step, before
the stock placer runs:

==========================================================  =============================================
message                                                     cause
==========================================================  =============================================
``brotula plan.tcl: planned for block B, loaded L``         another design
``brotula plan.tcl: planned for core {...}, loaded {...}``  the floorplan changed its core box
``brotula plan.tcl: the macros differ from the plan:``      macros ``added``, ``removed`` or ``changed``
                                                            (another master) since the plan was made
``brotula plan.tcl: macros left unplaced or not FIXED:``    a macro not placed by the plan and not FIXED
                                                            or LOCKED in the floorplan
``[ERROR MPL-0041] Couldn't place ...``                     the database already holds the macros
                                                            placed, such as a ``2_2_floorplan_macro.odb``
==========================================================  =============================================

In every case the remedy is a new ``brotula plan`` on the database that the
macro step reads. The self-check is what keeps a stale plan from being
completed silently by the stock placer after a netlist drop. With a fifth
bank added to the mini block's RTL, the macro step run with the four-bank plan
stopped with this line in ``2_2_floorplan_macro.log``:

.. code-block:: text

    Error: macro_place.tcl, 6 brotula plan.tcl: the macros differ from the plan: added bank4/ram (fakeram7_64x21)

brotula check
-------------

.. code-block:: bash

    python3 -m brotula check --odb FILE [--congestion FILE ... --placed FILE] [--plan FILE] [--settings FILE] --out DIR

``brotula check`` reads a placed or routed database in a fresh OpenROAD
process and writes ``check.json`` and ``check.md``. It judges the database
against the halo that the plan used, and it needs to be told where to find
it. Give ``--plan`` with the plan's ``plan.json``, or with its ``plan.tcl``
when that is all the flow keeps (the script carries the halo in a line
``set brotula_halo_um``), or give ``--settings`` with the settings file of
the plan. Without either the check stops with exit 2 rather than assume a
halo, and it does the same when the two options disagree. ``check.md``
names the halo and the file it came from.

====================  ============================================================================
rule                  fails when
====================  ============================================================================
``mirror``            a macro has a quarter-turn orientation (R90, R270, MXR90, MYR90)
``pin_facing``        a macro's pin edge lies closer than ``2 * halo_um`` to the core edge it
                      faces, or to the facing edge of another macro when that edge has no pins
``halo``              a standard cell other than a tap, endcap or filler overlaps a macro's halo
``stranded``          the free rows of a channel hold less cell area than half the core's average
                      occupancy, or a channel has free rows and a cell is not placed
``channel_overflow``  a congested gcell of any of the global router's reports has its centre in a
                      channel, or a report is older than the placed database
====================  ============================================================================

Channels are found from the database alone, as the gaps in front of macro
edges, and are named by their two sides (``bank0/ram:R|bank3/ram:L``). A
channel with free rows is open and is judged. A channel with no free rows,
such as one closed by the plan's row cut or covered by a hard blockage, is
closed. It is listed as a note and cannot fail, since placement has no row
there to leave empty. A macro's pin edge is the edge nearest to most of its
placed signal pins.

``stranded`` compares each open channel with the average occupancy of the
core, so it needs a placed database. When there is an open channel and a
standard cell is not placed, as in ``2_2_floorplan_macro.odb``, the rule
fails with one violation that counts the unplaced cells, judges no channel,
and the check exits 1. The other rules are still judged, so the macro step's
database can be checked for mirrors and pin edges, though it fails
``stranded`` wherever it has an open channel.

A rule that judged nothing says why in the ``remark`` column of ``check.md``
and in its ``remark`` in ``check.json``. For ``stranded`` the remark is
``the database has no channel`` (a single macro far from the core edges, for
example), ``all N channels are closed`` (``the one channel is closed``), or
the message of its one violation when cells are unplaced. A pass with
nothing judged is therefore always stated in the table.

``pin_facing`` is judged by the same function as in the plan's hard check,
on every macro of the database, fixed ones included. A fault between a fixed
macro and the core edge, or between two fixed macros, cannot be mended by a
plan, so ``brotula plan`` lists it as a pin facing exception and exits 0,
and ``brotula check`` then fails the placed database on it.

====  ====================================================================================
exit  meaning
====  ====================================================================================
0     every rule holds (``channel_overflow`` is "not judged" without ``--congestion``)
1     the check ran and a rule fails. ``check.md`` lists up to 50 violations of each rule,
      and ``check.json`` all of them.
2     the check could not run. One ``brotula: error:`` line is printed, and no
      ``check.json`` or ``check.md`` is left.
====  ====================================================================================

The congestion report is the file that ``global_route
-congestion_report_file`` writes, ``reports/.../congestion.rpt`` in ORFS for
the global route step's first route. The router writes it only when a route
keeps overflow and leaves any older file in place otherwise, and ORFS names a
file of its own for each incremental route after a repair. Give
``--congestion`` once for each route whose result the flow keeps. We make
every such report empty before global routing, as ``flow/ihp_small/Makefile``
and the core's ``grt_pre.tcl`` do, and an empty report means no overflow.

An empty report does not show which route it came from, so ``--congestion``
must come with ``--placed``, the database that the route started from
(``3_place.odb`` in ORFS). A report last written before that database is
stale. ``channel_overflow`` then fails with one violation that names both
files and their times, no gcell is judged, the other rules are judged as
usual, and the check exits 1. Only the modification times are compared, so a
report copied with new dates, or a database touched after the route, is not
caught. A missing report or placed database, one of the two options without
the other, and a report line that cannot be read are errors. Continuing the
worked example in the same shell:

.. code-block:: bash

    reports=build/mini/reports/asap7/mini/base
    routes="congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power"
    mkdir -p $reports
    for route in $routes; do : > $reports/$route.rpt; done
    $orfs MACRO_PLACEMENT_TCL=$PWD/build/mini/plan/plan.tcl grt
    python3 -m brotula check --odb $results/5_1_grt.odb \
      $(for route in $routes; do echo --congestion $reports/$route.rpt; done) \
      --placed $results/3_place.odb --plan build/mini/plan/plan.json --out build/mini/check
    echo "exit $?"

The check takes about a second and exits 0. ``check.md`` gives mirror and
pin_facing 4 macros judged, halo 863 cells, and stranded and
channel_overflow nothing judged, with the remarks ``all 6 channels are
closed`` and ``the reports list no congested gcell``. The same report dated
before ``3_place.odb`` fails ``channel_overflow`` with the line:

.. code-block:: text

    the congestion report PATH was last written at TIME UTC, before the placed database PATH at TIME UTC, so it is not from the route of this placement

Netlist drops
-------------

After a netlist drop we plan again from the earlier plan, so that as few
macros as possible move. To try it on the worked example we made a copy of
the mini block with a fifth bank (``bank4``, a copy of ``bank0`` on a spare
write enable, its read data folded into the mux's first input), took the copy
to its floorplan in the same way, with ``drop`` naming its results folder,
and planned it in the same shell from the first plan, kept in a folder of its
own:

.. code-block:: bash

    cp -r build/mini/plan build/mini/plan-1
    python3 -m brotula plan --odb $drop/2_1_floorplan.odb \
      --netlist $drop/1_2_yosys.v $(printf -- '--liberty %s ' $liberty) \
      --mode func=tests/cases/mini/mini.sdc --pdn $pdn --rc $rc \
      --previous build/mini/plan-1 --out build/mini/plan-drop

The run took 14 s and exited 0. It held the four banks, placed ``bank4/ram``
4 um above ``bank0/ram`` with code ``PERIPHERY``, and its report's
`Incremental run`_ section read:

.. code-block:: text

    - New macros: bank4/ram
    - Removed macros: none
    - Moved macros: none
    - Released groups, in order: none
    - Held clusters: bank0, bank1, bank2, bank3, bank_mux, mini
    - Anchors: bank4/fakeram7_64x21 beside bank0/fakeram7_64x21

The flow's macro step must source the new plan, since the old one stops
there and names the new arrays (see `Replaying plan.tcl`_). The macro step of
the copy passed with the new plan.

``--previous`` names an earlier output folder outside ``--out`` and reads its
``plan.json``. A ``--previous`` that is ``--out``, or lies inside it, is
refused before any file is touched, so the earlier plan stays where it was.
The paths are compared after symbolic links and ``..`` are resolved.
``--out`` may lie inside ``--previous``.

The plan must be of the same block in the same database units. Macros are
matched by instance path and master, and the matched movable macros are held
at their places and orientations. A group must stay whole across the drop,
so the run works as follows:

- A cluster linked to a group with held macros is held at its earlier
  centroid, as a fixed terminal of the annealer. The other clusters start
  from their earlier centroids where they have one.
- Each group with new macros gets an anchor, its own held macros, or else
  those of the held group that shares the most logic with it, at least a
  fifth of its own link weight. A group without an anchor places its new
  macros near their logic, as a full plan does.
- The annealer starts from the earlier plan with ``refine_moves`` moves, and
  the new macros are then placed beside their anchor. Two macros are beside
  each other when their bodies are at most R = 4 ``halo_um`` +
  ``min_region_um`` + P apart, where P is the strap pitch of a vertical
  lowest stripe layer and zero otherwise (15.4 um on the mini block, 10 um
  with no stripes), or when they face each other across a channel.
- Only when that plan fails the hard check, or leaves new macros apart from
  their anchor, are held groups released, one group at a time, the group
  sharing the most logic with the new macros' clusters first. With every
  macro released the run is a full plan from the earlier places.

Every moved macro gets the code ``AREA`` with the distance it moved, even
when it is within its allowance, and every unmoved matched macro further than
its allowance gets ``PREVIOUS``. A new macro gets its code as in a full plan.

The new macros keep the mirror that the placement gave them. Beside a held
array whose pins would then face the core edge from too close, the hard check
refuses the spot and the group is released, although the other mirror would
have been legal there.

A drop that adds, removes and changes no macro, the usual logic-only drop,
holds every macro and usually every cluster. The plan then keeps every macro
where it was and the report lists nothing new, moved or released. The
earlier plan would also replay on such a floorplan, since its self-check
compares only the block, the core box and the macro list.

Errors
------

Every error is one line, ``brotula: error: <message>``, with exit status 2 and
no output left behind. An unexpected exception is reported the same way, as
its type and text, and so is an interrupt (``interrupted``). The tables give
each message by its start.

Command line and files
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``give a command: plan, check or extract``
     - no command
     - name one
   * - ``the following arguments are required``, ``argument --mode: expected
       NAME=SDC``, ``argument --seed``
     - an option missing or malformed, as argparse words it
     - fix the command line
   * - ``mode NAME is given twice``
     - two ``--mode`` options with one name
     - one SDC for each mode
   * - ``give exactly one of --odb and --snapshot``
     - both or neither
     - give one
   * - ``give at least one --liberty``
     - no Liberty
     - add the slow-corner files
   * - ``give at least one --mode NAME=SDC, or --slacks``
     - neither modes nor slacks
     - add the mode SDCs
   * - ``--odb needs the flow's PDN script (--pdn)``
     - ``--pdn`` missing
     - add ``--pdn``
   * - ``--pdn is read by the extract step, which --snapshot replaces`` (or
       ``--min-layer``, ``--max-layer``)
     - one of these options with ``--snapshot``
     - drop it
   * - ``--OPTION PATH: no such file``, ``--OPTION PATH: not a file``
     - an input path is wrong
     - fix the path
   * - ``--previous DIR: no such folder``
     - a wrong folder
     - fix the path
   * - ``--previous must name another folder than --out``, ``--previous
       must not lie inside --out``
     - ``--previous`` is ``--out`` or lies inside it. The run stops before it
       touches a file, so the earlier plan is kept.
     - keep the earlier plan in a folder of its own, outside ``--out``
   * - ``--tree is read by the trial placement, which --snapshot leaves
       out`` (or ``which refine = false leaves out``)
     - ``--tree`` without a trial placement
     - drop ``--tree``, or plan from the database with refinement on
   * - ``--out DIR is not a folder``
     - a file of that name exists
     - choose another folder
   * - ``PATH is not a file, so it cannot be replaced``
     - a folder named like an output inside ``--out``
     - remove it
   * - ``the refinement round times every mode``
     - ``--slacks`` without ``--mode``, with refinement on
     - add a ``--mode`` for each mode of the slacks, or ``refine = false``
   * - ``the refinement round estimates parasitics``
     - ``--rc`` missing
     - add ``--rc``, or ``refine = false``
   * - ``the database FILE changed during the run`` (or ``while it was read``,
       ``during the trial placement``)
     - the database was written during the run
     - rerun when the flow is not writing it
   * - ``the run took longer than runtime_limit_s``
     - the run passed its limit
     - raise ``runtime_limit_s``, or lower ``restarts``, ``moves`` or
       ``candidates``

Settings, snapshot and slacks files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``settings file PATH not found``, ``PATH: not valid TOML``, ``cannot
       read settings file``
     - the settings file cannot be read
     - fix the path or the TOML
   * - ``PATH: unknown key NAME``, ``PATH: unknown key weights.NAME``,
       ``PATH: weights must be a table``, ``settings must be a table``
     - a misspelt key, or a table where a value belongs
     - use the keys of `Settings`_
   * - ``PATH: NAME must be ...``
     - a value of the wrong type or out of range
     - use a value within the bound that the message gives
   * - ``snapshot PATH: ...``, ``PATH is not a brotula-snapshot file``,
       ``PATH has snapshot version N``
     - a snapshot that is not this version's
     - write it again with ``brotula extract``
   * - ``previous plan PATH not found``, ``previous plan PATH has no KEY``,
       ``PATH is not a brotula-plan file``
     - ``--previous`` holds no readable ``plan.json``
     - name the folder of a finished plan
   * - ``... PATH is not valid JSON``, ``cannot read ... PATH``
     - a snapshot, slacks file or earlier ``plan.json`` that cannot be read
     - write the file again
   * - ``PATH names no mode``, ``PATH: mode M needs period_ps and pins
       tables``, ``PATH: mode M gives clock C the period``, ``PATH: mode M
       gives pin P the slack``, ``slacks: ...``
     - a malformed slacks file
     - write it in the format of the specification, section "Pin slacks"
   * - ``--mode names A but PATH times B``
     - the modes of ``--mode`` and of the slacks file differ
     - use the same names

Netlist, Liberty and database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``netlist PATH not found``, ``cannot read netlist``
     - an unreadable netlist
     - fix the path
   * - ``PATH: module M: <problem> near '...'`` (or ``PATH: top level: ...``)
     - Verilog that is not Yosys's structural output, such as behavioural
       code, an instance array, a port without direction or a select out of
       range
     - give ``1_2_yosys.v``
   * - ``PATH: cannot tell the top module among``, ``PATH: top module T not
       found``
     - the top is ambiguous or wrong
     - give ``--top``
   * - ``PATH: module M instantiates itself``, ``unknown wire``, ``has no
       port``, ``N connections to module``, ``assign to a constant``
     - a broken netlist
     - synthesize it again
   * - ``ordered connections to leaf cell C cannot be resolved``
     - leaf cells connected by position
     - write named connections
   * - ``netlist cells with no Liberty cell:``
     - a cell or macro master that no Liberty file holds
     - add its Liberty file, such as the memory view
   * - ``netlist pins missing from their Liberty cells:``
     - netlist and Liberty of different versions
     - give the flow's own Liberty
   * - ``Liberty file PATH not found``, ``cannot read Liberty file``, ``PATH:
       unbalanced '}'``, ``PATH: group without a header``, ``PATH:
       unterminated group``, ``PATH: no library group``, ``PATH: cell C has
       area``
     - an unreadable or broken Liberty file
     - fix the file
   * - ``the netlist does not match the database:``
     - up to ten instances present on one side only or with another master,
       beyond the floorplan step's own edits
     - plan the floorplan database made from this netlist
   * - ``macro M uses master X, which the snapshot does not describe``
     - a broken snapshot
     - extract it again
   * - ``previous plan PATH was made for block B``, ``previous plan PATH uses
       N database units per um``
     - the earlier plan is of another block or database
     - name a plan of this block

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``sta failed:`` with ``clock C in SDC matches no port or pin`` or
       ``create_generated_clock C in SDC has a -source that matches no port or
       pin``
     - a clock source that names a missing port, which is given at the end
     - fix the SDC for the netlist's port names
   * - ``sta failed: Error: ...``
     - any other error of OpenSTA on the netlist and SDC
     - read the named log
   * - ``sta failed:`` or ``openroad failed:`` with ``N pins are not in the
       design:``
     - a pin asked for that the netlist or database lacks
     - extract and plan from the same netlist
   * - ``the timer wrote no slack file``, ``PATH line N cannot be read``,
       ``PATH is incomplete``
     - OpenSTA ended without its output
     - read the named log
   * - ``'TEXT' cannot be passed to the timer``
     - a file name with a line break or surrounding spaces
     - rename the file

Floorplan and legality
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``ports neither placed nor inside a pin region:``
     - ports without a place in the floorplan database
     - place every port in the floorplan step (see `Ports`_)
   * - ``macro M: master X allows no mirror``
     - LEF ``SYMMETRY`` without X or Y
     - fix the macro's LEF, or make the macro FIXED in the floorplan
   * - ``macro M (...) fits nowhere in the core``
     - the macro with its halo does not fit the core less its obstacles
     - enlarge the core or reduce ``halo_um``
   * - ``N macros (...) are too wide to sit side by side``, ``... too tall to
       sit one above the other``
     - macros that neither fit side by side nor stacked
     - change the core's size or aspect ratio
   * - ``macros and cells do not fit the core:``
     - the area budget, with both sides of the sum
     - a larger core, a lower ``cell_growth``, or a ``placement_density``
       that the flow's placer really reaches
   * - ``no routable layer runs along the E core edge``, ``no routable layer
       runs in direction A``
     - the routing range holds no layer in that direction
     - widen ``--min-layer`` and ``--max-layer``
   * - ``the plan fails the legality check:``
     - the finished plan breaks a hard rule (below). With several candidates,
       only when every one fails.
     - read the macro and rule named, then see below
   * - ``the plan fails the grid check: [ERROR PDN-0179] Unable to repair all
       channels. (log PATH)``, or another pdngen message
     - pdngen stops on the plan after the row cut, as the flow's PDN step
       would. With several candidates, only when no candidate passes both
       checks, and then with candidate 0's message.
     - read the log's PDN-0178 lines for the channel left open, then try
       another seed or more ``candidates``
   * - ``the snapshot has neither rows nor a site height``
     - a database without rows
     - plan the database that the floorplan step wrote
   * - ``macro M is not movable but has no location``
     - a FIXED or dont-touch macro without a place
     - place it in the floorplan
   * - ``the macro relations of the floorplan form a cycle``, ``a dataflow
       link names``, ``dataflow name N is used by``, ``I/O group G names port
       P``, ``the snapshot has no``, ``the dataflow has no``, ``there is no
       candidate plan``, ``the candidate plans were not timed``,
       ``refinement timed modes``, ``refinement has no timed mode``, ``TNS of
       mode M is not a number``, ``a candidate's TNS is not a number``,
       ``... of group G not beside its anchor``, ``ValueError: a channel with
       demand needs routing capacity``
     - an internal fault of the legalizer, the dataflow, the incremental run
       or the refinement
     - report it with the inputs

The legality check's message lists up to 20 faults, each naming the macro and
the rule:

- ``has no legal place``, with ``leaves it none`` or ``would have one without
  X``, means that the fallback found no spot. The obstacles named (fixed and
  held macros, hard blockages, I/O keep-outs, clock entries) are those without
  which the macro would fit.
- ``is not inside the core``, ``is off its origin grid`` and ``has
  orientation`` are placement faults.
- ``is not reached by the power grid`` names each supply pin, with its net,
  that no shift along the macro's supply shapes put a stripe across. A pin
  judged on the stripes of the macro's own grid is reached at every shift or
  at none, so the grid's pitch or offset in the PDN script must change.
- ``overlap with their halos``, ``overlaps fixed macro``, ``overlaps the hard
  blockage`` and ``overlaps the I/O keep-out of`` are overlaps.
- ``breaks the pin_facing rule`` names a pin edge within ``2 * halo_um`` of
  the core edge or of a macro edge with no pins. A fixed macro whose pins
  face a movable macro's back fails here too. Only faults among fixed macros
  and the core edge are exceptions (see `Legalization`_).
- ``the rows in (...) are left open but narrower than the smallest usable
  region`` (or ``holds no whole stripe of each supply net``) is a notch,
  judged on the whole sites that the row cut leaves.

Another seed (``--seed``), more ``candidates``, or more room (a larger core,
a smaller halo, fewer keep-outs) is the usual remedy. The solver does not
steer away from the pin-facing rule, so such a plan is refused rather than
mended.

Output
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``the name 'N' cannot be written into plan.tcl``
     - an instance name with characters that a Tcl word cannot hold
     - rename the instance in the RTL
   * - ``N database units at D per um have no exact decimal form``, ``the
       plan places N, which the database does not hold``, ``the plan gives N
       the orientation``, ``the plan gives N no bounding box``, ``the plan
       holds an empty``, ``the channel blockage ... has the density``, ``the
       plan holds a blockage of unknown kind``, ``the plan is for block``,
       ``a dataflow link lacks``, ``macro M of the plan lacks``, ``the plan
       holds a value that JSON cannot carry``, ``NAME was not written``
     - a location that no decimal writes exactly, or an internal fault of the
       plan writer
     - report it with the inputs
   * - ``(and the output folder could not be cleaned: ...)`` at the end of a
       message
     - the outputs of a failed run could not be deleted
     - clear ``--out`` by hand

Tools
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``openroad is not on the path and BROTULA_OPENROAD is not set`` (or
       ``sta`` and ``BROTULA_STA``); from the grid check, ``the grid check
       could not start:`` and the same words (log PATH)
     - the tool is not found
     - put it on the path or set the variable
   * - ``cannot start``, ``cannot read the version of``, ``NAME -version
       failed``
     - the tool does not run
     - check the installation
   * - ``the Tcl script PATH is missing from the installation``
     - a broken installation
     - install the package again
   * - ``openroad failed: <first error line> (log PATH)``, ``sta failed:
       ...``
     - the tool exited non-zero or printed a line starting with ``[ERROR``,
       ``Error:`` or ``Error N:``
     - read the log, kept in a ``brotula-log-`` folder
   * - ``openroad ran past its N s limit`` (or ``sta``)
     - a hung or very slow tool
     - read the log
   * - ``the extract step wrote no readable snapshot``, ``the trial placement
       wrote no database``, ``the check step wrote no readable data``, ``the
       grid check gave no verdict``
     - OpenROAD ended without its output
     - read the log
   * - ``the database PATH does not exist``, ``the PDN script PATH does not
       exist``, ``the trial placement needs the ...``, ``the trial placement
       needs at least one mode``, ``timing needs at least one ...``, ``the
       placement density D is not between 0 and 1``
     - a wrong path or value given from Python
     - fix it
   * - ``the PDN script's macro grid halo is not a list of numbers``, ``...
       needs one, two or four numbers``
     - a ``-halo`` of ``define_pdn_grid -macro`` that cannot be read
     - give one, two or four numbers
   * - ``the clock tree script FILE failed: ... (log PATH)``
     - the ``--tree`` script raised a Tcl error or printed an ``[ERROR`` line
     - read the trial's log
   * - ``the clock tree script FILE ended the OpenROAD session before it
       returned (exit status N)``
     - the script called ``exit``, or OpenROAD crashed while it ran
     - take ``exit`` out of the script, or read the log
   * - ``the clock tree script FILE was still running when runtime_limit_s
       (R s) ran out``
     - the script hangs, or the trials need more time than the limit leaves
     - read the log for the last step, then mend the script or raise
       ``runtime_limit_s``
   * - ``the trial placement was still running when ...``, ``the timing of
       mode M in the trial was still running when ...``
     - a trial outlasted the time left under ``runtime_limit_s``
     - raise ``runtime_limit_s``, or lower ``candidates``
   * - ``the clock tree script FILE changed the floorplan: ...``
     - the script moved, added, removed or swapped a macro, changed a
       placement blockage, or loaded another block
     - leave macros and blockages to the plan, as the flow's tree step does
   * - ``the clock tree script FILE added no instance``
     - the script built no tree, for example because it read no clock
     - make the script build the flow's tree
   * - ``the clock tree script FILE built no tree to N of the M clock pins
       that clock C reaches in mode MODE, among them PIN``
     - the script's constraints lack clock C, or its tree leaves some of
       C's pins on the bare clock net
     - read the same clocks as the flow's tree step, and build each one
   * - ``the file PATH read by the clock tree script FILE is gone, so it
       cannot be hashed``, ``... changed during the run``
     - a file that the script sourced was deleted or written while the plan
       ran
     - keep the script's files in place during the run

The extract step's own errors follow ``openroad failed:`` and name the
database problem: ``the database holds no block``, ``the block has no rows``,
``the database gives no routing layer range, so pass --min-layer and
--max-layer``, ``NAME is not a routing layer of the technology``, ``the
minimum routing layer A lies above the maximum B``, ``routing layer L has no
preferred direction``, ``unknown placement status``, ``cannot read the pin
region of P``, ``the PDN script PATH built no power stripes`` and ``the PDN
script's macro grid NAME ...`` for a macro grid stripe that brotula does not
model (see `PDN and RC scripts`_). The trial
placement stops in the same way on ``N ports are not placed:``, since the
global placer would pull their cells to the origin without a word. The check
step stops on ``the database holds no block``.

Check errors
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - message starts
     - cause
     - remedy
   * - ``the database PATH does not exist``
     - ``--odb`` names no file
     - fix the path
   * - ``brotula check needs the halo that the plan used``
     - neither ``--plan`` nor ``--settings``
     - add ``--plan`` with the plan's ``plan.json`` or ``plan.tcl``
   * - ``the plan PATH does not exist``
     - ``--plan`` names no file
     - fix the path
   * - ``the plan PATH gives no halo``
     - a ``plan.json`` without ``settings.halo_um``, or a ``plan.tcl`` without
       one ``set brotula_halo_um`` line, such as one written by an older
       brotula or by the stock placer
     - give the plan's ``plan.json``, or ``--settings``
   * - ``the settings file PATH gives a halo of A um, but the plan PATH was
       made with B um``
     - the settings are not those of the plan
     - give the plan's own settings, or drop ``--settings``
   * - ``the congestion report PATH needs the placed database``
     - ``--congestion`` without ``--placed``
     - add ``--placed`` with the route's ``3_place.odb``
   * - ``the placed database PATH only dates a congestion report``
     - ``--placed`` without ``--congestion``
     - add the report, or drop ``--placed``
   * - ``the congestion report PATH does not exist``
     - ``--congestion`` names no file
     - make the report empty before global routing
   * - ``the placed database PATH does not exist``
     - ``--placed`` names no file
     - fix the path
   * - ``PATH line N cannot be read:``, ``PATH line N: entry 'K' has no
       bbox``, ``PATH: the last entry has no bbox``, ``cannot read the
       congestion report``
     - a file that is not a congestion report
     - name the router's report
   * - ``macro M is not placed, so the database cannot be judged``
     - a database before the macro step
     - check a placed database
   * - ``the database has no free row area``
     - no rows left outside the macros
     - check a database with rows
   * - ``the database PATH changed while it was read``
     - the flow wrote the database during the check
     - check again when the flow is not writing it

A stale congestion report is not an error. It fails ``channel_overflow``
and the check exits 1 (see `brotula check`_).

Porting to another metal stack
------------------------------

brotula holds no kit table. Everything it knows about a kit comes from the
floorplan database, the PDN script and the Liberty files, so a new metal stack
needs settings and a working flow, and no change to the engine.

=========================  =====================================  ==============================================
item                       read from                              used for
=========================  =====================================  ==============================================
routing layers             the technology LEF in the database     which layers run along a channel, wires over
                           (preferred direction, pitch, width,    macros, the pitch of a layer with fewer than
                           spacing)                               two track lines in the core
routing range              ``set_routing_layers`` in the          which layers count
                           database, or the layer options
track grid                 the database's track grids             each layer's pitch for channel capacity,
                           (``make_tracks``)                      wires over macros and I/O keep-outs, and each
                                                                  master's origin grid in each orientation
manufacturing grid         technology                             origin grid on an axis without pins, rounding
site and rows              the floorplan's rows                   row bands, row cut, notches, stranded rows
power stripes              the PDN script run by ``pdngen`` on a  strap share of each layer, the lowest stripe
                           copy without unplaced macros           layer, the stripe rule of channels, the
                                                                  power-reach rule of macros
supply connections         the PDN script's global connections,   the net of each macro supply pin
                           with every macro present
macro grid stripes         ``define_pdn_grid -macro`` and its     the stripes over each macro for the
                           ``add_pdn_stripe`` in the PDN script   power-reach rule
macro grid halo            ``-halo`` of ``define_pdn_grid         where a stripe powers rows near a macro
                           -macro`` in the PDN script
macro masters              the macro LEF in the database          allowed mirrors, pin edge, pin layers and
                           (``SIZE``, ``SYMMETRY``, pins with     origin grid, supply pins, wires over the macro
                           layers, shapes and ``USE``, ``OBS``)   (layers without OBS)
cells                      Liberty                                registers, buffers, ties, pin directions,
                                                                  macro pins
=========================  =====================================  ==============================================

``brotula extract --odb 2_1_floorplan.odb --pdn <script> --out DIR`` writes
the snapshot, which shows what brotula read, in about a second. Its
``layers``, ``tracks``, ``straps``, ``macro_grids``, ``pdn_macro_halo``,
``masters`` and each macro's ``supplies`` are worth a look on a new kit, and a
plan's `Track pitches`_ section shows the pitch that each layer was given. The
straps hold no stripes of an unplaced macro's grid, so the strap share counts
them as zero, and only the power-reach rule lays them.

IHP SG13G2
~~~~~~~~~~

``flow/ihp_small`` plans four RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs on
ihp-sg13g2, and the run record "A small IHP SG13G2 case: brotula's plan of
four kit SRAMs, routed" has its results. That run predates the track pitch
and the tied-off pins of `Channels`_. With both, the case's plan mirrors and
swaps the arrays between the corners, and that plan has not been through the
flow. The kit differs from ASAP7 where brotula looks:

==========================  ========================================  ============================================
item                        ASAP7 (core)                              IHP SG13G2 (small case)
==========================  ========================================  ============================================
routing range               M2 to M7                                  Metal2 to Metal5 (``--min-layer Metal2
                                                                      --max-layer Metal5``)
layer directions            M1 vertical, then alternating             Metal1 horizontal, then alternating
track pitch                 M2 0.0386 um on average (seven track      Metal2 and Metal4 0.42 um, Metal3 and
                            sets of 0.27 um step), against the LEF's  Metal5 0.48 um, the reverse of the LEF
                            0.036 um, the other layers as the LEF
lowest stripe layer         M5, 0.12 um stripes every 5.4 um          TopMetal1, 2.2 um stripes every 75.6 um
site                        asap7sc7p5t, 0.054 x 0.27 um              CoreSite, 0.48 x 3.78 um
macro                       fakeram7 arrays, obstructed on M1 to M4   784.48 x 118.78 um, obstructed on Metal1 to
                                                                      Metal4, symmetry X Y R90
supply pins                 VDD, VSS                                  VDD!, VDDARRAY!, VSS!, connected by
                                                                      ``add_global_connection`` in the PDN script
tied-off macro pins         none                                      206 on each SRAM (BIST inputs, ``A_BM``,
                                                                      ``A_DLY``)
macro power                 the stock grid                            a macro grid of Metal5 stripes, 15 um pitch,
                                                                      halo 2 um (``flow/ihp_small/pdn.tcl``)
``halo_um``                 1.5                                       2.0, the SRAM grid's halo
``row_halo_um``             2.0, the platform's row cut               2.5, for the NW.b1 well rule
==========================  ========================================  ============================================

Things we had to do, and would check first on any new kit:

- Give the PDN script every environment variable it reads. The case's
  script sources the platform's, so the plan runs with ``PLATFORM_DIR`` set.
  Without it the extract step stops with ``openroad failed: Error:
  extract.tcl, ... couldn't read file "/pdn.tcl"``.
- Give the macros a grid that reaches their supply pins. The stock IHP grid
  has no layer between the SRAMs' Metal4 bars and TopMetal1, so the case's PDN
  script adds Metal5 stripes over them.
- Check that the power-reach rule judges every supply pin. The case's
  script connects ``VDD!`` and ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to
  ``VSS``, and the plan judges each of the three pins of every SRAM against
  the SRAM grid's Metal5 stripes laid over it, the lowest layer above the
  Metal4 bars. A supply net that nothing judged is named in a warning line.
  Without the global connections the pins keep their own names, which no
  stripe carries, and the plan prints one such line for each of the three.
- Size the core for the channels. A lowest stripe layer with a 75.6 um pitch
  leaves no room for a whole stripe pair in a normal gap, so the gaps between
  the arrays were closed. The first run's core at 55% utilization and aspect
  0.25 was too small, the legalizer fell back to placing the arrays one by
  one, and global routing failed. The case now uses 50% and 0.30. Such a
  plan now prints the fallback warning and names its short channels.
- Set ``row_halo_um`` from the kit's well rules. With rows cut at 2 um the
  p-well between an SRAM's n-well and a row's was 1.57 um against NW.b1's
  1.8 um, and signoff's DRC failed. 2.5 um cured it.
- Read the kit's memory Liberty with care. The SRAM's ``max_capacitance`` of
  "6.4e-14" in a 1 pF library stopped placement (RSZ-0169), so the flow reads
  copies with 0.064 pF.

Note that Metal5, the one routable layer that the SRAM leaves free, is
credited with wires over the arrays, although the pins are on Metal2 and those
wires must first climb past the obstructed Metal3 and Metal4 in the channel.
