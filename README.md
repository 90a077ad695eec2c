# brotula

brotula places the memories of a block at the floorplan stage of an OpenROAD
flow. It reads the floorplanned database, the hierarchical netlist, Liberty
and the SDC of each timing mode, works out which logic feeds which array and
how many bits cross each module boundary, and places and mirrors every
movable macro with channels sized from the wires that must run through them.

The result is a Tcl script that the flow sources in place of the stock macro
placer (`MACRO_PLACEMENT_TCL`). It holds the macro locations and
orientations, halos, channel blockages and guides, and it stops with an error
when it is replayed on a database whose block, core or macro list differs
from the one it was made for. A report gives the reason for every macro
placed away from its logic.

The engine is Python. OpenROAD and OpenSTA run as subprocesses for database
access, timing and one trial placement, so the engine never holds a database.
The commands, file formats and method are defined in `doc/spec.rst`.

## Install

Python 3.11 or later with numpy is needed, and `openroad` and `sta` on the
path (or named by `BROTULA_OPENROAD` and `BROTULA_STA`) for every step that
reads a database or runs timing.

```
pip install -e .[test]
```

The package also runs from the checkout without installing, as
`python3 -m brotula`.

## Commands

| command | result |
|---|---|
| `brotula plan` | places the macros and writes `plan.tcl`, `plan.json`, `report.md` and `report.json` |
| `brotula plan --previous DIR` | the same after a netlist drop, moving as few macros of the plan in DIR as it can |
| `brotula check` | judges a placed or routed database on the macro rules that signoff does not judge |
| `brotula extract` | writes `snapshot.json`, the engine's view of a database |

A typical run on a floorplan database with two timing modes:

```
brotula plan --odb results/2_1_floorplan.odb --pdn pdn.tcl --rc setRC.tcl \
    --netlist results/1_synth.v --liberty slow.lib --liberty fakeram7_256x32.lib \
    --mode func=func.sdc --mode debug=debug.sdc \
    --min-layer M2 --max-layer M7 --settings brotula.toml --out plan
```

The PDN script is run on a scratch copy of the database to find the power
stripes, and the RC script is read by the trial placement of the refinement
round. With `--snapshot snapshot.json` in place of `--odb` the plan is made
without OpenROAD and without refinement.

`brotula plan` exits 0 with every output written. On any error it prints one
line starting with `brotula: error:`, exits 2 and leaves none of its outputs
in the output folder. The database is only read. The same inputs and seed give
a byte-identical `plan.json` and `plan.tcl`.

## Tests

```
make test
```

runs `python3 -m pytest -q tests/unit`. The tests build small synthetic inputs
of their own. The tests that replay `plan.tcl` need `openroad` on the path and
the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`. They are
skipped, with the reason printed, when `openroad` is missing, and they fail
when `FLOW_HOME` is not set.

## Status

## Known issues
