import pytest

from .conftest import assert_plan_ok, cache_design, run_design, slacks_for, um


def two_cache_design():
    # Every logic module holds between 100 and 210 of the 981 cells, under the 25% share,
    # so the hierarchical run keeps them as clusters and the flattened run has to find the
    # same cells by the walk alone.
    return cache_design([("dcache", "fakeram7_64x21", 2), ("icache", "fakeram7_256x32", 2)],
                        data_bits=32, write_stages=3, chain=3, core_lanes=120)


def flat_slacks(slacks):
    """The same slacks under the flattened instance names."""
    renamed = {}
    for mode, table in slacks["modes"].items():
        pins = {}
        for pin, slack in table["pins"].items():
            instance, terminal = pin.rsplit("/", 1)
            pins[f"{instance.replace('/', '.')}/{terminal}"] = slack
        renamed[mode] = dict(table, pins=pins)
    return dict(slacks, modes=renamed)


def assignment(plan):
    """For each macro group, keyed by its macros under hierarchical names: the cells of the
    clusters it is linked to, and the total weight of those links."""
    clusters = {cluster["name"]: cluster for cluster in plan["clusters"]}
    groups = {}
    for group in plan["groups"]:
        key = tuple(sorted(name.replace(".", "/") for name in group["macros"]))
        groups[group["name"]] = key
    result = {}
    for link in plan["dataflow"]:
        if not link["bits"] and not link["weight"]:
            continue
        key = groups[link["macro_group"]]
        entry = result.setdefault(key, {"cells": 0, "names": set(), "weight": 0.0,
                                        "clusters": set()})
        entry["weight"] += link["weight"]
        if link["cluster"] in entry["clusters"]:
            continue
        entry["clusters"].add(link["cluster"])
        cells = clusters[link["cluster"]]["cells"]
        if isinstance(cells, int):
            entry["cells"] += cells
        else:
            entry["cells"] += len(cells)
            entry["names"] |= {name.replace(".", "/") for name in cells}
    return result


@pytest.fixture(scope="module")
def both_runs(tmp_path_factory):
    design = two_cache_design()
    slacks = slacks_for(design)
    core = (um(81.0), um(81.0))
    hierarchical = run_design(tmp_path_factory.mktemp("hierarchical"), design, "cache_top", core,
                              slacks=slacks)
    flat = run_design(tmp_path_factory.mktemp("flat"), design, "cache_top", core, flat=True,
                      slacks=flat_slacks(slacks))
    return design, hierarchical, flat


def test_both_netlists_plan(both_runs):
    _, hierarchical, flat = both_runs
    assert_plan_ok(hierarchical)
    assert_plan_ok(flat)


def test_flattened_logic_is_split_by_the_walk(both_runs):
    _, hierarchical, flat = both_runs
    assert_plan_ok(hierarchical)
    assert_plan_ok(flat)

    assert any(cluster["flattened"] for cluster in flat.load("plan.json")["clusters"])
    assert not any(cluster["flattened"] for cluster in hierarchical.load("plan.json")["clusters"])


def test_same_macro_to_logic_assignment(both_runs):
    design, hierarchical, flat = both_runs
    assert_plan_ok(hierarchical)
    assert_plan_ok(flat)

    expected = {}
    for path, (master, _) in design.leaves.items():
        if master in design.macro_masters:
            expected.setdefault(path.split("/")[0], []).append(path)
    by_hierarchy = assignment(hierarchical.load("plan.json"))
    by_walk = assignment(flat.load("plan.json"))
    assert set(by_hierarchy) == set(by_walk) == {tuple(sorted(names)) for names in expected.values()}

    for key in by_hierarchy:
        group = key[0].split("/")[0]
        logic = {path for path, (master, _) in design.leaves.items()
                 if path.startswith(group + "/") and master not in design.macro_masters}
        assert by_hierarchy[key]["cells"] == len(logic), f"{key}: hierarchical run"
        assert by_walk[key]["cells"] == len(logic), f"{key}: flattened run"
        if by_walk[key]["names"]:
            assert by_walk[key]["names"] == logic
        assert by_walk[key]["weight"] == pytest.approx(by_hierarchy[key]["weight"], rel=1e-6)
