import json
import re

import pytest

from .conftest import (ORIENTS, MasterEntry, assert_plan_ok, cache_design, report_rows, run_plan,
                       settings_text, sha256, slacks_for, snapshot_for, um)

CORE = (um(108.0), um(81.0))
HALO = 2000
AWAY_SHARE = 0.02
REASONS = {"GROUP", "PERIPHERY", "OBSTACLE", "SPLIT_LOGIC", "AREA", "PREVIOUS", "FIXED"}
SETTING_KEYS = {"seed", "restarts", "processes", "moves", "refine_moves", "refine", "halo_um",
                "track_use", "min_region_um", "walk_stages", "walk_max_fanout",
                "min_cluster_cells", "max_cluster_share", "timing_weight", "criticality_margin",
                "cell_growth", "placement_density", "away_share", "runtime_limit_s"}
WEIGHT_KEYS = {"wirelength", "outline", "periphery", "overlap", "notch", "channel",
               "clock_spread"}
FIXED_MACRO = "rom/ram0"
USER_BLOCKAGE = [um(50.4), um(48.6), um(70.2), um(59.4)]


@pytest.fixture(scope="module")
def planned(tmp_path_factory):
    design = cache_design([("dcache", "fakeram7_64x21", 2), ("icache", "fakeram7_256x32", 2),
                           ("rom", "fakeram7_64x21", 1)], core_lanes=40)
    snapshot = snapshot_for(design, "outputs", CORE)
    core = snapshot["core"]
    for macro in snapshot["macros"]:
        if macro["name"] == FIXED_MACRO:
            macro.update(status="FIXED", orient="R0",
                         location=[core[2] - 5510 - 2 * HALO, core[3] - 11200 - 2 * HALO])
    snapshot["blockages"] = [{"rect": USER_BLOCKAGE, "soft": False, "max_density": 0}]
    run = run_plan(tmp_path_factory.mktemp("outputs"), snapshot, design.hierarchical_verilog(),
                   top=design.top, slacks=slacks_for(design),
                   settings=settings_text(away_share=AWAY_SHARE))
    assert_plan_ok(run)
    return snapshot, run


def command_lines(script):
    return [line.strip() for line in script.splitlines() if line.strip()]


def first(lines, pattern, start=0):
    for index in range(start, len(lines)):
        if re.search(pattern, lines[index]):
            return index
    return None


