import json
import re
import shutil

import pytest

from .conftest import MACRO_DUMP, parse_macros, plan_mini, replay

OPENROAD = shutil.which("openroad")
EXTRA = "extra_ram"

pytestmark = [
    pytest.mark.openroad,
    pytest.mark.skipif(OPENROAD is None, reason="openroad is not on the path, so plan.tcl cannot be replayed"),
]


@pytest.fixture(scope="module")
def mini_plan(tmp_path_factory):
    folder = tmp_path_factory.mktemp("mini")
    database, out = plan_mini(folder, refine=False)
    return folder, database, out / "plan.tcl"


def test_plan_replays_on_its_own_database(mini_plan):
    folder, database, plan = mini_plan
    output = replay(database, plan, folder,
                    before="set before [llength [[ord::get_db_block] getBlockages]]",
                    after='puts "BLOCKAGES [expr {[llength [[ord::get_db_block] getBlockages]] - $before}]"\n'
                          + MACRO_DUMP)
    assert "REPLAY-OK" in output, output

    planned = json.loads((plan.parent / "plan.json").read_text())
    created = int(re.search(r"^BLOCKAGES (\d+)", output, re.M).group(1))
    channels = [blockage for blockage in planned["blockages"] if blockage["kind"] == "channel"]
    assert created == len(channels), f"{created} blockages made for {len(channels)} channels"
    placed = parse_macros(output)
    assert set(placed) == {macro["name"] for macro in planned["macros"]}
    for macro in planned["macros"]:
        orient, status, box = placed[macro["name"]]
        assert status in ("FIRM", "LOCKED"), f"{macro['name']} is {status}"
        assert orient == macro["orient"], macro["name"]
        assert box == macro["bbox"], f"{macro['name']} at {box}, planned {macro['bbox']}"


def test_stale_plan_stops_and_names_the_new_macro(mini_plan):
    folder, database, plan = mini_plan
    output = replay(database, plan, folder, before=f"""set master [[ord::get_db] findMaster fakeram7_64x21]
odb::dbInst_create [ord::get_db_block] $master {EXTRA}""")
    assert "REPLAY-OK" not in output, "the stale plan was applied"
    assert "REPLAY-FAILED" in output, output
    message = output[output.index("REPLAY-FAILED"):]
    assert EXTRA in message, message
