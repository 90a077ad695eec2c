import json
import os
import re
import shutil
import tempfile
import time
from pathlib import Path

import pytest

from .conftest import (OUTPUTS, PlanRun, assert_plan_error, assert_plan_ok, brotula, measured_limit,
                       mini_file, platform, run_plan, settings_text, sha256, small_inputs, small_snapshot,
                       stale_out)
from .test_tree_trial import MINI_SDC, liberty, rc_script

pytestmark = pytest.mark.openroad

ROW_HALO_UM = 2.0
LOG_FOLDER = "brotula-log-"
EARLIER_LOG = "grid-round1-candidate3.log"  # no run below writes this name
FAILS = "the plan fails the grid check: "
NOT_RUN_LINE = "brotula: plan: the grid check was not run, because --snapshot gives no database"
PASS_SENTENCE = ("The kept plan passes the grid check: pdngen ran on it after the rows were cut "
                 "2 um from the macros.")
NOT_RUN_SENTENCE = ("The grid check was not run, because --snapshot gives no database, so pdngen "
                    "has not judged this plan.")

# PDN SCRIPTS
# Each failing script is the platform's flat-core grid with a few lines added. The lines only fire
# once the macros are FIXED, so that brotula's extraction, which sources the same script on the
# unplaced floorplan, still succeeds and the fault reaches the grid check alone.

PLACED_MACROS = """set grid_test_placed {}
foreach grid_test_inst [[ord::get_db_block] getInsts] {
  if { [[$grid_test_inst getMaster] isBlock] && [$grid_test_inst getPlacementStatus] in {FIRM LOCKED} } {
    set grid_test_box [$grid_test_inst getBBox]
    dict set grid_test_placed [$grid_test_inst getName] [list [$grid_test_box xMin] [$grid_test_box yMin] \\
      [$grid_test_box xMax] [$grid_test_box yMax] [$grid_test_inst getOrient]]
  }
}
"""

TCL_ERROR_TEXT = "grid test: the straps refuse this placement"
ERROR_LINE = "[ERROR GRD-0001] grid test: no strap reaches the placed macros."
LATER_ERROR_LINE = "[ERROR GRD-0002] grid test: a second fault."


def flat_grid():
    return platform("openRoad", "pdn", "grid_strategy-M1-M2-M5-M6.tcl").read_text()


def tcl_text(text):
    return "{" + text + "}"


def when_placed(action, fingerprint=None):
    """Tcl that runs action once every macro is FIXED, or, with a fingerprint, only when the macros
    sit exactly at the boxes and orientations of that plan.json macro list."""
    if fingerprint is None:
        condition = "[dict size $grid_test_placed] > 0"
    else:
        expected = " ".join(f"{{{macro['name']}}} {{{' '.join(map(str, macro['bbox']))} {macro['orient']}}}"
                            for macro in sorted(fingerprint, key=lambda macro: macro["name"]))
        condition = f"[lsort -stride 2 -index 0 $grid_test_placed] eq [list {expected}]"
    return PLACED_MACROS + f"if {{ {condition} }} {{\n{action}\n}}\n"


def raising(fingerprint=None):
    return flat_grid() + when_placed(f"error {tcl_text(TCL_ERROR_TEXT)}", fingerprint)


def printing(fingerprint=None):
    action = (f"puts {tcl_text('  ' + ERROR_LINE + '  ')}\n"
              f"puts {tcl_text(LATER_ERROR_LINE)}")
    return flat_grid() + when_placed(action, fingerprint)


def write_script(folder, name, text):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / name
    path.write_text(text)
    return path


# RUNS ON THE MINI BLOCK

def openroad_present():
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on the path, so the grid check cannot run")


def plan_mini(folder, pdn, out=None, extra=(), earlier_log=False, **settings):
    """brotula plan on the mini floorplan with the given PDN script. Stale outputs are planted
    first, so that an error can be seen to clear them, and with earlier_log a grid check log of
    an earlier run too."""
    openroad_present()
    folder, out = stale_out(folder, out)
    if earlier_log:
        (out / EARLIER_LOG).write_text("grid check log of an earlier run\n")
    settings_file = folder / "settings.toml"
    settings_file.write_text(settings_text(**{"row_halo_um": ROW_HALO_UM, **settings}))
    database = mini_file("2_1_floorplan.odb")
    inputs = {"database": database, "netlist": mini_file("1_2_yosys.v"), "sdc": MINI_SDC,
              "pdn": Path(pdn), "rc": rc_script(), "settings": settings_file}
    arguments = ["plan", "--odb", database, "--netlist", inputs["netlist"], "--mode", f"func={MINI_SDC}",
                 "--pdn", pdn, "--rc", inputs["rc"], "--settings", settings_file, "--out", out]
    for path in liberty():
        arguments += ["--liberty", path]
    arguments += list(extra)
    hashes = {name: sha256(path) for name, path in inputs.items()}
    result = brotula(*arguments)
    return PlanRun(result.returncode, result.stdout, result.stderr, out, inputs, hashes)


