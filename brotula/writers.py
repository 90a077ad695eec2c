import json
import math
import os
import shutil
from pathlib import Path

from brotula import __version__
from brotula.channels import track_layers
from brotula.errors import PlanError
from brotula.geometry import OPPOSITE, centre, is_movable, macro_box, overlaps, to_dbu

PLAN_OUTPUTS = ("plan.tcl", "plan.json", "report.md", "report.json")
SCRATCH = ".brotula-scratch"

MACRO_KEYS = ("name", "master", "group", "location", "orient", "bbox", "halo", "pin_edge", "movable", "moved")
DATAFLOW_KEYS = ("macro_group", "cluster", "bits", "weight", "criticality", "mode")
EDGE_NAMES = {"L": "left", "R": "right", "B": "bottom", "T": "top"}
DIRECTION_NAMES = {"H": "horizontal", "V": "vertical"}
LEGALIZERS = {"fitted": "fitted gaps", "refit": "refit without strap widening",
              "fallback": "fallback, one at a time"}
LOGIC_SOURCES = {
    "trial": "The logic of a macro is the centroid of its clusters' cells in the trial placement of the kept plan.",
    "floorplan": "No trial placement was made, so the logic of a macro is the centroid of its clusters' places "
                 "in the cluster floorplan.",
}


# OUTPUT FOLDER

def remove_files(folder, names):
    for name in names:
        path = Path(folder) / name
        if path.is_symlink() or path.is_file():
            path.unlink()
        elif path.exists():
            raise PlanError(f"{path} is not a file, so it cannot be replaced")


def remove_outputs(folder, names=PLAN_OUTPUTS):
    folder = Path(folder)
    if not folder.is_dir():
        return
    remove_files(folder, names)
    scratch = folder / SCRATCH
    if scratch.is_symlink() or scratch.is_file():
        scratch.unlink()
    elif scratch.is_dir():
        shutil.rmtree(scratch)


def remove_grid_logs(folder):
    # The logs of the grid checks that an earlier plan kept in this folder (grid-roundR-candidateC.log)
    # would be taken for this run's. Only a run's start calls this: a run that ends in an error keeps
    # its own.
    remove_files(folder, sorted(path.name for path in Path(folder).glob("grid-round*-candidate*.log")))


def publish(scratch, folder, names=PLAN_OUTPUTS):
    # Every file is complete in the scratch folder before the first one is moved in.
    for name in names:
        if not (Path(scratch) / name).is_file():
            raise PlanError(f"{name} was not written")
    for name in names:
        os.replace(Path(scratch) / name, Path(folder) / name)


def json_text(data):
    try:
        return json.dumps(data, sort_keys=True, indent=2, allow_nan=False, ensure_ascii=False) + "\n"
    except ValueError as error:
        raise PlanError(f"the plan holds a value that JSON cannot carry ({error})") from None


def write_text(path, text):
    with open(path, "w", encoding="utf-8", newline="\n") as stream:
        stream.write(text)


# UNITS

def to_um(value, dbu):
    if value is None:
        return None
    return round(value / dbu, 4)


# PLAN.JSON

def _dataflow_row(link):
    missing = [key for key in DATAFLOW_KEYS if key not in link]
    if missing:
        raise PlanError("a dataflow link lacks {}".format(", ".join(missing)))
    row = {key: link[key] for key in DATAFLOW_KEYS}
    row["criticality"] = dict(sorted(row["criticality"].items()))
    return row


def _fixed_macro_entries(snapshot, known, halo):
    entries = []
    for macro in snapshot.get("macros", []):
        if macro["name"] in known or is_movable(macro) or macro.get("location") is None:
            continue
        entries.append({
            "name": macro["name"], "master": macro["master"], "group": None,
            "location": list(macro["location"]), "orient": macro.get("orient") or "R0",
            "bbox": macro_box(macro, snapshot["masters"][macro["master"]]), "halo": halo, "pin_edge": None,
            "movable": False, "moved": False,
        })
    return entries


