import datetime
import json
import os
import re
from pathlib import Path

from brotula.errors import PlanError, ToolError
from brotula.extract import TCL, plain_name, run_tool, scratch_copy, scratch_folder, script_path, sha256_file
from brotula.geometry import EDGE_NAMES, OPPOSITE, centre, edge_of_pins, edge_position, edge_span, pin_facing_faults

SCHEMA = "brotula-check"
VERSION = 2
RULES = ("mirror", "pin_facing", "halo", "stranded", "channel_overflow")
QUARTER_TURNS = ("R90", "R270", "MXR90", "MYR90")
OUTWARD = {"L": (-1, 0), "R": (1, 0), "B": (0, -1), "T": (0, 1)}
LISTED = 50


# GEOMETRY

def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def bloat(rect, amount):
    return [rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount]


def um(value, dbu):
    return f"{value / dbu:.3f}"


def physical_only(cell):
    return cell["type"] in ("CORE_WELLTAP", "CORE_SPACER") or cell["type"].startswith("ENDCAP")


def pin_edge(macro):
    return edge_of_pins(macro["box"], [centre(pin) for pin in macro["pins"]])


def _gap_rect(box, edge, far, low, high):
    position = edge_position(box, edge)
    if edge in "LR":
        return [min(position, far), low, max(position, far), high]
    return [low, min(position, far), high, max(position, far)]


def find_channels(macros, core):
    # A channel is the gap in front of a macro edge, up to the facing edge of another macro or up to
    # the core edge, where that gap is no wider than the stretch of edge the two share and holds no
    # other macro. Each gap between two macros is kept once.
    channels = []
    seen = set()
    for macro in macros:
        box = macro["box"]
        for edge in "LRBT":
            low, high = edge_span(box, edge)
            position = edge_position(box, edge)
            step = sum(OUTWARD[edge])
            facing = []
            for other in macros:
                if other is macro:
                    continue
                other_low, other_high = edge_span(other["box"], edge)
                shared_low, shared_high = max(low, other_low), min(high, other_high)
                other_position = edge_position(other["box"], OPPOSITE[edge])
                distance = (other_position - position) * step
                if shared_high > shared_low and distance > 0:
                    facing.append((distance, other["name"], shared_low, shared_high))
            for distance, name, shared_low, shared_high in sorted(facing):
                if distance > shared_high - shared_low:
                    continue
                rect = _gap_rect(box, edge, position + step * distance, shared_low, shared_high)
                if any(overlap_area(rect, other["box"]) for other in macros):
                    continue
                key = tuple(rect)
                if key not in seen:
                    seen.add(key)
                    channels.append({"name": f"{macro['name']}:{edge}|{name}:{OPPOSITE[edge]}", "rect": rect,
                                     "sides": [macro["name"], name]})
            core_position = edge_position(core, edge)
            distance = (core_position - position) * step
            if 0 < distance <= high - low:
                rect = _gap_rect(box, edge, core_position, low, high)
                if not any(overlap_area(rect, other["box"]) for other in macros) and tuple(rect) not in seen:
                    seen.add(tuple(rect))
                    channels.append({"name": f"{macro['name']}:{edge}|core", "rect": rect,
                                     "sides": [macro["name"], "core"]})
    return sorted(channels, key=lambda channel: channel["name"])


def _subtract(intervals, low, high):
    result = []
    for start, end in intervals:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def free_row_area(rows, obstacles, region=None):
    # Row area inside the region that no macro or hard blockage covers.
    total = 0
    for row in rows:
        box = row
        if region is not None:
            box = [max(row[0], region[0]), max(row[1], region[1]), min(row[2], region[2]), min(row[3], region[3])]
            if box[0] >= box[2] or box[1] >= box[3]:
                continue
        intervals = [(box[0], box[2])]
        for obstacle in obstacles:
            if obstacle[1] < box[3] and obstacle[3] > box[1]:
                intervals = _subtract(intervals, obstacle[0], obstacle[2])
        total += sum(end - start for start, end in intervals) * (box[3] - box[1])
    return total


# RULES