def indices(lines, pattern):
    return [index for index, line in enumerate(lines) if re.search(pattern, line)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def pair(value):
    if isinstance(value, dict):
        return float(value["x"]), float(value["y"])
    if isinstance(value, str):
        x, y = numbers(value)[:2]
        return x, y
    return float(value[0]), float(value[1])


def names_rect(line, rect, dbu):
    """True when the line gives the rectangle, in database units or in micrometres."""
    values = numbers(line)
    for scale in (1, dbu):
        wanted = [value / scale for value in rect]
        if any(values[start:start + 4] == pytest.approx(wanted, abs=5e-4)
               for start in range(len(values) - 3)):
            return True
    return False


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


# PLAN.JSON

def test_plan_json_layout(planned):
    snapshot, run = planned
    text = (run.out / "plan.json").read_text()
    plan = json.loads(text)
    assert text.rstrip("\n") == json.dumps(plan, indent=2, sort_keys=True)

    assert plan["schema"] == "brotula-plan" and plan["version"] == 1
    assert plan["block"] == "outputs" and plan["dbu"] == snapshot["dbu"]
    assert plan["seed"] == 1

    settings = plan["settings"]
    assert SETTING_KEYS <= set(settings), SETTING_KEYS - set(settings)
    weights = settings.get("weights", {})
    dotted = {key.split(".", 1)[1] for key in settings if key.startswith("weights.")}
    assert WEIGHT_KEYS <= set(weights) | dotted
    assert settings["away_share"] == AWAY_SHARE and settings["halo_um"] == 2.0

    hashes = set(plan["inputs"].values())
    for name in ("snapshot", "netlist", "liberty", "settings", "sdc_func"):
        assert sha256(run.inputs[name]) in hashes, f"no hash of the {name} input"


def test_plan_macros_are_legal(planned):
    from brotula.legalize import origin_grid

    snapshot, run = planned
    plan = run.load("plan.json")
    core = snapshot["core"]
    by_name = {macro["name"]: macro for macro in plan["macros"]}
    assert set(by_name) == {macro["name"] for macro in snapshot["macros"]}

    for name, macro in by_name.items():
        master = snapshot["masters"][macro["master"]]
        x, y = macro["location"]
        assert macro["orient"] in ORIENTS, f"{name}: {macro['orient']}"
        assert macro["bbox"] == [x, y, x + master["width"], y + master["height"]], name
        assert core[0] <= x and core[1] <= y
        assert x + master["width"] <= core[2] and y + master["height"] <= core[3], name
        assert macro["pin_edge"] in ("L", "R", "B", "T")
        if name == FIXED_MACRO:
            assert not macro["movable"] and not macro["moved"]
            assert [x, y] == next(entry["location"] for entry in snapshot["macros"]
                                  if entry["name"] == name)
            continue
        assert macro["movable"]
        grid = origin_grid(MasterEntry(macro["master"], master), macro["orient"], snapshot)
        assert (x - grid["x"][0]) % grid["x"][1] == 0, f"{name} off its x grid {grid['x']}"
        assert (y - grid["y"][0]) % grid["y"][1] == 0, f"{name} off its y grid {grid['y']}"

    for name, macro in by_name.items():
        assert not overlaps(macro["bbox"], USER_BLOCKAGE), f"{name} sits on the user blockage"
        halo = [macro["bbox"][0] - HALO, macro["bbox"][1] - HALO,
                macro["bbox"][2] + HALO, macro["bbox"][3] + HALO]
        for other_name, other in by_name.items():
            if other_name != name:
                assert not overlaps(halo, other["bbox"]), f"{other_name} inside the halo of {name}"


def pin_edge(master, orient):
    """Edge of the placed box nearest to most of the master's signal pins."""
    votes = {}
    for pin in master["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        x = (pin["rects"][0][0] + pin["rects"][0][2]) / 2
        y = (pin["rects"][0][1] + pin["rects"][0][3]) / 2
        if orient in ("MY", "R180"):
            x = master["width"] - x
        if orient in ("MX", "R180"):
            y = master["height"] - y
        gaps = {"L": x, "R": master["width"] - x, "B": y, "T": master["height"] - y}
        edge = min(gaps, key=gaps.get)
        votes[edge] = votes.get(edge, 0) + 1
    return max(votes, key=votes.get)


def test_pin_edges_face_the_interior(planned):
    snapshot, run = planned
    plan = run.load("plan.json")
    core = snapshot["core"]
    for macro in plan["macros"]:
        master = snapshot["masters"][macro["master"]]
        edge = pin_edge(master, macro["orient"])
        assert macro["pin_edge"] == edge, macro["name"]
        if not macro["movable"]:
            continue
        x0, y0, x1, y1 = macro["bbox"]
        gap = {"L": x0 - core[0], "R": core[2] - x1, "B": y0 - core[1], "T": core[3] - y1}[edge]
        assert gap >= 2 * HALO, f"{macro['name']} turns its pins to the core edge {gap} away"
        for other in plan["macros"]:
            if other is macro:
                continue
            a0, b0, a1, b1 = other["bbox"]
            if edge in ("L", "R") and b0 < y1 and y0 < b1:
                facing = a1 <= x0 if edge == "L" else a0 >= x1
                distance = x0 - a1 if edge == "L" else a0 - x1
            elif edge in ("B", "T") and a0 < x1 and x0 < a1:
                facing = b1 <= y0 if edge == "B" else b0 >= y1
                distance = y0 - b1 if edge == "B" else b0 - y1
            else:
                continue
            back = {"L": "R", "R": "L", "B": "T", "T": "B"}[edge]
            other_edge = pin_edge(snapshot["masters"][other["master"]], other["orient"])
            if facing and other_edge != back:
                assert distance >= 2 * HALO, f"{macro['name']} faces the back of {other['name']}"


def test_every_macro_side_has_its_halo(planned):
    snapshot, run = planned
    plan = run.load("plan.json")
    core = snapshot["core"]
    halos = [blockage["rect"] for blockage in plan["blockages"] if blockage["kind"] == "halo"]
    for macro in plan["macros"]:
        x0, y0, x1, y1 = macro["bbox"]
        samples = []
        for fraction in (0.1, 0.3, 0.5, 0.7, 0.9):
            along_x = x0 + fraction * (x1 - x0)
            along_y = y0 + fraction * (y1 - y0)
            samples += [(x0 - HALO / 2, along_y), (x1 + HALO / 2, along_y),
                        (along_x, y0 - HALO / 2), (along_x, y1 + HALO / 2)]
        for point in samples:
            if inside(point, core):
                assert any(inside(point, rect) for rect in halos), f"{macro['name']}: {point}"
    for rect in halos:
        assert core[0] <= rect[0] and core[1] <= rect[1] and rect[2] <= core[2] and rect[3] <= core[3]


def test_channel_blockages_match_channels(planned):
    _, run = planned
    plan = run.load("plan.json")
    kinds = [blockage["kind"] for blockage in plan["blockages"]]
    with_rows = [channel for channel in plan["channels"] if channel["rows"]]
    closed = [channel for channel in plan["channels"] if not channel["rows"]]
    assert kinds.count("channel") == len(with_rows)
    assert kinds.count("closed") >= len(closed)
    assert sorted(blockage["max_density"] for blockage in plan["blockages"]
                  if blockage["kind"] == "channel") == pytest.approx(
        sorted(channel["density"] for channel in with_rows))
    for blockage in plan["blockages"]:
        if blockage["kind"] == "channel":
            assert 0.2 - 1e-9 <= blockage["max_density"] <= 0.9 + 1e-9
        else:
            assert blockage["max_density"] == 0, blockage


# PLAN.TCL

def test_plan_tcl_command_sequence(planned):
    snapshot, run = planned
    plan = run.load("plan.json")
    lines = command_lines((run.out / "plan.tcl").read_text())
    movable = [macro for macro in plan["macros"] if macro["movable"]]
    dbu = plan["dbu"]

    # header
    body = first(lines, r"^[^#]")
    header = "\n".join(lines[:body])
    assert "brotula" in header.lower() and "seed" in header.lower()
    for name in ("snapshot", "netlist", "liberty", "settings", "sdc_func"):
        assert sha256(run.inputs[name]) in header, f"no hash of the {name} input in the header"

    # embedded copy
    block_line = first(lines, r"^set\s+brotula_block\b")
    core_line = first(lines, r"^set\s+brotula_core\b")
    macros_line = first(lines, r"^set\s+brotula_macros\b")
    placements = indices(lines, r"^place_macro\b")
    assert None not in (block_line, core_line, macros_line)
    assert body <= min(block_line, core_line, macros_line)
    assert "outputs" in lines[block_line]
    assert numbers(lines[core_line]) == snapshot["core"]
    copy = "\n".join(lines[macros_line:placements[0]])
    for macro in snapshot["macros"]:
        assert macro["name"] in copy and macro["master"] in copy

    # self-check before any placement
    check = first(lines, r"\berror\b", max(block_line, core_line, macros_line))
    assert check is not None and check < placements[0]

    # placement
    assert len(placements) == len(movable)
    fixed_status = indices(lines, r"setPlacementStatus\s+\{?FIRM\b")
    for position, index in enumerate(placements):
        line = lines[index]
        assert "-exact" in line
        name = re.search(r"-macro_name\s+\{?([^\s}]+)", line).group(1)
        location = numbers(re.search(r"-location\s+\{([^}]*)\}", line).group(1))
        orient = re.search(r"-orientation\s+(\S+)", line).group(1)
        macro = next(macro for macro in movable if macro["name"] == name)
        assert orient == macro["orient"] and orient in ORIENTS
        assert location == pytest.approx([value / dbu for value in macro["location"]], abs=5e-4)
        end = placements[position + 1] if position + 1 < len(placements) else len(lines)
        assert any(index < status < end for status in fixed_status), f"{name} not set FIRM"
    assert not any(FIXED_MACRO in lines[index] for index in placements)
    assert not re.search(r"\b(R90|R270|MXR90|MYR90)\b", "\n".join(lines[placements[0]:]))

    # row cut for grown macros and closed regions
    guides = indices(lines, r"^set_macro_guidance_region\b")
    cuts = indices(lines, r"^brotula_cut_rows\b")
    assert cuts and min(cuts) > max(fixed_status) and max(cuts) < min(guides)
    row_cut = round(max(plan["settings"]["halo_um"], plan["settings"]["row_halo_um"]) * dbu)
    core = snapshot["core"]
    regions = [blockage["rect"] for blockage in plan["blockages"] if blockage["kind"] == "closed"]
    assert regions, "the plan closed no region, so the row cut of closed regions was not exercised"
    for macro in plan["macros"]:
        x0, y0, x1, y1 = macro["bbox"]
        regions.append([max(x0 - row_cut, core[0]), max(y0 - row_cut, core[1]),
                        min(x1 + row_cut, core[2]), min(y1 + row_cut, core[3])])
    for rect in regions:
        assert any(names_rect(lines[index], rect, dbu) for index in cuts), f"no row cut for {rect}"

    # one soft partial blockage for each channel, none for halos and closed regions
    created = indices(lines, r"dbBlockage_create")
    channels = [blockage for blockage in plan["blockages"] if blockage["kind"] == "channel"]
    assert channels, "the plan has no channel with rows, so its blockage was not exercised"
    assert len(created) == len(channels)
    assert min(created) > max(fixed_status) and max(created) < min(guides)
    for blockage in plan["blockages"]:
        made = [index for index in created if names_rect(lines[index], blockage["rect"], dbu)]
        if blockage["kind"] != "channel":
            assert not made, f"a placement blockage for the {blockage['kind']} {blockage['rect']}"
            continue
        assert len(made) == 1, f"{len(made)} placement blockages for the channel {blockage['rect']}"
        end = min([index for index in created + guides if index > made[0]])
        commands = "\n".join(lines[made[0]:end])
        assert re.search(r"\bsetSoft\b", commands), f"the channel {blockage['rect']} is not made soft"
        density = re.search(r"\bsetMaxDensity\s+\{?(-?[\d.]+)", commands)
        assert density, f"the channel {blockage['rect']} gets no maximum density"
        assert float(density.group(1)) == pytest.approx(100 * blockage["max_density"], abs=0.5)

    # guides, one for each movable macro with its own box
    assert len(guides) >= len(movable)
    for macro in movable:
        matches = [lines[index] for index in guides
                   if re.search(r"-macro_name\s+\{?" + re.escape(macro["name"]) + r"[\s}]", lines[index])]
        assert len(matches) == 1, macro["name"]
        region = numbers(re.search(r"-region\s+\{([^}]*)\}", matches[0]).group(1))
        assert region == pytest.approx([value / dbu for value in macro["bbox"]], abs=5e-4)

    # closing check
    assert first(lines, r"\berror\b", max(guides)) is not None
    assert not any(re.search(r"\brtl_macro_placer\b|\bglobal_placement\b", line) for line in lines)


def test_plan_tcl_cuts_rows_before_the_channel_blockages(planned):
    _, run = planned
    lines = command_lines((run.out / "plan.tcl").read_text())
    cuts = indices(lines, r"^brotula_cut_rows\b")
    created = indices(lines, r"dbBlockage_create")
    assert cuts and created, "no row cut or no channel blockage, so their order was not exercised"
    late = [lines[index] for index in cuts if index > min(created)]
    assert not late, f"row cuts after the first channel blockage: {late}"


# REPORT

def test_report_gives_a_reason_for_every_distant_macro(planned):
    snapshot, run = planned
    plan = run.load("plan.json")
    rows = report_rows(run.load("report.json"))
    assert rows, "no macro table in report.json"
    assert sorted(row["macro"] for row in rows) == sorted(macro["name"] for macro in plan["macros"])

    dbu = plan["dbu"]
    core = snapshot["core"]
    half_perimeter = (core[2] - core[0] + core[3] - core[1]) / dbu
    markdown = (run.out / "report.md").read_text()
    distant = 0
    for row in rows:
        macro = next(macro for macro in plan["macros"] if macro["name"] == row["macro"])
        x0, y0, x1, y1 = (value / dbu for value in macro["bbox"])
        assert pair(row["location"]) == pytest.approx((x0, y0), abs=5e-4)
        assert row["orient"] == macro["orient"]
        logic_x, logic_y = pair(row["logic"])
        distance = abs((x0 + x1) / 2 - logic_x) + abs((y0 + y1) / 2 - logic_y)
        assert float(row["distance"]) == pytest.approx(distance, abs=0.01, rel=1e-3)
        allowance = AWAY_SHARE * half_perimeter + 0.5 * ((x1 - x0) + (y1 - y0))
        assert row["macro"] in markdown
        if float(row["distance"]) > allowance + 1e-3:
            distant += 1
            assert row["reason"] in REASONS, f"{row['macro']}: reason {row['reason']!r}"
            assert isinstance(row["note"], str) and len(row["note"].split()) >= 3, row
            assert row["reason"] in markdown
            if row["macro"] == FIXED_MACRO:
                assert row["reason"] == "FIXED"
    assert distant, "no macro lies beyond the allowance, so the reason rule was not exercised"