def plan_document(plan, snapshot, dataflow, settings, inputs, rounds, moved=()):
    halo = to_dbu(settings.halo_um, snapshot)
    macros = []
    for macro in plan.get("macros", []):
        missing = [key for key in MACRO_KEYS if key not in macro and key != "moved"]
        if missing:
            raise PlanError("macro {} of the plan lacks {}".format(macro.get("name"), ", ".join(missing)))
        entry = {key: macro[key] for key in MACRO_KEYS if key in macro}
        entry["moved"] = macro["name"] in moved
        macros.append(entry)
    macros += _fixed_macro_entries(snapshot, {macro["name"] for macro in macros}, halo)

    # Fixed macros belong to the macro group of their master and parent even though the floorplan
    # does not arrange them, and the report finds their logic through that group.
    member_of = {name: group["name"] for group in dataflow.get("groups", []) for name in group.get("macros", [])}
    tied = dataflow.get("tied") or {}
    for macro in macros:
        if macro["group"] is None:
            macro["group"] = member_of.get(macro["name"])
        macro["tied"] = len(tied.get(macro["name"], ()))

    channels = sorted(plan.get("channels", []), key=lambda item: item["name"])
    legalization = dict(plan.get("legalization") or {"method": "fitted", "fallback_macros": []})
    legalization["fallback_macros"] = sorted(legalization["fallback_macros"])
    legalization["short_channels"] = [channel["name"] for channel in channels if channel.get("short")]

    document = {
        "schema": "brotula-plan",
        "version": 1,
        "generator": {"name": "brotula", "version": __version__},
        "inputs": dict(sorted(inputs.items())),
        "block": snapshot["block"],
        "dbu": snapshot["dbu"],
        "seed": settings.seed,
        "settings": settings.to_dict(),
        "macros": sorted(macros, key=lambda item: item["name"]),
        "groups": sorted(plan.get("groups", []), key=lambda item: item["name"]),
        "clusters": sorted(plan.get("clusters", []), key=lambda item: item["name"]),
        "dataflow": sorted((_dataflow_row(link) for link in dataflow.get("links", [])
                            if link.get("macro_group") is not None and link.get("cluster") is not None),
                           key=lambda item: (item["macro_group"], item["cluster"])),
        "channels": channels,
        "blockages": sorted(plan.get("blockages", []),
                            key=lambda item: (item["kind"], list(item["rect"]))),
        "rounds": list(rounds),
        "area": plan.get("area", {}),
        "pitches": track_pitches(snapshot),
        "legalization": legalization,
        "exceptions": list(plan.get("exceptions", [])),
        "unjudged_nets": list(plan.get("unjudged_nets", [])),
    }
    return document


def track_pitches(snapshot):
    return [{"layer": layer["name"], "direction": layer["direction"], "pitch": round(float(layer["pitch"]), 3),
             "source": layer["pitch_source"]} for layer in track_layers(snapshot) if layer.get("routable")]


# MACRO TABLE

def cluster_centres(clusters, cells):
    """{cluster: [x, y]}: the centre of each cluster's placed cells, each cell weighted by its area."""
    centres = {}
    for cluster in clusters:
        total = x = y = 0
        for name in cluster.get("instances", ()):
            box = cells.get(name)
            if box is None:
                continue
            area = (box[2] - box[0]) * (box[3] - box[1])
            total += area
            x += area * (box[0] + box[2])
            y += area * (box[1] + box[3])
        if total > 0:
            centres[cluster["name"]] = [round(x / (2 * total)), round(y / (2 * total))]
    return centres


def logic_source(document):
    # The kept round has a TNS only when its plan was trial placed.
    trial = any(entry.get("kept") and entry.get("tns") for entry in document.get("rounds", []))
    return "trial" if trial else "floorplan"


def _logic_points(document):
    key = "placed" if logic_source(document) == "trial" else "centroid"
    centroids = {cluster["name"]: cluster.get(key) for cluster in document["clusters"]}
    points = {}
    for link in document["dataflow"]:
        position = centroids.get(link["cluster"])
        if position is None or link["weight"] <= 0:
            continue
        points.setdefault(link["macro_group"], []).append((link["weight"], link["cluster"], position, link))
    return points


def _weighted_centroid(points):
    total = sum(weight for weight, _, _, _ in points)
    x = sum(weight * position[0] for weight, _, position, _ in points) / total
    y = sum(weight * position[1] for weight, _, position, _ in points) / total
    return x, y


