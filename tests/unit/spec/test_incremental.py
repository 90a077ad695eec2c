import pytest

from .conftest import assert_plan_ok, cache_design, report_rows, run_design, settings_text, um

CORE = (um(108.0), um(81.0))


def design(data_ways):
    return cache_design([("dcache", "fakeram7_64x21", data_ways), ("icache", "fakeram7_256x32", 2)],
                        core_lanes=40)


@pytest.fixture(scope="module")
def first_plan(tmp_path_factory):
    run = run_design(tmp_path_factory.mktemp("first"), design(2), "incremental", CORE,
                     settings=settings_text(away_share=0.02))
    assert_plan_ok(run)
    return run


def test_rerun_on_the_same_netlist_moves_nothing(first_plan, tmp_path):
    run = run_design(tmp_path, design(2), "incremental", CORE, settings=settings_text(away_share=0.02),
                     extra=("--previous", first_plan.out))
    assert_plan_ok(run)

    before = {macro["name"]: macro for macro in first_plan.load("plan.json")["macros"]}
    for macro in run.load("plan.json")["macros"]:
        assert macro["location"] == before[macro["name"]]["location"], macro["name"]
        assert macro["orient"] == before[macro["name"]]["orient"], macro["name"]
        assert macro["moved"] is False, macro["name"]


def test_added_way_keeps_or_explains_every_old_macro(first_plan, tmp_path):
    run = run_design(tmp_path, design(3), "incremental", CORE, settings=settings_text(away_share=0.02),
                     extra=("--previous", first_plan.out))
    assert_plan_ok(run)

    before = {macro["name"]: macro for macro in first_plan.load("plan.json")["macros"]}
    after = {macro["name"]: macro for macro in run.load("plan.json")["macros"]}
    assert set(after) == set(before) | {"dcache/ram2"}
    reasons = {row["macro"]: row["reason"] for row in report_rows(run.load("report.json"))}

    for name, macro in after.items():
        if name not in before:
            continue
        kept = (macro["location"] == before[name]["location"]
                and macro["orient"] == before[name]["orient"])
        assert macro["moved"] is not kept, f"{name}: moved={macro['moved']} but kept={kept}"
        if macro["moved"]:
            assert reasons[name] == "AREA", f"{name} moved with reason {reasons[name]!r}"
        elif reasons[name]:
            assert reasons[name] == "PREVIOUS", f"{name} kept with reason {reasons[name]!r}"