def rule_mirror(data, halo):
    violations = []
    for macro in data["macros"]:
        if macro["orient"] in QUARTER_TURNS:
            violations.append({"macro": macro["name"], "orient": macro["orient"],
                               "message": f"{macro['name']} is placed {macro['orient']}, a quarter turn"})
    remark = None if data["macros"] else "the database has no macro"
    return {"checked": len(data["macros"]), "violations": violations, "remark": remark}


def rule_pin_facing(data, halo):
    dbu, core, limit = data["dbu"], data["core"], 2 * halo
    macros = [(macro["name"], macro["box"], pin_edge(macro)) for macro in data["macros"]]
    notes = [f"{name} has no signal pins and was not judged" for name, _, edge in macros if edge is None]
    violations = []
    for name, edge, facing, gap in pin_facing_faults(macros, core, limit):
        if facing is None:
            violations.append({"macro": name, "edge": edge, "facing": "core", "gap_um": gap / dbu,
                               "message": f"{name} has its pins on its {EDGE_NAMES[edge]} edge, "
                                          f"{um(gap, dbu)} um from the core edge"})
            continue
        violations.append({"macro": name, "edge": edge, "facing": facing, "gap_um": gap / dbu,
                           "message": f"{name} has its pins on its {EDGE_NAMES[edge]} edge, "
                                      f"{um(gap, dbu)} um from the {EDGE_NAMES[OPPOSITE[edge]]} edge of "
                                      f"{facing}, which has no pins"})
    remark = None
    if not macros:
        remark = "the database has no macro"
    elif len(notes) == len(macros):
        remark = "no macro has signal pins"
    return {"checked": len(macros) - len(notes), "violations": violations, "notes": notes, "remark": remark}


def rule_halo(data, halo):
    halos = [(macro["name"], bloat(macro["box"], halo)) for macro in data["macros"]]
    violations, checked = [], 0
    for cell in data["cells"]:
        if cell["box"] is None or physical_only(cell):
            continue
        checked += 1
        for name, ring in halos:
            if overlap_area(cell["box"], ring):
                violations.append({"cell": cell["name"], "macro": name,
                                   "message": f"{cell['name']} lies in the halo of {name}"})
    return {"checked": checked, "violations": violations,
            "remark": None if checked else "no standard cell is placed"}


def rule_stranded(data, channels):
    dbu = data["dbu"]
    obstacles = [macro["box"] for macro in data["macros"]]
    obstacles += [blockage["rect"] for blockage in data["blockages"]
                  if not blockage["soft"] and blockage["max_density"] == 0]
    free = free_row_area(data["rows"], obstacles)
    if free <= 0:
        raise PlanError("the database has no free row area, so occupancy cannot be judged")
    result = {"checked": 0, "violations": [], "notes": [], "average": None, "regions": [], "closed": [],
              "remark": None}

    # open and closed channels
    open_channels = []
    for channel in channels:
        area = free_row_area(data["rows"], obstacles, channel["rect"])
        if area > 0:
            open_channels.append((channel, area))
            continue
        result["closed"].append(channel["name"])
        result["notes"].append(f"{channel['name']} holds no free rows")
    if not channels:
        result["remark"] = "the database has no channel"
        return result
    if not open_channels:
        result["remark"] = "the one channel is closed" if len(channels) == 1 else \
            f"all {len(channels)} channels are closed"
        return result

    # Unplaced cells would lower the average until an empty channel passed, so the rule fails instead
    # of judging.
    logic = [cell for cell in data["cells"] if not physical_only(cell)]
    unplaced = sorted(cell["name"] for cell in logic if cell["box"] is None)
    if unplaced or not logic:
        if len(unplaced) == 1:
            message = f"1 standard cell is not placed, {unplaced[0]}, so no channel's occupancy can be judged"
        elif unplaced:
            message = (f"{len(unplaced)} standard cells are not placed, {unplaced[0]} among them, so no "
                       "channel's occupancy can be judged")
        else:
            message = "the database has no standard cell, so no channel's occupancy can be judged"
        result["violations"].append({"kind": "unplaced cells", "unplaced": len(unplaced), "message": message})
        result["remark"] = message
        return result

    # occupancy
    boxes = [cell["box"] for cell in logic]
    average = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / free
    result["average"] = round(average, 4)
    for channel, area in open_channels:
        occupancy = sum(overlap_area(box, channel["rect"]) for box in boxes) / area
        result["regions"].append({"channel": channel["name"], "occupancy": round(occupancy, 4),
                                  "row_area_um2": round(area / dbu / dbu, 3)})
        if occupancy < average / 2:
            result["violations"].append({"channel": channel["name"], "occupancy": round(occupancy, 4),
                                         "message": f"{channel['name']} is {100 * occupancy:.1f}% occupied over "
                                                    f"{area / dbu / dbu:.1f} um2 of rows, against a core average "
                                                    f"of {100 * average:.1f}%"})
    result["checked"] = len(result["regions"])
    return result


