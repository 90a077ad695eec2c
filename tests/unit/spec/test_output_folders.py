import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from brotula.cli import main

from .conftest import LIBERTY, OUTPUTS, REPO, small_inputs, small_snapshot, write_inputs

SAME = ("brotula: error: --previous must name another folder than --out, whose earlier outputs a run "
        "deletes (the folder {out})")
INSIDE = ("brotula: error: --previous must not lie inside --out, where a run deletes files "
          "({previous} lies inside {out})")


# INPUTS AND EARLIER PLANS

def plan_arguments(inputs, out, *extra):
    arguments = ["plan", "--snapshot", str(inputs["snapshot"]), "--netlist", str(inputs["netlist"]),
                 "--liberty", str(LIBERTY), "--slacks", str(inputs["slacks"]),
                 "--settings", str(inputs["settings"]), "--out", str(out)]
    for name in sorted(inputs):
        if name.startswith("sdc_"):
            arguments += ["--mode", f"{name[4:]}={inputs[name]}"]
    return arguments + [str(argument) for argument in extra]


@pytest.fixture(scope="module")
def earlier(tmp_path_factory):
    """The inputs of the small case and one plan made from them."""
    folder = tmp_path_factory.mktemp("earlier")
    netlist, slacks, sdc = small_inputs()
    inputs = write_inputs(folder / "inputs", small_snapshot(), netlist, slacks=slacks, sdc=sdc)
    assert main(plan_arguments(inputs, folder / "plan")) == 0
    assert sorted(path.name for path in (folder / "plan").iterdir()) == sorted(OUTPUTS)
    return inputs, folder / "plan"


def keep_plan(earlier, folder):
    shutil.copytree(earlier[1], folder, dirs_exist_ok=True)
    return Path(folder)


def contents(folder):
    """Every file and folder under folder, hidden ones included, with its bytes and time."""
    found = {}
    for path in sorted(Path(folder).rglob("*")):
        key = str(path.relative_to(folder))
        if path.is_file():
            found[key] = (path.read_bytes(), path.stat().st_mtime_ns)
        else:
            found[key] = None
    return found


def assert_refused(capsys, arguments, folder, expected):
    """Exit 2 with exactly the expected line, no step run and folder unchanged."""
    before = contents(folder)
    assert main(arguments) == 2
    captured = capsys.readouterr()
    assert contents(folder) == before, f"the run changed {folder}:\n{captured.err}"
    assert "brotula: plan:" not in captured.out, f"a step ran before the refusal:\n{captured.out}"
    assert captured.err.splitlines() == [expected], captured.err


# PREVIOUS IS OUT

@pytest.mark.parametrize("spelling", ["same", "trailing_dot", "relative_with_parent", "link_to_out",
                                      "out_through_link"])
def test_previous_at_out_is_refused_and_the_earlier_plan_kept(earlier, tmp_path, capsys, monkeypatch,
                                                              spelling):
    real = keep_plan(earlier, tmp_path / "runs" / "plan")
    (real / ".brotula-scratch").mkdir()
    (real / ".brotula-scratch" / "trial.log").write_text("left by an earlier run\n")
    (tmp_path / "runs" / "elsewhere").mkdir()
    (tmp_path / "link").symlink_to(real)
    monkeypatch.chdir(tmp_path)
    out, previous = {
        "same": (real, real),
        "trailing_dot": (real, f"{real}/."),
        "relative_with_parent": ("runs/plan", "runs/elsewhere/../plan"),
        "link_to_out": (real, tmp_path / "link"),
        "out_through_link": (tmp_path / "link", real),
    }[spelling]

    assert_refused(capsys, plan_arguments(earlier[0], out, "--previous", previous), real,
                   SAME.format(out=real.resolve()))


# PREVIOUS INSIDE OUT

@pytest.mark.parametrize("spelling", ["child", "grandchild", "relative_with_parent", "link_into_out",
                                      "out_through_link"])
def test_previous_inside_out_is_refused_and_both_plans_kept(earlier, tmp_path, capsys, monkeypatch,
                                                            spelling):
    real = keep_plan(earlier, tmp_path / "runs" / "plan")
    child = keep_plan(earlier, real / "plan-1")
    grandchild = keep_plan(earlier, real / "old" / "plan-1")
    (tmp_path / "runs" / "other").mkdir()
    (tmp_path / "kept").symlink_to(child)
    (tmp_path / "link").symlink_to(real)
    monkeypatch.chdir(tmp_path)
    out, previous, resolved = {
        "child": (real, child, child),
        "grandchild": (real, grandchild, grandchild),
        "relative_with_parent": ("runs/plan", "runs/other/../plan/plan-1", child),
        "link_into_out": (real, tmp_path / "kept", child),
        "out_through_link": (tmp_path / "link", tmp_path / "link" / "plan-1", child),
    }[spelling]

    assert_refused(capsys, plan_arguments(earlier[0], out, "--previous", previous), real,
                   INSIDE.format(previous=resolved.resolve(), out=real.resolve()))