def failure_text(text):
    """MESSAGE and PATH, as printed, of the first grid check failure in text."""
    match = re.search(re.escape(FAILS) + r"(.*) \(log (\S+)\)$", text, re.M)
    assert match, f"no grid check failure in:\n{text}"
    return match.group(1), match.group(2)


def failure_parts(text):
    message, log = failure_text(text)
    return message, Path(log)


def log_name(round_number, candidate):
    return f"grid-round{round_number}-candidate{candidate}.log"


def assert_plan_log(run, text, name, message):
    """The grid check failure in text gives message and names the log as --out joined with name,
    and that log, kept in the output folder, holds the message."""
    found, log = failure_text(text)
    assert found == message, text
    assert log == os.path.join(str(run.out), name), f"the log is named {log}, not --out joined with {name}"
    assert (run.out / name).is_file(), f"the grid check's log {name} was not kept in {run.out}"
    assert message in (run.out / name).read_text(), f"the log {name} does not hold {message!r}"


def assert_kept_log(log, message):
    assert log.is_file(), f"the grid check's log {log} was not kept"
    assert log.parent.name.startswith(LOG_FOLDER), f"{log} is not in a {LOG_FOLDER} folder"
    assert log.parent.parent == Path(tempfile.gettempdir()), f"{log} is not under the temporary folder"
    assert message in log.read_text(), f"the log {log} does not hold {message!r}"


def drop_lines(stdout):
    return [line for line in stdout.splitlines() if "drops out" in line or "is not kept" in line]


@pytest.fixture(scope="module")
def passing(tmp_path_factory):
    """Two runs of the mini block with the flat-core grid and refine = false."""
    folder = tmp_path_factory.mktemp("grid-pass")
    pdn = write_script(folder, "pdn.tcl", flat_grid())
    return [plan_mini(folder / f"run{index}", pdn, refine=False) for index in range(2)]


@pytest.fixture(scope="module")
def candidate_plans(tmp_path_factory):
    """The macros of candidates 0 and 1 of a two-candidate run at seed 1, each taken from a run
    with refine = false at that candidate's seed."""
    folder = tmp_path_factory.mktemp("grid-candidates")
    pdn = write_script(folder, "pdn.tcl", flat_grid())
    restarts = 2  # the unit settings' restarts
    plans = []
    for candidate in range(2):
        run = plan_mini(folder / f"candidate{candidate}", pdn, refine=False, seed=1 + candidate * restarts)
        assert_plan_ok(run)
        plans.append(run.load("plan.json")["macros"])
    assert [macro["bbox"] for macro in plans[0]] != [macro["bbox"] for macro in plans[1]], (
        "the two candidates are placed alike, so no grid script can tell them apart")
    return plans


# PASSING PLAN

def test_passing_plan_records_pass_everywhere(passing):
    run = passing[0]
    assert_plan_ok(run)
    assert not drop_lines(run.stdout), run.stdout
    assert FAILS not in run.stdout + run.stderr

    plan = run.load("plan.json")
    assert plan["settings"]["row_halo_um"] == ROW_HALO_UM
    assert [entry["grid"] for entry in plan["rounds"]] == ["pass"]
    assert "error" not in plan["rounds"][0]

    report = run.load("report.json")
    assert report["grid"] == {"status": "pass", "row_halo": ROW_HALO_UM, "failed": []}
    markdown = (run.out / "report.md").read_text()
    assert PASS_SENTENCE in markdown
    assert re.search(r"^## Grid check$", markdown, re.M)


def test_passing_plan_is_deterministic(passing):
    for run in passing:
        assert_plan_ok(run)
    for name in ("plan.json", "plan.tcl"):
        assert (passing[0].out / name).read_bytes() == (passing[1].out / name).read_bytes(), name


