import copy
import re

import pytest

from .conftest import asap7_master, assert_plan_ok, run_plan, settings_text, slacks_for, snapshot_for, um
from .test_fallback_warning import (ARRAY, ARRAYS, TRACK_USE, band_design, band_snapshot, exception_sentence,
                                    expected_warnings, section)
from .test_fixed_facing import ROM, ROM_MASTER, ROM_Y, exception, held_case
from .test_power_reach import FIRST, SECOND, SUPPLY_USES, reach_design, reach_snapshot, unjudged_straps
from .test_rows_and_stripes import HAND_CORE

RAM = "fakeram7_64x21"
CACHE_RAM = "fakeram7_256x32"
BANG = {"VDD": "VDD!", "VSS": "VSS!"}
CACHE = ["dcache/ram0", "dcache/ram1"]


# SUPPLY PINS

def renamed(master, extra=()):
    """A copy of a master entry with its supply pins named as on the IHP SG13G2 SRAMs, and a copy
    of the VDD! pin under each extra name."""
    entry = copy.deepcopy(master)
    for pin in entry["pins"]:
        if pin["use"] in SUPPLY_USES:
            pin["name"] = BANG[pin["name"]]
    power = next(pin for pin in entry["pins"] if pin["name"] == "VDD!")
    entry["pins"] += [dict(copy.deepcopy(power), name=name) for name in extra]
    return entry


def supply_sentence(entry):
    net = entry["net"]
    return (f"the block has no stripe of {net}, so the power-grid rule judged no supply pin of {net} "
            f"on these macros: {', '.join(entry['macros'])}")


def supply_line(entry):
    return f"brotula: warning: {supply_sentence(entry)}"


def unjudged(nets, macros):
    return [{"net": net, "macros": list(macros)} for net in nets]


def assert_unjudged(run, expected):
    """Exit 0, plan.json and report.json name exactly the expected nets, stderr ends with one
    supply line for each after the other warnings, and report.md gives each as a sentence."""
    assert_plan_ok(run)
    plan = run.load("plan.json")
    assert plan["unjudged_nets"] == expected
    assert [entry["net"] for entry in expected] == sorted(entry["net"] for entry in expected)
    assert all(entry["macros"] == sorted(entry["macros"]) for entry in expected)
    assert run.load("report.json")["unjudged_nets"] == expected

    lines = run.stderr.splitlines()
    assert lines == expected_warnings(plan) + [supply_line(entry) for entry in expected], f"stderr:\n{run.stderr}"

    _, body = section((run.out / "report.md").read_text().splitlines(), "Legalization")
    text = "\n".join(body)
    places = []
    for entry in expected:
        sentence = supply_sentence(entry)
        found = re.search("[" + sentence[0] + sentence[0].upper() + "]" + re.escape(sentence[1:]), text)
        assert found, f"{entry} is not given in the Legalization section:\n{text}"
        places.append(found.start())
    assert places == sorted(places), f"the supply sentences are not in plan.json's order:\n{text}"
    if expected:
        assert "no stripe of" not in text[:places[0]]
        for entry in plan["exceptions"]:
            assert text.find(exception_sentence(entry)) < places[0], "the supply sentences do not come last"
    else:
        assert "no stripe of" not in text
    return plan


def plan_snapshot(work, design, snapshot, settings=None):
    return run_plan(work, snapshot, design.hierarchical_verilog(), top=design.top, slacks=slacks_for(design),
                    settings=settings)


def bang_snapshot(design, extra=(), connections=None):
    snapshot = snapshot_for(design, "unjudged", HAND_CORE, masters={RAM: renamed(asap7_master(RAM), extra)})
    for macro in snapshot["macros"]:
        macro["pins"].update(connections or {})
    return snapshot


# SRAM SUPPLY NAMES

def test_supply_pins_without_connection_are_named(work):
    design = reach_design()
    run = plan_snapshot(work, design, bang_snapshot(design))
    assert_unjudged(run, unjudged(["VDD!", "VSS!"], [FIRST, SECOND]))
    assert run.stderr.splitlines()[-2:] == [
        "brotula: warning: the block has no stripe of VDD!, so the power-grid rule judged no supply pin of VDD! "
        "on these macros: dcache/ram0, dcache/ram1",
        "brotula: warning: the block has no stripe of VSS!, so the power-grid rule judged no supply pin of VSS! "
        "on these macros: dcache/ram0, dcache/ram1"]


