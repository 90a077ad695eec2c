import json
import os
import re
import subprocess
import sys

import pytest

from .conftest import REPO

SCRIPT = REPO / "flow" / "brotula_plan.sh"
REQUIRED = ("ODB", "NETLIST", "TOP", "MODES", "LIBERTY", "PDN", "RC", "SETTINGS_TOML")
OPTIONAL = ("MIN_LAYER", "MAX_LAYER", "TREE", "PREVIOUS")

# The stand-in records every call and answers the import probe. As the plan it prints a
# progress line on stdout and a warning on stderr.
STAND_IN = """#!{python}
import json
import os
import sys

with open(os.environ["STAND_IN_CALLS"], "a") as calls:
    calls.write(json.dumps(sys.argv[1:]) + "\\n")
if sys.argv[1:4] == ["-m", "brotula", "plan"]:
    print("brotula: plan: snapshot done at 0 s")
    print("brotula: warning: the legalizer's fallback placed these macros: ram0", file=sys.stderr)
"""


@pytest.fixture
def flow(tmp_path):
    """The environment of the core's flow, with a stand-in Python that runs no plan."""
    python = tmp_path / "python"
    python.write_text(STAND_IN.format(python=sys.executable))
    python.chmod(0o755)
    inputs = tmp_path / "inputs"
    inputs.mkdir()
    for name in ("2_1_floorplan.odb", "1_2_yosys.v", "func.sdc", "debug.sdc", "slow.lib", "ram.lib", "pdn.tcl",
                 "setRC.tcl", "brotula.toml"):
        (inputs / name).write_text("")
    environment = {name: value for name, value in os.environ.items() if name not in REQUIRED + OPTIONAL}
    environment.update({
        "PYTHON": str(python),
        "STAND_IN_CALLS": str(tmp_path / "calls.jsonl"),
        "ODB": str(inputs / "2_1_floorplan.odb"),
        "NETLIST": str(inputs / "1_2_yosys.v"),
        "TOP": "cache_top",
        "MODES": f"func={inputs / 'func.sdc'} debug={inputs / 'debug.sdc'}",
        "LIBERTY": f"{inputs / 'slow.lib'} {inputs / 'ram.lib'}",
        "PDN": str(inputs / "pdn.tcl"),
        "RC": str(inputs / "setRC.tcl"),
        "SETTINGS_TOML": str(inputs / "brotula.toml"),
    })
    return environment, tmp_path


def run_script(environment, folder):
    out = folder / "plan"
    result = subprocess.run([str(SCRIPT), str(out)], env=environment, cwd=folder, capture_output=True,
                            text=True, timeout=120, stdin=subprocess.DEVNULL)
    calls = folder / "calls.jsonl"
    recorded = [json.loads(line) for line in calls.read_text().splitlines()] if calls.exists() else []
    plans = [call for call in recorded if call[:3] == ["-m", "brotula", "plan"]]
    return result, plans, out


# TOP MODULE

def test_top_is_passed_to_the_plan(flow):
    result, plans, _ = run_script(*flow)

    assert result.returncode == 0, result.stderr
    assert len(plans) == 1, plans
    arguments = plans[0]
    assert arguments.count("--top") == 1, arguments
    assert arguments[arguments.index("--top") + 1] == "cache_top", arguments


@pytest.mark.parametrize("value", [None, ""], ids=["unset", "empty"])
@pytest.mark.parametrize("name", REQUIRED)
def test_missing_input_stops_before_the_plan(flow, name, value):
    environment, folder = flow
    if value is None:
        del environment[name]
    else:
        environment[name] = value

    result, plans, _ = run_script(environment, folder)
    assert result.returncode != 0, f"the script went on without {name}"
    assert plans == [], f"the plan ran without {name}"
    assert re.search(rf"(?<![\w$]){name}(?!\w)", result.stderr), f"{name} is not named in: {result.stderr!r}"


# PLAN LOG

def test_plan_output_and_warnings_are_copied_to_the_log(flow):
    result, plans, out = run_script(*flow)

    assert result.returncode == 0, result.stderr
    log = (out.parent / (out.name + ".log")).read_text()
    assert "brotula: plan: snapshot done at 0 s" in log
    assert "brotula: warning: the legalizer's fallback placed these macros: ram0" in log
