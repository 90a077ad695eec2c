import json
from collections import Counter

import pytest

from .conftest import MACRO_DUMP, mini_file, parse_macros, plan_mini, replay, run_openroad
from .test_rows_and_stripes import CORE_DUMP, grown_macros, overlaps, parse_core

pytestmark = pytest.mark.openroad

# The floorplan's own blockages, added to a copy of the mini block's floorplan: a hard one in the
# middle of the core and a soft partial one (rectangle, soft, maximum density in percent).
USER_BLOCKAGES = [([22000, 22000, 27000, 27000], False, 0.0),
                  ([30000, 36000, 34000, 40000], True, 50.0)]

# A low track use widens the mini block's channels until they hold rows, and a row halo above the
# halo makes the row cut reach further than the halo.
PLAN_SETTINGS = {"refine": False, "track_use": 0.1, "row_halo_um": 3.0}

BLOCKAGE_DUMP = """proc dump_blockages {tag} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    puts "$tag [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]"
  }
}
"""
ROW_DUMP = """foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  puts "ROW [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
"""


def parse_blockages(output, tag):
    found = []
    for line in output.splitlines():
        if line.startswith(tag + " "):
            _, *box, soft, density = line.split()
            found.append(([int(value) for value in box], soft == "1", float(density)))
    return found


def parse_boxes(output, tag):
    boxes = {}
    for line in output.splitlines():
        if line.startswith(tag + " "):
            _, name, *box = line.split()
            boxes[name] = [int(value) for value in box]
    return boxes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def key(blockage):
    rect, soft, density = blockage
    return tuple(rect), soft, round(density, 3)


@pytest.fixture(scope="module")
def replayed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("no_hard_blockages")

    # floorplan with its own blockages
    database = folder / "floorplan.odb"
    edits = []
    for rect, soft, density in USER_BLOCKAGES:
        edits.append(f"set blockage [odb::dbBlockage_create $block {' '.join(map(str, rect))}]")
        if soft:
            edits += ["$blockage setSoft", f"$blockage setMaxDensity {density}"]
    edits = "\n".join(edits)
    run_openroad(f"""read_db {mini_file('2_1_floorplan.odb')}
set block [ord::get_db_block]
{edits}
write_db {database}
""", folder)
    assert database.is_file(), "the edited floorplan was not written"

    # plan and replay
    _, out = plan_mini(folder, database=database, **PLAN_SETTINGS)
    output = replay(database, out / "plan.tcl", folder, before=BLOCKAGE_DUMP + "dump_blockages BEFORE",
                    after="dump_blockages AFTER\n" + CORE_DUMP + MACRO_DUMP + ROW_DUMP)
    assert "REPLAY-OK" in output, output

    plan = json.loads((out / "plan.json").read_text())
    before = parse_blockages(output, "BEFORE")
    assert sorted(map(key, before)) == sorted(map(key, USER_BLOCKAGES)), f"floorplan blockages {before}"
    return {"plan": plan, "before": before, "after": parse_blockages(output, "AFTER"),
            "core": parse_core(output), "rows": parse_boxes(output, "ROW"),
            "macros": {name: box for name, (_, _, box) in parse_macros(output).items()}}


def added(replayed):
    remaining = Counter(map(key, replayed["before"]))
    extra = []
    for blockage in replayed["after"]:
        if remaining[key(blockage)]:
            remaining[key(blockage)] -= 1
        else:
            extra.append(blockage)
    return extra


def test_floorplan_blockages_are_kept(replayed):
    kept = Counter(map(key, replayed["after"]))
    for blockage in replayed["before"]:
        assert kept[key(blockage)], f"the floorplan's blockage {blockage} was removed or changed"
        kept[key(blockage)] -= 1


def test_plan_adds_no_hard_blockage(replayed):
    kinds = Counter(blockage["kind"] for blockage in replayed["plan"]["blockages"])
    assert kinds["halo"] and kinds["closed"], (
        f"the plan lists {dict(kinds)}, so halos or closed regions were not exercised")
    hard = [blockage for blockage in added(replayed) if not blockage[1]]
    assert not hard, f"plan.tcl added {len(hard)} hard blockages, first {hard[:4]}"


def test_each_channel_gets_one_soft_blockage_at_its_density(replayed):
    channels = [blockage for blockage in replayed["plan"]["blockages"] if blockage["kind"] == "channel"]
    assert channels, "the plan has no channel with rows, so channel blockages were not exercised"
    made = sorted(key(blockage) for blockage in added(replayed))
    wanted = sorted(key((blockage["rect"], True, 100 * blockage["max_density"])) for blockage in channels)
    assert made == wanted


def test_no_row_reaches_a_halo_or_closed_region(replayed):
    plan, core, macros, rows = replayed["plan"], replayed["core"], replayed["macros"], replayed["rows"]
    settings = plan["settings"]
    assert settings["row_halo_um"] > settings["halo_um"], "the row halo does not exceed the halo"
    assert set(macros) == {macro["name"] for macro in plan["macros"]} and rows
    keep_outs = [(f"{name} grown to {box}", box) for name, box in grown_macros(plan, core, macros).items()]
    keep_outs += [(f"the {blockage['kind']} {blockage['rect']}", blockage["rect"])
                  for blockage in plan["blockages"] if blockage["kind"] in ("halo", "closed")]
    for name, box in rows.items():
        for what, rect in keep_outs:
            assert not overlaps(box, rect), f"row {name} {box} overlaps {what}"


def test_no_hard_blockage_touches_a_macro(replayed):
    # OpenROAD's clock tree builder joins touching macros and hard blockages into one box.
    hard = [rect for rect, soft, _ in replayed["after"] if not soft]
    assert hard, "the replayed database holds no hard blockage, so the check was not exercised"
    for rect in hard:
        for name, box in replayed["macros"].items():
            assert not touches(rect, box), f"the hard blockage {rect} touches or overlaps {name} {box}"
