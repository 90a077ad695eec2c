import json
import shutil

import pytest

from .conftest import assert_plan_ok, cache_design, named, run_design, settings_text, um

CORE = (um(81.0), um(64.8))
WORK = {"restarts": 4, "moves": 3000}


def design():
    return cache_design([("dcache", "fakeram7_64x21", 2), ("icache", "fakeram7_256x32", 2),
                         ("tlb", "fakeram7_64x21", 1)], core_lanes=40)


def plan_once(folder, **settings):
    return run_design(folder, design(), "determinism", CORE, settings=settings_text(**WORK, **settings))


def keep(run, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("plan.json", "plan.tcl"):
        if (run.out / name).exists():
            shutil.copy(run.out / name, folder / name)
    return folder


def without_settings_file(folder):
    """plan.json and plan.tcl less what a changed settings file must change: the settings
    copy, the settings hash and the comment lines that carry the hashes."""
    plan = json.loads((folder / "plan.json").read_text())
    plan.pop("settings", None)
    plan.get("inputs", {}).pop("settings", None)
    script = [line for line in (folder / "plan.tcl").read_text().splitlines()
              if not line.lstrip().startswith("#")]
    return plan, script


@pytest.fixture(scope="module")
def reference(tmp_path_factory):
    folder = tmp_path_factory.mktemp("determinism")
    run = plan_once(folder / "inputs", processes=1)
    assert_plan_ok(run)
    return run, keep(run, folder / "first")


def test_same_inputs_and_seed_give_the_same_bytes(reference, tmp_path):
    run, first = reference
    again = plan_once(run.inputs["snapshot"].parent, processes=1)
    assert_plan_ok(again)
    second = keep(again, tmp_path / "second")
    for name in ("plan.json", "plan.tcl"):
        assert (first / name).read_bytes() == (second / name).read_bytes(), name


def test_process_count_does_not_change_the_plan(reference, tmp_path):
    run, first = reference
    parallel = plan_once(tmp_path / "inputs", processes=4)
    assert_plan_ok(parallel)
    plan, script = without_settings_file(keep(parallel, tmp_path / "parallel"))
    reference_plan, reference_script = without_settings_file(first)
    assert plan == reference_plan
    assert script == reference_script
    assert parallel.load("plan.json")["settings"]["processes"] == 4


def test_runtime_limit_is_an_error_or_changes_nothing(reference, tmp_path):
    run, first = reference
    limited = plan_once(tmp_path / "inputs", processes=1, runtime_limit_s=0.001)
    if limited.code == 0:
        plan, script = without_settings_file(keep(limited, tmp_path / "limited"))
        assert (plan, script) == without_settings_file(first)
    else:
        assert limited.code == 2, limited.stderr
        assert limited.error_line.startswith("brotula: error: ")
        assert not (limited.out / "plan.json").exists()
        assert not (limited.out / "plan.tcl").exists()


def test_seed_option_overrides_the_settings(reference, tmp_path):
    run, first = reference
    seeded = run_design(tmp_path / "inputs", design(), "determinism", CORE,
                        settings=settings_text(**WORK, processes=1),
                        extra=("--seed", "7"))
    assert_plan_ok(seeded)
    plan = seeded.load("plan.json")
    assert plan["seed"] == 7
    header = [line for line in (seeded.out / "plan.tcl").read_text().splitlines()
              if line.startswith("#")]
    assert any(named("7", line) and "seed" in line.lower() for line in header), header
    assert json.loads((first / "plan.json").read_text())["seed"] == 1
