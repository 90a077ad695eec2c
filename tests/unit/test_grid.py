import json
import re
import shutil
from pathlib import Path

import pytest

from brotula.errors import ToolError
from brotula.grid import GRID_FAILED, GRID_PASSED, GRID_START, grid_verdict, run_grid
from spec.conftest import platform, plan_mini
from spec.test_candidates import CHOICES, CandidateEngine, by_mode, run, seed_of, worse
from test_cli import UM, inputs, listing, one_error_line  # noqa: F401
from test_tool_logs import system_tmp  # noqa: F401

KEPT = re.compile(r"\(log (\S*brotula-log-[^/\s]+/grid\.log)\)$")


def log_of(*lines):
    return "\n".join(lines) + "\n"


# VERDICT FROM THE LOG

def test_pass_needs_its_marker_after_the_start():
    assert grid_verdict(log_of("[INFO PDN-0001] Inserting grid: top", GRID_START, GRID_PASSED)) == ("pass", None)
    assert grid_verdict(log_of(GRID_START, "[INFO PDN-0001] Inserting grid: top")) is None
    assert grid_verdict(log_of(GRID_PASSED)) is None


def test_first_error_line_after_the_start_is_the_message():
    text = log_of(GRID_START, "[WARNING PDN-0178] Remaining channel on M2 for nets: VSS",
                  "[ERROR PDN-0179] Unable to repair all channels.", GRID_FAILED + "PDN-0179")
    assert grid_verdict(text) == ("fail", "[ERROR PDN-0179] Unable to repair all channels.")


def test_tcl_error_without_an_error_line_gives_its_text():
    text = log_of(GRID_START, GRID_FAILED + 'invalid command name "add_pdn_stripes"')
    assert grid_verdict(text) == ("fail", 'invalid command name "add_pdn_stripes"')


def test_error_before_the_start_is_no_verdict():
    assert grid_verdict(log_of("[ERROR ODB-0000] planted failure")) is None
    assert grid_verdict(log_of("[ERROR ODB-0000] planted failure", GRID_START, GRID_PASSED)) == ("pass", None)


def test_error_line_after_a_pass_marker_still_fails():
    text = log_of(GRID_START, GRID_PASSED, "Error: channel left open")
    assert grid_verdict(text) == ("fail", "Error: channel left open")


# FAKE TOOL

def fake_openroad(folder, monkeypatch, body):
    path = folder / "fake-openroad"
    path.write_text("#!/bin/sh\n" + body)
    path.chmod(0o755)
    monkeypatch.setenv("BROTULA_OPENROAD", str(path))


@pytest.fixture
def files(tmp_path):
    folder = tmp_path / "inputs"
    folder.mkdir()
    for name in ("block.odb", "plan.tcl", "pdn.tcl"):
        (folder / name).write_text("placeholder\n")
    return folder


def run_files(files, **options):
    return run_grid(files / "block.odb", files / "plan.tcl", files / "pdn.tcl", row_halo_um=2.0, **options)


def test_fail_verdict_keeps_its_log(files, system_tmp, monkeypatch, tmp_path):
    fake_openroad(tmp_path, monkeypatch, f'echo "{GRID_START}"\necho "[ERROR PDN-0179] Unable to repair all '
                                         f'channels."\necho "{GRID_FAILED}PDN-0179"\nexit 1\n')
    result = run_files(files)
    assert result["status"] == "fail"
    match = KEPT.search(result["message"])
    assert match, result["message"]
    assert result["message"] == ("the plan fails the grid check: [ERROR PDN-0179] Unable to repair all channels. "
                                 f"(log {result['log']})")
    assert Path(match.group(1)) == result["log"] and result["log"].is_file()
    assert [path.name for path in system_tmp.iterdir()] == [result["log"].parent.name]


def test_pass_leaves_no_log_without_a_workdir(files, system_tmp, monkeypatch, tmp_path):
    fake_openroad(tmp_path, monkeypatch, f'echo "{GRID_START}"\necho "{GRID_PASSED}"\n')
    assert run_files(files) == {"status": "pass", "message": None, "log": None}
    assert list(system_tmp.iterdir()) == []