def _obstacles(snapshot):
    found = []
    for macro in snapshot.get("macros", []):
        if is_movable(macro) or macro.get("location") is None:
            continue
        found.append((f"fixed macro {macro['name']}", macro_box(macro, snapshot["masters"][macro["master"]])))
    for blockage in snapshot.get("blockages", []):
        if not blockage.get("soft", False):
            found.append(("a hard placement blockage", list(blockage["rect"])))
    for port in snapshot.get("ports", []):
        for shape in port.get("rects", []):
            found.append((f"the pins of port {port['name']}", list(shape["rect"])))
        if port.get("region"):
            found.append((f"the pin region of port {port['name']}", list(port["region"])))
    return found


def _nearest_edge(box, core):
    gaps = {"L": box[0] - core[0], "R": core[2] - box[2], "B": box[1] - core[1], "T": core[3] - box[3]}
    edge = min(sorted(gaps), key=lambda key: gaps[key])
    return edge, gaps[edge]


def _distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def _reason(macro, logic, allowance, context):
    name = macro["name"]
    dbu = context["dbu"]
    group = context["groups"].get(macro.get("group"))
    previous = context["previous"]

    # fixed and incremental cases come first, as they do not depend on the logic
    if not macro["movable"]:
        source = context["snapshot_macros"].get(name, {})
        if source.get("dont_touch"):
            return "FIXED", "It is dont-touch, and brotula never moves it."
        status = source.get("status", "FIXED")
        return "FIXED", f"Its status in the floorplan is {status}, and brotula never moves it."
    if macro["moved"]:
        before = previous[name]
        x, y = (to_um(value, dbu) for value in before["location"])
        shift = to_um(_distance(before["location"], macro["location"]), dbu)
        return "AREA", (f"Moved {shift:g} um from its previous place at ({x:g}, {y:g}) {before['orient']} "
                        "because the new macros did not fit beside their groups with it held.")
    if name in previous:
        distance = to_um(_distance(centre(macro["bbox"]), logic), dbu)
        return "PREVIOUS", f"Kept at its place in the previous plan, {distance:g} um from its logic."

    # split logic: two heavy clusters far apart
    points = context["points"].get(macro.get("group"), [])
    total = sum(weight for weight, _, _, _ in points)
    heavy = sorted((point for point in points if point[0] >= 0.2 * total), key=lambda point: (-point[0], point[1]))
    for index, first in enumerate(heavy):
        for second in heavy[index + 1:]:
            gap = _distance(first[2], second[2])
            if gap > 2 * allowance:
                return "SPLIT_LOGIC", (f"Its logic is split between clusters {first[1]} and {second[1]}, "
                                       f"{to_um(gap, dbu):g} um apart, and it sits between them.")

    # group: another member is nearer the same logic
    if group and len(group["macros"]) > 1:
        distance = _distance(centre(macro["bbox"]), logic)
        members = [context["macros"][member] for member in group["macros"] if member in context["macros"]]
        nearest = min(_distance(centre(member["bbox"]), logic) for member in members)
        if nearest < distance:
            others = "1 other macro" if len(members) == 2 else f"{len(members) - 1} other macros"
            return "GROUP", (f"Kept with the {others} of group {group['name']}, "
                             f"whose nearest member is {to_um(nearest, dbu):g} um from their logic.")

    # obstacle at the logic
    width = macro["bbox"][2] - macro["bbox"][0] + 2 * macro["halo"]
    height = macro["bbox"][3] - macro["bbox"][1] + 2 * macro["halo"]
    window = [logic[0] - width / 2, logic[1] - height / 2, logic[0] + width / 2, logic[1] + height / 2]
    for what, rect in context["obstacles"]:
        if overlaps(window, rect):
            return "OBSTACLE", f"The space at its logic is taken by {what}."

    edge, gap = _nearest_edge(macro["bbox"], context["core"])
    if gap <= macro["halo"] + context["min_region"]:
        return "PERIPHERY", f"Pushed to the {EDGE_NAMES[edge]} core edge to keep the centre free for standard cells."

    return "AREA", "No free space nearer its logic fits it with its halo and channels."


