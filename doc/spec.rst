brotula specification
=====================

brotula places the memories of a block at the floorplan stage. It reads the
floorplanned OpenROAD database, the hierarchical netlist, Liberty and the SDC
of each timing mode, and writes a Tcl script that the flow sources in place of
the stock macro placer, together with the same plan as data and a report.

The engine is a Python package. OpenROAD runs as a subprocess for database
access and one trial placement, and OpenSTA (``sta``) for timing, so the
engine never holds a database. Everything the engine needs from the database
passes through one file, ``snapshot.json``.

Commands
--------

========================================  ==============================================================
command                                   result
========================================  ==============================================================
``brotula plan``                          places and mirrors every movable macro, sizes the channels,
                                          and writes ``plan.tcl``, ``plan.json``, ``report.md`` and
                                          ``report.json``
``brotula plan --previous DIR``           the same after a netlist drop, starting from the plan in DIR
                                          and moving as few macros as it can
``brotula check``                         judges a placed or routed database in a fresh OpenROAD
                                          process on the macro rules that signoff does not judge
``brotula extract``                       writes ``snapshot.json`` from a database and a PDN script
========================================  ==============================================================

The package runs as ``python3 -m brotula`` or through the ``brotula`` entry
point.

Options of ``brotula plan``:

======================  =========================================================================
option                  meaning
======================  =========================================================================
``--odb FILE``          floorplan database (read only)
``--snapshot FILE``     a ``snapshot.json`` in place of ``--odb``; refinement is then skipped
``--netlist FILE``      hierarchical structural Verilog (Yosys, hierarchy kept)
``--top NAME``          top module (default: the block name of the snapshot)
``--liberty FILE``      Liberty of the slow corner, repeated; ``.lib`` or ``.lib.gz``
``--mode NAME=SDC``     a timing mode and its SDC, repeated; at least one unless ``--slacks`` is given
``--slacks FILE``       pin slacks as JSON in place of running OpenSTA (format below)
``--pdn FILE``          the flow's PDN script, run on a scratch copy of the database; needed with
                        ``--odb``
``--rc FILE``           the flow's RC script (``SET_RC_TCL``), read by the trial placement; needed
                        for refinement
``--tree FILE``         the flow's clock tree script, sourced by every trial placement, which then
                        times propagated clocks (see `Clock tree trial`_)
``--min-layer NAME``    lowest routing layer (default: the range stored in the database)
``--max-layer NAME``    highest routing layer (default: the range stored in the database)
``--settings FILE``     settings (TOML); every key has a default
``--out DIR``           output folder; its earlier outputs are deleted first
``--previous DIR``      an earlier output folder, outside ``--out`` (incremental run)
``--seed N``            overrides the settings' seed
======================  =========================================================================

With ``--slacks`` no slack is taken from OpenSTA before the first floorplan.
The SDCs of any ``--mode`` options are still read by OpenSTA, so that a bad
one is an error, and their mode names must be those of the slacks file. The
refinement round times every mode on its trial placements, so with ``--odb``
it needs a ``--mode`` for each mode of the slacks file, or ``refine = false``.
``--tree`` is read only by the trial placements, so it is an error with
``--snapshot`` and with ``refine = false``.

``brotula extract --odb FILE --pdn FILE [--min-layer NAME] [--max-layer NAME]
--out DIR`` writes ``DIR/snapshot.json`` and the log ``DIR/extract.log``.

The tools are found as ``openroad`` and ``sta`` on the path, or through the
environment variables ``BROTULA_OPENROAD`` and ``BROTULA_STA``.

Output and previous folders
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run deletes the earlier outputs and the scratch folder of ``--out``, and it
does so again on an error, so an earlier plan kept there would be lost before
it is read. ``--previous`` must therefore lie outside ``--out``. Both paths
are resolved first (relative paths, ``..`` and symbolic links followed).
``--previous`` is refused when it, or a folder that holds it, is ``--out``,
either as the same resolved path or as the same folder on disk reached by
another path (a bind mount, for example). The refusal comes as soon as the
command line is parsed, before any file is read, written or deleted, so the
output folder keeps its earlier outputs. The messages are:

.. code-block:: text

    brotula: error: --previous must name another folder than --out, whose earlier outputs a run deletes (the folder OUT)
    brotula: error: --previous must not lie inside --out, where a run deletes files (PREVIOUS lies inside OUT)

where OUT and PREVIOUS are the resolved paths. ``--out`` may lie inside
``--previous``, because a run deletes nothing outside ``--out``.

Exit codes
~~~~~~~~~~

==  ===================================================================================
0   every output written
1   ``brotula check`` only: the check ran and found a violation
2   an error: one line ``brotula: error: <message>`` on stderr, no output left in the
    output folder (the logs of failed grid checks apart), the database untouched
==  ===================================================================================

An option that the parser refuses (a missing ``--netlist``, for example) and
a ``--previous`` at or inside ``--out`` (see `Output and previous folders`_)
are found before any file is touched, so the output folder keeps its earlier
outputs.

When the error comes from a run of OpenROAD or OpenSTA, the run's log is
moved out of the folder that is about to be deleted (the scratch folder, or
the output folder of ``brotula extract``) into a new folder under the
system's temporary folder (``brotula-log-`` and a random suffix), and the
message names the log at that path. The log then outlives the run, so that
the cause can be read. A run that ends without an error but leaves its
output missing or unreadable counts as such an error. A log in a folder
that is kept, such as the output folder given to the ``extract`` function
called from Python, stays where it is, and the message names it there.
Every other error leaves no file behind, apart from the logs of plans that
failed the grid check, which stay in the output folder whether or not the
run goes on (see `Grid check`_).

