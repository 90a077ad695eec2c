import re

import pytest

from brotula.legalize import place_nearest
from test_legalize import CORE, _gap, _item, _rules_hold

from .conftest import DFF, NAND2, Design, assert_plan_error, named, run_plan, slacks_for, snapshot_for, um
from .test_clock_entries import across, entry_design, overlap, place, plan_entry


# ONE ROW LEFT BY AN OBSTACLE
# A band from the left edge to the middle crosses every row that a 60 um macro can take in the
# 100 um core, so all of them must share the 50 um to its right, side by side.

BAND = [([0, 45000, 50000, 55000], 0)]
TALL = 60000

ONE_ROW = {
    "backs_apart": [("a", 52000, "T", 15000), ("b", 74000, "T", 15000), ("c", 10000, "T", 15000)],
    "pins_across_the_row": [("m0", 52000, "R", 14000), ("m1", 0, "B", 16000), ("m2", 71000, "R", 12000)],
    # put first, the macro left out leaves no room for another, so both must go ahead
    "left_out_twice": [("m0", 55000, "B", 16000), ("m1", 37000, "T", 19000), ("m2", 61000, "T", 9000)],
}


@pytest.mark.parametrize("case", sorted(ONE_ROW))
def test_fallback_tries_other_orders_until_every_macro_has_a_spot(case):
    items = [_item(name, x, 0, edge, width=width, height=TALL) for name, x, edge, width in ONE_ROW[case]]
    assert place_nearest(items, BAND, CORE, _gap) == []

    for item in items:
        body = [*item.position, item.position[0] + item.width, item.position[1] + item.height]
        assert CORE[0] <= body[0] and CORE[1] <= body[1] and body[2] <= CORE[2] and body[3] <= CORE[3], (
            item.name, body)
        assert not any(overlap(body, rect) for rect, _ in BAND), (item.name, body)
        assert item.position[1] % 48 == 0, (item.name, body)
    _rules_hold(items, BAND)


# NO PLACE IN THE CORE

@pytest.mark.parametrize("clock, port", [("direct", "clk")] + [("mux", port) for port in ("clk", "dbg_clk", "dbg_sel")])
def test_error_names_the_array_and_the_clock_entry_that_leaves_it_no_place(work, clock, port):
    _, run = plan_entry(work, entry_design(clock), across(port))
    line = assert_plan_error(run, "ram", port)
    assert "entry" in line, line


# NO PLACE BESIDE THE OTHER MACROS
# Two fakeram7_256x32 (8.36 x 42 um) in a core 60.48 um tall cover rows 18.48 to 42 wherever
# they sit, so a hard blockage over rows 25 to 35 on the left sends them to its right. The
# 14 um there holds one array with its halos but not two, which need 20.72 um. Without the
# blockage the second array fits on the left.

PAIR_CORE = (um(28.08), um(60.48))
PAIR_BLOCKAGE = (0, um(25), um(14.08), um(35))
PAIR = ("bank/ram0", "bank/ram1")


def pair_design():
    design = Design("pair_top")
    for name in ("clk", "d_in"):
        design.port(name, "input")
    design.port("q_out", "output")
    design.cell("wrreg/_q_", DFF, {"CLK": "clk", "D": "d_in", "QN": "addr_q"})
    for index, path in enumerate(PAIR):
        design.macro(path, "fakeram7_256x32", {"clk": "clk", "addr_in[0]": "addr_q", "rd_out[0]": f"rd{index}"})
    design.cell("rdreg/_n_", NAND2, {"A": "rd0", "B": "rd1", "Y": "rd"})
    design.cell("rdreg/_q_", DFF, {"CLK": "clk", "D": "rd", "QN": "q_out"})
    return design


def gives_box(text, rect, dbu=1000):
    """True when text gives the corners of rect in um as a run of four numbers."""
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
    wanted = [value / dbu for value in rect]
    return any(all(abs(found - value) < 1e-3 for found, value in zip(numbers[index:index + 4], wanted))
               for index in range(len(numbers) - 3))


def test_error_names_the_obstacle_that_leaves_room_for_one_array_only(work):
    design = pair_design()
    snapshot = snapshot_for(design, design.top, PAIR_CORE)
    core = snapshot["core"]
    blockage = [core[0] + PAIR_BLOCKAGE[0], core[1] + PAIR_BLOCKAGE[1],
                core[0] + PAIR_BLOCKAGE[2], core[1] + PAIR_BLOCKAGE[3]]
    snapshot["blockages"] = [{"rect": blockage, "soft": False, "max_density": 0}]

    # ports away from the arrays, clk low on the left so that its entry stays under them
    place(snapshot, {"clk": ("L", 0.05), "d_in": ("T", 0.2), "q_out": ("T", 0.3)})
    run = run_plan(work, snapshot, design.hierarchical_verilog(), top=design.top, slacks=slacks_for(design))

    line = assert_plan_error(run)
    assert any(named(path, line) for path in PAIR), line
    assert "beside the other macros" in line, line
    assert "blockage" in line and gives_box(line, blockage), line
