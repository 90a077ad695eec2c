from collections import Counter

import pytest

from .conftest import ORIENTS, MasterEntry, asap7_snapshot, ihp_sram_lef, read_lef_macro, um

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
DBU = 1000
GRID = 5

# IHP SG13G2 layers from the kit's technology LEF, and tracks as the platform's
# make_tracks.tcl lays them (every layer gets both an x and a y grid).
IHP_LAYERS = [  # name, direction, pitch, width, spacing
    ("Metal1", "H", 420, 160, 180),
    ("Metal2", "V", 480, 200, 210),
    ("Metal3", "H", 420, 200, 210),
    ("Metal4", "V", 480, 200, 210),
    ("Metal5", "H", 420, 200, 210),
    ("TopMetal1", "V", 2280, 1640, 1640),
    ("TopMetal2", "H", 4000, 2000, 2000),
]
IHP_TRACKS = [  # layer, x offset, x pitch, y offset, y pitch
    ("Metal1", 0, 480, 0, 480),
    ("Metal2", 0, 420, 0, 420),
    ("Metal3", 0, 480, 0, 480),
    ("Metal4", 0, 420, 0, 420),
    ("Metal5", 0, 3480, 0, 480),
    ("TopMetal1", 1460, 2280, 1460, 2280),
    ("TopMetal2", 2000, 4000, 2000, 4000),
]


