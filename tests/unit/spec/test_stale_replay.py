import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from .conftest import OUTPUTS, REPO, brotula, settings_text, sha256

OPENROAD = shutil.which("openroad")
MINI = Path(os.environ.get("BROTULA_MINI_RESULTS",
                           REPO / "build" / "mini" / "results" / "asap7" / "mini" / "base"))
EXTRA = "extra_ram"

pytestmark = [
    pytest.mark.openroad,
    pytest.mark.skipif(OPENROAD is None, reason="openroad is not on the path, so plan.tcl cannot be replayed"),
]


def platform(*parts):
    root = os.environ.get("FLOW_HOME")
    if not root:
        pytest.fail("FLOW_HOME is not set, so the ASAP7 platform files cannot be found")
    path = Path(root, "platforms", "asap7", *parts)
    if not path.exists():
        pytest.fail(f"{path} is missing")
    return path


def mini_file(name):
    path = MINI / name
    if not path.exists():
        pytest.fail(f"{path} is missing: build the mini block's floorplan first "
                    "(tests/cases/mini), or point BROTULA_MINI_RESULTS at its results")
    return path


def openroad(script, folder):
    path = folder / "replay.tcl"
    path.write_text(script)
    return subprocess.run([OPENROAD, "-no_init", "-no_splash", "-exit", str(path)], cwd=folder,
                          capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="module")
def mini_plan(tmp_path_factory):
    folder = tmp_path_factory.mktemp("mini")
    database = mini_file("2_1_floorplan.odb")
    before = sha256(database)
    settings = folder / "settings.toml"
    settings.write_text(settings_text(refine=False))
    libraries = [platform("lib", "NLDM", name) for name in (
        "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "fakeram7_64x21.lib")]
    arguments = ["plan", "--odb", database, "--netlist", mini_file("1_2_yosys.v"),
                 "--mode", f"func={REPO / 'tests' / 'cases' / 'mini' / 'mini.sdc'}",
                 "--pdn", platform("openRoad", "pdn", "grid_strategy-M1-M2-M5-M6.tcl"),
                 "--settings", settings, "--out", folder / "out"]
    for library in libraries:
        arguments += ["--liberty", library]
    result = brotula(*arguments)
    assert result.returncode == 0, result.stderr
    assert sha256(database) == before, "brotula plan changed the floorplan database"
    for name in OUTPUTS:
        assert (folder / "out" / name).is_file()
    return folder, database, folder / "out" / "plan.tcl"


def test_plan_replays_on_its_own_database(mini_plan):
    folder, database, plan = mini_plan
    result = openroad(f"""read_db {database}
set block [ord::get_db_block]
set before [llength [$block getBlockages]]
if {{[catch {{source {plan}}} message]}} {{
  puts "REPLAY-FAILED: $message"
  exit 3
}}
puts "REPLAY-OK"
puts "BLOCKAGES [expr {{[llength [$block getBlockages]] - $before}}]"
foreach inst [$block getInsts] {{
  if {{[$inst isBlock]}} {{
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
""", folder)
    output = result.stdout + result.stderr
    assert "REPLAY-OK" in output, output

    planned = json.loads((plan.parent / "plan.json").read_text())
    created = int(re.search(r"^BLOCKAGES (\d+)", output, re.M).group(1))
    assert created == len(planned["blockages"])
    placed = {}
    for line in output.splitlines():
        if line.startswith("MACRO "):
            _, name, orient, status, *box = line.split()
            placed[name] = (orient, status, [int(value) for value in box])
    assert set(placed) == {macro["name"] for macro in planned["macros"]}
    for macro in planned["macros"]:
        orient, status, box = placed[macro["name"]]
        assert status in ("FIRM", "LOCKED"), f"{macro['name']} is {status}"
        assert orient == macro["orient"], macro["name"]
        assert box == macro["bbox"], f"{macro['name']} at {box}, planned {macro['bbox']}"


def test_stale_plan_stops_and_names_the_new_macro(mini_plan):
    folder, database, plan = mini_plan
    result = openroad(f"""read_db {database}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_64x21]
odb::dbInst_create $block $master {EXTRA}
if {{[catch {{source {plan}}} message]}} {{
  puts "REPLAY-FAILED: $message"
  exit 3
}}
puts "REPLAY-OK"
""", folder)
    output = result.stdout + result.stderr
    assert "REPLAY-OK" not in output, "the stale plan was applied"
    assert "REPLAY-FAILED" in output, output
    message = output[output.index("REPLAY-FAILED"):]
    assert EXTRA in message, message