# SAME FOLDER BY A BIND MOUNT
# The mount is made in a private mount namespace of the plan's own process, so it needs no
# privilege and is gone when the process ends.

def namespaces_allowed():
    if shutil.which("unshare") is None:
        return False
    probe = subprocess.run(["unshare", "--mount", "--map-root-user", "true"], capture_output=True)
    return probe.returncode == 0


@pytest.mark.skipif(os.environ.get("CI") != "true" and not namespaces_allowed(),
                    reason="unshare cannot make a mount namespace here")
@pytest.mark.parametrize("place", ["at", "inside"])
def test_previous_reached_through_a_bind_mount_is_refused(earlier, tmp_path, place):
    real = keep_plan(earlier, tmp_path / "plan")
    keep_plan(earlier, real / "plan-1")
    mount = tmp_path / "mount"
    mount.mkdir()
    previous = mount if place == "at" else mount / "plan-1"
    before = contents(real)

    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(filter(None, [str(REPO), environment.get("PYTHONPATH")]))
    bind = 'mount --bind "$1" "$2" && shift 2 && exec "$@"'
    command = ["unshare", "--mount", "--map-root-user", "sh", "-c", bind, "sh", str(real), str(mount),
               sys.executable, "-m", "brotula",
               *plan_arguments(earlier[0], real, "--previous", previous)]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)

    assert result.returncode == 2, result.stdout + result.stderr
    assert contents(real) == before
    assert "brotula: plan:" not in result.stdout
    expected = (SAME.format(out=real.resolve()) if place == "at"
                else INSIDE.format(previous=previous.resolve(), out=real.resolve()))
    assert result.stderr.splitlines() == [expected], result.stderr


# BEFORE ANY FILE IS READ
# Every input named here is missing, so a refusal that came after the first read would be an
# error about a missing file instead.

@pytest.mark.parametrize("place", ["at", "inside"])
def test_refusal_comes_before_any_input_is_read(earlier, tmp_path, capsys, place):
    real = keep_plan(earlier, tmp_path / "plan")
    previous = real if place == "at" else keep_plan(earlier, real / "plan-1")
    missing = tmp_path / "missing"
    names = ("snapshot", "netlist", "slacks", "settings", "sdc_func", "sdc_debug")
    inputs = {name: missing / f"{name}.in" for name in names}
    expected = (SAME.format(out=real.resolve()) if place == "at"
                else INSIDE.format(previous=previous.resolve(), out=real.resolve()))

    assert_refused(capsys, plan_arguments(inputs, real, "--previous", previous), real, expected)
    assert not missing.exists()


def test_option_refused_by_the_parser_keeps_the_earlier_outputs(earlier, tmp_path, capsys):
    real = keep_plan(earlier, tmp_path / "plan")
    before = contents(real)
    arguments = plan_arguments(earlier[0], real)
    index = arguments.index("--netlist")
    del arguments[index:index + 2]

    assert main(arguments) == 2
    errors = [line for line in capsys.readouterr().err.splitlines() if line.startswith("brotula: error: ")]
    assert len(errors) == 1 and "--netlist" in errors[0], errors
    assert contents(real) == before


# FOLDERS THAT ARE NOT REFUSED

def test_out_inside_previous_is_planned_and_previous_kept(earlier, tmp_path):
    previous = keep_plan(earlier, tmp_path / "plan")
    before = contents(previous)
    out = previous / "next"

    assert main(plan_arguments(earlier[0], out, "--previous", previous)) == 0
    assert sorted(path.name for path in out.iterdir()) == sorted(OUTPUTS)
    assert "incremental" in json.loads((out / "report.json").read_text())
    after = contents(previous)
    assert {name: entry for name, entry in after.items() if not name.startswith("next")} == before


def test_sibling_whose_name_begins_with_out_is_not_inside_it(earlier, tmp_path):
    # plan-1 begins with the text of plan but is not inside it
    previous = keep_plan(earlier, tmp_path / "plan-1")
    before = contents(previous)
    out = tmp_path / "plan"

    assert main(plan_arguments(earlier[0], out, "--previous", previous)) == 0
    assert sorted(path.name for path in out.iterdir()) == sorted(OUTPUTS)
    assert contents(previous) == before