def ihp_snapshot(master_name, master):
    # Core origin on a multiple of the Metal2 pitch, so an offset taken from the die and one
    # taken from the core are the same modulo the step.
    core = [21000, 21000, 21000 + 2100 * 480, 21000 + 200 * 3780]
    die = [0, 0, core[2] + 21000, core[3] + 21000]
    tracks = []
    for layer, x_offset, x_step, y_offset, y_step in IHP_TRACKS:
        tracks.append({"layer": layer, "axis": "x", "origin": x_offset, "step": x_step,
                       "count": (die[2] - x_offset) // x_step + 1})
        tracks.append({"layer": layer, "axis": "y", "origin": y_offset, "step": y_step,
                       "count": (die[3] - y_offset) // y_step + 1})
    return {
        "schema": "brotula-snapshot",
        "version": 1,
        "generator": {"tool": "openroad", "version": "unit-test", "database": "none",
                      "sha256": "0" * 64},
        "block": "ihp_grid",
        "dbu": DBU,
        "grid": GRID,
        "die": die,
        "core": core,
        "site": {"name": "CoreSite", "width": 480, "height": 3780},
        "rows": [{"name": f"ROW_{index}", "origin": [core[0], core[1] + index * 3780],
                  "orient": "R0" if index % 2 == 0 else "MX", "sites": 2100, "site_width": 480}
                 for index in range(200)],
        "layers": [{"name": name, "direction": direction, "pitch": pitch, "width": width,
                    "spacing": spacing, "routable": name not in ("Metal1", "TopMetal2")}
                   for name, direction, pitch, width, spacing in IHP_LAYERS],
        "tracks": tracks,
        "straps": [],
        "masters": {master_name: master},
        "macros": [{"name": "l2/bank0", "master": master_name, "status": "NONE",
                    "location": None, "orient": "R0", "dont_touch": False, "pins": {}}],
        "instances": [],
        "blockages": [],
        "obstructions": [],
        "ports": [],
        "routing": {"min_layer": "Metal2", "max_layer": "TopMetal1"},
    }


@pytest.fixture(scope="module")
def sram():
    return read_lef_macro(ihp_sram_lef(SRAM), DBU)


def oriented_centres(master, orient, layer):
    """Signal pin centres of one layer, relative to the lower-left of the placed box."""
    width, height = master["width"], master["height"]
    centres = []
    for pin in master["pins"]:
        if pin["use"] != "SIGNAL" or pin["layer"] != layer:
            continue
        x0 = min(rect[0] for rect in pin["rects"])
        y0 = min(rect[1] for rect in pin["rects"])
        x1 = max(rect[2] for rect in pin["rects"])
        y1 = max(rect[3] for rect in pin["rects"])
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        if orient in ("MY", "R180"):
            x = width - x
        if orient in ("MX", "R180"):
            y = height - y
        centres.append((x, y))
    return centres


def busiest_layer(master, snapshot, axis):
    """Layer with most signal pins among those whose preferred direction crosses the axis
    (vertical layers for x), or None."""
    crossing = {layer["name"] for layer in snapshot["layers"]
                if layer["direction"] == ("V" if axis == "x" else "H")}
    counts = Counter(pin["layer"] for pin in master["pins"]
                     if pin["use"] == "SIGNAL" and pin["layer"] in crossing)
    return counts.most_common(1)[0][0] if counts else None


def on_track(offset, coordinates, origin, step):
    return sum(1 for value in coordinates if (offset + value - origin) % step == 0)


def test_kit_sram_pins(sram):
    name, master = sram
    assert name == SRAM
    signals = [pin for pin in master["pins"] if pin["use"] == "SIGNAL"]
    assert len(signals) == 350
    assert {pin["layer"] for pin in signals} == {"Metal2"}


def assert_best_grid(master, orient, snapshot, grid):
    manufacturing = snapshot["grid"]
    for axis in ("x", "y"):
        offset, chosen_step = grid[axis]
        assert offset % manufacturing == 0, f"{orient} {axis}: offset {offset} is off the manufacturing grid"
        layer = busiest_layer(master, snapshot, axis)
        if layer is None:
            assert chosen_step == manufacturing, (
                f"{orient} {axis}: step {chosen_step}, but no pin layer runs across {axis}")
            continue
        track_sets = [track for track in snapshot["tracks"]
                      if track["layer"] == layer and track["axis"] == axis]
        step = track_sets[0]["step"]
        assert all(track["step"] == step for track in track_sets)
        assert chosen_step == step, f"{orient} {axis}: step {chosen_step}, {layer} tracks every {step}"

        coordinates = [centre[0 if axis == "x" else 1]
                       for centre in oriented_centres(master, orient, layer)]

        def count(candidate):
            return sum(on_track(candidate, coordinates, track["origin"], step) for track in track_sets)

        counts = {candidate: count(candidate) for candidate in range(0, step, manufacturing)}
        best = max(counts.values())
        achieved = count(offset % step)
        assert achieved == best, (
            f"{orient} {axis}: offset {offset} puts {achieved} of {len(coordinates)} pins on "
            f"track, offset {max(counts, key=counts.get)} puts {best}")


@pytest.mark.parametrize("orient", ORIENTS)
def test_origin_grid_puts_the_most_pins_on_track(sram, orient):
    from brotula.legalize import origin_grid

    name, master = sram
    snapshot = ihp_snapshot(name, master)
    grid = origin_grid(MasterEntry(name, master), orient, snapshot)

    # every pin is on vertical Metal2, so nothing but the manufacturing grid fixes y
    assert busiest_layer(master, snapshot, "x") == "Metal2"
    assert busiest_layer(master, snapshot, "y") is None
    assert_best_grid(master, orient, snapshot, grid)


@pytest.mark.parametrize("orient", ORIENTS)
def test_origin_grid_of_an_asap7_array(orient):
    from brotula.legalize import origin_grid

    snapshot = asap7_snapshot("asap7_grid", (um(54), um(54)),
                              macros=[{"name": "ram", "master": "fakeram7_64x21", "status": "NONE",
                                       "location": None, "orient": "R0", "dont_touch": False,
                                       "pins": {}}])
    master = snapshot["masters"]["fakeram7_64x21"]
    grid = origin_grid(MasterEntry("fakeram7_64x21", master), orient, snapshot)

    # the pins are on horizontal M4, so x takes the manufacturing grid and y the M4 tracks
    assert busiest_layer(master, snapshot, "y") == "M4"
    assert grid["x"][1] == 1 and grid["y"][1] == 48
    assert_best_grid(master, orient, snapshot, grid)