def macro_rows(document, snapshot, previous=None):
    dbu = document["dbu"]
    settings = document["settings"]
    core = snapshot["core"]
    core_half_perimeter = (core[2] - core[0]) + (core[3] - core[1])
    points = _logic_points(document)
    context = {
        "dbu": dbu,
        "core": core,
        "min_region": settings["min_region_um"] * dbu,
        "groups": {group["name"]: group for group in document["groups"]},
        "macros": {macro["name"]: macro for macro in document["macros"]},
        "snapshot_macros": {macro["name"]: macro for macro in snapshot.get("macros", [])},
        "previous": previous or {},
        "points": points,
        "obstacles": _obstacles(snapshot),
    }

    rows = []
    for macro in document["macros"]:
        box = macro["bbox"]
        group_points = points.get(macro.get("group"))
        logic = _weighted_centroid(group_points) if group_points else None
        distance = _distance(centre(box), logic) if logic else None
        mode = None
        if group_points:
            heaviest = min(group_points, key=lambda point: (-point[0], point[1]))
            mode = heaviest[3]["mode"]
        allowance = settings["away_share"] * core_half_perimeter + ((box[2] - box[0]) + (box[3] - box[1])) / 2

        code = note = None
        if macro["moved"] or (distance is not None and distance > allowance):
            code, note = _reason(macro, logic, allowance, context)
        elif not macro["movable"]:
            note = "Not movable, so it stays where the floorplan put it."
        elif logic is None:
            note = "No cluster connects to it."

        rows.append({
            "macro": macro["name"],
            "master": macro["master"],
            "location": [to_um(value, dbu) for value in macro["location"]],
            "orient": macro["orient"],
            "logic": [to_um(value, dbu) for value in logic] if logic else None,
            "distance": to_um(distance, dbu),
            "allowance": to_um(allowance, dbu),
            "mode": mode,
            "reason": code,
            "note": note,
        })
    return rows


# REPORT

def grid_report(document, failures=()):
    kept = next((entry for entry in document["rounds"] if entry.get("kept")), {})
    return {"status": kept.get("grid", "not run"), "row_halo": document["settings"].get("row_halo_um", 0.0),
            "failed": [dict(entry) for entry in failures]}


def report_content(document, snapshot, previous=None, grid_failures=()):
    dbu = document["dbu"]
    modes = sorted({mode for link in document["dataflow"] for mode in link["criticality"]})
    channels = []
    for channel in document["channels"]:
        channels.append({
            "name": channel["name"],
            "axis": channel["axis"],
            "sides": channel["sides"],
            "rect": [to_um(value, dbu) for value in channel["rect"]],
            "width": to_um(channel["width"], dbu),
            "sized_width": to_um(channel.get("sized_width"), dbu),
            "short": channel.get("short", False),
            "demand": channel["demand"],
            "tracks_per_um": channel["tracks_per_um"],
            "rows": channel["rows"],
            "density": channel["density"],
            "straps": channel["straps"],
        })
    return {
        "schema": "brotula-report",
        "version": 1,
        "block": document["block"],
        "seed": document["seed"],
        "inputs": document["inputs"],
        "modes": modes,
        "rounds": document["rounds"],
        "grid": grid_report(document, grid_failures),
        "logic_source": logic_source(document),
        "macros": macro_rows(document, snapshot, previous),
        "dataflow": document["dataflow"],
        "clusters": [{"name": cluster["name"], "module": cluster.get("module"), "cells": cluster.get("cells"),
                      "flattened": cluster.get("flattened", False)} for cluster in document["clusters"]],
        "channels": channels,
        "pitches": [dict(entry, pitch=round(entry["pitch"] / dbu, 6)) for entry in document.get("pitches", [])],
        "area": document["area"],
        "legalization": {
            "method": document["legalization"]["method"],
            "fallback_macros": document["legalization"]["fallback_macros"],
            "short_channels": [{key: channel[key] for key in ("name", "sides", "width", "sized_width", "demand")}
                               for channel in channels if channel["short"]],
        },
        "exceptions": [dict(entry, gap=to_um(entry["gap"], dbu)) for entry in document["exceptions"]],
        "unjudged_nets": document["unjudged_nets"],
    }