def test_log_stays_in_the_workdir(files, system_tmp, monkeypatch, tmp_path):
    fake_openroad(tmp_path, monkeypatch, f'echo "{GRID_START}"\necho "Error: no grid"\nexit 1\n')
    result = run_files(files, workdir=tmp_path / "work")
    assert result["status"] == "fail" and result["log"] == tmp_path / "work" / "grid.log"
    assert result["message"].endswith(f"(log {tmp_path / 'work' / 'grid.log'})")
    assert list(system_tmp.iterdir()) == []


@pytest.mark.parametrize("body, words", [
    ('echo "[ERROR ORD-0001] plan.tcl: macro list differs"\nexit 1\n', "openroad failed: [ERROR ORD-0001]"),
    (f'echo "{GRID_START}"\n', "the grid check gave no verdict"),
    ("exit 0\n", "the grid check gave no verdict"),
    (f'echo "{GRID_START}"\nsleep 30\n',
     "the grid check was still running when the grid check's timeout of 1 s ran out"),
], ids=["before-the-row-cut", "no-verdict", "silent", "time-out"])
def test_no_verdict_is_a_tool_error(files, system_tmp, monkeypatch, tmp_path, body, words):
    fake_openroad(tmp_path, monkeypatch, body)
    with pytest.raises(ToolError) as caught:
        run_files(files, timeout=1)
    assert words in caught.value.text, caught.value.text


# MINI BLOCK

def need_openroad():
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on the path, so pdngen cannot judge the plan")


@pytest.mark.openroad
def test_mini_plan_passes_and_says_so(tmp_path):
    need_openroad()
    _, out = plan_mini(tmp_path, refine=False, restarts=1, moves=200, row_halo_um=2.0)
    plan = json.loads((out / "plan.json").read_text())
    assert [entry["grid"] for entry in plan["rounds"]] == ["pass"]
    report = json.loads((out / "report.json").read_text())
    assert report["grid"] == {"status": "pass", "row_halo": 2.0, "failed": []}
    assert ("The kept plan passes the grid check: pdngen ran on it after the rows were cut 2 um from the macros."
            in (out / "report.md").read_text())


@pytest.mark.openroad
def test_mini_plan_with_a_failing_grid_script_fails(tmp_path, system_tmp):
    need_openroad()
    database, out = plan_mini(tmp_path, refine=False, restarts=1, moves=200)
    script = tmp_path / "pdn.tcl"
    script.write_text(platform("openRoad", "pdn", "grid_strategy-M1-M2-M5-M6.tcl").read_text()
                      + "add_pdn_stripe -grid {top} -layer {M9X} -width {0.1} -pitch {5.4} -offset {0}\n")
    result = run_grid(database, out / "plan.tcl", script, row_halo_um=2.0)
    assert result["status"] == "fail", result
    assert result["message"].startswith("the plan fails the grid check: ")
    assert KEPT.search(result["message"]), result["message"]
    assert result["log"].is_file()


# PLANNER

REPAIR = "the plan fails the grid check: [ERROR PDN-0179] Unable to repair all channels."
LOG_TEXT = "[ERROR PDN-0179] Unable to repair all channels.\n"
OUTPUTS = ["plan.json", "plan.tcl", "report.json", "report.md"]


def grid_log(round_number, candidate):
    return f"grid-round{round_number}-candidate{candidate}.log"


class GridEngine(CandidateEngine):
    """The stand-in grid check fails the plans whose seed is in failing, and a refined plan
    when refined_fails is set."""

    def __init__(self, tns, refined, failing=(), refined_fails=False):
        super().__init__(tns, refined)
        self.failing = set(failing)
        self.refined_fails = refined_fails

    def run_grid(self, **options):
        x, y = re.search(r"-location \{(\d+) (\d+)\}", Path(options["plan_tcl"]).read_text()).groups()
        seed, refined = int(y) // UM - 20, int(x) != 20 * UM
        if (self.refined_fails if refined else seed in self.failing):
            log = Path(options["workdir"]) / "grid.log"
            log.write_text(LOG_TEXT)
            return {"status": "fail", "log": log, "message": f"{REPAIR} (log {log})"}
        return {"status": "pass", "message": None, "log": None}


