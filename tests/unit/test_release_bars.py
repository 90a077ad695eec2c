import copy
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "figures"
BASELINE = "release-replay"
CANDIDATES = ["release-brotula", "release-seed2", "release-seed3"]
RUNS = [BASELINE] + CANDIDATES
PLAN_SECONDS = {"release-brotula": 412, "release-seed2": 436, "release-seed3": 398}
PASSED = "release: every bar and check passed"
FAILED = "release: FAIL"


# FAKE RELEASE TREE
@pytest.fixture(scope="module")
def figures(tmp_path_factory):
    case = tmp_path_factory.mktemp("release") / "figures"
    shutil.copytree(CASE, case)
    out = case / "figures.json"
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "figures.py"), "run", "--run", str(case / "run"),
                             "--signoff", str(case / "signoff"), "--check", str(case / "check.json"),
                             "--json", str(out)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return json.loads(out.read_text())


def improved(figures, share=0.75):
    candidate = copy.deepcopy(figures)
    for mode in candidate["setup"].values():
        mode["tns_ns"] *= share
        for clock in mode["clocks"].values():
            clock["tns_ns"] *= share
    return candidate


def plan_log(seconds):
    steps = ["snapshot", "netlist and Liberty", "timing of the modes", "dataflow", "candidate 0",
             "trials of the candidates", "refinement round"]
    lines = [f"brotula: plan: {step} done at {round(seconds * (index + 1) / (len(steps) + 1))} s"
             for index, step in enumerate(steps)]
    return "\n".join(lines + [f"brotula: plan: grid check done at {seconds} s", ""])


class Tree:
    def __init__(self, root, figures):
        self.signoff = root / "signoff"
        self.flow = root / "flow"
        for run in RUNS:
            data = copy.deepcopy(figures) if run == BASELINE else improved(figures)
            data["run"] = f"build/core/{run}"
            self.write_figures(run, data)
            self.write(run, "signoff.status", "pass\n")
            self.write(run, "brotula-check.status", "pass\n")
        for run, seconds in PLAN_SECONDS.items():
            (self.flow / run).mkdir(parents=True)
            (self.flow / run / "plan.log").write_text(plan_log(seconds))

    def folder(self, run):
        return self.signoff / f"core-{run}"

    def write(self, run, name, text):
        self.folder(run).mkdir(parents=True, exist_ok=True)
        (self.folder(run) / name).write_text(text)

    def write_figures(self, run, data):
        self.write(run, "figures.json", json.dumps(data, indent=1) + "\n")

    def figures(self, run):
        return json.loads((self.folder(run) / "figures.json").read_text())

    def bars(self, run):
        return (self.folder(run) / "bars.txt").read_text()


@pytest.fixture
def tree(tmp_path, figures):
    return Tree(tmp_path, figures)


# The target runs in the checkout, so only its default outputs there could show a write outside
# the tree that it was given.
def checkout_outputs():
    outputs = {}
    for run in RUNS:
        for path in [ROOT / "build" / "signoff" / f"core-{run}" / "bars.txt", ROOT / "build" / "core" / run]:
            outputs[path] = path.stat().st_mtime_ns if path.exists() else None
    return outputs


def release_bars(tree):
    # A caller's make or release settings must not reach the target under test.
    environment = {name: value for name, value in os.environ.items()
                   if not name.startswith("MAKE") and name not in {"MFLAGS", "GNUMAKEFLAGS"}
                   and not name.startswith("RELEASE_")}
    before = checkout_outputs()
    result = subprocess.run(["make", "-C", str(ROOT), "release-bars", f"RELEASE_SIGNOFF={tree.signoff}",
                             f"RELEASE_FLOW={tree.flow}"], capture_output=True, text=True, timeout=300,
                            env=environment)
    assert checkout_outputs() == before
    return result


def printed(result):
    return [line for line in result.stdout.splitlines() if not line.startswith(("make:", "make["))]


def bar_rows(text):
    rows = [line.split("|")[1:-1] for line in text.splitlines() if line.startswith("| ") and "---" not in line]
    return {cells[0].strip(): [cell.strip() for cell in cells[1:]] for cells in rows[1:]}


def assert_everything_printed(result):
    lines = printed(result)
    for run in RUNS:
        assert [line for line in lines if line.startswith(f"signoff, {run}: ")], result.stdout
        assert [line for line in lines if line.startswith(f"brotula check, {run}")], result.stdout
    assert lines[-1] in {PASSED, FAILED}, result.stdout


def assert_failed(result, *messages):
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert_everything_printed(result)
    assert printed(result)[-1] == FAILED, output
    for message in messages:
        assert message in printed(result), output


# VERDICTS
def test_every_bar_and_check_passing(tree):
    result = release_bars(tree)
    assert result.returncode == 0, result.stdout + result.stderr
    assert_everything_printed(result)
    lines = printed(result)
    assert lines[-1] == PASSED
    for run in RUNS:
        assert f"signoff, {run}: pass" in lines
    for run in CANDIDATES:
        assert f"brotula check, {run}: pass" in lines
        bars = tree.bars(run)
        assert bars in result.stdout
        rows = bar_rows(bars)
        assert len(rows) == 12 and {cells[-1] for cells in rows.values()} == {"pass"}
        assert rows["brotula plan (s)"][2] == str(PLAN_SECONDS[run])
        assert "global-route overflow in macro channels, kept routes (gcells)" in rows
    assert not (tree.folder(BASELINE) / "bars.txt").exists()