def _cell(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, bool):
        return "yes" if value else "no"
    if isinstance(value, float):
        if math.isinf(value):
            return "inf" if value > 0 else "-inf"
        text = f"{value:.{digits}f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text
    if isinstance(value, (list, tuple)):
        return "(" + ", ".join(_cell(item, digits) for item in value) + ")"
    if isinstance(value, dict):
        return ", ".join(f"{key} {_cell(item, digits)}" for key, item in sorted(value.items()))
    return str(value).replace("|", "\\|")


def _table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(_cell(value) for value in row) + " |")
    return lines


def _flatten(prefix, value, into):
    if isinstance(value, dict):
        for key in sorted(value):
            _flatten(f"{prefix}.{key}" if prefix else key, value[key], into)
    else:
        into.append((prefix, value))


def report_markdown(content):
    lines = [f"# Macro plan of {content['block']}", ""]
    lines.append(f"Seed {content['seed']}. Inputs by SHA-256:")
    lines.append("")
    lines += _table(["input", "sha256"], sorted(content["inputs"].items()))
    lines.append("")

    lines += ["## Timing estimates", ""]
    estimated = [entry for entry in content["rounds"] if entry.get("tns")]
    if estimated:
        modes = sorted({mode for entry in estimated for mode in entry["tns"]})
        kinds = ["trial"] if any("trial" in entry for entry in content["rounds"]) else []
        lines += _table(["round", "candidate", "seed"] + kinds + [f"TNS {mode} (ps)" for mode in modes]
                        + ["kept", "grid"],
                        [[entry["round"], entry.get("candidate", 0), entry.get("seed")]
                         + [entry.get(kind) for kind in kinds]
                         + [entry["tns"].get(mode) for mode in modes] + [entry["kept"], entry.get("grid")]
                         for entry in content["rounds"]])
    else:
        lines.append("No trial placement was run, so there is no TNS estimate.")
    grid = content["grid"]
    with_log = {(entry["round"], entry["candidate"]): entry["message"] for entry in grid["failed"]}
    for entry in content["rounds"]:
        if entry.get("error"):
            where = (entry["round"], entry.get("candidate", 0))
            lines += ["", f"Round {where[0]}, candidate {where[1]}: {with_log.get(where, entry['error'])}"]
    lines.append("")

    lines += ["## Grid check", ""]
    if grid["status"] == "pass":
        lines.append(f"The kept plan passes the grid check: pdngen ran on it after the rows were cut "
                     f"{short_number(grid['row_halo'])} um from the macros.")
    else:
        lines.append("The grid check was not run, because --snapshot gives no database, so pdngen has not "
                     "judged this plan.")
    lines.append("")

    lines += ["## Legalization", ""]
    legalization = content["legalization"]
    lines.append(f"The macros were placed by the {LEGALIZERS[legalization['method']]}.")
    if legalization["fallback_macros"]:
        lines.append("The fallback placed " + ", ".join(legalization["fallback_macros"]) + ".")
    lines.append("")
    if legalization["short_channels"]:
        lines.append("These channels are narrower than the width that their demand needs:")
        lines.append("")
        lines += _table(["channel", "sides", "width (um)", "sized width (um)", "demand"],
                        [[channel["name"], channel["sides"], channel["width"], channel["sized_width"],
                          channel["demand"]] for channel in legalization["short_channels"]])
    else:
        lines.append("Every channel has at least the width that its demand needs.")
    lines.append("")
    if content["exceptions"]:
        lines.append("Pin facing exceptions, which no plan can mend and which brotula check will fail:")
        lines.append("")
        lines += [f"- {facing_words(entry, entry['gap'])}" for entry in content["exceptions"]]
        lines.append("")
    for entry in content["unjudged_nets"]:
        sentence = unjudged_words(entry)
        lines += [sentence[0].upper() + sentence[1:] + ".", ""]

    lines += ["## Macros", ""]
    lines.append("Locations are lower-left corners in micrometres. A reason is given for every macro "
                 "whose distance to its logic exceeds its allowance, and for every moved macro.")
    lines.append("")
    lines.append(LOGIC_SOURCES[content["logic_source"]])
    lines.append("")
    lines += _table(["macro", "master", "location", "orient", "logic", "distance", "allowance", "mode",
                     "reason", "note"],
                    [[row["macro"], row["master"], row["location"], row["orient"], row["logic"], row["distance"],
                      row["allowance"], row["mode"], row["reason"], row["note"]] for row in content["macros"]])
    lines.append("")

    if "incremental" in content:
        changes = content["incremental"]
        lines += ["## Incremental run", ""]
        for label, key in (("New macros", "new"), ("Removed macros", "removed"), ("Moved macros", "moved"),
                           ("Released groups, in order", "released"), ("Held clusters", "held_clusters")):
            names = changes.get(key, [])
            lines.append(f"- {label}: " + (", ".join(names) if names else "none"))
        anchors = changes.get("anchors", {})
        lines.append("- Anchors: " + (", ".join(f"{group} beside {anchor or 'none'}" for group, anchor in anchors.items())
                                      if anchors else "none"))
        lines.append("")

    lines += ["## Dataflow", ""]
    modes = content["modes"]
    lines += _table(["cluster", "macro group", "bits", "weight"] + [f"criticality {mode}" for mode in modes]
                    + ["mode"],
                    [[link["cluster"], link["macro_group"], link["bits"], link["weight"]]
                     + [link["criticality"].get(mode) for mode in modes] + [link["mode"]]
                     for link in content["dataflow"]])
    flattened = [cluster["name"] for cluster in content["clusters"] if cluster["flattened"]]
    if flattened:
        lines += ["", "Clusters split from flattened logic: " + ", ".join(flattened) + "."]
    lines.append("")

    lines += ["## Channels", ""]
    lines += _table(["channel", "axis", "sides", "width (um)", "demand", "tracks/um", "rows", "density",
                     "straps"],
                    [[channel["name"], channel["axis"], channel["sides"], channel["width"], channel["demand"],
                      channel["tracks_per_um"], channel["rows"], channel["density"], channel["straps"]]
                     for channel in content["channels"]])
    lines.append("")

    lines += ["## Track pitches", ""]
    lines += _table(["layer", "direction", "pitch (um)", "source"],
                    [[entry["layer"], entry["direction"], entry["pitch"], entry["source"]]
                     for entry in content["pitches"]])
    for entry in content["pitches"]:
        if entry["source"] == "lef":
            lines += ["", f"{entry['layer']} has fewer than two {DIRECTION_NAMES[entry['direction']]} track lines "
                          f"in the core, so its LEF pitch of {_cell(entry['pitch'], 4)} um sizes the channels."]
    lines.append("")

    lines += ["## Area budget", ""]
    entries = []
    _flatten("", content["area"], entries)
    lines += _table(["item", "value"], entries)
    lines.append("")
    return "\n".join(lines)