# CONGESTION REPORT

BBOX = re.compile(r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)\s*$")


def read_congestion(path, dbu):
    # The global router writes one four-line entry for each congested gcell, in micrometres.
    markers, current = [], None
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        raise PlanError(f"cannot read the congestion report {path} ({error})") from None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        kind = re.match(r"^violation type: (.+?)\s*$", line)
        bbox = BBOX.match(line)
        if kind:
            if current is not None:
                raise PlanError(f"{path} line {number}: entry {current['kind']!r} has no bbox")
            current = {"kind": kind.group(1), "overflow": None, "line": number, "report": str(path)}
        elif current is not None and re.match(r"^\s+srcs:", line):
            continue
        elif current is not None and re.match(r"^\s+comment:", line):
            found = re.search(r"overflow:(-?\d+)", line)
            current["overflow"] = int(found.group(1)) if found else None
        elif current is not None and bbox:
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in bbox.group(1, 2, 3, 4))
            current.update(rect=[x0, y0, x1, y1], layer=bbox.group(5))
            markers.append(current)
            current = None
        else:
            raise PlanError(f"{path} line {number} cannot be read: {line.strip()!r}")
    if current is not None:
        raise PlanError(f"{path}: the last entry has no bbox")
    return markers


def stamp(path):
    """Modification time of a file in nanoseconds, and as UTC text."""
    nanoseconds = os.stat(path).st_mtime_ns
    seconds, rest = divmod(nanoseconds, 1_000_000_000)
    text = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
    return nanoseconds, f"{text}.{rest:09d} UTC"


def report_age(congestion, placed):
    """The congestion report's age against the placed database that its route started from. The route step
    makes the report after placement, and writes its own database after the report, so only the placed
    database can tell this route's report from one left by an earlier route."""
    report_ns, report_text = stamp(congestion)
    placed_ns, placed_text = stamp(placed)
    age = {"path": str(congestion), "sha256": sha256_file(congestion), "mtime_ns": report_ns,
           "placed": {"path": str(placed), "mtime_ns": placed_ns}, "stale": report_ns < placed_ns}
    if age["stale"]:
        age["message"] = (f"the congestion report {congestion} was last written at {report_text}, before the placed "
                          f"database {placed} at {placed_text}, so it is not from the route of this placement")
    return age


def rule_channel_overflow(markers, channels, dbu):
    violations = []
    for marker in markers:
        cx = (marker["rect"][0] + marker["rect"][2]) / 2
        cy = (marker["rect"][1] + marker["rect"][3]) / 2
        for channel in channels:
            x0, y0, x1, y1 = channel["rect"]
            if x0 <= cx <= x1 and y0 <= cy <= y1:
                left, bottom, right, top = (um(value, dbu) for value in marker["rect"])
                violations.append({"channel": channel["name"], "gcell": marker["rect"], "kind": marker["kind"],
                                   "overflow": marker["overflow"], "line": marker["line"],
                                   "report": marker.get("report"),
                                   "message": f"{marker['kind']} (overflow {marker['overflow']}) at "
                                              f"({left}, {bottom}) - ({right}, {top}) in {channel['name']}"
                                              + (f" ({Path(marker['report']).name} line {marker['line']})"
                                                 if marker.get("report") else "")})
    remark = None if markers else "the reports list no congested gcell"
    return {"checked": len(markers), "violations": violations, "remark": remark}