def test_row_halo_defaults_to_zero(work):
    netlist, slacks, sdc = small_inputs()
    run = run_plan(work, small_snapshot(), netlist, slacks=slacks, sdc=sdc)
    assert_plan_ok(run)
    assert run.load("plan.json")["settings"]["row_halo_um"] == 0.0


# FAILING PLAN WITHOUT REFINEMENT

@pytest.mark.parametrize("script, message", [(raising, TCL_ERROR_TEXT), (printing, ERROR_LINE)],
                         ids=["tcl-error", "error-line"])
def test_failed_check_is_the_run_error(work, script, message):
    pdn = write_script(work, "pdn.tcl", script())
    run = plan_mini(work, pdn, earlier_log=True, refine=False)
    name = log_name(0, 0)
    line = assert_plan_error(run, logs=[name])
    assert line.startswith("brotula: error: " + FAILS), line
    assert_plan_log(run, line, name, message)
    assert not drop_lines(run.stdout), run.stdout


# CANDIDATES AND THE REFINED PLAN

def test_failing_candidate_drops_out(tmp_path, candidate_plans):
    pdn = write_script(tmp_path, "pdn.tcl", printing(candidate_plans[0]))
    runs = [plan_mini(tmp_path / f"run{index}", pdn, earlier_log=True, refine=True, candidates=2)
            for index in range(2)]
    run = runs[0]
    name = log_name(0, 0)
    assert_plan_ok(run, logs=[name])

    drops = drop_lines(run.stdout)
    assert len(drops) == 1 and drops[0].startswith("brotula: plan: candidate 0 drops out: " + FAILS), drops
    assert_plan_log(run, drops[0], name, ERROR_LINE)

    plan = run.load("plan.json")
    first = [entry for entry in plan["rounds"] if entry["round"] == 0]
    assert [entry["candidate"] for entry in first] == [0, 1]
    assert first[0]["grid"] == "fail" and first[0]["kept"] is False
    assert first[0]["error"] == FAILS + ERROR_LINE
    assert first[0]["tns"]["func"] < 0, "a candidate that fails the grid check keeps its TNS"
    assert first[1]["grid"] == "pass"
    kept = [entry for entry in plan["rounds"] if entry["kept"]]
    assert len(kept) == 1 and kept[0]["grid"] == "pass" and kept[0]["candidate"] == 1
    assert all(entry["grid"] == "pass" for entry in plan["rounds"] if entry["round"] == 1)

    full = f"{FAILS}{ERROR_LINE} (log {name})"
    report = run.load("report.json")
    assert report["grid"]["status"] == "pass"
    assert report["grid"]["failed"] == [{"round": 0, "candidate": 0, "message": full, "log": name}]
    markdown = (run.out / "report.md").read_text()
    assert f"Round 0, candidate 0: {full}" in markdown
    assert PASS_SENTENCE in markdown
    header = next(line for line in markdown.splitlines() if line.startswith("| round |"))
    assert header.rstrip().endswith("| kept | grid |"), header
    assert re.search(r"^\| 0 \| 0 \| .*\| no \| fail \|$", markdown, re.M), markdown

    assert_plan_ok(runs[1], logs=[name])
    assert_plan_log(runs[1], drop_lines(runs[1].stdout)[0], name, ERROR_LINE)
    for output in OUTPUTS:
        assert (run.out / output).read_bytes() == (runs[1].out / output).read_bytes(), output


def test_no_candidate_left_is_candidate_zero_error(work):
    pdn = write_script(work, "pdn.tcl", raising())
    run = plan_mini(work, pdn, earlier_log=True, refine=True, candidates=2)
    names = [log_name(0, 0), log_name(0, 1)]
    line = assert_plan_error(run, logs=names)
    drops = drop_lines(run.stdout)
    assert [drop.split(":")[2].strip() for drop in drops] == ["candidate 0 drops out",
                                                               "candidate 1 drops out"], drops
    for drop, name in zip(drops, names):
        assert_plan_log(run, drop, name, TCL_ERROR_TEXT)
    assert line == "brotula: error: " + drops[0].split(" drops out: ", 1)[1]
    assert_plan_log(run, line, names[0], TCL_ERROR_TEXT)