def test_candidate_failing_the_grid_check_drops_out(monkeypatch, inputs, tmp_path, system_tmp, capsys):
    values, chosen = CHOICES["worked-example"]
    tns = [by_mode(entry) for entry in values]
    GridEngine(tns, worse(tns[chosen]), failing=[seed_of(chosen)]).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out, candidates=3) == 0
    plan = json.loads((out / "plan.json").read_text())
    entries = sorted(plan["rounds"], key=lambda entry: (entry["round"], entry["candidate"]))
    assert [(entry["candidate"], entry["grid"], entry["kept"], entry.get("error")) for entry in entries] == [
        (0, "pass", True, None), (1, "fail", False, REPAIR), (2, "pass", False, None), (0, "pass", False, None)]
    assert entries[1]["tns"] == tns[1]

    # the report names the log alone, stdout names it in the output folder
    name = grid_log(0, 1)
    failed = json.loads((out / "report.json").read_text())["grid"]["failed"]
    assert failed == [{"round": 0, "candidate": 1, "message": f"{REPAIR} (log {name})", "log": name}]
    assert f"Round 0, candidate 1: {REPAIR} (log {name})" in (out / "report.md").read_text()
    assert f"brotula: plan: candidate 1 drops out: {REPAIR} (log {out / name})" in capsys.readouterr().out


def test_dropped_candidate_keeps_its_log_in_the_output_folder(monkeypatch, inputs, tmp_path, system_tmp, capsys):
    values, chosen = CHOICES["worked-example"]
    tns = [by_mode(entry) for entry in values]
    GridEngine(tns, worse(tns[chosen]), failing=[seed_of(1)]).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out, candidates=3) == 0
    assert listing(out) == [grid_log(0, 1), *OUTPUTS]
    assert (out / grid_log(0, 1)).read_text() == LOG_TEXT
    assert list(system_tmp.iterdir()) == []

    lines = [line for line in capsys.readouterr().out.splitlines() if "drops out" in line]
    assert lines == [f"brotula: plan: candidate 1 drops out: {REPAIR} (log {out / grid_log(0, 1)})"]


def test_refined_plan_failing_the_grid_check_is_not_kept(monkeypatch, inputs, tmp_path, system_tmp, capsys):
    tns = [by_mode((-300000.0, -600000.0))]
    better = {mode: value + 1000.0 for mode, value in tns[0].items()}
    GridEngine(tns, better, refined_fails=True).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out) == 0
    entries = json.loads((out / "plan.json").read_text())["rounds"]
    assert [(entry["round"], entry["grid"], entry["kept"]) for entry in entries] == [(0, "pass", True),
                                                                                     (1, "fail", False)]
    assert (f"brotula: plan: the refined plan is not kept: {REPAIR} (log {out / grid_log(1, 0)})"
            in capsys.readouterr().out)


def test_refined_plan_failure_keeps_its_log_under_round_1(monkeypatch, inputs, tmp_path, system_tmp, capsys):
    values, chosen = CHOICES["worked-example"]
    tns = [by_mode(entry) for entry in values]
    better = {mode: value + 1000.0 for mode, value in tns[chosen].items()}
    GridEngine(tns, better, refined_fails=True).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out, candidates=3) == 0
    name = grid_log(1, chosen)
    assert listing(out) == [name, *OUTPUTS]
    assert (out / name).read_text() == LOG_TEXT

    entries = json.loads((out / "plan.json").read_text())["rounds"]
    assert [entry for entry in entries if entry["kept"]][0]["round"] == 0
    assert [(entry["candidate"], entry["grid"], entry["error"]) for entry in entries if entry["round"] == 1] == [
        (chosen, "fail", REPAIR)]
    report = json.loads((out / "report.json").read_text())
    assert report["grid"]["failed"] == [{"round": 1, "candidate": chosen, "message": f"{REPAIR} (log {name})",
                                         "log": name}]
    assert f"Round 1, candidate {chosen}: {REPAIR} (log {name})" in (out / "report.md").read_text()
    assert f"brotula: plan: the refined plan is not kept: {REPAIR} (log {out / name})" in capsys.readouterr().out