# HALO

HALO_LINE = re.compile(r"^set brotula_halo_um (\S+)[ \t]*$", re.M)


def plan_halo(path):
    """halo_um of a plan.json, or of the one set brotula_halo_um line of a plan.tcl."""
    from brotula.settings import settings_from_dict

    path = Path(path)
    if not path.is_file():
        raise PlanError(f"the plan {path} does not exist")
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise PlanError(f"cannot read the plan {path} ({error})") from None
    missing = PlanError(f"the plan {path} gives no halo: plan.json needs settings.halo_um and plan.tcl one line "
                        "set brotula_halo_um")
    try:
        document = json.loads(text)
    except ValueError:
        found = HALO_LINE.findall(text)
        if len(found) != 1:
            raise missing from None
        try:
            value = float(found[0])
        except ValueError:
            value = found[0]
    else:
        settings = document.get("settings") if isinstance(document, dict) else None
        value = settings.get("halo_um") if isinstance(settings, dict) else None
        if value is None:
            raise missing
    return settings_from_dict({"halo_um": value}, str(path)).halo_um


def check_halo(settings=None, plan=None):
    """The halo that the plan used and the file it was read from. The settings file decides when it is
    given, and the plan must then agree with it."""
    from brotula.settings import load_settings

    if settings is None and plan is None:
        raise PlanError("brotula check needs the halo that the plan used, so give --plan with the plan's plan.json "
                        "or plan.tcl, or --settings with its settings file")
    if settings is None:
        return plan_halo(plan), str(plan)
    halo_um = load_settings(settings).halo_um
    if plan is not None:
        planned = plan_halo(plan)
        if planned != halo_um:
            raise PlanError(f"the settings file {settings} gives a halo of {halo_um:g} um, but the plan {plan} was "
                            f"made with {planned:g} um")
    return halo_um, str(settings)


# DATABASE

def read_database(odb, workdir=None, timeout=600):
    if workdir is not None:
        workdir = Path(workdir).resolve()
        workdir.mkdir(parents=True, exist_ok=True)
    with scratch_folder("brotula-check-", workdir) as scratch:
        copy = scratch_copy(odb, scratch)
        raw = Path(scratch) / "check.json"
        log = Path(workdir or scratch) / "check-openroad.log"
        run_tool("openroad", script_path("check.tcl"), log, env={"BROTULA_TCL": TCL, "BROTULA_ODB": copy,
                                                                 "BROTULA_OUT": raw},
                 timeout=timeout, cwd=scratch)
        try:
            data = json.loads(raw.read_text(encoding="utf-8"))
        except (OSError, ValueError) as error:
            raise ToolError(f"the check step wrote no readable data ({error})", log) from None
    for macro in data["macros"]:
        macro["name"] = plain_name(macro["name"])
        if macro["box"] is None:
            raise PlanError(f"macro {macro['name']} is not placed, so the database cannot be judged")
    for cell in data["cells"]:
        cell["name"] = plain_name(cell["name"])
    data["macros"].sort(key=lambda macro: macro["name"])
    data["cells"].sort(key=lambda cell: cell["name"])
    return data


def judge(data, halo_um, markers=None, stale=None):
    """markers: the congested gcells of every report given, or None when none was; stale: a message for
    each report that is older than the placed database (a string or a list of them)."""
    halo = round(halo_um * data["dbu"])
    channels = find_channels(data["macros"], data["core"])
    results = {
        "mirror": rule_mirror(data, halo),
        "pin_facing": rule_pin_facing(data, halo),
        "halo": rule_halo(data, halo),
        "stranded": rule_stranded(data, channels),
    }
    stale = [stale] if isinstance(stale, str) else list(stale or [])
    if stale:
        results["channel_overflow"] = {"checked": 0,
                                       "violations": [{"kind": "stale report", "message": message}
                                                      for message in stale],
                                       "notes": ["no gcell was judged, since a report is stale"],
                                       "remark": "the report is stale" if len(stale) == 1
                                       else f"{len(stale)} reports are stale"}
    elif markers is None:
        results["channel_overflow"] = {"checked": 0, "violations": [], "judged": False,
                                       "notes": ["not judged: no congestion report was given"],
                                       "remark": "no congestion report was given"}
    else:
        results["channel_overflow"] = rule_channel_overflow(markers, channels, data["dbu"])
    for result in results.values():
        result.setdefault("judged", True)
        result.setdefault("notes", [])
        result.setdefault("remark", None)
        result["status"] = "not judged" if not result["judged"] else "fail" if result["violations"] else "pass"
    return results, channels