def test_failing_refined_plan_is_not_kept(tmp_path, candidate_plans):
    pdn = write_script(tmp_path, "pass.tcl", flat_grid())
    first = plan_mini(tmp_path / "first", pdn, refine=True, candidates=1)
    assert_plan_ok(first)
    rounds = first.load("plan.json")["rounds"]
    assert [entry["kept"] for entry in rounds] == [False, True], (
        "the refined plan of seed 1 is not kept even with a passing grid, so it cannot be singled out")
    refined = first.load("plan.json")["macros"]
    assert [macro["bbox"] for macro in refined] != [macro["bbox"] for macro in candidate_plans[0]]

    pdn = write_script(tmp_path, "fail.tcl", raising(refined))
    run = plan_mini(tmp_path / "second", pdn, earlier_log=True, refine=True, candidates=1)
    name = log_name(1, 0)
    assert_plan_ok(run, logs=[name])
    drops = drop_lines(run.stdout)
    assert len(drops) == 1 and drops[0].startswith(
        "brotula: plan: the refined plan is not kept: " + FAILS), drops
    assert_plan_log(run, drops[0], name, TCL_ERROR_TEXT)

    rounds = run.load("plan.json")["rounds"]
    assert [(entry["round"], entry["kept"], entry["grid"]) for entry in rounds] == [
        (0, True, "pass"), (1, False, "fail")]
    assert rounds[1]["error"] == FAILS + TCL_ERROR_TEXT
    assert run.load("plan.json")["macros"] == candidate_plans[0]
    full = f"{FAILS}{TCL_ERROR_TEXT} (log {name})"
    assert run.load("report.json")["grid"]["failed"] == [
        {"round": 1, "candidate": 0, "message": full, "log": name}]
    assert f"Round 1, candidate 0: {full}" in (run.out / "report.md").read_text()


def test_incremental_run_is_checked(tmp_path, passing):
    previous = tmp_path / "previous"
    shutil.copytree(passing[0].out, previous)

    pdn = write_script(tmp_path, "pass.tcl", flat_grid())
    run = plan_mini(tmp_path / "pass", pdn, extra=["--previous", previous], refine=True, candidates=2)
    assert_plan_ok(run)
    assert all(entry["grid"] == "pass" for entry in run.load("plan.json")["rounds"])

    pdn = write_script(tmp_path, "fail.tcl", printing())
    run = plan_mini(tmp_path / "fail", pdn, extra=["--previous", previous], refine=True, candidates=2)
    names = [log_name(0, 0), log_name(0, 1)]
    line = assert_plan_error(run, logs=names)
    assert_plan_log(run, line, names[0], ERROR_LINE)
    drops = drop_lines(run.stdout)
    assert len(drops) == 2, run.stdout
    for drop, name in zip(drops, names):
        assert_plan_log(run, drop, name, ERROR_LINE)


def test_check_past_runtime_limit_is_an_error(work):
    # The limit is measured on a whole plan with a passing grid (a fixed 40 s ran out before the
    # grid check beside four flow runs). The grid script then hangs far past the limit.
    start = time.monotonic()
    assert_plan_ok(plan_mini(work / "passing", write_script(work, "flat.tcl", flat_grid()), refine=False))
    limit = measured_limit(time.monotonic() - start)
    pdn = write_script(work, "pdn.tcl", flat_grid() + when_placed("after 3600000"))
    run = plan_mini(work, pdn, refine=False, runtime_limit_s=limit)
    line = assert_plan_error(run)
    assert f"the grid check was still running when runtime_limit_s ({limit} s) ran out" in line, line
    log = re.search(r"\(log (\S+)\)$", line)
    assert log and Path(log.group(1)).is_file(), line


# RUN FROM A SNAPSHOT

def test_snapshot_run_marks_check_not_run(work):
    netlist, slacks, sdc = small_inputs()
    run = run_plan(work, small_snapshot(), netlist, slacks=slacks, sdc=sdc,
                   settings=settings_text(row_halo_um=ROW_HALO_UM))
    assert_plan_ok(run)

    lines = run.stdout.splitlines()
    assert lines.count(NOT_RUN_LINE) == 1, run.stdout
    position = lines.index(NOT_RUN_LINE)
    assert position > 0 and re.fullmatch(r"brotula: plan: snapshot done at \d+ s", lines[position - 1]), (
        run.stdout)

    rounds = run.load("plan.json")["rounds"]
    assert rounds and all(entry["grid"] == "not run" for entry in rounds)
    assert run.load("report.json")["grid"] == {"status": "not run", "row_halo": ROW_HALO_UM, "failed": []}
    assert NOT_RUN_SENTENCE in (run.out / "report.md").read_text()


# PYTHON INTERFACE

@pytest.fixture(scope="module")
def mini_plan_tcl(passing):
    assert_plan_ok(passing[0])
    return mini_file("2_1_floorplan.odb"), passing[0].out / "plan.tcl"


