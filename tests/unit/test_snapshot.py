import copy
import json

import pytest

from brotula.errors import PlanError
from brotula.snapshot import load_snapshot, validate

GOOD = {
    "schema": "brotula-snapshot", "version": 1, "generator": {"tool": "openroad"}, "block": "toy",
    "dbu": 1000, "grid": 1, "die": [0, 0, 100000, 100000], "core": [2000, 2000, 98000, 98000],
    "site": {"name": "core", "width": 54, "height": 270}, "rows": [],
    "layers": [{"name": "M2", "direction": "H", "pitch": 36}, {"name": "M3", "direction": "V", "pitch": 36}],
    "tracks": [], "straps": [{"layer": "M3", "net": "VDD", "direction": "V", "rect": [5000, 2000, 5120, 98000]}],
    "masters": {"ram": {"width": 8360, "height": 42000, "symmetry": ["X", "Y"], "pins": [], "obs": []}},
    "macros": [{"name": "u/ram0", "master": "ram", "status": "NONE", "location": None, "orient": "R0",
                "dont_touch": False, "pins": {}}],
    "instances": [], "blockages": [], "obstructions": [],
    "ports": [{"name": "clk", "direction": "INPUT", "net": "clk", "placed": True, "rects": [], "region": None}],
    "routing": {"min_layer": "M2", "max_layer": "M3"},
}


def test_good_snapshot_loads(tmp_path):
    path = tmp_path / "snapshot.json"
    path.write_text(json.dumps(GOOD))
    assert load_snapshot(path)["block"] == "toy"


@pytest.mark.parametrize("edit, words", [
    (lambda s: s.update(version=2), "version 2"),
    (lambda s: s.pop("straps"), "'straps' is missing"),
    (lambda s: s["macros"][0].update(master="other"), "master 'other'"),
    (lambda s: s["macros"][0].update(orient="R45"), "orientation"),
    (lambda s: s.update(core=[0, 0, 200000, 10]), "outside the die"),
    (lambda s: s["routing"].update(max_layer="M9"), "max_layer"),
    (lambda s: s["macros"].append(copy.deepcopy(s["macros"][0])), "listed twice"),
])
def test_bad_snapshot_is_refused(edit, words):
    snapshot = copy.deepcopy(GOOD)
    edit(snapshot)
    with pytest.raises(PlanError, match=words):
        validate(snapshot)


def test_unreadable_snapshot_is_an_error(tmp_path):
    path = tmp_path / "snapshot.json"
    path.write_text("{")
    with pytest.raises(PlanError, match="not valid JSON"):
        load_snapshot(path)
