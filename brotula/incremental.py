from dataclasses import dataclass, field
from pathlib import Path

from brotula.errors import PlanError
from brotula.files import read_versioned
from brotula.geometry import is_movable


@dataclass
class Match:
    matched: dict = field(default_factory=dict)
    new: list = field(default_factory=list)
    removed: list = field(default_factory=list)


def load_previous(folder):
    path = Path(folder) / "plan.json"
    document = read_versioned(path, "brotula-plan", "previous plan")
    for key in ("block", "dbu", "macros"):
        if key not in document:
            raise PlanError(f"previous plan {path} has no {key}")
    document["path"] = str(path)
    return document


def match_previous(previous, snapshot):
    if previous["block"] != snapshot["block"]:
        raise PlanError(f"previous plan {previous['path']} was made for block {previous['block']}, "
                        f"not {snapshot['block']}")
    if previous["dbu"] != snapshot["dbu"]:
        raise PlanError(f"previous plan {previous['path']} uses {previous['dbu']} database units per um, "
                        f"the database {snapshot['dbu']}")

    earlier = {macro["name"]: macro for macro in previous["macros"] if macro.get("movable", True)}
    match = Match()
    for macro in sorted(snapshot.get("macros", []), key=lambda item: item["name"]):
        if not is_movable(macro):
            continue
        before = earlier.pop(macro["name"], None)
        if before is not None and before["master"] == macro["master"]:
            match.matched[macro["name"]] = before
        else:
            match.new.append(macro["name"])
            if before is not None:
                match.removed.append(macro["name"])
    match.removed = sorted(match.removed + list(earlier))
    return match


def held_start(match, plan=None):
    # The floorplan engine reads the held names from its start plan. Refinement starts from the
    # round-0 plan, which must keep the same macros held.
    if plan is None:
        start = {"macros": [dict(match.matched[name]) for name in sorted(match.matched)]}
    else:
        start = dict(plan)
    start["held"] = sorted(match.matched)
    return start


def moved_macros(plan, match):
    moved = set()
    for macro in plan.get("macros", []):
        before = match.matched.get(macro["name"])
        if before is None:
            continue
        if list(macro["location"]) != list(before["location"]) or macro["orient"] != before["orient"]:
            moved.add(macro["name"])
    return moved