def grid(database, plan_tcl, pdn, **options):
    from brotula.grid import run_grid

    openroad_present()
    return run_grid(str(database), str(plan_tcl), str(pdn), **options)


def test_run_grid_pass_leaves_no_log(work, mini_plan_tcl):
    before = sha256(mini_plan_tcl[0])
    result = grid(*mini_plan_tcl, write_script(work, "pdn.tcl", flat_grid()), row_halo_um=ROW_HALO_UM)
    assert result == {"status": "pass", "message": None, "log": None}
    assert sha256(mini_plan_tcl[0]) == before, "the grid check changed the floorplan database"


def test_run_grid_pass_keeps_log_in_workdir(work, mini_plan_tcl):
    workdir = work / "grid"
    workdir.mkdir()
    result = grid(*mini_plan_tcl, write_script(work, "pdn.tcl", flat_grid()), row_halo_um=ROW_HALO_UM,
                  workdir=str(workdir))
    assert result["status"] == "pass" and result["message"] is None
    assert Path(result["log"]) == workdir / "grid.log" and (workdir / "grid.log").is_file()


@pytest.mark.parametrize("script, message", [(raising, TCL_ERROR_TEXT), (printing, ERROR_LINE)],
                         ids=["tcl-error", "error-line"])
def test_run_grid_failure_message_and_log(work, mini_plan_tcl, script, message):
    result = grid(*mini_plan_tcl, write_script(work, "pdn.tcl", script()), row_halo_um=ROW_HALO_UM)
    assert result["status"] == "fail"
    log = Path(result["log"])
    assert result["message"] == f"{FAILS}{message} (log {log})"
    assert_kept_log(log, message)


@pytest.mark.parametrize("line", ["Error: grid test: a strap has no via.",
                                  "Error 12: grid test: a strap has no via."], ids=["plain", "numbered"])
def test_run_grid_error_line_forms(work, mini_plan_tcl, line):
    result = grid(*mini_plan_tcl, write_script(work, "pdn.tcl", flat_grid() + f"puts {tcl_text(line)}\n"),
                  row_halo_um=ROW_HALO_UM)
    assert result["status"] == "fail"
    assert result["message"] == f"{FAILS}{line} (log {result['log']})"


def test_run_grid_pdngen_failure(work, mini_plan_tcl):
    crowded = flat_grid().replace("-layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4}",
                                  "-layer {M5} -width {0.12} -spacing {0.072} -pitch {0.25}")
    assert crowded != flat_grid()
    result = grid(*mini_plan_tcl, write_script(work, "pdn.tcl", crowded), row_halo_um=ROW_HALO_UM)
    assert result["status"] == "fail"
    message, log = failure_parts(result["message"])
    assert message.startswith("[ERROR PDN-") and message == message.strip(), message
    assert_kept_log(log, message)


def test_run_grid_failure_log_stays_in_workdir(work, mini_plan_tcl):
    workdir = work / "grid"
    workdir.mkdir()
    result = grid(*mini_plan_tcl, write_script(work, "pdn.tcl", printing()), row_halo_um=ROW_HALO_UM,
                  workdir=str(workdir))
    assert result["status"] == "fail"
    assert Path(result["log"]) == workdir / "grid.log"
    assert result["message"] == f"{FAILS}{ERROR_LINE} (log {workdir / 'grid.log'})"
    assert ERROR_LINE in (workdir / "grid.log").read_text()


# The probe fails the plan when a row is left closer than the probe's distance to a macro, so it
# shows at which distance the check cut the rows before the PDN script ran.
ROW_PROBE = """set probe_block [ord::get_db_block]
set probe_reach [expr { round(REACH * [$probe_block getDbUnitsPerMicron]) - 1 }]
foreach probe_inst [$probe_block getInsts] {
  if { ![[$probe_inst getMaster] isBlock] } {
    continue
  }
  set box [$probe_inst getBBox]
  foreach probe_row [$probe_block getRows] {
    set row [$probe_row getBBox]
    if { [$row xMin] < [$box xMax] + $probe_reach && [$row xMax] > [$box xMin] - $probe_reach
         && [$row yMin] < [$box yMax] + $probe_reach && [$row yMax] > [$box yMin] - $probe_reach } {
      puts "\\[ERROR GRD-0003\\] row [$probe_row getName] lies within REACH um of [$probe_inst getName]"
      return
    }
  }
}
"""