def test_failed_check_gives_the_same_bytes_in_any_output_folder(monkeypatch, inputs, tmp_path, system_tmp):
    values, chosen = CHOICES["worked-example"]
    tns = [by_mode(entry) for entry in values]
    GridEngine(tns, worse(tns[chosen]), failing=[seed_of(2)]).install(monkeypatch)
    folders = [tmp_path / "one", tmp_path / "elsewhere" / "two"]
    for out in folders:
        assert run(inputs, out, candidates=3) == 0

    for name in OUTPUTS:
        assert (folders[0] / name).read_bytes() == (folders[1] / name).read_bytes(), name
    assert [listing(out) for out in folders] == [[grid_log(0, 2), *OUTPUTS]] * 2


def test_passing_run_removes_an_earlier_runs_grid_logs(monkeypatch, inputs, tmp_path, system_tmp):
    tns = [by_mode((-300000.0, -600000.0))] * 3
    GridEngine(tns, tns[0]).install(monkeypatch)
    out = tmp_path / "out"
    out.mkdir()
    for name in (grid_log(7, 3), grid_log(0, 1)):
        (out / name).write_text("stale\n")
    (out / "notes.txt").write_text("mine\n")
    assert run(inputs, out, candidates=3) == 0
    assert listing(out) == ["notes.txt", *OUTPUTS]


def test_run_ending_in_an_error_keeps_only_its_own_grid_logs(monkeypatch, inputs, tmp_path, system_tmp, capsys):
    tns = [by_mode((-300000.0, -600000.0))] * 3
    GridEngine(tns, tns[0], failing=[seed_of(candidate) for candidate in range(3)]).install(monkeypatch)
    out = tmp_path / "out"
    out.mkdir()
    for name in (grid_log(7, 3), *OUTPUTS):
        (out / name).write_text("stale\n")
    (out / "notes.txt").write_text("mine\n")
    assert run(inputs, out, candidates=3) == 2

    # candidate 0's message ends the run
    line = one_error_line(capsys, REPAIR)
    assert line == f"brotula: error: {REPAIR} (log {out / grid_log(0, 0)})"
    own = [grid_log(0, candidate) for candidate in range(3)]
    assert listing(out) == [*own, "notes.txt"]
    assert [(out / name).read_text() for name in own] == [LOG_TEXT] * 3


@pytest.mark.parametrize("settings", [{"candidates": 3}, {"refine": False}], ids=["every-candidate", "refine-off"])
def test_no_plan_left_is_an_error(monkeypatch, inputs, tmp_path, system_tmp, capsys, settings):
    tns = [by_mode((-300000.0, -600000.0))] * 3
    GridEngine(tns, tns[0], failing=[seed_of(candidate) for candidate in range(3)]).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out, **settings) == 2
    line = capsys.readouterr().err.strip()
    assert line.startswith("brotula: error: the plan fails the grid check: [ERROR PDN-0179]"), line
    assert line.endswith(f"(log {out / grid_log(0, 0)})"), line
    assert listing(out) == [grid_log(0, candidate) for candidate in range(settings.get("candidates", 1))]


def test_refine_off_failure_names_the_one_plans_log(monkeypatch, inputs, tmp_path, system_tmp, capsys):
    GridEngine([by_mode((-300000.0, -600000.0))], None, failing=[seed_of(0)]).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out, refine=False) == 2
    log = out / "grid-round0-candidate0.log"
    assert one_error_line(capsys, REPAIR) == f"brotula: error: {REPAIR} (log {log})"
    assert log.read_text() == LOG_TEXT
    assert listing(out) == [log.name]
    assert list(system_tmp.iterdir()) == []


def test_snapshot_run_says_the_check_was_not_run(monkeypatch, inputs, tmp_path, capsys):
    GridEngine([by_mode((-1.0, -1.0))], None).install(monkeypatch)
    out = tmp_path / "out"
    assert run(inputs, out, database=False) == 0
    captured = capsys.readouterr()
    assert "brotula: plan: the grid check was not run, because --snapshot gives no database" in captured.out
    assert captured.err == ""
    assert [entry["grid"] for entry in json.loads((out / "plan.json").read_text())["rounds"]] == ["not run"]
    assert json.loads((out / "report.json").read_text())["grid"]["status"] == "not run"
    assert ("The grid check was not run, because --snapshot gives no database, so pdngen has not judged this plan."
            in (out / "report.md").read_text())