An unexpected exception is an error too (exit 2, with the exception's text).
A missing tool, a tool that crashes or times out, and a tool log with an
``[ERROR`` line are errors.

While it runs, ``brotula plan`` prints one line on stdout for each step that
ends (``brotula: plan: STEP done at N s``, with the whole seconds since the
start), so that a run stopped by ``runtime_limit_s`` shows which step took
the time. The steps are the snapshot, the netlist and Liberty, the timing
of the modes, the dataflow, each candidate, the trials of the candidates
(with their grid checks), the grid check of a run with a database and
``refine = false``, the refined dataflow and the refinement round.

The grid check adds lines of its own on stdout, each printed when it is
known (see `Grid check`_):

.. code-block:: text

    brotula: plan: candidate C drops out: the plan fails the grid check: MESSAGE (log PATH)
    brotula: plan: the refined plan is not kept: the plan fails the grid check: MESSAGE (log PATH)
    brotula: plan: the grid check was not run, because --snapshot gives no database

The first comes once for each candidate that fails the check, in the order of
the candidates, when the trials and checks of the candidates have ended, so
it comes before the run's error too when no candidate is left. The second
comes when the refined plan fails the check, and the third once, after the
snapshot's step line, on every run from ``--snapshot``. With ``refine = false``
a failed check is the run's error, and no such line is printed.

``brotula plan`` also prints warning lines on stderr, after every output is
written, when the legalizer's fallback placed the macros, when a channel falls
short of its demand, for each pin facing exception, and for each supply net
that the power-grid rule could not judge because neither the block nor the
macro's own grid has a stripe of it (see `Legalization`_). It still exits 0.
Each warning is one line, and there is no other output on stderr:

.. code-block:: text

    brotula: warning: the legalizer's fallback placed these macros: NAME, NAME, ...
    brotula: warning: CHANNEL between SIDE and SIDE is W um wide, short of its sized width of S um for a demand of D wires
    brotula: warning: pin_facing exception: NAME has its pins on its EDGE edge, G um from the core edge
    brotula: warning: pin_facing exception: NAME has its pins on its EDGE edge, G um from the EDGE edge of OTHER, which has no pins
    brotula: warning: the block has no stripe of NET, so the power-grid rule judged no supply pin of NET on these macros: NAME, NAME, ...

The fallback line comes first and names every macro that the fallback placed,
sorted, separated by a comma and a space. One channel line follows for each
short channel, in the order of plan.json's ``channels``. CHANNEL is the
channel's name, each SIDE is a macro name or ``the core edge``, in the order
of the channel's ``sides``, W and S are the width and the sized width in
micrometres, and D is plan.json's ``demand``. One exception line follows for
each entry of plan.json's ``exceptions``, in its order. EDGE is
``left``, ``right``, ``bottom`` or ``top``, the first one that of the pin
edge and the second one that of the other macro's edge that faces it, and G
is the gap in micrometres. One supply line follows for each entry of
plan.json's ``unjudged_nets``, in its order. NET is the entry's net as the
snapshot names it (``VDD!``), and the names are the entry's macros. Each
number is written with three decimals, less its trailing zeros and a bare
decimal point (``8.862``, ``176.4``, ``409``, ``0``).

Errors that ``brotula plan`` reports include:

- a macro whose master allows no mirror (LEF ``SYMMETRY`` without X or Y)
- a macro master with no Liberty cell
- a clock of an SDC that matches no port or pin
- a port that is neither placed nor inside a pin region
- macros and cells that do not fit the core (area or shape, see `Area and
  shape check`_)
- a netlist that does not match the database (see `Netlist and database`_)
- a previous plan made for another block, or a ``--previous`` at or inside ``--out``
- a clock tree script that fails, ends the session, runs out of time,
  changes the floorplan, adds no instance or leaves a clock without a tree
  (see `Tree script guards`_)
- a trial or a grid check that runs past the time left under
  ``runtime_limit_s`` (see `Refinement`_ and `Grid check`_)
- a plan that fails the hard legality check
- a plan that fails the grid check (see `Grid check`_)
- a runtime over ``runtime_limit_s``

Inputs
------

Settings
~~~~~~~~

All lengths in micrometres. The settings are copied into ``plan.json``.

===========================  =========  ==============================================================
key                          default    meaning
===========================  =========  ==============================================================
``seed``                     1          seed of restart 0; restart k uses seed + k
``restarts``                 8          independent annealing runs
``processes``                8          worker processes for the restarts
``moves``                    20000      annealing moves per restart
``refine_moves``             5000       moves of the refinement round
``refine``                   true       run the refinement round when a database is given
``candidates``               1          plans made before refinement, one of which the trial chooses
``halo_um``                  2.0        halo on every side of every macro
``row_halo_um``              0.0        distance from a macro at which the flow's row cut leaves rows,
                                        where it exceeds ``halo_um``; the grid check cuts the rows
                                        at this distance (the platform's MACRO_ROWS_HALO)
``track_use``                0.5        target share of channel tracks used by signals
``min_region_um``            2.0        shortest row segment that placement can use
``walk_stages``              2          register stages walked beyond the first registers
``walk_max_fanout``          32         nets with more sinks are not walked through
``min_cluster_cells``        100        smaller modules merge into their parent
``max_cluster_share``        0.25       a cluster larger than this share of cells is split by the walk
``timing_weight``            4.0        weight of criticality on a connection
``criticality_margin``       0.2        slack, as a share of the period, at which criticality is zero
``cell_growth``              0.15       expected cell area growth from floorplan to route
``placement_density``        0.60       the flow's placement density
``away_share``               0.10       away-from-logic allowance, as a share of the core half-perimeter
``runtime_limit_s``          900        wall time after which the run is an error
``weights.wirelength``       1.0        cost weights, see `Cost`_
``weights.outline``          10.0
``weights.periphery``        0.5
``weights.overlap``          20.0
``weights.notch``            2.0
``weights.channel``          1.0
``weights.clock_spread``     0.2
``weights.cohesion``         1.0
===========================  =========  ==============================================================

Pin slacks
~~~~~~~~~~

``--slacks`` takes the file that the timing step would write::

    {"schema": "brotula-slacks", "version": 1,
     "modes": {"func": {"period_ps": {"clk": 800},
                        "pins": {"dcache/way0_data0/rd_out[3]": -60.0, ...}},
               "debug": {...}}}

Pin names are hierarchical instance paths of the netlist with ``/`` before
the pin name. Slack is in ps. A pin missing from a mode is unconstrained in
that mode (infinite slack). A name may keep the database's escapes
(``u_lsu/q\[3\]$_DFF_P_/D``), and a name without ``/`` is a port. The
pins that the engine reads are the signal pins of the macros, the data and
output pins of registers, the output pins of the cells on each net between
two clusters (see `Timing weights`_), and the ports.

The timing step writes the worst setup slack of each pin with ideal clocks
and no wire parasitics. Without a pin list it writes every data and output
pin of every register and memory, every pin of every other leaf cell that
is not an input and is off the clock network, and every port other than a
clock source.
OpenSTA reads the SDC in the time unit of the first Liberty file, as the flow
does, so the Liberty files are given in the flow's order. Slacks and periods
are then reported in ps whatever that unit is.

snapshot.json
~~~~~~~~~~~~~

Written by ``brotula/tcl/extract.tcl`` inside OpenROAD, read only by the
engine. Every length is an integer in database units. Rectangles are
``[x0, y0, x1, y1]``. Master geometry is in the master's own R0 frame.

==================  ==================================================================================
key                 contents
==================  ==================================================================================
``schema``          ``"brotula-snapshot"``
``version``         1; the engine refuses any other version
``generator``       ``{"tool": "openroad", "version": ..., "database": path, "sha256": ...}``
``block``           block name
``dbu``             database units per micrometre
``grid``            manufacturing grid in database units
``die``, ``core``   rectangles
``site``            ``{"name", "width", "height"}``
``rows``            ``[{"name", "origin": [x, y], "orient", "sites", "site_width"}]``
``layers``          routing layers bottom up: ``{"name", "direction": "H"|"V", "pitch", "width",
                    "spacing", "routable": bool}``; ``routable`` is true between the flow's minimum and
                    maximum routing layers
``tracks``          ``{"layer", "axis": "x"|"y", "origin", "step", "count"}``: ``count`` lines from
                    ``origin``, ``step`` apart; axis x means track lines at fixed x (vertical lines)
``straps``          power stripes of the PDN script (rings and rails left out):
                    ``{"layer", "net", "direction": "H"|"V", "rect"}``
``pdn_macro_halo``  optional: the largest ``-halo`` of the script's macro grids, ``[left, bottom,
                    right, top]`` in die coordinates and database units; absent means no halo
``masters``         macro masters by name: ``{"width", "height", "symmetry": ["X", "Y", "R90"],
                    "pins": [{"name", "direction", "use", "layer", "rects"}], "obs": [{"layer", "rect"}]}``
``macros``          ``{"name", "master", "status": "NONE"|"PLACED"|"FIXED"|"LOCKED",
                    "location": [x, y] or null, "orient", "dont_touch": bool, "pins": {pin: net},
                    "supplies": {pin: net or null}}``; ``supplies`` is optional
``macro_grids``     optional: the macro grids of the PDN script, in the order that it defines them,
                    ``{"name", "default": bool, "cells": [master], "instances": [macro], "orients":
                    [orient], "stripes": [{"layer", "direction": "H"|"V", "width", "spacing",
                    "pitch", "offset", "count", "nets": [net], "explicit": bool}]}``; absent means
                    none
``instances``       standard-cell instances: ``{"name", "master", "dont_touch": bool, "fixed": bool,
                    "box": rect or null}``
``blockages``       placement blockages: ``{"rect", "soft": bool, "max_density": percent}``;
                    hard ones are obstacles
``obstructions``    routing obstructions: ``{"layer", "rect"}``
``ports``           ``{"name", "direction", "net", "placed": bool, "rects": [{"layer", "rect"}],
                    "region": rect or null}``
``routing``         ``{"min_layer", "max_layer"}``
==================  ==================================================================================

A macro is movable unless its status is FIXED or LOCKED or it is dont-touch.
Instances with the CLASS of a tap, endcap, tie or filler are listed too.

Statuses are given by their DEF names. The database calls DEF's FIXED
``FIRM``, and the snapshot writes it (and ``COVER``) as ``FIXED``; an
instance is ``fixed`` when its status is FIXED or LOCKED. Names of
instances, nets and ports are written without the database's backslash
escapes, as OpenSTA prints them (``bank0/addr_q[0]$_DFF_P_``). A master pin
gives the layer that holds most of its shapes (the lower one on a tie) and
only its shapes on that layer. Without ``--min-layer`` and ``--max-layer``
the routing range is the one that the flow's ``set_routing_layers`` stored in
the database. Note that the detailed placer treats every blockage that is not
soft as hard, whatever its ``max_density``.

The PDN script is sourced twice on a scratch copy of the database. The first
time every macro is present, placed or not, as it will be when the flow runs
the script. Each macro's ``supplies`` then holds every pin of its master with
USE POWER or GROUND and the net that the pin has after the script, which is
the net of the script's global connections (``add_global_connection``), or
null. The same pass records the script's ``set_voltage_domain``,
``define_pdn_grid -macro`` and ``add_pdn_stripe`` commands with their
arguments after Tcl substitution, so values held in variables are read as the
tool reads them. The grid definitions are then reset (``pdngen -reset``), the
unplaced macros are removed because pdngen stops on them, and the script is
sourced again and built. The straps are the stripes of every power and ground
net that this build writes. A placed macro's own grid is built with it, so
the stripes of a fixed macro's grid are among the straps, and an unplaced
macro's are not.

Each ``define_pdn_grid -macro`` gives one entry of ``macro_grids``:

=============  ==============================================================================
field          contents
=============  ==============================================================================
``name``       the grid's ``-name``
``default``    true for a ``-default`` grid
``cells``      the macro masters of the database whose name matches one of the ``-cells``
               patterns as a Tcl regular expression, as pdngen matches them, sorted; every
               macro master for a ``-default`` grid
``instances``  the macros whose database name matches one of the ``-instances`` patterns in
               the same way, sorted and named as in ``macros``. pdngen itself takes only fixed
               instances, and the list holds unplaced ones too because plan.tcl fixes every
               macro before the flow's PDN step
``orients``    the ``-orient`` list with LEF names turned into DEF names (``FN`` is ``MY``), or
               empty when the grid has no ``-orient``
``stripes``    one entry for each ``add_pdn_stripe`` of the grid (its ``-grid``, or the last
               grid defined when ``-grid`` is missing), in the script's order
=============  ==============================================================================

A stripe entry holds ``layer`` and its preferred ``direction``, and
``width``, ``spacing``, ``pitch`` and ``offset`` in database units, converted
as pdngen converts them and 0 where the option is missing. ``count`` is
``-number_of_straps``, or 0 for no limit. ``nets`` is the ``-nets`` list,
with ``explicit`` true. Without ``-nets`` it is the ground and power nets of
the core voltage domain (the last ``set_voltage_domain`` without ``-region``
before the stripe), ground first, or power first where the stripe's
``-starts_with``, or else the grid's, is ``POWER``, and ``explicit`` is
false. The extract step stops with an error naming the grid when a stripe
of a macro grid cannot be described this way:

- it has ``-followpins`` or ``-snap_to_grid``
- its ``pitch`` is not above 0
- it needs the domain's nets, and the grid names a voltage domain other than
  the core's, no core voltage domain was set before it, or the core voltage
  domain has ``-secondary_power`` or ``-switched_power`` nets

The options that only set how far the stripes run (``-extend_to_core_ring``,
``-extend_to_boundary``, ``-allow_out_of_core``) are not recorded.

Netlist and database
~~~~~~~~~~~~~~~~~~~~

The netlist reader takes the structural Verilog that Yosys writes with
hierarchy kept: modules, wires, buses, assigns, constants, named and ordered
connections, and escaped identifiers. Leaf cells are Liberty cells or macro
masters. Ordered connections are accepted on module instances only, because
Liberty gives no pin order for a leaf cell. The reader builds the module tree
and a flat leaf graph in which every leaf has its hierarchical path
(``dcache/way0_mux/_1043_``).

The floorplan step edits the netlist, so the database never matches the
netlist instance for instance. Leaves are matched by full path. These
differences are allowed:

- database instances that are tie cells or buffers, or taps, endcaps and
  fillers, with no netlist twin (added by the floorplan step)
- netlist instances that are buffers or tie cells with no database twin
  (removed by the floorplan step)
- netlist instances whose outputs reach no output port and no macro, with no
  database twin (dead logic, removed by the floorplan step)
- a matched instance whose master differs but has the same Liberty function
  (resized)

A master with no Liberty cell, or with no signal pins in it, counts as a
tap, endcap or filler. A database name matches a netlist path once its
escapes are dropped, so ``lane\[0\].u_stage/q\[6\]$_SDFFE_PP0P_`` is the
leaf ``q[6]$_SDFFE_PP0P_`` of the module instance ``lane[0].u_stage``. A
database name that still has no twin is matched again with dots and slashes
taken alike, for databases that write the hierarchy with dots.

Anything else is an error naming up to ten instances: a macro present on one
side only, or with another master, a port present on one side only, and any
other unmatched leaf. Each leaf's module is taken from its path, so the
database decides which module a cell belongs to. A database instance with no
twin belongs to the longest prefix of its path that is a module instance.

Outputs
-------

``brotula plan`` writes four files into the output folder, and nothing else.

plan.tcl
~~~~~~~~

A plain sequence of OpenROAD commands that replays on the same floorplan
database in a fresh session. In order:

1. Comment lines: generator, version, seed, and the SHA-256 of each input.
2. The embedded copy: ``set brotula_block``, ``set brotula_core`` (database
   units), ``set brotula_macros`` (a list of ``{instance master}``) and
   ``set brotula_halo_um``, the plan's ``halo_um`` written as the shortest
   decimal that reads back to the same float (``1.5``, ``2.0``), from which
   ``brotula check`` can take the halo.
   Every variable of the script is named ``brotula_*``, so that it works in
   whatever scope the flow sources it and overwrites none of the flow's.
3. The self-check: it compares the block name, the core box and the list of
   macro instances and masters of the loaded design with the copy and stops
   with ``error`` on any difference, naming the macros added, removed or
   changed. The flow's macro step then fails, so the stock placer never
   completes a stale plan.
4. One ``place_macro -macro_name NAME -location {X Y} -orientation ORIENT
   -exact`` for each movable macro (micrometres, lower-left corner of the
   placed bounding box, orientation R0, MX, MY or R180), followed by
   ``setPlacementStatus FIRM``, the database's name for DEF's FIXED.
   ``place_macro`` leaves the macro LOCKED. A dont-touch macro that is
   placed but not FIXED or LOCKED only gets the status. Instance names are
   written with the brackets escaped, as ``findInst`` needs them.
5. Row cut: ``brotula_cut_rows`` replaces each row that overlaps a given
   rectangle by the whole sites left of it and right of it
   (``odb::dbRow_destroy`` and ``odb::dbRow_create``). It is called for each
   macro's box grown by the larger of ``halo_um`` and ``row_halo_um`` and
   clipped to the core, and for each closed region (kind ``closed``), where
   pdngen would otherwise lay rails that reach no stripe and fail
   ``check_power_grid``. The flow's tapcell step then finds no row to cut.
   Its own cut leaves a row piece wherever one macro's grown box ends inside
   another's in x, so the plan does not rely on it.
6. Halos and closed regions: no placement blockage. The row cut of step 5
   reaches at least ``halo_um`` from every macro and covers every closed
   region, so no cell can be placed there. OpenROAD's clock tree builder
   treats each group of touching macros and hard blockages as one blockage,
   the bounding box of the group (its ``mergeBlockages``). On the full core,
   hard halo blockages joined the arrays into two such groups, and the
   register tree's latency after the tree ran from 284 to 594 ps. With the
   same placed database and those blockages removed, the builder saw 31
   blockages and the latency ran from 201 to 405 ps (186 to 369 ps with the
   stock placement).
7. Channels: one partial placement blockage for each channel with rows,
   made soft with ``setSoft`` and given ``setMaxDensity`` of its plan.json
   ``max_density`` (a share between 0 and 1) times 100. The detailed placer
   empties every blockage that is not soft, and the clock tree builder
   ignores soft ones.
8. Guides: ``set_macro_guidance_region -macro_name NAME -region {x0 y0 x1 y1}``
   with the macro's own bounding box, so that the same intent can be handed to
   the stock placer.
9. The closing check: every macro FIXED (``FIRM``) or LOCKED, else
   ``error``.

plan.json
~~~~~~~~~

==================  ===============================================================================
key                 contents
==================  ===============================================================================
``schema``          ``"brotula-plan"``, ``version`` 1
``generator``       name and version
``inputs``          ``{name: sha256}`` of database (or snapshot), netlist, Liberty, SDCs, PDN, settings;
                    the tree script, when given, is ``tree``, and each file that the trials noted
                    while it ran (see `Tree script guards`_) is ``tree:NAME``, where NAME is the
                    file's base name; a second file of the same base name is ``tree:NAME#2``, a
                    third ``#3``, in the order in which the trials first opened them, candidate
                    by candidate and then the refined round
``block``, ``dbu``  as in the snapshot
``seed``            the seed used
``settings``        every setting in force
``macros``          ``{"name", "master", "group", "location", "orient", "bbox", "halo", "pin_edge":
                    "L"|"R"|"B"|"T", "movable", "moved": bool, "tied"}``, database units; ``tied``
                    counts the macro's tied-off signal pins (see `Channels`_)
``groups``          ``{"name", "parent", "master", "macros", "arrangement": "column"|"row", "units",
                    "depth", "faces"}``: columns when the pin edge is left or right, else rows;
                    ``units`` columns (or rows) of up to ``depth`` macros, and the pin edge of each
``clusters``        ``{"name", "module", "cells", "area", "flattened": bool, "centroid", "placed"}``:
                    ``centroid`` is the cluster's place in the cluster floorplan, which an
                    incremental run holds, and ``placed`` the centre of its cells in the kept
                    plan's trial placement (see `Report`_), or null
``dataflow``        ``{"macro_group", "cluster", "bits", "weight", "criticality": {mode: value},
                    "mode"}``
``channels``        ``{"name", "rect", "axis": "V"|"H", "sides": [a, b], "demand", "tracks_per_um",
                    "width", "sized_width", "short": bool, "rows": bool, "density", "straps":
                    {"VDD": n, "VSS": n}}``, for every channel of `Channels`_ and no closed region;
                    ``straps`` counts the whole stripes in the row span, by supply net;
                    ``sized_width`` and ``short`` are defined in `Legalization`_
``exceptions``      ``{"rule": "pin_facing", "macro", "edge": "L"|"R"|"B"|"T", "facing", "gap"}``:
                    each fault of the ``pin_facing`` rule between a macro that is not movable and
                    the core edge (``facing`` ``"core"``) or another macro that is not movable
                    (its name), gap in database units; sorted by macro, then the core edge
                    before other macros, and those by name (see `Legalization`_)
``legalization``    ``{"method": "fitted"|"refit"|"fallback", "fallback_macros": [name],
                    "short_channels": [name]}``: the step of `Legalization`_ that placed the
                    macros, the macros that the fallback placed (sorted, empty unless the method
                    is ``fallback``) and the channels whose ``short`` is true, in the order of
                    ``channels``
``unjudged_nets``   ``{"net", "macros": [name]}``: each supply net of a movable macro that the
                    block has no stripe of, sorted by net, with the movable macros that have a
                    supply pin on it, sorted (see `Legalization`_)
``blockages``       the plan's blockages: ``{"kind": "halo"|"channel"|"closed", "rect",
                    "max_density"}``; ``max_density`` is a share between 0 and 1 for a channel, 0
                    for the other kinds, which plan.tcl keeps free by the row cut alone
``rounds``          ``{"round", "candidate", "seed", "tns": {mode: ps}, "kept": bool}``; round 0 has one
                    entry for each candidate, round 1 names the candidate it refined; exactly
                    one entry is kept, round 1 or else the chosen candidate; ``error``, where
                    present, is why that plan failed the hard check or the grid check;
                    ``grid`` is the grid check's verdict, ``"pass"``, ``"fail"`` or ``"not run"``
                    (see `Grid check`_); ``"trial": "tree"`` marks an entry whose TNS comes
                    from the clock tree trial, and an entry timed with ideal clocks, or not
                    timed, has no ``trial`` key
``area``            the area budget (see `Area and shape check`_), with ``closed_um2`` and
                    ``channel_rows_um2`` of the finished plan
``pitches``         ``{"layer", "direction": "H"|"V", "pitch", "source": "tracks"|"lef"}`` for each
                    routable layer, bottom up: the pitch that sizes the channels (see `Channels`_) in
                    database units, rounded to three decimals, and where it came from
==================  ===============================================================================

The file is written with sorted keys and two-space indentation, so the same
inputs and seed give the same bytes.

Report
~~~~~~

``report.md`` and ``report.json`` hold the same content. The macro table has
one row for each macro:

=============  ======================================================================
column         contents
=============  ======================================================================
macro          instance path
master         master name
location       lower-left corner, micrometres
orient         R0, MX, MY or R180
logic          the centroid of its logic (below), micrometres
distance       Manhattan distance from the macro centre to its logic, micrometres
allowance      ``away_share`` times the core half-perimeter plus half the macro's own
               half-perimeter, micrometres
mode           mode that set the macro's heaviest connection
reason         reason code, for every macro further than the allowance
note           one sentence that explains the reason
=============  ======================================================================

The logic of a macro is where placement puts the cells that its macro group
serves. Each cluster that the group links to (the group's ``macro-cluster``
links in the kept plan's dataflow, with a weight above zero) has a centre,
the centre of its placed cells with each cell weighted by its area. The
logic is the centroid of those centres, each weighted by its link's weight.
The cells are those of the trial placement of the kept plan (the refined
plan's trial when round 1 is kept, else that of the chosen candidate, see
`Refinement`_), so the logic follows from the macros as they were placed and
can be checked against the flow's own placement. The places of the cluster
floorplan are only the annealer's guide and move with the seed, so they do
not serve when a trial was made. plan.json gives each cluster's centre as
``placed``. A cluster without a placed cell is left out, and a macro whose
group links to no cluster with a centre has no logic, distance or reason.

Without a trial placement (a run from ``--snapshot``, or ``refine = false``)
no cell is placed, and each cluster's place in the cluster floorplan
(plan.json's ``centroid``) stands in for its centre. report.json gives
``logic_source`` as ``trial`` or ``floorplan``, and report.md says above the
macro table which one the logic comes from. Reason codes:

==================  ====================================================================
code                meaning
==================  ====================================================================
``GROUP``           kept with the other macros of its group, whose logic lies elsewhere
``PERIPHERY``       pushed to the core edge to keep the centre free for standard cells
``OBSTACLE``        a fixed macro, blockage or I/O keep-out occupies the space nearer
``SPLIT_LOGIC``     its logic lies in two or more distant places; it sits between them
``AREA``            no free space nearer that fits it with its halo and channels
``PREVIOUS``        kept at its place in the previous plan (incremental run)
``FIXED``           not movable (FIXED, LOCKED or dont-touch)
==================  ====================================================================

The code is that of the first test that holds, in this order: ``FIXED`` for a
macro that is not movable, ``AREA`` for a macro moved in an incremental run,
``PREVIOUS`` for an unmoved matched macro of an incremental run,
``SPLIT_LOGIC`` when two clusters that each carry at least a fifth of the
group's weight lie more than twice the allowance apart, ``GROUP`` when another
macro of its group is nearer the logic, ``OBSTACLE`` when the macro with its
halos, centred on the logic, would overlap a fixed macro, a hard blockage or a
port's pins or region, ``PERIPHERY`` when the macro lies within one halo plus
``min_region_um`` of a core edge, and ``AREA`` otherwise. A macro moved in an
incremental run gets its code even when it is within the allowance.

The dataflow table (cluster, macro group, bits, criticality in each mode), the
channel table, the track pitches and the area budget follow. The track pitches
are plan.json's ``pitches`` with the pitch in micrometres to six decimals
(``pitches`` in ``report.json``). Below their table, ``report.md`` names each layer whose
pitch is the LEF's in a sentence of its own (``Metal5 has fewer than two
horizontal track lines in the core, so its LEF pitch of 0.42 um sizes the
channels.``), and with no such layer it has no such sentence.

Before the macro table, a section headed ``Legalization`` gives the method of
plan.json's ``legalization``, names every macro that the fallback placed, and
lists every short channel in a table with the columns channel, sides, width
(um), sized width (um) and demand. report.json holds the same under
``legalization``: ``{"method", "fallback_macros": [name], "short_channels":
[{"name", "sides", "width", "sized_width", "demand"}]}``, lengths in
micrometres. Its ``channels`` entries carry ``sized_width`` (micrometres) and
``short`` as well. The same section lists each pin facing exception as a
sentence in the form of its warning line, and report.json holds them under
``exceptions`` as in plan.json, with ``gap`` in micrometres. Last, the
section gives each entry of plan.json's ``unjudged_nets`` as a sentence in
the form of its warning line, and report.json holds them under
``unjudged_nets`` as in plan.json.

The timing estimates in ``report.md`` are a table of the rounds of plan.json
(round, candidate, seed, the TNS of each mode in ps, kept, grid). On a run with
``--tree`` the table has a column ``trial`` after ``seed``, which reads
``tree`` for every round timed by the clock tree trial and is empty for the
others. The ``grid`` column holds each entry's ``grid`` verdict. Below the
table each entry with an ``error`` gets a line ``Round R, candidate C:
ERROR``, where a grid check's message ends with `` (log PATH)``.

A section headed ``Grid check`` follows the timing estimates. It gives the
kept plan's verdict in one sentence, either ``The kept plan passes the grid
check: pdngen ran on it after the rows were cut R um from the macros.`` or
``The grid check was not run, because --snapshot gives no database, so pdngen
has not judged this plan.``, where R is ``row_halo_um`` written as the
numbers of the warning lines are (``2``, ``1.5``). report.json holds the same
under ``grid``:

==============  ==========================================================================
key             contents
==============  ==========================================================================
``status``      the kept plan's verdict, ``"pass"`` or ``"not run"``
``row_halo``    the ``row_halo_um`` of the row cut, micrometres
``failed``      ``{"round", "candidate", "message", "log"}`` for each entry whose plan
                failed the grid check, in the order of ``rounds``: the full message with
                the log, and the log's name in the output folder
==============  ==========================================================================

Method
------

Dataflow
~~~~~~~~

From each macro pin bit the walk follows the netlist through combinational
cells to the first registers (stage 0), and on through at most
``walk_stages`` further register stages. A cell reached at stage k gets a
credit of 1/2^k from that pin bit (RTL-MP slides, section "Autoclustering
Engine"). Clock nets, nets with more than ``walk_max_fanout`` sinks and
constant nets are never walked through, so stall, enable and reset trees do
not tie every array to the whole pipeline. Input pins walk backwards, output
pins forwards. The pin's own net is followed whatever its fanout, so an
address bus shared by many arrays still connects each of them to its driver.

A register is a cell with a Liberty ``ff``, ``latch``, ``statetable`` or
``memory`` group. A clock net is a net on a clock pin, or one that reaches a
clock pin through combinational cells (the clock mux and its select). A
constant net has a constant or a tie cell as its driver. A macro reached by
the walk ends it there.

Bits crossing each module boundary are counted directly from the nets.

Clusters
~~~~~~~~

Standard-cell clusters come from the module tree: a module instance with at
least ``min_cluster_cells`` leaf cells is a cluster, and smaller ones merge
into their parent. A smaller module instance is a cluster of its own as well
when one of its own leaf cells (not a tie cell) has a pin on a net with a
signal pin of a movable macro, because it is the logic that the array serves,
such as a tag compare or a way mux. Clock and constant nets, as defined for
the walk, do not count, and a module instance that holds a macro, such as the
wrapper around each array of the core, is not made a cluster by this rule,
since its few cells belong to the array. Its submodules merge into it by the
same rule. The
cells left in the top module form a cluster too. A
cluster holding more than ``max_cluster_share`` of all cells is split by the
walk: each cell goes to the macro group that credits it most, and cells that
no walk reaches, or that two groups credit equally, stay in the remainder.
Such clusters are marked ``flattened`` in the report. Every cell belongs to
exactly one cluster. A cluster is named by its module instance path (the top
by the top module's name), and a piece of a split cluster by that name, ``@``
and the macro group.

Macros of one master under one parent module form a macro group, named by the
parent and the master (``dcache/fakeram7_256x32``). In flattened logic the
parent also takes the dotted prefix of the macro's own name, less
generate-block indices, so ``u_dcache.tag0`` under the top has the parent
``u_dcache``. A module instance that holds a single macro, such as the wrapper
around each array of the core, is skipped: the parent is the module above it,
followed by the wrapper's instance name without the generate scopes (dotted
parts with an index, such as ``g_bank[2]``) that hold this macro alone. So
``u_dcache/g_way[1].g_bank[2].u_data/g_128x64.u_macro`` has the parent
``u_dcache/g_way[1]/u_data``, and the four banks of each way form one group,
while ``g_way[1]`` stays because it holds the way's banks and tag. Skipping
continues upward while a module holds that one macro alone. A macro that is
not movable forms a group of its own, named by the instance. I/O ports are
grouped by bus name and by the die edge nearest to their pins or pin region
(``rdata:B``).

Skipping wrappers was first rejected, when each channel was sized for all of
its pins and a tiling of four banks was too large a hard block to legalize on
the full core. With the wires over the macros counted (see `Channels`_), the
channels inside the ways' tilings close to their halos, and the full core's
plan was legal with each way's four banks in one tiling.

Timing weights
~~~~~~~~~~~~~~

OpenSTA times the netlist in each mode with ideal clocks and no wires. The
connection between macro pin bit p and cluster c gets, in each mode, the
slack ``s = max(slack(p), slack(r))`` where r is the worst first register of
c reached from p (its D pin for an output pin, its clock-to-Q pin for an input
pin). The connection keeps the worse of its modes. Criticality is
``crit = max(0, 1 - s / (criticality_margin * period))`` with the period of
the clock that times the register, capped at 2. The weight of a connection is
``credit * (1 + timing_weight * crit)``, summed over the bits of a macro
group. A pin that reaches a way mux at -60 ps in the functional mode and the
debug unit at +300 ps in the debug mode therefore weighs fully towards the
way mux and lightly towards the debug unit. The report keeps the mode that set
each connection.

Only the cells of c at the lowest stage reached from p count. A combinational
cell there stands for the worst first register behind it, so a way mux takes
the slack of the load registers that it feeds. A cell reached at a later
stage takes the slack of the first register it was reached through. The
clock of r is the clock of the mode whose port reaches r's clock pin; when
none or several do, the shortest period of the mode is used. The mode of a
connection is its most critical mode, or when no mode is critical the mode
with the smallest slack. A connection that no mode gives a finite slack has
no mode (null in plan.json and the report).

A link between two clusters counts each walkable net whose driver is in one
of them and a sink in the other, once for each other cluster it reaches.
Nets driven by a port or a macro belong to no link between clusters. The
net weighs ``1 + timing_weight * crit`` toward each cluster it reaches. Its
slack toward a cluster is, in each mode, the larger of its driver pin's
slack and the worst slack of its sinks in that cluster (a register's data
pin, a combinational cell's worst output pin), so that a driver whose worst
path leads elsewhere does not make the link critical. Sinks without a slack
are left out, and a branch whose sinks have none takes the driver pin's
slack. A driver pin without a slack is unconstrained in that mode, whatever
its sinks, as in `Pin slacks`_. The period is that of the clock that
launches into the driver: a register's own clock, and for a combinational
cell the clock of the registers that reach it through combinational cells,
with the shortest period of the mode when none or several do. The net's
crit is the worse of the modes. Each mode's criticality of the link is the
largest of its nets', and its mode is chosen as for the macro links. A slack
file from a timing step that wrote no combinational output pins leaves every
net that a combinational cell drives unconstrained, so such nets weigh one.

Before this rule each such net weighed one whatever its slack, while the
arrays' links carried their timing weights. On the full core's fifth attempt
the fetch unit sat 89 um from the pipeline's centre, between its arrays at
the core edge, where the stock placement leaves it 49 um away, and with ideal
clocks on the placed database the register paths from the pipeline's
write-back stage into the fetch unit lost 7.8 ns of TNS against 5.0. The
first round times the netlist without wires, where almost none of those nets
is critical, so the rule acts on them through the refinement round, whose
trial times the placed wires (see `Refinement`_).

Area and shape check
~~~~~~~~~~~~~~~~~~~~

Before annealing:

- every movable macro allows a mirror (symmetry X or Y)
- every movable macro fits inside the core in some allowed orientation with
  its halo clear of the obstacles, where the halo may reach past the core
  edge, as it does for a macro placed flush with that edge
- macros too wide to sit two side by side in the core, with two halos
  between them, fit stacked one above the other, and the same holds with the
  axes swapped (so four 60 x 40 um macros are refused in a 100 um core)
- the sum of macro areas with halos, minimum channels, I/O keep-outs, and the
  cell area times ``(1 + cell_growth) / placement_density`` is no larger than
  the free core area

Otherwise the run is an error giving both sides of the failed sum. Obstacles
are the fixed macros with their halos and the hard blockages. The minimum
channel of a macro is half a channel along its pin edge for a demand of
``(P - 2 O) / 2`` wires and never below zero, where P is its pins on that edge
that count as demand and O the wires over one body of its master (see
`Channels`_), counted at the routing share of its partial blockage. An I/O
keep-out lies in front of each run of placed pins or pin region on a core
edge, as deep as a channel for its pins and reaching that depth past its ends.

A port on a clock net, one that reaches a clock pin directly or through the
clock mux and its select (see `Dataflow`_), also keeps a clock entry free of
macros. It runs from the port's pins on the core edge to the middle of the
core, as wide as the pins plus ``halo_um`` and ``min_region_um`` on each
side, so that the clock tree's trunk can enter the core straight. Cells may
fill it, so it does not count in the budget, but macros treat it as they
treat any I/O keep-out. The first two plans of the full core put data-cache
banks across the straight path from clk and dbg_clk into the core, where the
stock placement leaves 40 um clear, and their trees came out slow. The entry
was added for that, but the slow trees had another cause (plan.tcl, step 6),
and the entry's own effect on the tree has not been measured.

The budget keys
are ``unit`` (``um2``), ``core``, ``obstacles``, ``free``, ``macros``,
``halos``, ``channels``, ``io_keepouts``, ``cells``, ``cells_grown``,
``required`` and ``slack``.

Cluster floorplan
~~~~~~~~~~~~~~~~~

Simulated annealing over a sequence pair of macro groups and soft
standard-cell clusters (RTL-MP slides, section "Macro Placement Engine").
A macro group is a hard block whose shape is its tiling; a soft cluster has
the area of its cells over the placement density and an aspect ratio between
1/3 and 3. Moves swap two blocks in one or both sequences, change a group's
tiling or a cluster's aspect, and move a block in one sequence. Restart k uses
seed + k, runs ``moves`` moves, and the best cost over restarts wins, ties
going to the lower k.

The soft clusters only guide the macros, so a second annealing packs the
macro groups alone. Each cluster is then a fixed terminal at the centre that
the first annealing gave it, and each I/O keep-out is an obstacle (RTL-MP
slides, section "Pin Alignment Engine"). Links between two terminals are
left out of its wirelength, since no move changes them and they would only
weaken the macro links against the other terms once normalised. It starts
from the sequence pair of the first annealing's places with the same group
tilings, and runs a quarter as many moves at a low temperature, with the same
restarts and seeds.

This packing is two-sided. On each axis a block sits against whichever end
of its chain of neighbours is nearer, so the macros gather at the core edges
and leave the middle to the cells. Two neighbours whose pin edges meet are
kept apart by a channel for the pins of both edges, and by nothing more than
their halos when those wires fit over the halos. A chain too long for the
core is packed from its low end, so that its overflow is counted. The
violation of a packing is its ``outline``, ``overlap`` and ``channel`` terms
before weighting. A move that adds violation is refused, and the restart
with the least violation wins before cost.

Cost
^^^^

Each term is normalised by its value on the initial packing, which all
restarts share (the start plan, or else the random packing of restart 0), so
that their costs compare. A term that is zero there is normalised by the core
area or the core half-perimeter, in its own unit. Blocks include their halos.

- ``wirelength``: weighted Manhattan distance between each macro group and
  the clusters and I/O groups it connects to, and between connected clusters
- ``outline``: area outside the core
- ``periphery``: distance of each macro group from the nearest core edge
- ``overlap``: area overlapping fixed macros, hard blockages and I/O
  keep-outs
- ``notch``: gaps between macro groups and obstacles, or between a group and
  the core edge, narrower than ``min_region_um`` and wider than zero (with
  the halos, narrower than ``2 * halo_um + min_region_um`` and wider than
  ``2 * halo_um``)
- ``channel``: the width missing in front of each outer pin edge of a group,
  times the length of the edge. Between two facing pin edges the need is the
  routing width of the wires that leave at the busier end of the channel,
  with both edges counted. A pin edge that meets the back of a group, an
  obstacle or the core edge needs room for open area instead, which is its
  routing width plus ``3 * halo_um``, ``min_region_um`` and one strap pitch.
  Toward the core edge it also needs half the core, so that the pins face the
  interior.
- ``clock_spread``: for each clock, the half-perimeter of the bounding box of
  the macros' clock pins, since a wide spread costs hold buffers
- ``cohesion``: for each pair of movable macro groups, their shared logic
  times the Manhattan distance between their centres. The shared logic of two
  groups is the sum over clusters of the smaller of the two groups' link
  weights to that cluster (see `Timing weights`_), and the parts of a split
  group share their group's pairs equally. Arrays whose bits meet in one piece
  of logic, such as the banks of a way mux, then gather, and the logic between
  them is not stretched across the core. In an incremental run each group
  with new macros is also paired with its anchor (see `Incremental run`_).

Arrangement and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside each group the macros are tiled in columns or in rows, as the
annealer chose, and each unit keeps the pin edge of the chosen tiling. Each
macro is mirrored so that its pin edge faces the channel or open area that
leads to its logic, never a core edge and never the back of a neighbour. A
group whose outer pin edge would still face the core edge on the near side of
the core's middle, with nothing between, takes the mirror of its tiling when
the mirror does not. Only R0, MX, MY and R180 are used, and only those the
master's symmetry allows.

Channels
~~~~~~~~

A channel is the gap in front of a macro's pin edge, up to the facing edge of
another macro or up to the core edge, along which the wires of those pins run
to the channel's ends. A gap that no pin edge faces is not a channel. Edges
that touch, such as a fixed macro's pin edge flush with the core edge, form no
channel, and a gap much wider than its channel needs is open area (see below).

A gap between two macros is a channel whether or not it keeps rows, because
the pins' wires run in it even when it is closed to its two halos. A gap
between a macro and the core edge is a channel only when it keeps rows, or
when it is short (see `Legalization`_) so that the shortfall is still
reported. A gap to the core edge without rows is a closed region, and so is
every row piece that the row scan closes as a notch. Closed regions are
plan.json blockages of kind ``closed``. They are not channels, so plan.json's
``channels`` and the report's channel table do not list them.

A channel's width is

.. code-block:: text

    W = 2h + grid( D / sum_l( u (1 - s_l) / p_l ) )

where D is the largest number of signal wires that cross any section of the
channel, ``p_l`` is the track pitch of each routable layer whose preferred
direction runs along the channel, ``s_l`` is the share of that layer covered
by straps and their spacing across the whole core (each strap takes its width
plus, on each side, the layer's spacing and half its wire width), u is
``track_use``, h is
``halo_um`` and ``grid()`` rounds up to the placement grid. The core's share
is used because a channel's own span is not known until it is sized, and the
strap-phase rule below puts whole stripes in it anyway. A channel whose own
span holds more strap than the average can therefore be short of its demand
by a fraction of a wire. The report's ``tracks_per_um`` is the channel's own
figure. D counts the pins
on the facing edges whose logic lies beyond the channel's ends, split between
the two ends, less the wires that run over the macros beside the channel, and
the through nets that the cluster floorplan routes along it.

Track pitch. ``p_l`` comes from the track grid that the flow laid in the
database (the snapshot's ``tracks``), not from the technology LEF's
``PITCH``, because the router uses the tracks. A vertical layer takes its
track lines at fixed x (axis ``x``) and a horizontal layer its lines at fixed
y (axis ``y``). The lines of all the layer's track sets on that axis are
taken together, a line that two sets share counting once, and ``p_l`` is
their mean spacing over the core, (last - first) / (n - 1) for the n lines
that lie within the core's extent on that axis, edges included. It is kept in
database units without rounding. A layer with fewer than two such lines takes
its LEF pitch (``layers[].pitch``), and the report says so. This one pitch of
each layer serves W, the wires over the macros O, the capacity C of the
partial blockage, the report's ``tracks_per_um``, the depth of the I/O
keep-outs and the minimum channels of the area budget. On IHP SG13G2 the
platform lays the tracks of Metal2 and Metal4 every 0.42 um and those of
Metal3 and Metal5 every 0.48 um, where the LEF gives 0.48 and 0.42 um, so a
vertical channel holds 14% more wires than the LEF pitch gives and a
horizontal one 12.5% fewer. ASAP7's M2 has seven track sets of 0.27 um step,
whose lines lie about 0.0386 um apart on average against the LEF's 0.036 um.

Tied-off pins. A macro signal pin whose net in the netlist is a constant net
(a constant or a tie cell as its driver, as defined for the walk in
`Dataflow`_) is tied off. The floorplan step gives each such pin a tie cell
of its own, which placement puts beside the pin, so its wire does not run
along a channel. A tied-off pin counts in no pin demand: not in D, not in the
routing width of a pin edge that faces open area, not in the group tilings
and the ``channel`` term of the cluster floorplan, and not in the minimum
channels of the area budget. Neither does a pin that the snapshot connects to
no net or to a supply net. The tied-off pins of each macro are the ``tied``
entry of the dataflow (see `Dataflow data`_), and a dataflow without that
entry ties off no pin. On each kit SRAM of the small IHP SG13G2 case, 206
pins are tied off (the BIST inputs, ``A_BM`` and ``A_DLY``).

Wires over the macros. A routable layer that runs along the channel and that
a macro's master does not obstruct (no ``OBS`` shape on it) carries wires over
that macro's body. A pin's wire can leave its edge upward and run on such a
layer, so it needs no room in the channel. One macro's body carries

.. code-block:: text

    O = E * sum_l( u (1 - s_l) / p_l )     over the free layers l along the channel

wires, where E is the macro's extent across the channel (its width beside a
vertical channel, its height beside a horizontal one), and ``s_l`` is the
strap share of the layer over the core, as for the channel's own tracks. The
pin demand of a channel is the larger end's share of the pins less the O of
each macro on either side, and never below zero. A pin edge that faces open
area needs the routing width of its pins less its own macro's O. Through nets
count only when the macros on both sides obstruct every routable layer that
runs along the channel. Where one such layer is free over them, as M5 and M7
are over the fakeram7 arrays (obstructed on M1 to M4), the through nets cross
over the macros. Pitches, directions and straps come from the snapshot, never
from a kit table.

The full core showed why the pins' wires count too: the stock placer's
arrangement of fifteen fakeram7_128x64 data banks, whose 138 connected pins on
each edge face a neighbour across only the two 1.5 um halos, routed with no
violation and no global-route overflow at 1400 ps (record "First calibration
run of the full core"). Without O
each such channel was 11.8 um wide.

Worked example on ASAP7 with M2 to M7 routable. The vertical layers M3, M5
and M7 give 1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um. The core grid
puts a VDD and VSS pair of 0.12 um M5 straps every 5.4 um, which takes
(2 x 0.12 + 2 x 0.072) / 5.4 = 7% of M5, about 1.5 tracks per um. With
u = 0.5 about 31 wires fit in each um. Two facing fakeram7_256x32 arrays have
150 signal pins, so a channel that carries all of them to one end needs
150 / 31 = 4.8 um plus the halos, and half that when they leave at both
ends, before the wires over the macros. Over each 8.4 um wide array, M5 and M7
(free, since its obstructions stop at M4) give O = 8.4 x 0.5 x (0.93 / 0.048 +
1 / 0.064) = 147 wires, so the two bodies carry all 150 and the channel is
its two halos.

Power straps. Rows in a channel are powered only through the straps of the
lowest stripe layer that falls inside it. A channel whose rows run across
that layer's stripes is therefore placed so that its row span (the channel
less, on each macro side, the larger of ``halo_um`` and ``row_halo_um``)
holds at least one whole VDD and one whole VSS
stripe, widening by up to one strap pitch, or it is closed below the row cut
(width exactly 2h) so that it has no rows. It is closed when its demand fits
in 2h, since wires may run over the halos, and widened otherwise. A stripe
counts when it runs along more than half the channel's length, because the
grid's stripes stop short of the first or last row at the core edge.

Rows end at the larger of ``halo_um`` and ``row_halo_um`` from each macro,
on whole sites, as plan.tcl cuts them. pdngen puts no via from the
rails to a stripe inside a macro grid's halo (``pdn_macro_halo``) around a
macro, although the stripe itself runs on. A stripe therefore powers a row
only where it lies outside every macro's box grown by that halo and within
the whole sites of the row, and a channel's stripes must lie at least the
largest of the three halos from the macro on either side. On ASAP7's stock
flow the row cut and the grid halo are both 2 um.

A gap wider than its fitted width plus one strap pitch, 2h and
``min_region_um`` is open area, not a channel, and gets no blockage.

Smallest usable region. A row span narrower than ``min_region_um`` cannot
take cells. Such a gap is closed to 2h when the channel's routing demand fits
in 2h, and widened to ``2h + min_region_um`` otherwise.

Partial blockage. A channel is not emptied. Its placement blockage has a
maximum density of ``1 - D / C``, where C is the channel's full track
capacity across its section, clamped to [0.2, 0.9], and the rest counts as
placement area in the area budget.

Legalization
~~~~~~~~~~~~

Each orientation of each master gets its own origin grid. On each axis, the
step is the track pitch of the layer that holds most of the master's signal
pins among the layers whose preferred direction crosses that axis (vertical
layers for x), and the offset is the one that puts the most pin centres of
that layer on its tracks. Where the layer has several track sets on the axis,
the step is the period of the whole pattern. An axis with no such pins uses
the manufacturing grid. Macros are not held to rows. Locations snap to the
nearest grid point that keeps the planned gaps. Where a macro follows a
macro of another group on its left or below, with no planned channel between
them, a gap whose row span would be a notch by width (see the row scan below)
is closed until the halos meet, or opened until the row span is
``min_region_um``, whichever is nearer the target. The row span of a gap is the gap less the row cut (the
larger of ``halo_um`` and ``row_halo_um``) on each macro side, and a gap to
the core edge loses the row cut on its macro side only. This only steers the
macros, and the row scan decides what is a notch.

A pin edge that faces open area at its target keeps at least its channel
when a neighbour is pushed toward it. When the fitted gaps push a macro out
of the core, onto an obstacle or into another macro's halo, the gaps are
fitted again without strap widening. A channel whose demand fits in 2h is
still closed to exactly 2h in that refit, so that it has no rows, and only a
wider one takes its routing width without the stripe rule. If that fails too,
the macros are
placed one at a time, nearest the core edge first, each at the legal spot
nearest its target. Macros that find no spot are then placed first, in
every order of them in turn, and a macro left out in one of those passes
joins them at the front, up to 120 passes in all. This matters where
keep-outs such as clock entries leave tall macros room in one row only.

plan.json's ``legalization`` names the step that placed the macros:
``fitted`` when the fitted gaps held, ``refit`` when the refit did, and
``fallback`` when the macros were placed one at a time. In a fallback plan
every movable macro that is not held was placed by the fallback, and each is
named in ``fallback_macros``. The fallback keeps the refit's gap between two
macros whose channel was planned, but the macros can meet in pairs that were
never planned, with a pin edge across a gap that was sized for no wires. In
the IHP SG13G2 case one array ended 30.5 um below another across a channel
with a demand of 409 wires, about 176 um (record "A small IHP SG13G2 case:
brotula's plan of four kit SRAMs, routed").

A macro that still finds no spot fails the hard check below. The message
names the macro and the obstacles (fixed and held macros, hard blockages,
I/O keep-outs and clock entries) without which it would have a spot in the
core, or, when the obstacles alone leave it room, those without which it
would have a spot beside the other macros.

Every macro is then slid toward the core edge behind it on each axis, as far
as the other macros, the obstacles and the core allow, so that no strip is
left between the macros and the edge. A macro never slides toward an edge
that its pins face. Macros joined by a channel (pins facing pins or a back
within the channel's width plus a strap pitch, 2h and ``min_region_um``)
slide together, and a move that would leave such a channel without its whole
stripes is cut back to a whole number of strap pitches.

The power-grid rule judges each supply pin of a movable macro on its own,
the supply pins being the master's pins of USE POWER or GROUND. A pin's net
is its entry in the macro's ``supplies`` where that is not null, else its
connection in ``pins`` where that is given, and otherwise the pin's name. The
PDN script connects a pin only where a stripe of its net lies across one of
the pin's shapes, within the shape's length. The stripes are the block's
``straps`` and those that the macro's own grid lays over it (below). The
stripe layer of a shape is the lowest one above the shape's layer that holds,
among these, stripes of the net running across the shape's direction, since
the script connects the pins to one layer only and the snapshot does not
carry which. A stripe that overhangs the end of the shape gets no via. A
macro whose shapes are about one stripe pitch long can therefore sit between
two of the block's stripes of a net and be left unpowered. The stripes of the
macro's own grid move with the macro, so whether they connect a pin depends
on the macro's orientation and never on its location.

After the slide, a macro with a supply pin that no shape connects this way
is shifted along its shapes. Each range of shifts that connects every pin
gives one candidate, the shift of that range nearest to zero in whole steps
of the macro's origin grid, and the eight smallest candidates are tried in
turn. The macro keeps the first that leaves it inside the core, clear of the
obstacles and at its gaps from every other macro. When none does, the same
candidates are tried on the macro together with the macros joined to it by a
channel, as they slide. The unit keeps the first candidate that leaves every
member inside the core, clear of the obstacles, at its gaps from every macro
outside the unit, and with every judged supply pin of every member connected.
A macro held between a keep-out and a channel of exactly two halos can
therefore still be reached. Neither kind of shift may bring a pin edge closer
than ``2 * halo_um`` to the core edge that it faces, or move a member off its
own origin grid, because the hard check below refuses both. A pin with no
stripes of its net running across its shapes' direction above their layer,
as in a block without stripes, is not judged.

A macro's own grid is the first entry of the snapshot's ``macro_grids`` that
is not a default grid and applies to the macro, or, when there is none, the
first default grid that applies. A grid applies when its ``instances`` hold
the macro or its ``cells`` hold the macro's master, and its ``orients`` are
empty or hold the macro's orientation in the plan. A macro without a grid,
or whose grid has no ``stripes``, is judged on the block's straps alone.

Each entry of the grid's ``stripes`` is laid over the macro's placed box
``[x0, y0, x1, y1]`` as pdngen lays it. Its nets are ``N0`` to ``Nn-1``, the
entry's ``nets`` less, unless ``explicit`` is true, every net to which none
of the macro's supply pins connects. A ``spacing`` of 0 stands for ``pitch / n``
in whole database units, less ``width`` and rounded down to the manufacturing
grid. On a layer whose
direction is H, stripe ``j`` of group ``k`` belongs to ``Nj`` and has its
centre at::

    c = y0 + offset + k * pitch + j * (width + spacing)

for ``k`` = 0, 1, 2 and so on, below ``count`` when ``count`` is above 0. It
is laid where ``c <= y1`` and ``c - floor(width / 2) < y1``, and covers
``[x0, c - floor(width / 2), x1, c - floor(width / 2) + width]``. On a layer
whose direction is V, x and y change places. The stripes thus start from the
bottom or left edge of the placed box in every orientation, while a mirror
moves the pins under them.

On the IHP SG13G2 case the SRAM grid lays Metal5 stripes 2.2 um wide, 2.0 um
apart, every 15 um from 3 um, with the nets ``VSS`` and ``VDD``. Over the
118.78 um tall array there are eight of each, ``VSS`` centred 3, 18, ... 108
um and ``VDD`` centred 7.2, 22.2, ... 112.2 um above the box's bottom edge.
The script connects ``VDD!`` and ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to
``VSS``. The upright Metal4 bars of ``VDD!`` run from 0 to 38.825 um and
those of ``VDDARRAY!`` from 45.465 to 118.78 um in R0, so the ``VDD`` stripes
at 7.2, 22.2 and 37.2 um connect ``VDD!``. In MX the ``VDD!`` bars run from
79.955 um up, and the stripes at 82.2, 97.2 and 112.2 um connect them. The
lowest layer above Metal4 with horizontal stripes of these nets is Metal5, so
the core grid's TopMetal2 stripes are not the ones judged.

A net that is not judged because neither the block nor the macro's own grid
has a stripe of it is named in plan.json's ``unjudged_nets``, in the report
and in a warning line (see `Exit codes`_), together with every movable macro
that has a supply pin on it. This catches supply pins that the PDN script
connects to no net of its grid, such as the IHP SG13G2 SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` in a script without their global connections. A
block without stripes gets such an entry for each supply net of its movable
macros. Fixed macros are not named, because the rule judges only the macros
that the plan places. A net whose stripes all lie below its shapes or run
along them is not judged either, but it is not named.

Channels are then found again on the final places, each with its demand
there (see `Channels`_), and every row segment left free is scanned for
notches. One function decides what a notch is, and both the plan and the hard
check below call it. The free segments are the rows less every macro's box
grown by the row cut (movable, held and fixed macros alike), the hard
blockages and the regions already closed, each clipped to the core. A free
segment is a notch when one of its two ends is the grown box of a macro and
the segment cannot take cells: its whole sites span less than
``min_region_um``, or the lowest stripe layer runs across the rows and the
segment does not hold a whole stripe of each supply net within its whole
sites. Only the whole sites count, because the row cut of plan.tcl keeps no
other part of a row. An 8.069 um channel with a 3 um row cut has a row span
of 2.069 um, and where that span begins 0.022 um past a site edge it keeps
37 ASAP7 sites (1.998 um), so it is a notch at a ``min_region_um`` of 2. A
segment with no grown macro box at either end, such as one between the core
edge and a hard blockage or a closed region, is left open, because tapcell
puts the row-end taps there. The plan closes every notch (kind ``closed``)
after the closed channels, and plan.tcl cuts its rows. Notches of
neighbouring rows with the same x span are closed as one rectangle.

Every channel of the finished plan has a sized width: the width that the
refit gives a channel of its final demand D. That is 2h when D fits in the
two halos, and otherwise W of `Channels`_ with the core's strap share, at
least ``2h + min_region_um``, never widened for straps. A channel is
``short`` when D is above zero and its ``width``, the gap between its sides,
is smaller than its sized width. The test is made on every plan, whatever step placed the macros, and
each short channel is named in plan.json, in the report and in a warning line
(see `Exit codes`_).

A hard check follows: every macro inside the core, on its grid and with
every judged supply pin connected, no overlap
between macros, halos, fixed objects, hard blockages and I/O keep-outs, no
notch that was not closed, and every pin edge facing the interior. Halos may
abut. A macro body must stay clear of hard blockages and keep-outs, which its
halo may overlap. The notches are found by the scan above, with the plan's
closed regions blocked, and any notch found is a failure. A macro with an
unconnected supply pin fails with ``NAME at (X, Y) ORIENT is not reached by
the power grid: no stripe of its net lies across PIN (NET), ...``, naming
each such pin with its net, sorted by pin.

Pin facing is judged on every macro of the plan, movable, held or fixed, by
the same function as the ``pin_facing`` rule of ``brotula check``, so both
find the same faults on the same places. A macro's pin edge faces the
interior unless it lies closer than ``2 * halo_um`` to the core edge that it
faces, or to the facing edge of another macro, movable or not, that has no
pins, where the two edges share some length. A macro's pin edge is the edge
of its placed box nearest to most of its signal pins, each pin counted at its
centre. A pin at equal distance from two edges counts for the first of left,
right, bottom and top, and edges with equal counts go in the same order. The
plan takes a pin's centre from the largest shape of the master pin in the
snapshot, placed in the macro's orientation. A macro without signal pins is
not judged, but its edges have no pins for the others.

A fault between a macro that is not movable and the core edge, or between two
macros that are not movable, is one that no plan can mend, such as a fixed
array whose pin edge lies flush with the core edge. Such a fault is a pin
facing exception. It does not fail the hard check, and the plan lists it in
``exceptions``, in the report and in a warning line, and exits 0. ``brotula
check`` fails the placed database on the same fault, so the exception tells
the user in advance. Every other fault fails the hard check, including that
of a fixed macro whose pins face the back of a movable macro. A plan that
fails the hard check is an error, and the message names the macro and the
rule.

Grid check
~~~~~~~~~~

The hard check's power-grid rule looks at stripes and supply pins only, while
pdngen also repairs the channels that it finds between its grids and stops
when it cannot. A plan of the full core passed the hard check and stopped the
flow's PDN step with

.. code-block:: text

    [WARNING PDN-0178] Remaining channel (96.3360, 31.3110) - (131.6520, 32.4090) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Every plan that passes the hard check with a database is therefore also
judged by pdngen, in its own OpenROAD process, on a scratch copy of the
floorplan database:

1. plan.tcl is sourced, as in the trial placement
2. ``cut_rows -halo_width_x R -halo_width_y R`` cuts the rows around the
   macros, where R is ``row_halo_um``, as the flow's tapcell step does with
   the platform's MACRO_ROWS_HALO
3. the ``--pdn`` script is sourced and ``pdngen`` runs

The plan fails the grid check when step 2 or 3 raises a Tcl error or prints a
line that starts with ``[ERROR``, ``Error:`` or ``Error N:``. The message is

.. code-block:: text

    the plan fails the grid check: MESSAGE (log PATH)

where MESSAGE is the first such line printed after step 1, stripped
(``[ERROR PDN-0179] Unable to repair all channels.``), or the Tcl error's
text when no such line was printed. The check's log is kept in the output
folder as ``grid-roundR-candidateC.log``, where R is the round and C the
candidate of the plan's entry in ``rounds`` (``grid-round0-candidate0.log``
for the one plan of a run with ``refine = false``), so that it outlives the
run whether the run goes on or ends on it. On stdout and in the run's error,
PATH is ``--out`` as given joined with that name; in report.json and
report.md it is the name alone. plan.json's ``error`` holds the message
without `` (log PATH)``. The same inputs and seed therefore give the same
bytes in all four outputs wherever they are written. A run removes the
``grid-round*-candidate*.log`` files of an earlier run from its output
folder when it starts. A run that ends in an error, whatever the error, keeps
the logs of its own plans that failed the check; where that failure is the
run's error, the message names the log. A command line refused before any
file is touched leaves an earlier run's logs as they were.

A check that gives no verdict fails the run like any other tool run: a
missing tool, a crash, an error before step 2 (plan.tcl's self-check, for
example), a log that has neither a verdict nor an error line after step 1,
or a check that runs out of time. Like each tool run of a trial, the check
gets as its time-out the time left under ``runtime_limit_s`` when it starts,
and an overrun ends it with an error that names its log:

.. code-block:: text

    the grid check was still running when runtime_limit_s (R s) ran out

R is written as in the trial's messages (see `Refinement`_). Called from
Python, ``run_grid`` names ``runtime_limit_s`` only when it is given one,
and otherwise ends the message with ``when the grid check's timeout of T s
ran out``.

The check runs on these plans:

===================================  ==========================================================
plan                                 when it fails the grid check
===================================  ==========================================================
each candidate of a run with         it drops out of the choice, like a candidate that fails
refinement                           the hard check; the run is an error when no candidate
                                     passes both checks
the refined plan                     it is not kept
the one plan of a run with a         the run is an error
database and ``refine = false``
===================================  ==========================================================

A candidate's check runs side by side with its trial, and the refined plan's
with its trial, each in its own OpenROAD process, so the trials and their TNS
are those of a run without the check. A candidate that fails the grid check
has still been timed, and its entry in ``rounds`` keeps its TNS. When no
candidate is left, the run's message is that of candidate 0, the hard
check's or the grid check's (with its log). A fallback plan and the plans of
an incremental run are checked like any other. The grid check plays no part
in the releases of an incremental run, which follow the hard check alone, so
an incremental run whose candidates all fail the grid check is an error.

Each entry of plan.json's ``rounds`` records the verdict as ``grid``:
``"pass"`` or ``"fail"`` for a plan that was checked, and ``"not run"`` for a
plan that failed the hard check and for every entry of a run from
``--snapshot``. The kept entry is therefore never ``"fail"``.

With ``--snapshot`` there is no database, so the check cannot run. The run
still exits 0 with its plan, but it never passes silently: plan.json's entry
reads ``"grid": "not run"``, the report says that the check was not run and
why (see `Report`_), and stdout has the line of `Exit codes`_. Such a plan
must be replayed through the flow's PDN step, or planned again from the
database, before it is trusted.

Refinement
~~~~~~~~~~

With a database, ``candidates`` plans are made first, candidate c with the
seed ``seed + c * restarts``, so that no two share a restart. Each is trial
placed and timed in every mode (see below), the trials running side by side.
A candidate that another matches or beats in every mode, and beats in one,
drops out. Of the rest, the one whose worst mode lies least behind the best
candidate in that mode wins, where candidate c lies ``(1 - T_c) / (1 - T_best)``
behind in a mode with TNS ``T`` in ps, and ties go to the lower c. So with
candidates at (-300, -600), (-250, -700) and (-320, -650) ns in the two modes,
the third drops out, the first lies 1.2 behind in the first mode and the
second 1.17 behind in the second, and the second wins. Without a database, or
with ``refine = false``, only candidate 0 is made. The chosen candidate is
round 0 of the refinement, which keeps its seed. A candidate whose plan fails
the hard check (see `Legalization`_) drops out before the trials, with the
check's message as ``error`` in its round entry, and the run is an error only
when every candidate fails, or its only one. A refined plan that fails the
hard check is not kept, and its entry carries the message too. A candidate or
refined plan that fails the grid check drops out, or is not kept, in the same
way (see `Grid check`_).

With a database, plan.tcl is applied to a scratch copy, OpenROAD's global
placer places the cells without timing or routability passes, parasitics are
estimated from placement, and OpenSTA times every mode. Weights are computed
again from those slacks, the annealer runs ``refine_moves`` moves at a low
temperature from the current plan, and the result is legalized and trial
placed again. The refined plan is kept only if no mode's estimated TNS is
worse than in round 0. A smaller sum of TNS over the modes never decides.
With baseline TNS of -50 ns (functional) and -8 ns (debug), a round at -38 and
-6 followed by one at -33 and -10 keeps the first.

The trial sources plan.tcl on a scratch copy of the floorplan database and
stops with an error if a signal port is not placed, because OpenROAD's global
placer says nothing about such a port (its GPL-0001 is only its opening
banner). ``global_placement -density`` then runs at ``placement_density``,
without ``-skip_io`` since every port is placed, and without
``-timing_driven`` or ``-routability_driven``. Each mode is timed in its own
OpenROAD process on the placed copy, with the Liberty files, the flow's RC
script (``--rc``), the mode's SDC with ideal clocks and
``estimate_parasitics -placement``. It gives the mode's TNS and the pin
slacks in the ``--slacks`` format. Before the placed copy is written, the
trial also writes the box of every placed standard cell, from which the report
takes the logic of each macro (see `Report`_). A trial that leaves no such
file, or one that cannot be read, fails like any other tool run.

Each tool run of a trial gets as its time-out the time left under
``runtime_limit_s`` when it starts, and the run's own timer waits while the
trials run. An overrun during a trial therefore ends the tool run and is an
error that names its log, which is kept (see `Exit codes`_):

.. code-block:: text

    the trial placement was still running when runtime_limit_s (R s) ran out
    the timing of mode MODE in the trial was still running when runtime_limit_s (R s) ran out

R is the setting in seconds in Python's ``g`` format (``900``, ``2.5``). A
clock tree script that is running at that moment gets a message of its own
(see `Tree script guards`_). Called from Python, ``run_trial`` takes its
``timeout`` for the whole trial, placement and timing together, and names
``runtime_limit_s`` only when it is given one, otherwise ending the message
with ``when the trial's timeout of T s ran out``.

Clock tree trial
~~~~~~~~~~~~~~~~

The ideal trial above cannot see the clock tree, which the flow builds after
placement: where each array's clock pin joins the register tree, where the
tree's leaves fall around the arrays, and how early each array is clocked
against the registers that feed it. On the full core these turned the ranking
of two placements around. With ``--tree`` every trial of the run is a clock
tree trial instead, so that these decisions are all taken on propagated
clocks:

- the choice among the candidates
- the pin slacks from which the weights of the refined round are computed
- whether the refined plan is kept

The rules for each are those of `Refinement`_, with the clock tree trial's
TNS and slacks in place of the ideal trial's. The ideal trial is not run at
all, not even as a screen before the candidates' tree trials. Those trials
run side by side, so a screen would add its own run time to theirs and save
none.

The clock tree trial starts as the ideal trial does and goes on in the same
OpenROAD session, on the same scratch copy:

1. The Liberty files are read, in the given order, before the database.
2. plan.tcl is sourced, the ports are checked and ``global_placement`` runs,
   exactly as in the ideal trial.
3. The RC script is sourced, and ``detailed_placement -max_displacement D``
   legalizes the cells, where D is the longer side of the core in
   micrometres, rounded up. A cell between abutting arrays can lie farther
   from a free site than the placer's default reach, and would stop the
   trial.
4. The floorplan and the names of all instances are recorded, and Tcl's
   ``source`` and OpenSTA's ``read_sdc`` are wrapped so that every file they
   read is noted (see `Tree script guards`_).
5. The tree script is sourced at global scope, with the trial's scratch
   folder as the current folder and the environment variable
   ``BROTULA_TRIAL_DIR`` naming the trial's work folder (``workdir`` of
   ``run_trial``, else the scratch folder), where the script may write
   reports. No SDC has been read, so the script reads the
   constraints that the flow's tree step reads, and then does what that step
   does apart from timing repair. For the core, that is lifting dont-touch
   on the clock mux, ``clock_tree_synthesis`` with the flow's arguments, and
   the flow's array clock buffers and taps.
6. The wrappers are removed, and the floorplan and the instance count are
   checked against the record.
7. The database is written for timing.

Each mode is then timed in its own OpenROAD process on the database with the
tree, with the Liberty files and the RC script, in this order:

1. the mode's SDC is read
2. ``set_propagated_clock [all_clocks]``
3. ``estimate_parasitics -placement``
4. the mode's SDC is read again
5. ``set_propagated_clock [all_clocks]`` again
6. every clock of the mode is checked for a tree (see `Tree script guards`_)

An SDC can take its port budgets from the clock arrival at the registers
(the core's SDCs use signoff's ``at_mean_arrival``), which it measures only
when the clocks are propagated and the wires have parasitics. The first read
therefore sets the port delays against the ideal clock edge, and the second
replaces them. On the full core with the stock placement, one read left the
memory bus inputs 375 ps early, since the registers' mean clock arrival was
375 ps. Both reads go through the clock guard of the timing step and use the
time unit of the first Liberty file, and the slacks are reported in ps
after the second. The TNS and the pin slacks are written as in the ideal
trial, for the same pins. The tree's buffers are on the clock network, so
they add none.

Tree script guards
^^^^^^^^^^^^^^^^^^

A trial is only worth its figures if it times the plan under trial with a
tree for every clock. The trial therefore stops on a tree script that fails,
ends the session, runs out of time, changes the floorplan, adds nothing or
leaves a clock without a tree. Each case is an error whose message names the
script as it was given (FILE) and ends with the log of the tool run that
found it, as for every other tool run (``(log PATH)``, see `Exit codes`_).
The log is kept.

.. code-block:: text

    the clock tree script FILE failed: MESSAGE
    the clock tree script FILE ended the OpenROAD session before it returned (exit status N)
    the clock tree script FILE was still running when runtime_limit_s (R s) ran out
    the clock tree script FILE changed the floorplan: CHANGE, CHANGE, ...
    the clock tree script FILE added no instance
    the clock tree script FILE built no tree to N of the M clock pins that clock CLOCK reaches in mode MODE, among them PIN

The cases are:

- Failed. The script raised a Tcl error, or OpenROAD printed an error line
  (``[ERROR``, ``Error:`` or ``Error N:``) while it ran. MESSAGE is the Tcl
  error's text or the first such line.
- Ended. The session ended while the script ran, by an ``exit`` in the
  script or a crash of OpenROAD, so the log shows the script's start and
  none of its ends. N is the session's exit status as Python reports it
  (``0`` for a bare ``exit``, the negative signal number for a crash).
- Out of time. The session's time-out, the time left under
  ``runtime_limit_s`` (see `Refinement`_), ran out while the script ran. R is
  the setting in seconds in Python's ``g`` format (``900``, ``2.5``). When
  ``run_trial`` is called without ``runtime_limit_s``, the message ends with
  ``when the trial's timeout of T s ran out`` instead, where T is its
  ``timeout`` in the same format.
- Changed the floorplan. Before the script the trial records the block name,
  the master, the lower-left corner of the placed box and the orientation of
  every macro (an instance whose master is a block), and the box, softness
  and maximum density of every placement blockage. It reads the same after
  the script, and any difference is an error, since every candidate would
  then be timed on some other placement. The script may add, move and remove
  standard cells, as the tree builder and the detailed placer do. A script
  that loads another database with ``read_db`` fails, because OpenROAD
  refuses it while a block is loaded (ORD-0047), and a block replaced in any
  other way shows here as soon as its name, a macro or a blockage differs.
- Added nothing. The block has no more instances after the script than
  before, while every clock tree adds buffers.
- No tree. A clock of a mode reaches a register or macro clock pin that no
  instance added by the script leads to (below). This case is found by the
  mode's timing process, after the floorplan and the count have passed.

Each CHANGE is one of the following, with coordinates in micrometres written
as the numbers of the warning lines (see `Exit codes`_):

.. code-block:: text

    block A became B
    macro NAME changed its master from A to B
    macro NAME moved from (X, Y) ORIENT to (X, Y) ORIENT
    macro NAME was removed
    macro NAME was added
    placement blockage (X0, Y0, X1, Y1) at max density D% was removed
    soft placement blockage (X0, Y0, X1, Y1) at max density D% was added

The block comes first, then the macros by name, a master's change before a
move of the same macro. The removed blockages follow and then the added ones,
each sorted by X0, Y0, X1 and Y1, then softness (hard first), then density.
A blockage whose softness or density changed is listed as removed and as
added. D is the blockage's maximum density in percent, written as the
coordinates are, and ``soft`` marks a soft blockage. At most ten changes are listed, joined by
a comma and a space, and ``, and N more`` follows when there are more.

The tree check runs in each mode's timing process after the second read of
its SDC, before any slack is written. The clock pins of a clock are those
pins of OpenSTA's ``all_registers -clock_pins`` (the clock pins of
flip-flops and latches, and of macros with timing checks such as the arrays)
whose ``clocks`` property holds the clock. A clock pin is reached through the
tree when, tracing back from it against the signal flow, from a pin to the
driver of its net and from a cell's output to those of the cell's inputs that
the clock reaches, one way passes an instance that the script added before it
comes to a source of the clock or to a port. An instance counts as added when
its name was not in the block before the script. Every clock pin of every
clock must be reached through the tree. A clock with no clock pin, such as a
virtual clock, is not checked.

The check counts pins rather than clocks because a clock that the script's
SDC leaves out can still reach the arrays through a clock mux whose output
another clock's tree buffered, while its own registers hang on its bare net.
Note that a clock pin driven straight from its clock's source fails the check
even when it is the only one. In the message, N counts the clock pins of the
clock that are not reached through the tree and M all of its clock pins, and
PIN is the first of the N in name order. The modes are checked in name order
and the clocks of each mode in name order, and the first clock that fails is
the one reported.

While the script runs, each file that Tcl's ``source`` or OpenSTA's
``read_sdc`` opens is noted by its absolute path (Tcl's ``file normalize``),
whether the script itself or a file it sourced makes the call. Only regular
files that exist at that moment are noted, each once, in the order of first
opening. When the trial ends, every noted file other than the tree script is
hashed, and plan.json and plan.tcl list them among the inputs (see
`plan.json`_). A noted file that is gone by then is an error, and so is one
that two trials of the run read with different contents:

.. code-block:: text

    the file PATH read by the clock tree script FILE is gone, so it cannot be hashed
    the file PATH read by the clock tree script FILE changed during the run

Files that the script reads in any other way, such as ``open``,
``read_liberty``, ``read_lef`` or ``read_verilog``, are not noted.

Incremental run
~~~~~~~~~~~~~~~

Macros are matched to the previous plan by instance path and master. A
matched macro is held: it keeps its place and orientation, and the floorplan
treats it as an obstacle. A movable macro without a match is new. A macro
group must stay whole across a netlist drop, so the logic of the held arrays
stays where it was and each new array joins its own group.

Held clusters. A cluster is held when the previous plan gives it a centroid
(its entry in ``clusters``, matched by name) and it has a ``macro-cluster``
link of positive weight to a macro group with at least one held macro. A
held cluster is not a block of the cluster floorplan. It is a fixed terminal
at its previous centroid in both annealings, and plan.json gives it exactly
that centroid again. The other clusters are placed as in a full plan,
starting from their previous centroids where they have one.

Anchors. Each macro group with new macros has an anchor, the held macros that
its new macros must join:

1. its own held macros, where it has any
2. otherwise the held macros of the group that shares the most logic with
   it among the groups with held macros, provided that the shared logic is at
   least a fifth of the group's own link weight

Shared logic is that of the ``cohesion`` term (see `Cost`_), and a group's own
link weight is the sum of the weights of its ``macro-cluster`` links. Ties go
to the group whose name sorts first. A group without an anchor places its new
macros near their logic, as a full plan does.

Beside. The gap between two macro bodies is the larger of their distances
apart in x and in y, each taken as zero where the bodies overlap on that
axis. The reach is

.. code-block:: text

    R = 4h + min_region_um + P

where h is ``halo_um`` and P is the strap pitch (the distance between
neighbouring stripes of one supply net on the lowest stripe layer) when that
layer's stripes are vertical, and zero otherwise. R is the widest gap without
pins that is still not open area (see `Channels`_). Two macros are neighbours
when the gap between their bodies is at most R, or when they are the two
sides of one channel of the plan. The free macros of a group are those that
are not held, its new macros and any released ones. They lie beside the
group's anchor when each of them is joined to an anchor macro by a chain of
neighbours whose other links are free macros of the same group. With
``halo_um`` 2, ``min_region_um`` 2 and no stripes, R is 10 um, so a new macro
whose body starts 9 um right of a held macro of its group, at the same
height, is beside it. One at 11 um is not, unless the two face each other
across a channel of the plan or another new macro of the group sits between
them as a neighbour of both.

Placement. The ``cohesion`` term also pairs each group with new macros and an
anchor with the centre of the anchor's bounding box, a fixed point. The
weight of the pair is the group's own link weight for its own held macros,
and the shared logic for another group's. After legalization, the free
macros of an anchored group that are not beside its anchor are placed again
one at a time, first the one whose centre is nearest the centre of an anchor
macro (ties by name). Each goes to a legal spot of the fallback placer's
search (see `Legalization`_) beside the set S of the anchor macros and the
group's free macros already beside it. Of those spots it takes the one with
the smallest gap between its body and a macro of S, then the smallest
Manhattan distance between the two centres, then the macro of S whose name
sorts first, and last the lower x and the lower y. The free macros of an anchored group do not slide toward the
core edges, since the slide could take them away from the anchor. The supply
shifts then follow as for any plan, and the rule is judged on the final
places.

Release. When the plan with every matched macro held fails the hard check,
or leaves the free macros of a group not beside its anchor, held macros are
released one macro group at a time, and the plan is made again after each
release until it passes both. The held groups are released nearest in
dataflow first, by decreasing link weight shared with the clusters of the
groups that have new macros. A held group shares with each cluster the
smaller of its own link weight to that cluster and the summed link weights
of those groups to it. Ties go to the name that sorts first, and held macros
outside every group come last, one at a time by name. A group with new
macros shares all of its logic with itself, so its own held macros are
usually released first, and a group that cannot grow where it stands then
moves as a whole. Held clusters and anchors are found again after each
release from the macros still held, and a released group without new macros
has no anchor. Once every macro is released the run is a full plan that
starts from the previous places, so the releases always end, and the run
fails only when that plan fails the hard check. The grid check judges the plans that
the releases end with, and starts no release of its own.

In the refinement round the round-0 plan takes the place of the previous
plan. Every matched macro is held at its round-0 place, and clusters are held
by the same rule at their round-0 centroids.

Report. Every matched macro that moved gets code ``AREA``, with a note giving
how far it moved from its previous place, and every unmoved matched macro
beyond its allowance gets ``PREVIOUS``. A new macro takes the code of the
first ordinary test that holds (see `Report`_), as in a full plan. The
report has a section on the run, in report.json under ``incremental``:

=================  ==========================================================================
key                contents
=================  ==========================================================================
``new``            the new macros
``removed``        macros of the previous plan that the database no longer has, or has with
                   another master
``moved``          the matched macros whose place or orientation changed
``released``       the released macro groups, and released macros outside every group by
                   their own names, in the order of release
``held_clusters``  the held clusters
``anchors``        each macro group with new macros and the group whose held macros are its
                   anchor, or null
=================  ==========================================================================

The lists are sorted by name, except ``released``. The last three describe
the attempt that gave the kept plan.

Determinism
~~~~~~~~~~~

Work is fixed by counts (restarts, moves, rounds), never by time, so the same
inputs and seed give a byte-identical plan.json and plan.tcl under any load
and any number of processes. ``runtime_limit_s`` only turns an overrun into an
error. Note that ``processes`` and ``runtime_limit_s`` are settings, so a
change to either changes the settings copy and hash in plan.json and plan.tcl
but no placement, channel or blockage.

The grid check draws no random numbers either, and its verdict enters plan.json
without the log's path, so it does not break this rule.

The clock tree trial draws no random numbers. The global placer, the
detailed placer, the tree builder and the timer give the same result on the
same database, and the planner runs every trial with one thread, so the same
inputs and seed give the same plan with ``--tree`` too. The tree script is
hashed as the input ``tree``, and the files that it sources or reads with
``read_sdc`` as ``tree:NAME``. A change to a file that it reads in any other
way can still change the plan while plan.json records the same inputs.

brotula check
-------------

``brotula check --odb FILE [--congestion FILE ... --placed FILE] [--plan FILE]
[--settings FILE] --out DIR`` reads a placed or routed database in a fresh
OpenROAD process and writes ``check.json`` and ``check.md``. It exits 0 when
every rule holds, 1 when one fails, and 2 when it cannot run.

====================  ============================================================================
rule                  fails when
====================  ============================================================================
``mirror``            a macro has a quarter-turn orientation (R90, R270, MXR90, MYR90)
``pin_facing``        a macro's pin edge lies closer than ``2 * halo_um`` to the core edge it
                      faces, or to the facing edge of another macro when that edge has no pins
``halo``              a standard cell other than a tap, endcap or filler overlaps a macro's halo
``stranded``          the free rows of a channel hold less cell area than half the core's
                      average occupancy, or a channel has free rows and a cell is not placed
``channel_overflow``  a congested gcell of any of the global router's reports has its centre in
                      a channel, or a report is stale
====================  ============================================================================

The rules use the halo of the plan that placed the database. With
``--settings``, the settings file given to ``brotula plan``, it is that file's
``halo_um`` (2.0 when the file does not set it). Without ``--settings`` it is
read from ``--plan``, which names the plan's plan.json or plan.tcl. A file
that holds JSON is read as plan.json, whose ``settings.halo_um`` gives the
halo, and any other file as plan.tcl, which must hold exactly one line
``set brotula_halo_um H`` (see `plan.tcl`_). With both options the two halos
must be equal. The check never assumes a halo, so without one it cannot run
and exits 2 with one of these messages:

.. code-block:: text

    brotula check needs the halo that the plan used, so give --plan with the plan's plan.json or plan.tcl, or --settings with its settings file
    the plan PLAN does not exist
    the plan PLAN gives no halo: plan.json needs settings.halo_um and plan.tcl one line set brotula_halo_um
    the settings file SETTINGS gives a halo of A um, but the plan PLAN was made with B um

A halo that is not a number, or is below 0, is an error as it is in a
settings file (``PLAN: halo_um must be ...``). check.json's ``settings``
holds ``halo_um`` and ``halo_from``, the path of the file that gave it, and
check.md names both.

``pin_facing`` is the rule of the plan's hard check (see `Legalization`_),
judged by the same function on every macro of the database, fixed ones
included, against the core edge and every other macro. The pin edge is found
as in the hard check, except that a pin's centre is that of the bounding box
of the pin's placed shapes in the database. For a pin drawn as one rectangle
the two centres are the same.

Taps, endcaps and fillers are the masters of LEF CLASS CORE WELLTAP, ENDCAP
and CORE SPACER (decaps included), and they never count as cells.

Channels are found from the database alone. A channel is the gap in front of
a macro edge, up to the facing edge of another macro or up to the core edge,
where the gap is no wider than the length of edge that the two sides share
and no other macro lies in it. The free rows are the rows less the macros and
the hard blockages (not soft, with no maximum density), and occupancy is the
area of cells on them over their area. A database without free rows is an
error (exit 2).

A channel with free rows is open, and ``stranded`` judges it against the
average occupancy of the free rows of the whole core. A channel with no free
rows, such as one closed below the row cut or covered by a hard blockage, is
closed. It holds no row that placement could leave empty, so it is listed
and cannot fail. A database can also have no channel at all, when every gap
in front of a macro edge is wider than the edge it shares or holds another
macro, as with a single macro far from the core edges. When every channel is
closed, or there is none, the rule judges no channel and passes, and its
remark (see below) says which.

The average counts every cell, so it needs a placed database. When there is
an open channel and a cell is not placed, or the database has no cell, the
rule cannot judge any channel. It then fails with one violation and judges
no channel, the other rules are judged as usual, and the check exits 1. The
violation is one of:

.. code-block:: text

    N standard cells are not placed, NAME among them, so no channel's occupancy can be judged
    1 standard cell is not placed, NAME, so no channel's occupancy can be judged
    the database has no standard cell, so no channel's occupancy can be judged

where NAME is the unplaced cell whose name sorts first. Without an open
channel nothing is judged against the average, so unplaced cells do not fail
the rule.

The congestion report is the file that ``global_route
-congestion_report_file`` writes: four lines for each congested gcell
(violation type, sources, a comment with the overflow, and the gcell's box
in micrometres). The router writes it only when it finds congestion, so the
flow creates it empty before global routing, and an empty report that is not
stale means no overflow. A missing report, when asked for, is an error, and
so is a line of it that cannot be read. ``--congestion`` is given once for each
route whose result the flow keeps, since the router writes each route's report
to the file that route names: the core flow passes the global route step's
first route's report, those of its three incremental routes after repair and
that of the full route before detailed routing, whose guides detailed routing
takes. The rule judges the gcells of every report given, and a violation names
its report and line. A report given twice, under any spelling of its path, is
an error. Without
``--congestion`` the rule is written down as not judged and does not fail.

``--placed FILE`` names the database that the flow had placed before the
global route step began (the flow's ``3_place.odb``), and only its
modification time is read. Either of ``--congestion`` and ``--placed``
without the other is an error, and so is a missing placed database. The
report is stale when its modification time is earlier than that of the placed
database, compared in nanoseconds, and equal times are not stale. The flow makes the report
after placement, at the start of the route step, and the router rewrites it
during the route, so a report of this route is never older than the placed
database, while one left from an earlier route is older than the placement
that followed it. The routed database cannot serve as the reference, because
the route step writes it after the report.

Each stale report fails ``channel_overflow`` with one violation, whose message
names both files and gives their modification times, and then no report's
gcells are judged. The other rules are judged as usual, both reports are written, and
the check exits 1. check.json gives ``congestion`` as a list with one
``{"path", "sha256", "mtime_ns", "placed": {"path", "mtime_ns"}, "stale": bool}``
for each report, in the order given, or null without ``--congestion``.

A rule that judged nothing says why, in the ``remark`` column of check.md's
table and in the rule's ``remark`` in check.json, so that a pass with nothing
judged is never silent. A rule that judged something has no remark (an empty
column, and null in check.json).

====================  ================================================  ==============
rule                  remark                                            status
====================  ================================================  ==============
``mirror``            ``the database has no macro``                     pass
``pin_facing``        ``the database has no macro``, or                 pass
                      ``no macro has signal pins``
``halo``              ``no standard cell is placed``                    pass
``stranded``          ``the database has no channel``                   pass
``stranded``          ``all N channels are closed``, or                 pass
                      ``the one channel is closed``
``stranded``          the message of its one violation                  fail
``channel_overflow``  ``the reports list no congested gcell``          pass
``channel_overflow``  ``no congestion report was given``                not judged
``channel_overflow``  ``the report is stale``, or                       fail
                      ``N reports are stale``
====================  ================================================  ==============

Each rule's entry in check.json holds ``status`` (``pass``, ``fail`` or ``not
judged``), ``checked`` (the number judged), ``violations``, ``notes`` and
``remark``. The entry of ``stranded`` also holds ``average``, ``regions``
(each open channel with its occupancy and row area) and ``closed`` (the names
of the closed channels).

Python interface
----------------

The package is laid out by step. The functions below are the stable
interface that unit tests may call directly. Lengths are database units.

=========================  ========================================================================
module                     interface
=========================  ========================================================================
``brotula.errors``         ``PlanError(message)``, the only exception that ``brotula plan`` turns
                           into exit 2 with its message
``brotula.settings``       ``load_settings(path or None) -> Settings``; attributes named as the keys,
                           ``weights`` a dict
``brotula.snapshot``       ``load_snapshot(path) -> dict``, validated against version 1
``brotula.liberty``        ``read_liberty(paths) -> Library``; ``Library.cells[name]`` has ``area``,
                           ``sequential``, ``latch``, ``memory``, ``buffer``, ``inverter``, ``tie``
                           (``"0"``, ``"1"`` or None), ``function`` and ``pins[name]`` with
                           ``direction``, ``clock`` and ``function``; a bus is listed with its bits
                           (``rd_out`` and ``rd_out[3]``); ``Library.same_function(a, b) -> bool``
``brotula.netlist``        ``read_verilog(path, top) -> Netlist``; ``match_database(netlist,
                           snapshot, library) -> dict`` of database instance name (macros
                           included) to module path, ``""`` for the top
``brotula.dataflow``       ``build_dataflow(netlist, library, snapshot, settings, slacks) -> dict``
                           with ``groups``, ``clusters``, ``io_groups``, ``links``, ``modules``,
                           ``modes``, ``tied`` and ``clock_ports``, the ports whose net is a clock
                           net (see `Dataflow data`_); ``settings`` may be None, a
                           ``Settings`` or a dict, and ``slacks`` None or the ``--slacks`` format
``brotula.extract``        ``extract(odb, pdn, out, min_layer=None, max_layer=None, workdir=None,
                           timeout=600) -> dict``, the snapshot, also written to ``out``
``brotula.timing``         ``run_sta(netlist, top, liberty, modes, pins=None, out_json=None,
                           workdir=None, timeout=900) -> dict`` in the ``--slacks`` format;
                           ``modes`` maps a mode to its SDC
``brotula.trial``          ``run_trial(odb, plan_tcl, liberty, modes, rc_tcl, netlist=None,
                           top=None, pins=None, density=0.60, workdir=None, timeout=1800,
                           threads=1, out_json=None, tree_tcl=None, runtime_limit_s=None) ->
                           {"tns": {mode: ps}, "slacks": dict, "cells": {instance: rect},
                           "tree_files": [[path, sha256]]}``, where ``cells`` holds the
                           placed box of every standard cell at the end of the trial, by its name
                           in the snapshot's form; with ``tree_tcl`` it is the clock tree trial,
                           and ``tree_files`` holds the files noted while the script ran, in
                           the order of first opening (empty without it); ``timeout`` is in
                           seconds for the whole trial, and ``runtime_limit_s``, when given, is
                           the run's limit that the message of a time-out names (see
                           `Refinement`_)
``brotula.grid``            ``run_grid(odb, plan_tcl, pdn, row_halo_um=0.0, workdir=None,
                           timeout=600, runtime_limit_s=None) -> {"status": "pass"|"fail",
                           "message", "log"}``, the grid check of one plan (see `Grid check`_);
                           ``message`` is the full message of a failure, else None; the log is
                           ``grid.log`` in ``workdir`` when it is given, where it stays, and
                           otherwise a failure's log is moved to a ``brotula-log-`` folder and a
                           pass leaves no log (``log`` None); a check that gives no verdict
                           raises ``ToolError``; ``timeout`` and ``runtime_limit_s`` are as for
                           ``run_trial``
``brotula.plan_tcl``       ``render_plan_tcl(plan, snapshot, inputs) -> str``, with ``plan`` laid
                           out as plan.json and ``inputs`` the ``{name: sha256}`` of the header
``brotula.check``          ``run_check(odb, congestion=None, placed=None, settings=None, plan=None,
                           out=None, workdir=None, timeout=600) -> bool``, true when no rule fails;
                           ``settings`` and ``plan`` are the files of ``--settings`` and ``--plan``,
                           ``congestion`` one report's path or a list of them
``brotula.precheck``       ``check_fit(snapshot, dataflow, settings) -> dict`` (the area budget),
                           raising ``PlanError``; ``io_keepouts(snapshot, settings,
                           clock_ports=()) -> list``, with a clock entry (``"clock": true``) for
                           each placed port named in ``clock_ports``
``brotula.floorplan``      ``floorplan(snapshot, dataflow, settings, start=None) -> dict``: the plan
                           (``macros``, ``groups``, ``clusters``, ``channels``, ``blockages``,
                           ``area``, ``legalization``, ``exceptions``) in plan.json's layouts;
                           ``start`` is an earlier plan, and the macros it names in ``held`` stay
                           where it puts them and its clusters are held, until they are released,
                           by the rules of `Incremental run`_; with ``held`` the plan also has
                           ``released``, ``held_clusters`` and ``anchors`` as in the report
``brotula.channels``       ``tracks_per_um(layers, straps, axis, span, dbu) -> float``, less the
                           straps and without ``track_use``;
                           ``channel_width(demand, capacity_per_dbu, halo, grid) -> int``, where
                           the capacity is in wires per database unit with ``track_use`` applied;
                           ``holds_straps(span, straps, layer, nets) -> bool``;
                           ``blockage_density(demand, capacity) -> float``. A ``span`` is the
                           cross-section ``(low, high)``: x for a vertical channel or vertical
                           straps, y otherwise
``brotula.legalize``       ``origin_grid(master, orient, snapshot) -> {"x": (offset, step),
                           "y": (offset, step)}``; ``check_legal(plan, snapshot, settings,
                           keepouts=None)``, raising ``IllegalPlan`` (a ``PlanError``); without ``keepouts`` it
                           takes ``io_keepouts(snapshot, settings)``
``brotula.legalize``       ``macro_grid_stripes(snapshot, macro, orient) -> list`` of ``{"layer",
                           "net", "direction", "rect"}``, the stripes that the macro's own grid
                           lays over it in that orientation with its box's lower left corner at
                           the origin, where ``macro`` is an entry of the snapshot's ``macros``;
                           ``supply_pin_states(snapshot, macro, orient, location) -> dict`` of
                           ``{pin: {"net", "state": "connected"|"unreached"|"unjudged"}}`` for
                           every supply pin of the macro placed with its box's lower left corner
                           at ``location`` (see `Legalization`_)
``brotula.refine``         ``keep_refined(round0_tns, refined_tns) -> bool``, TNS per mode in ps;
                           ``choose_candidate(tns_list) -> int``, the index of the chosen
                           candidate (see `Refinement`_)
``brotula.channels``       ``over_macro_wires(master, layers, straps, axis, span, dbu, track_use)
                           -> float``, the O of one macro of ``master`` (see `Channels`_)
``brotula.channels``       ``track_layers(snapshot) -> list``, the snapshot's ``layers`` in order, each
                           a copy with ``pitch`` replaced by its track pitch (see `Channels`_, a
                           float in database units) and ``pitch_source`` set to ``"tracks"`` or
                           ``"lef"``; the engine hands this list to ``tracks_per_um`` and
                           ``over_macro_wires``
``brotula.precheck``       ``connected_edge_pins(macro, master, supply=(), tied=()) -> dict``, the
                           signal pins of the macro on each edge of its master's R0 frame
                           (``"L"``, ``"R"``, ``"B"``, ``"T"``) that count as demand, where
                           ``tied`` holds the macro's tied-off pin names
``brotula.channels``       ``find_channels(boxes, core, halo) -> list``, where ``boxes`` maps a
                           name to ``(rect, pin_edge)``; each entry has ``sides`` (``"core"``
                           for a core edge), ``axis`` and ``rect``
``brotula.channels``       ``sized_width(demand, capacity_per_dbu, halo, grid, min_region) -> int``,
                           the sized width of `Legalization`_
``brotula.geometry``       ``edge_of_pins(box, points) -> "L"|"R"|"B"|"T"|None``, the pin edge of a
                           placed box from its pin centres, None without pins;
                           ``placed_pin_edge(master, orient) -> edge or None`` for a master at the
                           origin in any of the eight orientations;
                           ``pin_facing_faults(macros, core, limit) -> list``, where ``macros``
                           holds ``(name, box, pin_edge or None)``: one ``(name, edge, facing,
                           gap)`` for each fault of each macro in the order given, where
                           ``facing`` is None for the core edge, else the other macro's name
``brotula.legalize``       ``find_notches(snapshot, settings, boxes, closed=()) -> list`` of
                           ``((x0, x1, y0, y1), reason)``, one for each notch row segment, where
                           ``boxes`` holds ``(name, rect)`` of every macro and ``closed`` the
                           regions already closed; ``short_row(length, min_region) -> bool``,
                           true when a row span is above zero and below ``min_region``;
                           ``pin_facing_exceptions(snapshot, settings) -> list``, plan.json's
                           ``exceptions``
``brotula.cli``            ``main(argv) -> int``
=========================  ========================================================================

Dataflow data
~~~~~~~~~~~~~

``build_dataflow`` returns plain dicts and lists, sorted by name, so the same
inputs give the same data. Names are unique across groups, clusters and I/O
groups.

==============  ==========================================================================================
key             entries
==============  ==========================================================================================
``groups``      ``{"name", "parent", "master", "macros": [instance], "fixed": bool, "clock_pins":
                [master pin], "arrangement": None}``; ``arrangement`` is left to the floorplan
``clusters``    ``{"name", "module", "group", "cells", "area", "flattened": bool, "centroid": None,
                "instances": [database name]}``; ``group`` is the macro group of a piece of a split
                cluster, else None; ``area`` is in square micrometres
``io_groups``   ``{"name", "bus", "edge": "L"|"R"|"B"|"T", "ports": [port], "bits", "center": [x, y]}``
``links``       ``{"kind", "macro_group", "cluster", "io_group", "peer", "bits", "weight",
                "criticality": {mode: crit}, "mode", "pins": {macro: {pin: weight}}}``
``modules``     by module instance path: ``{"module", "parent", "cluster", "leaves", "inputs",
                "outputs", "inouts"}``, where the last three count the bits crossing the boundary
``modes``       the modes of the slacks, sorted
``tied``        ``{macro: [pin]}``: for each macro of the snapshot with tied-off signal pins (see
                `Channels`_), their master pin names, sorted, with a bus bit named as in the snapshot
                (``A_BM[3]``); a macro with none is left out
==============  ==========================================================================================

A link joins exactly two ends. Its ``kind`` says which keys hold them, and
the other end keys are None:

=====================  ================================  ==========================================
kind                   ends                              weight
=====================  ================================  ==========================================
``macro-cluster``      ``macro_group``, ``cluster``      timing weights, see `Timing weights`_
``macro-io``           ``macro_group``, ``io_group``     the same, with the port as the endpoint
``macro-macro``        ``macro_group``, ``peer``         the same, from output pins to another
                                                         group's macros
``cluster-cluster``    ``cluster``, ``peer``             ``1 + timing_weight * crit`` for each
                                                         walkable net between them, see
                                                         `Timing weights`_
``cluster-io``         ``cluster``, ``io_group``         one for each port bit that reaches the
                                                         cluster at stage 0
=====================  ================================  ==========================================

``bits`` counts the pin bits (or nets, or port bits) behind a link, each once.
``pins`` gives, for every macro of the group, the weight that each of its pins
adds to the link, so that the arrangement can turn the pin edge towards the
heaviest link. A ``macro-macro`` link has no direction: its two groups stand
in name order, whichever drives the other, and its ``pins`` hold the output
pins of the macros of either end that feed it. Without slacks,
``criticality`` is empty and ``mode`` None.
``cluster-io`` links carry no criticality: each mode's value is 0 and
``mode`` is None.
The rows of plan.json's ``dataflow`` are the ``macro-cluster`` links.
