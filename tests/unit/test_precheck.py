import pytest

from brotula.errors import PlanError
from brotula.precheck import check_fit, io_keepouts

import engine_cases as cases


def _table(clusters):
    return cases.dataflow({}, clusters, [])


def test_fakeram7_2048x39_is_taller_than_a_156_um_core():
    snapshot = cases.snapshot((200.0, 156.0), [("big", "ram2048x39")])
    assert snapshot["core"][3] - snapshot["core"][1] < 166600
    with pytest.raises(PlanError, match=r"big \(ram2048x39, 20.33 x 166.6 um.*fits nowhere"):
        check_fit(snapshot, _table({}), cases.settings())


def test_four_60_by_40_macros_do_not_fit_a_100_um_core_though_their_area_does():
    master = cases.ram_master("block60x40", 60000, 40000, 10)
    snapshot = cases.snapshot((100.0, 100.0), [(f"m{index}", "block60x40") for index in range(4)],
                              masters={"block60x40": master})
    core = snapshot["core"]
    assert 4 * 60000 * 40000 < (core[2] - core[0]) * (core[3] - core[1])
    settings = cases.settings(halo_um=0.0)
    with pytest.raises(PlanError, match="4 macros .* too wide to sit side by side"):
        check_fit(snapshot, _table({}), settings)

    # two of them fit, stacked
    snapshot["macros"] = snapshot["macros"][:2]
    budget = check_fit(snapshot, _table({}), settings)
    assert budget["macros"] == pytest.approx(4800.0)


def _twenty_nine(cells_um2):
    # 29 walled arrays of 228.6 um2 (6,630 um2 in all) in a 135 um core
    master = cases.walled(cases.ram_master("ram29", 8360, 27350, 64))
    snapshot = cases.snapshot((135.0, 135.0), [(f"ram{index:02d}", "ram29") for index in range(29)],
                              masters={"ram29": master})
    return snapshot, _table({"core_logic": cells_um2})


def test_29_macros_whose_cells_do_not_fit_after_growth_are_an_error():
    snapshot, table = _twenty_nine(5200.0)
    with pytest.raises(PlanError) as error:
        check_fit(snapshot, table, cases.settings())
    message = str(error.value)
    assert "do not fit the core" in message
    assert "cells 5200 grown to 9966.67" in message
    assert "core less obstacles has" in message


def test_29_macros_with_fewer_cells_fit_and_give_the_budget():
    snapshot, table = _twenty_nine(2000.0)
    budget = check_fit(snapshot, table, cases.settings())
    assert budget["macros"] == pytest.approx(29 * 8.36 * 27.35, abs=0.01)
    assert budget["cells_grown"] == pytest.approx(2000 * 1.15 / 0.6, abs=0.01)
    parts = budget["macros"] + budget["halos"] + budget["channels"] + budget["io_keepouts"] + budget["cells_grown"]
    assert budget["required"] == pytest.approx(parts, abs=0.01)
    assert budget["slack"] == pytest.approx(budget["free"] - budget["required"], abs=0.01)
    assert budget["channels"] > 0


def test_fixed_macros_and_hard_blockages_leave_less_free_core():
    snapshot = cases.snapshot((100.0, 100.0), [("a", "ram64x21")], fixed=[("f", "ram256x32", (20000, 20000))],
                              blockages=[[60000, 60000, 80000, 80000]])
    budget = check_fit(snapshot, _table({}), cases.settings())
    assert budget["obstacles"] == pytest.approx((8.36 + 4) * (42 + 4) + 20 * 20, abs=0.01)


def test_a_master_that_allows_no_mirror_is_an_error():
    master = cases.ram_master("stiff", 8360, 42000, 10)
    master["symmetry"] = ["R90"]
    snapshot = cases.snapshot((100.0, 100.0), [("a", "stiff")], masters={"stiff": master})
    with pytest.raises(PlanError, match="allows no mirror"):
        check_fit(snapshot, _table({}), cases.settings())


def test_io_keepout_sits_in_front_of_a_bus():
    snapshot = cases.snapshot((100.0, 100.0), [])
    snapshot["ports"] = cases.bus_ports("addr", 32, "L", snapshot["core"], 20.0, 0.5)
    keepouts = io_keepouts(snapshot, cases.settings())
    assert len(keepouts) == 1
    rect = keepouts[0]["rect"]
    core = snapshot["core"]
    assert rect[0] == core[0] and rect[2] - rect[0] >= 4000
    assert rect[1] <= core[1] + 20000 and rect[3] >= core[1] + 35500
    assert keepouts[0]["pins"] == 32