# REPORTS

def write_reports(document, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "check.json", "w", encoding="utf-8", newline="\n") as stream:
        stream.write(json.dumps(document, sort_keys=True, indent=2, allow_nan=False) + "\n")
    verdict = "every rule holds" if document["passed"] else "at least one rule fails"
    lines = [
        f"# brotula check of {document['block']}",
        "",
        f"The database {document['database']['path']} was read in a fresh OpenROAD process with a halo of "
        f"{document['settings']['halo_um']:g} um from {document['settings']['halo_from']}, and {verdict}.",
        "",
        "| rule | status | judged | violations | remark |",
        "|---|---|---|---|---|",
    ]
    for name in RULES:
        rule = document["rules"][name]
        lines.append(f"| {name} | {rule['status']} | {rule['checked']} | {len(rule['violations'])} | "
                     f"{rule['remark'] or ''} |")
    for name in RULES:
        rule = document["rules"][name]
        if not rule["violations"] and not rule["notes"]:
            continue
        lines += ["", f"## {name}", ""]
        for note in rule["notes"]:
            lines.append(f"- {note}")
        for violation in rule["violations"][:LISTED]:
            lines.append(f"- {violation['message']}")
        if len(rule["violations"]) > LISTED:
            lines.append(f"- and {len(rule['violations']) - LISTED} more, listed in check.json")
    with open(out / "check.md", "w", encoding="utf-8", newline="\n") as stream:
        stream.write("\n".join(lines) + "\n")


def run_check(odb, congestion=None, placed=None, settings=None, plan=None, out=None, workdir=None, timeout=600):
    """congestion: one congestion report or a list of them, each from a route whose result the flow keeps;
    the overflow rule judges the gcells of all of them."""
    if not Path(odb).is_file():
        raise PlanError(f"the database {odb} does not exist")
    reports = [] if congestion is None else [congestion] if isinstance(congestion, (str, os.PathLike)) \
        else list(congestion)
    if len({Path(report).resolve() for report in reports}) != len(reports):
        raise PlanError("a congestion report is given twice")
    if reports and placed is None:
        raise PlanError(f"the congestion report {reports[0]} needs the placed database that its route started "
                        "from (--placed), by which its age is judged")
    if placed is not None and not reports:
        raise PlanError(f"the placed database {placed} only dates a congestion report, and none was given "
                        "(--congestion)")
    for report in reports:
        if not Path(report).is_file():
            raise PlanError(f"the congestion report {report} does not exist")
    if placed is not None and not Path(placed).is_file():
        raise PlanError(f"the placed database {placed} does not exist")
    halo_um, halo_from = check_halo(settings, plan)
    digest = sha256_file(odb)
    ages = [report_age(report, placed) for report in reports]
    stale = [age.pop("message") for age in ages if "message" in age]
    data = read_database(odb, workdir=workdir, timeout=timeout)
    markers = [marker for report in reports for marker in read_congestion(report, data["dbu"])] if reports else None
    results, channels = judge(data, halo_um, markers, stale=stale)
    if sha256_file(odb) != digest:
        raise PlanError(f"the database {odb} changed while it was read")
    passed = not any(result["status"] == "fail" for result in results.values())
    document = {
        "schema": SCHEMA,
        "version": VERSION,
        "block": data["block"],
        "database": {"path": str(odb), "sha256": digest},
        "congestion": ages if reports else None,
        "settings": {"halo_um": halo_um, "halo_from": halo_from},
        "channels": channels,
        "rules": results,
        "passed": passed,
    }
    if out is not None:
        write_reports(document, out)
    return passed
