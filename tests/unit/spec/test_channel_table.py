import json
import re

import pytest

from .conftest import assert_plan_ok, plan_mini, um
from .test_fallback_warning import cells, section
from .test_fixed_facing import plan_held

ROM_WIDTH = 5510


# FIXED ARRAYS BESIDE NARROW GAPS
# Four fixed fakeram7_64x21, whose pins lie on the left edge in R0 and on the right edge in MY.
# Each narrow gap is 5 um, so its row span of 1 um is a notch at a min_region_um of 2.
#   u_rom   3 um from the left core edge, its back to the edge
#   u_boot  right of u_rom, the two pin edges facing across a gap
#   u_tag and u_pad  back to back across a gap that no pin edge faces
#   u_pad   pins facing the right core edge across a gap that keeps rows

PLACES = {
    "u_rom/ram0": ((um(3.0), um(27.0)), "MY", "FIXED"),
    "u_boot/ram0": ((um(3.0) + ROM_WIDTH + um(5.0), um(27.0)), "R0", "FIXED"),
    "u_tag/ram0": ((um(80.0), um(10.0)), "R0", "FIXED"),
    "u_pad/ram0": ((um(80.0) + ROM_WIDTH + um(5.0), um(10.0)), "MY", "FIXED"),
}


@pytest.fixture(scope="module")
def fixed_plan(tmp_path_factory):
    run = plan_held(tmp_path_factory.mktemp("fixed"), PLACES)
    assert_plan_ok(run)
    return run


# CHANNEL GEOMETRY

def core_of(plan_tcl):
    match = re.search(r"^set brotula_core \{(-?\d+) (-?\d+) (-?\d+) (-?\d+)\}", plan_tcl, re.M)
    assert match, "plan.tcl has no set brotula_core line"
    return [int(value) for value in match.groups()]


def across(rect, axis):
    """The extent of a rectangle across a channel of the axis."""
    return (rect[0], rect[2]) if axis == "V" else (rect[1], rect[3])


def side_extents(channel, boxes, core):
    """Each side's extent across the channel; the core edge is the one beyond the macro side."""
    axis = channel["axis"]
    low, high = across(channel["rect"], axis)
    middle = (low + high) / 2
    macros = [across(boxes[side], axis) for side in channel["sides"] if side != "core"]
    extents = []
    for side in channel["sides"]:
        if side != "core":
            extents.append(across(boxes[side], axis))
            continue
        core_low, core_high = across(core, axis)
        edge = core_high if macros and middle > macros[0][1] else core_low
        extents.append((edge, edge))
    return extents


def body_gap(channel, boxes, core):
    first, second = side_extents(channel, boxes, core)
    return max(first[0], second[0]) - min(first[1], second[1])


def facing_sides(channel, boxes):
    """The macro sides whose pin edge faces the channel."""
    axis = channel["axis"]
    low, high = across(channel["rect"], axis)
    middle = (low + high) / 2
    facing = []
    for side in channel["sides"]:
        if side == "core":
            continue
        extent = across(boxes[side], axis)
        wanted = ("R" if axis == "V" else "T") if middle > extent[1] else ("L" if axis == "V" else "B")
        if boxes.pin_edges[side] == wanted:
            facing.append(side)
    return facing


class Boxes(dict):
    def __init__(self, plan):
        super().__init__((macro["name"], macro["bbox"]) for macro in plan["macros"])
        self.pin_edges = {macro["name"]: macro["pin_edge"] for macro in plan["macros"]}


def assert_channels_are_channels(plan, core):
    """Every listed channel lies in front of a pin edge, spans the gap between its sides, and
    keeps rows (or is short) when one side is the core edge."""
    boxes = Boxes(plan)
    for channel in plan["channels"]:
        name, sides = channel["name"], channel["sides"]
        assert facing_sides(channel, boxes), f"{name} between {sides}: no pin edge faces it"
        assert channel["width"] == body_gap(channel, boxes, core), (
            f"{name} between {sides} is {channel['width']} wide, but its sides lie "
            f"{body_gap(channel, boxes, core)} apart")
        if "core" in sides:
            assert channel["rows"] or channel["short"], f"{name} to the core edge keeps no rows and is not short"


def closed_regions(plan):
    return [blockage["rect"] for blockage in plan["blockages"] if blockage["kind"] == "closed"]