def test_array_supply_pin_is_named_between_vdd_and_vss(work):
    design = reach_design()
    run = plan_snapshot(work, design, bang_snapshot(design, extra=["VDDARRAY!"]))
    assert_unjudged(run, unjudged(["VDD!", "VDDARRAY!", "VSS!"], [FIRST, SECOND]))


def test_renamed_pins_connected_to_the_grid_nets_are_judged(work):
    design = reach_design()
    run = plan_snapshot(work, design, bang_snapshot(design, connections={"VDD!": "VDD", "VSS!": "VSS"}))
    assert_unjudged(run, [])


def test_connection_names_the_net(work):
    design = reach_design()
    snapshot = reach_snapshot(design)
    for macro in snapshot["macros"]:
        macro["pins"]["VDD"] = "VDDM"
    run = plan_snapshot(work, design, snapshot)
    assert_unjudged(run, unjudged(["VDDM"], [FIRST, SECOND]))


# GRID NETS

def test_stock_supply_nets_with_stripes_name_nothing(work):
    design = reach_design()
    run = plan_snapshot(work, design, reach_snapshot(design))
    assert_unjudged(run, [])
    assert run.stderr == "", f"stderr:\n{run.stderr}"


def test_block_without_stripes_names_every_supply_net(work):
    design = reach_design()
    snapshot = reach_snapshot(design)
    snapshot["straps"] = []
    run = plan_snapshot(work, design, snapshot)
    assert_unjudged(run, unjudged(["VDD", "VSS"], [FIRST, SECOND]))


@pytest.mark.parametrize("case", ["stripes_below", "stripes_parallel"])
def test_net_with_stripes_below_or_along_its_shapes_is_not_named(work, case):
    design = reach_design()
    snapshot = reach_snapshot(design)
    snapshot["straps"] = unjudged_straps(snapshot, case)
    run = plan_snapshot(work, design, snapshot)
    assert_unjudged(run, [])


# FIXED MACROS

@pytest.mark.parametrize("state", ["FIXED", "LOCKED", "dont_touch"])
def test_fixed_macro_is_not_named(work, state):
    masters = {ROM_MASTER: renamed(asap7_master(ROM_MASTER)), CACHE_RAM: renamed(asap7_master(CACHE_RAM))}
    design, snapshot = held_case({ROM: ((um(6.0), ROM_Y), "R0", state)}, masters)
    run = plan_snapshot(work, design, snapshot)
    plan = assert_unjudged(run, unjudged(["VDD!", "VSS!"], CACHE))
    assert plan["exceptions"] == []


def test_net_of_fixed_macros_alone_is_not_named(work):
    masters = {ROM_MASTER: renamed(asap7_master(ROM_MASTER))}
    design, snapshot = held_case({ROM: ((um(6.0), ROM_Y), "R0", "FIXED")}, masters)
    run = plan_snapshot(work, design, snapshot)
    assert_unjudged(run, [])


# ORDER ON STDERR

def test_supply_lines_follow_a_pin_facing_exception(work):
    masters = {CACHE_RAM: renamed(asap7_master(CACHE_RAM))}
    design, snapshot = held_case({ROM: ((um(3.0), ROM_Y), "R0", "FIXED")}, masters)
    run = plan_snapshot(work, design, snapshot)
    plan = assert_unjudged(run, unjudged(["VDD!", "VSS!"], CACHE))
    assert plan["exceptions"] == [exception(ROM, "L", "core", 3000)]
    assert run.stderr.splitlines()[0] == (
        "brotula: warning: pin_facing exception: u_rom/ram0 has its pins on its left edge, 3 um from the core edge")


def test_supply_lines_follow_the_fallback_line(work):
    design = band_design()
    snapshot = band_snapshot(design, 6.0)
    snapshot["masters"][ARRAY] = renamed(snapshot["masters"][ARRAY])
    run = plan_snapshot(work, design, snapshot, settings=settings_text(track_use=TRACK_USE, seed=1))
    plan = assert_unjudged(run, unjudged(["VDD!", "VSS!"], ARRAYS))
    assert plan["legalization"]["method"] == "fallback", f"the case no longer reaches the fallback: {plan['legalization']}"
    assert run.stderr.splitlines()[0].startswith("brotula: warning: the legalizer's fallback placed these macros: ")