# plan.tcl already cuts the rows at its own row halo of 2 um, so the probe looks further out.
@pytest.mark.parametrize("row_halo, status", [(3.0, "pass"), (ROW_HALO_UM, "fail")])
def test_run_grid_cuts_rows_at_row_halo(work, mini_plan_tcl, row_halo, status):
    pdn = write_script(work, "pdn.tcl", ROW_PROBE.replace("REACH", "3.0") + flat_grid())
    result = grid(*mini_plan_tcl, pdn, row_halo_um=row_halo)
    assert result["status"] == status, result["message"]
    if status == "fail":
        assert "[ERROR GRD-0003]" in result["message"]


# Two arrays 1.5 um apart leave a channel of rows that no M5 strap reaches, which pdngen cannot
# repair (PDN-0179) unless the row cut removes those rows.
CHANNEL_PLAN = """place_macro -macro_name bank0/ram -location {2.16 2.16} -orientation R0
place_macro -macro_name bank1/ram -location {9.17 2.16} -orientation R0
place_macro -macro_name bank2/ram -location {30 2.16} -orientation R0
place_macro -macro_name bank3/ram -location {30 30} -orientation R0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
"""


@pytest.mark.parametrize("row_halo, status", [(0.0, "fail"), (1.0, "pass")])
def test_run_grid_unrepairable_channel(work, row_halo, status):
    plan = write_script(work, "plan.tcl", CHANNEL_PLAN)
    result = grid(mini_file("2_1_floorplan.odb"), plan, write_script(work, "pdn.tcl", flat_grid()),
                  row_halo_um=row_halo)
    assert result["status"] == status, result["message"]
    if status == "fail":
        message, log = failure_parts(result["message"])
        assert message == "[ERROR PDN-0179] Unable to repair all channels."
        assert_kept_log(log, message)
        assert "PDN-0178" in log.read_text()


# CHECKS WITHOUT A VERDICT

def test_run_grid_script_that_ends_session_gives_no_verdict(work, mini_plan_tcl):
    from brotula.errors import ToolError

    pdn = write_script(work, "pdn.tcl", flat_grid() + "exit 0\n")
    with pytest.raises(ToolError):
        grid(*mini_plan_tcl, pdn, row_halo_um=ROW_HALO_UM)


def test_run_grid_plan_error_before_row_cut_gives_no_verdict(work, mini_plan_tcl):
    from brotula.errors import ToolError

    broken = write_script(work, "plan.tcl", "error {grid test: the plan refuses this database}\n"
                          + mini_plan_tcl[1].read_text())
    with pytest.raises(ToolError):
        grid(mini_plan_tcl[0], broken, write_script(work, "pdn.tcl", flat_grid()), row_halo_um=ROW_HALO_UM)


def missing_tool_error(work, mini_plan_tcl, monkeypatch):
    from brotula.errors import PlanError

    monkeypatch.setenv("BROTULA_OPENROAD", str(work / "no-such-openroad"))
    with pytest.raises(PlanError) as caught:
        grid(*mini_plan_tcl, write_script(work, "pdn.tcl", flat_grid()), row_halo_um=ROW_HALO_UM)
    return caught.value


def test_run_grid_missing_tool_is_an_error(work, mini_plan_tcl, monkeypatch):
    assert "no-such-openroad" in str(missing_tool_error(work, mini_plan_tcl, monkeypatch))


def test_run_grid_missing_tool_is_a_tool_error(work, mini_plan_tcl, monkeypatch):
    from brotula.errors import ToolError

    assert isinstance(missing_tool_error(work, mini_plan_tcl, monkeypatch), ToolError)


@pytest.mark.parametrize("limit, words", [
    (None, "when the grid check's timeout of 5 s ran out"),
    (7.5, "the grid check was still running when runtime_limit_s (7.5 s) ran out"),
])
def test_run_grid_timeout_names_its_limit(work, mini_plan_tcl, limit, words):
    from brotula.errors import ToolError

    pdn = write_script(work, "pdn.tcl", "after 60000\n" + flat_grid())
    with pytest.raises(ToolError) as caught:
        grid(*mini_plan_tcl, pdn, row_halo_um=ROW_HALO_UM, timeout=5, runtime_limit_s=limit)
    text = str(caught.value)
    assert words in text, text
    assert "the grid check was still running" in text, text
    log = re.search(r"\(log (\S+)\)", text)
    assert log and Path(log.group(1)).is_file(), f"the timed-out check's log is not kept: {text}"