# WARNINGS

def short_number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def facing_words(entry, gap_um):
    text = f"{entry['macro']} has its pins on its {EDGE_NAMES[entry['edge']]} edge, {short_number(gap_um)} um from "
    if entry["facing"] == "core":
        return text + "the core edge"
    return text + f"the {EDGE_NAMES[OPPOSITE[entry['edge']]]} edge of {entry['facing']}, which has no pins"


def unjudged_words(entry):
    return (f"the block has no stripe of {entry['net']}, so the power-grid rule judged no supply pin of "
            f"{entry['net']} on these macros: " + ", ".join(entry["macros"]))


def warning_lines(document):
    """The plan's warnings: the macros that the legalizer's fallback placed, every short channel, every
    pin facing exception and every supply net without stripes."""
    dbu = document["dbu"]
    lines = []
    placed = document["legalization"]["fallback_macros"]
    if placed:
        lines.append("the legalizer's fallback placed these macros: " + ", ".join(placed))
    for channel in document["channels"]:
        if not channel.get("short"):
            continue
        sides = " and ".join("the core edge" if side == "core" else side for side in channel["sides"])
        lines.append(f"{channel['name']} between {sides} is {short_number(channel['width'] / dbu)} um wide, short "
                     f"of its sized width of {short_number(channel['sized_width'] / dbu)} um for a demand of "
                     f"{short_number(channel['demand'])} wires")
    for entry in document["exceptions"]:
        lines.append(f"pin_facing exception: {facing_words(entry, entry['gap'] / dbu)}")
    lines += [unjudged_words(entry) for entry in document["unjudged_nets"]]
    return lines
