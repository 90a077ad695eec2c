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

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It runs, in order:

- `make test`: the unit tests (`python3 -m pytest -q tests/unit`), after the
  small ASAP7 block in `tests/cases/mini` has been taken to its floorplan,
  because the replay and check tests read that database
- `make lint` and the core's smoke test on its reduced configuration
- `make core-small-ci PLAN=1`: the reduced core through synthesis, floorplan,
  `brotula plan`, the macro step, tapcell, PDN with `check_power_grid` on VDD
  and VSS, placement, global route and `brotula check`
- `make constraints-check`: signoff's early run on the reduced core's
  constraints in both modes, and `tools/check_flow_sdc.py` on the flow's SDC
- `make faults`: the planted faults of `tests/faults/table.tsv`, each of which
  must make its check fail

The tests that replay `plan.tcl` need `openroad` on the path and the ASAP7
platform of OpenROAD-flow-scripts under `FLOW_HOME`. They are skipped, with
the reason printed, when `openroad` is missing, and they fail when
`FLOW_HOME` is not set.

## Test blocks and full-size runs

The CPU core in `tests/cases/core` is described in `doc/core.rst`, and its
flow in `doc/core_flow.rst`. Full-size runs are outside CI:

```
make core-full VARIANT=base HALO=1.5     # stock macro placer
make core-full VARIANT=replay FROM=base-h1.5
make core-full VARIANT=brotula
```

Each stage's database is kept under `build/core/<run>/results`, and a stage is
run again only when the content of its inputs changes. `build/` is best a
link to a folder outside the checkout.

## Status

## Known issues
