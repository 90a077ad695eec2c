import re

import pytest

from .conftest import (asap7_master, assert_plan_error, cache_design, dataflow_in_python, run_design,
                       um, walled_masters)

HALO_UM = 2.0


def fit_in_python(work, design, core_size, **options):
    """Run the area and shape check through the Python interface. Returns the budget or
    raises PlanError. The options go to the snapshot."""
    from brotula.precheck import check_fit

    snapshot, dataflow, settings = dataflow_in_python(work, design, core_size, **options)
    return check_fit(snapshot, dataflow, settings)


def areas_um2(text):
    """Numbers of an error message as areas in um2; values that can only be squared
    database units are scaled to um2."""
    values = []
    for token in re.findall(r"\d[\d,]*(?:\.\d+)?(?:[eE][-+]?\d+)?", text):
        value = float(token.replace(",", ""))
        values.append(value / 1e6 if value >= 1e7 else value)
    return values


def halo_area_um2(master):
    table = asap7_master(master)
    return (table["width"] / 1000 + 2 * HALO_UM) * (table["height"] / 1000 + 2 * HALO_UM)


# SHAPE

def tall_macro_design():
    return cache_design([("l2/data", "fakeram7_2048x39", 1)], data_bits=8, core_lanes=20)


def test_macro_taller_than_the_core(work):
    # fakeram7_2048x39 is 166.6 um tall, the core 155.79 um (577 rows)
    run = run_design(work, tall_macro_design(), "tall", (um(302.4), um(155.79)))
    assert_plan_error(run)


def test_macro_that_fits_the_core_height_passes_the_check(work):
    fit_in_python(work, tall_macro_design(), (um(302.4), um(172.8)))


def wide_macro_design(count):
    return cache_design([("l2/data", "fakeram7_64x256", count)], data_bits=8, read_bits=16,
                        core_lanes=20)


def test_four_macros_whose_area_fits_but_shapes_do_not(work):
    # fakeram7_64x256 is 33.25 x 46.8 um. In a 66.04 um wide core no two of them sit side by
    # side, and 184.95 um holds three above each other, not four. Their area with halos is
    # 7,569 um2 of the core's 12,214 um2.
    core = (um(66.042), um(184.95))
    assert 4 * halo_area_um2("fakeram7_64x256") < 0.65 * (core[0] * core[1] / 1e6)
    run = run_design(work, wide_macro_design(4), "four_wide", core)
    assert_plan_error(run)


def test_three_of_those_macros_pass_the_check(work):
    fit_in_python(work, wide_macro_design(3), (um(66.042), um(184.95)))


# AREA BUDGET

CROWDED_CORE = (um(81.0), um(81.0))
GROUPS = [("l1/bank0", "fakeram7_64x21", 10), ("l1/bank1", "fakeram7_64x21", 10),
          ("l1/bank2", "fakeram7_64x21", 9)]


def crowded_design(lanes):
    return cache_design(GROUPS, data_bits=0, core_lanes=lanes, lane_depth=61)


def test_29_macros_and_cells_that_do_not_fit(work):
    design = crowded_design(100)
    macros = 29 * halo_area_um2("fakeram7_64x21")
    cells = design.cell_area_um2()
    core = CROWDED_CORE[0] * CROWDED_CORE[1] / 1e6
    demand = macros + cells * (1 + 0.15) / 0.60
    # the cells alone break the budget, before channels and keep-outs are counted
    assert macros + cells < core < demand

    run = run_design(work, design, "crowded", CROWDED_CORE)
    line = assert_plan_error(run)

    values = areas_um2(line)
    assert any(value >= 0.995 * demand for value in values), (
        f"the demand side (at least {demand:.0f} um2) is not in: {line}")
    assert any(0.5 * core <= value <= 1.005 * core for value in values), (
        f"the free core area (at most {core:.0f} um2) is not in: {line}")


def test_29_macros_with_few_cells_fit(work):
    design = crowded_design(4)
    # walled arrays, so that their pins need a channel and no wire runs over them
    budget = fit_in_python(work, design, CROWDED_CORE, masters=walled_masters("fakeram7_64x21"))

    core = CROWDED_CORE[0] * CROWDED_CORE[1] / 1e6
    macros = 29 * 5.51 * 11.2
    cells = design.cell_area_um2()
    assert budget["unit"] == "um2"
    assert budget["core"] == pytest.approx(core, rel=1e-6, abs=0.01)
    assert budget["obstacles"] == pytest.approx(0, abs=0.01)
    assert budget["free"] == pytest.approx(core, rel=1e-6, abs=0.01)
    assert budget["macros"] == pytest.approx(macros, rel=1e-6, abs=0.01)
    assert budget["macros"] + budget["halos"] == pytest.approx(29 * halo_area_um2("fakeram7_64x21"),
                                                               rel=1e-6, abs=0.01)
    assert budget["cells"] == pytest.approx(cells, rel=1e-6, abs=0.01)
    assert budget["cells_grown"] == pytest.approx(cells * (1 + 0.15) / 0.60, rel=1e-6, abs=0.01)
    assert budget["channels"] > 0 and budget["io_keepouts"] > 0
    parts = ("macros", "halos", "channels", "io_keepouts", "cells_grown")
    assert budget["required"] == pytest.approx(sum(budget[key] for key in parts), rel=1e-6, abs=0.01)
    assert budget["slack"] == pytest.approx(budget["free"] - budget["required"], rel=1e-6, abs=0.01)
    assert budget["slack"] >= 0


def test_check_fit_raises_plan_error(work):
    from brotula.errors import PlanError

    with pytest.raises(PlanError):
        fit_in_python(work, crowded_design(100), CROWDED_CORE)