def within(rect, region):
    return region[0] <= rect[0] and rect[2] <= region[2] and region[1] <= rect[1] and rect[3] <= region[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channel_names_in_report_md(text):
    _, body = section(text.splitlines(), "Channels")
    rows = [cells(line) for line in body if line.strip().startswith("|")]
    assert rows and rows[0][0] == "channel", "no channel table under Channels:\n" + "\n".join(body)
    return [row[0] for row in rows[2:]]


# CLOSED REGIONS OF FIXED ARRAYS

def test_row_pieces_closed_beside_the_core_edge_are_not_channels(fixed_plan):
    plan = fixed_plan.load("plan.json")
    core = core_of((fixed_plan.out / "plan.tcl").read_text())
    rom = Boxes(plan)["u_rom/ram0"]
    edge_gap = [core[0], rom[1], rom[0], rom[3]]

    pieces = [rect for rect in closed_regions(plan) if rect[0] == core[0] and overlaps(rect, edge_gap)]
    assert pieces, f"no closed region between the left core edge and u_rom/ram0: {closed_regions(plan)}"
    for channel in plan["channels"]:
        assert set(channel["sides"]) != {"core", "u_rom/ram0"}, f"{channel['name']} is the closed gap to the core edge"
        assert not any(overlaps(channel["rect"], piece) for piece in pieces), (
            f"{channel['name']} {channel['rect']} lies on a closed row piece {pieces}")


def test_notch_between_two_backs_is_not_a_channel(fixed_plan):
    plan = fixed_plan.load("plan.json")
    boxes = Boxes(plan)
    gap = [boxes["u_tag/ram0"][2], boxes["u_tag/ram0"][1], boxes["u_pad/ram0"][0], boxes["u_pad/ram0"][3]]

    assert any(overlaps(rect, gap) for rect in closed_regions(plan)), "the gap between the backs was not closed"
    for channel in plan["channels"]:
        assert set(channel["sides"]) != {"u_tag/ram0", "u_pad/ram0"}, f"{channel['name']} is the notch between backs"
        assert not overlaps(channel["rect"], gap), f"{channel['name']} {channel['rect']} lies in the gap {gap}"


def test_closed_gap_between_facing_pins_stays_one_channel(fixed_plan):
    plan = fixed_plan.load("plan.json")
    boxes = Boxes(plan)
    gap = [boxes["u_rom/ram0"][2], boxes["u_rom/ram0"][1], boxes["u_boot/ram0"][0], boxes["u_boot/ram0"][3]]

    listed = [channel for channel in plan["channels"] if set(channel["sides"]) == {"u_rom/ram0", "u_boot/ram0"}]
    assert len(listed) == 1, f"channels between u_rom/ram0 and u_boot/ram0: {listed}"
    assert listed[0]["rect"] == gap and listed[0]["rows"] is False
    assert any(within(gap, rect) for rect in closed_regions(plan)), "the notched channel was not closed"


def test_gap_to_the_core_edge_with_rows_is_a_channel(fixed_plan):
    plan = fixed_plan.load("plan.json")
    listed = [channel for channel in plan["channels"] if set(channel["sides"]) == {"u_pad/ram0", "core"}]
    assert len(listed) == 1 and listed[0]["rows"] is True, listed


def test_every_listed_channel_faces_a_pin_edge_across_its_width(fixed_plan):
    plan = fixed_plan.load("plan.json")
    assert plan["channels"]
    assert_channels_are_channels(plan, core_of((fixed_plan.out / "plan.tcl").read_text()))


def test_report_channel_table_is_the_plan_channels(fixed_plan):
    plan, report = fixed_plan.load("plan.json"), fixed_plan.load("report.json")
    names = [channel["name"] for channel in plan["channels"]]
    assert [channel["name"] for channel in report["channels"]] == names
    assert [channel["sides"] for channel in report["channels"]] == [channel["sides"] for channel in plan["channels"]]
    assert channel_names_in_report_md((fixed_plan.out / "report.md").read_text()) == names
    for channel in report["channels"]:
        assert set(channel["sides"]) not in ({"core", "u_rom/ram0"}, {"u_tag/ram0", "u_pad/ram0"}), (
            f"the report lists the closed region {channel['name']} between {channel['sides']}")


# MINI BLOCK

@pytest.mark.openroad
def test_mini_notch_along_the_core_edge_joins_no_macros(tmp_path):
    _, out = plan_mini(tmp_path, refine=False)
    plan = json.loads((out / "plan.json").read_text())
    core = core_of((out / "plan.tcl").read_text())
    row_height = 270

    # the plan of seed 1 closes one row piece along the top or bottom core edge between two arrays
    along_edge = [rect for rect in closed_regions(plan)
                  if (rect[1] == core[1] or rect[3] == core[3]) and rect[3] - rect[1] <= row_height]
    assert along_edge, f"no one-row closed region along a core edge: {closed_regions(plan)}"

    for channel in plan["channels"]:
        assert channel["rect"] not in along_edge, f"{channel['name']} between {channel['sides']} is a closed row piece"
    assert_channels_are_channels(plan, core)
    names = [channel["name"] for channel in plan["channels"]]
    assert channel_names_in_report_md((out / "report.md").read_text()) == names