def test_failing_bar_row_fails_the_release(tree):
    data = tree.figures("release-seed3")
    data["drc"] = 3
    tree.write_figures("release-seed3", data)
    result = release_bars(tree)
    assert_failed(result, "bars, release-seed3: FAIL (figures.py compare exit 1)")
    assert bar_rows(tree.bars("release-seed3"))["routed DRC violations"][-1] == "FAIL"
    assert tree.bars("release-seed3") in result.stdout
    assert not [line for line in printed(result) if line.startswith(("bars, release-brotula", "bars, release-seed2"))]


def test_congested_channel_fails_the_release(tree):
    data = tree.figures("release-brotula")
    data["channel_overflow"].update(status="fail", gcells=4)
    tree.write_figures("release-brotula", data)
    result = release_bars(tree)
    assert_failed(result, "bars, release-brotula: FAIL (figures.py compare exit 1)")
    assert bar_rows(tree.bars("release-brotula"))["global-route overflow in macro channels, kept routes (gcells)"][-1] \
        == "FAIL"


def test_plan_time_over_the_limit_fails_the_release(tree):
    (tree.flow / "release-seed2" / "plan.log").write_text(plan_log(900))
    result = release_bars(tree)
    assert_failed(result, "bars, release-seed2: FAIL (figures.py compare exit 1)")
    assert bar_rows(tree.bars("release-seed2"))["brotula plan (s)"][2:] == ["900", "FAIL"]


@pytest.mark.parametrize("run", [BASELINE, "release-seed2"])
def test_failing_signoff_fails_the_release(tree, run):
    tree.write(run, "signoff.status", "fail (exit 1)\n")
    assert_failed(release_bars(tree), f"signoff, {run}: fail (exit 1)")


@pytest.mark.parametrize("run", [BASELINE, "release-brotula"])
def test_missing_signoff_status_fails_the_release(tree, run):
    (tree.folder(run) / "signoff.status").unlink()
    assert_failed(release_bars(tree), f"signoff, {run}: missing")


@pytest.mark.parametrize("run", [BASELINE, "release-seed3"])
def test_failed_figures_fail_the_release(tree, run):
    tree.write(run, "figures.status", "figures.py run failed (exit 2)\n")
    assert_failed(release_bars(tree), "figures.py run failed (exit 2)")


def test_failing_brotula_check_of_a_candidate_fails_the_release(tree):
    tree.write("release-seed2", "brotula-check.status", "fail\n")
    assert_failed(release_bars(tree), "brotula check, release-seed2: fail")


def test_missing_brotula_check_of_a_candidate_fails_the_release(tree):
    (tree.folder("release-brotula") / "brotula-check.status").unlink()
    assert_failed(release_bars(tree), "brotula check, release-brotula: missing")


def test_failing_brotula_check_of_the_baseline_is_only_reported(tree):
    tree.write(BASELINE, "brotula-check.status", "fail\n")
    result = release_bars(tree)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = printed(result)
    assert [line for line in lines if line.startswith(f"brotula check, {BASELINE}") and line.endswith(": fail")]
    assert lines[-1] == PASSED


# UNREADABLE OR MISSING INPUT
def test_candidate_figures_without_channel_overflow_fail_the_release(tree):
    data = tree.figures("release-brotula")
    del data["channel_overflow"]
    tree.write_figures("release-brotula", data)
    result = release_bars(tree)
    assert_failed(result, "bars, release-brotula: FAIL (figures.py compare exit 2)")
    assert "bar 1 cannot be judged" in result.stderr


def test_missing_baseline_figures_fail_every_candidate(tree):
    (tree.folder(BASELINE) / "figures.json").unlink()
    assert_failed(release_bars(tree), *[f"bars, {run}: FAIL (figures.py compare exit 2)" for run in CANDIDATES])


def test_missing_candidate_run_fails_the_release(tree):
    shutil.rmtree(tree.folder("release-seed3"))
    result = release_bars(tree)
    assert_failed(result, "signoff, release-seed3: missing", "brotula check, release-seed3: missing")
    assert [line for line in printed(result) if line.startswith("bars, release-seed3: FAIL")]


def test_plan_log_without_a_plan_time_fails_the_release(tree):
    (tree.flow / "release-brotula" / "plan.log").write_text(
        "brotula: error: the run took longer than runtime_limit_s (900 s)\n")
    result = release_bars(tree)
    assert_failed(result, f"bars, release-brotula: FAIL (no plan time in {tree.flow}/release-brotula/plan.log)")
    assert "brotula plan (s)" not in bar_rows(tree.bars("release-brotula"))


def test_missing_plan_log_fails_the_release_after_printing_everything(tree):
    (tree.flow / "release-seed2" / "plan.log").unlink()
    result = release_bars(tree)
    assert_failed(result, f"bars, release-seed2: FAIL (no plan time in {tree.flow}/release-seed2/plan.log)")
    assert tree.bars("release-seed3") in result.stdout
