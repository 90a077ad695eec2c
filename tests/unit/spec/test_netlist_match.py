import pytest

from .conftest import (BUF, CASES, INV, LIBERTY, NAND2, SMALL_LEAVES, SMALL_MACROS, SMALL_TOP,
                       TIELO, assert_plan_error, assert_plan_ok, run_plan, small_inputs,
                       small_snapshot)

NETLIST = CASES / "small" / "netlist.v"
SPLIT_TIES = ("dcache/zero_tie_0", "dcache/zero_tie_1", "zero_tie_2")


def floorplan_edited_leaves():
    """The small case after the floorplan step: the netlist's single tie cell is split
    three ways and the buffer on we is removed."""
    leaves = {name: master for name, master in SMALL_LEAVES.items() if name not in ("_1_", "_2_")}
    leaves.update({name: TIELO for name in SPLIT_TIES})
    return leaves


def plan_small(work, snapshot, netlist=None):
    text, slacks, sdc = small_inputs()
    return run_plan(work, snapshot, netlist or text, top=SMALL_TOP, slacks=slacks, sdc=sdc)


# LIBERTY

def test_liberty_classes():
    from brotula.liberty import read_liberty

    library = read_liberty([LIBERTY])
    cells = library.cells
    assert cells[BUF].buffer and not cells[BUF].inverter
    assert cells[INV].inverter and not cells[INV].buffer
    assert cells[TIELO].tie == "0" and cells["TIEHIx1_ASAP7_75t_R"].tie == "1"
    assert cells[NAND2].tie is None and not cells[NAND2].buffer
    assert cells["DFFHQNx1_ASAP7_75t_R"].sequential
    assert cells["DFFHQNx1_ASAP7_75t_R"].pins["CLK"].clock
    assert not cells["DFFHQNx1_ASAP7_75t_R"].pins["D"].clock
    assert cells[NAND2].area == pytest.approx(0.05832)
    assert library.same_function(BUF, "BUFx4_ASAP7_75t_R")
    assert not library.same_function(BUF, INV)

    ram = cells["fakeram7_64x21"]
    assert ram.pins["clk"].clock
    assert "rd_out" in ram.pins and "rd_out[20]" in ram.pins and "rd_out[21]" not in ram.pins
    assert ram.pins["rd_out[3]"].direction.lower() == "output"
    assert ram.pins["addr_in[5]"].direction.lower() == "input"


# FLOORPLAN EDITS

def test_match_maps_every_instance_after_floorplan_edits():
    from brotula.liberty import read_liberty
    from brotula.netlist import match_database, read_verilog

    snapshot = small_snapshot(leaves=floorplan_edited_leaves())
    netlist = read_verilog(str(NETLIST), SMALL_TOP)
    mapping = match_database(netlist, snapshot, read_liberty([LIBERTY]))

    for entry in snapshot["instances"] + snapshot["macros"]:
        name = entry["name"]
        module = name.rsplit("/", 1)[0] if "/" in name else ""
        assert name in mapping, f"{name} not mapped"
        assert mapping[name] == module, f"{name} mapped to {mapping[name]!r}"


def test_plan_accepts_split_ties_and_removed_buffer(work):
    run = plan_small(work, small_snapshot(leaves=floorplan_edited_leaves()))
    assert_plan_ok(run)


def test_plan_accepts_resized_buffer(work):
    leaves = dict(SMALL_LEAVES)
    leaves["_2_"] = "BUFx4_ASAP7_75t_R"
    assert_plan_ok(plan_small(work, small_snapshot(leaves=leaves)))


# MISMATCHES

def test_macro_missing_from_database(work):
    macros = {name: master for name, master in SMALL_MACROS.items() if name != "dcache/data1"}
    run = plan_small(work, small_snapshot(macros=macros))
    assert_plan_error(run, "dcache/data1")


def test_macro_with_another_master(work):
    macros = dict(SMALL_MACROS)
    macros["dcache/data1"] = "fakeram7_256x32"
    run = plan_small(work, small_snapshot(macros=macros))
    assert_plan_error(run, "dcache/data1")


def test_resized_cell_with_another_function(work):
    leaves = dict(SMALL_LEAVES)
    leaves["_2_"] = INV
    run = plan_small(work, small_snapshot(leaves=leaves))
    assert_plan_error(run, "_2_")


def test_database_cell_missing_from_netlist(work):
    leaves = dict(SMALL_LEAVES)
    leaves["dcache/way0_mux/_99_"] = NAND2
    run = plan_small(work, small_snapshot(leaves=leaves))
    assert_plan_error(run, "dcache/way0_mux/_99_")


def test_netlist_register_missing_from_database(work):
    leaves = {name: master for name, master in SMALL_LEAVES.items() if name != "dcache/_04_"}
    run = plan_small(work, small_snapshot(leaves=leaves))
    assert_plan_error(run, "dcache/_04_")


def test_port_missing_from_database(work):
    snapshot = small_snapshot()
    snapshot["ports"] = [port for port in snapshot["ports"] if port["name"] != "dbg_out"]
    run = plan_small(work, snapshot)
    assert_plan_error(run, "dbg_out")
