import dataclasses

from brotula.settings import Settings

DBU = 1000

# Typed in from the ASAP7 technology LEF, the platform's make_tracks script and the stripes of its
# M1-M2-M5-M6 core grid, in nm.
# name, direction, pitch, width, spacing, routable
ASAP7_LAYERS = [
    ("M1", "V", 36, 18, 18, False),
    ("M2", "H", 36, 18, 18, True),
    ("M3", "V", 36, 18, 18, True),
    ("M4", "H", 48, 24, 24, True),
    ("M5", "V", 48, 24, 24, True),
    ("M6", "H", 64, 32, 32, True),
    ("M7", "V", 64, 32, 32, True),
    ("M8", "H", 80, 40, 40, False),
    ("M9", "V", 80, 40, 40, False),
]

# layer, axis, origin, step (make_tracks of the ASAP7 platform)
ASAP7_TRACKS = [
    ("M3", "x", 9, 36), ("M3", "y", 9, 36),
    ("M4", "x", 9, 36), ("M4", "y", 12, 48),
    ("M5", "x", 12, 48), ("M5", "y", 12, 48),
    ("M6", "x", 12, 48), ("M6", "y", 16, 64),
    ("M7", "x", 16, 64), ("M7", "y", 16, 64),
]

SITE = {"name": "asap7sc7p5t", "width": 54, "height": 270}
STRAP_PITCH = 5400


def settings(**changes):
    return dataclasses.replace(Settings(), **changes)


def layers():
    return [{"name": name, "direction": direction, "pitch": pitch, "width": width, "spacing": spacing,
             "routable": routable} for name, direction, pitch, width, spacing, routable in ASAP7_LAYERS]


def straps(core):
    # M5 VDD from 0.300 um and VSS from 0.492 um, 0.12 um wide every 5.4 um, and M6 0.288 um wide from 0.513 um
    found = []
    x = core[0] + 300
    while x + 312 <= core[2]:
        found.append({"layer": "M5", "net": "VDD", "direction": "V", "rect": [x, core[1], x + 120, core[3]]})
        found.append({"layer": "M5", "net": "VSS", "direction": "V", "rect": [x + 192, core[1], x + 312, core[3]]})
        x += STRAP_PITCH
    y = core[1] + 513
    while y + 672 <= core[3]:
        found.append({"layer": "M6", "net": "VDD", "direction": "H", "rect": [core[0], y, core[2], y + 288]})
        found.append({"layer": "M6", "net": "VSS", "direction": "H", "rect": [core[0], y + 384, core[2], y + 672]})
        y += STRAP_PITCH
    return found


def ram_master(name, width, height, pins):
    """A macro master with its signal pins on the left edge in M4, one every 0.192 um, like the fakerams."""
    found = []
    for index in range(pins):
        y = 48 + 192 * index
        found.append({"name": f"d[{index}]", "direction": "INPUT" if index % 2 else "OUTPUT", "use": "SIGNAL",
                      "layer": "M4", "rects": [[0, y, 24, y + 24]]})
    found.append({"name": "clk", "direction": "INPUT", "use": "SIGNAL", "layer": "M4",
                  "rects": [[0, 48 + 192 * pins, 24, 72 + 192 * pins]]})
    found.append({"name": "VDD", "direction": "INOUT", "use": "POWER", "layer": "M4",
                  "rects": [[48, 384, width - 48, 480]]})
    found.append({"name": "VSS", "direction": "INOUT", "use": "GROUND", "layer": "M4",
                  "rects": [[48, 1152, width - 48, 1248]]})
    return {"width": width, "height": height, "symmetry": ["R90", "X", "Y"], "pins": found, "obs": []}


def walled(master):
    """The master with OBS over its body on every routable layer, so that no wire runs over it."""
    body = [0, 0, master["width"], master["height"]]
    master["obs"] = [{"layer": name, "rect": list(body)} for name, *_, routable in ASAP7_LAYERS if routable]
    return master


MASTERS = {
    "ram256x32": (8360, 42000, 75),
    "ram64x21": (5510, 11200, 51),
    "ram2048x39": (20330, 166600, 92),
    "ram128x64": (16720, 21600, 138),
}


def snapshot(core_um, macros, masters=None, ports=(), fixed=(), blockages=()):
    """macros is a list of (name, master); fixed is a list of (name, master, (x, y)) in database units."""
    core = [2160, 2160, 2160 + round(core_um[0] * DBU), 2160 + round(core_um[1] * DBU)]
    core[2] -= (core[2] - core[0]) % SITE["width"]
    core[3] -= (core[3] - core[1]) % SITE["height"]
    die = [0, 0, core[2] + 2160, core[3] + 2160]
    masters = masters or {name: ram_master(name, *MASTERS[name]) for name in MASTERS}
    rows = []
    y = core[1]
    index = 0
    while y + SITE["height"] <= core[3]:
        rows.append({"name": f"ROW_{index}", "origin": [core[0], y], "orient": "R0" if index % 2 == 0 else "MX",
                     "sites": (core[2] - core[0]) // SITE["width"], "site_width": SITE["width"]})
        y += SITE["height"]
        index += 1

    def pins_of(name, master):
        nets = {pin["name"]: f"{name}_{pin['name']}" for pin in masters[master]["pins"] if pin["use"] == "SIGNAL"}
        nets["clk"] = "clk_ram"
        nets["VDD"] = "VDD"
        nets["VSS"] = "VSS"
        return nets

    entries = [{"name": name, "master": master, "status": "NONE", "location": None, "orient": "R0",
                "dont_touch": False, "pins": pins_of(name, master)} for name, master in macros]
    entries += [{"name": name, "master": master, "status": "FIXED", "location": list(location), "orient": "R0",
                 "dont_touch": False, "pins": pins_of(name, master)} for name, master, location in fixed]
    return {
        "schema": "brotula-snapshot", "version": 1, "block": "synthetic", "dbu": DBU, "grid": 1,
        "die": die, "core": core, "site": dict(SITE), "rows": rows, "layers": layers(),
        "tracks": [{"layer": layer, "axis": axis, "origin": origin, "step": step, "count": 1000}
                   for layer, axis, origin, step in ASAP7_TRACKS],
        "straps": straps(core), "masters": masters, "macros": entries, "instances": [],
        "blockages": [{"rect": list(rect), "soft": False, "max_density": 100} for rect in blockages],
        "obstructions": [], "ports": list(ports), "routing": {"min_layer": "M2", "max_layer": "M7"},
    }


def bus_ports(name, count, edge, core, start_um, pitch_um=1.0):
    ports = []
    for index in range(count):
        along = core[1 if edge in ("L", "R") else 0] + round((start_um + index * pitch_um) * DBU)
        if edge == "L":
            rect = [0, along, 100, along + 50]
        elif edge == "R":
            rect = [core[2] + 2060, along, core[2] + 2160, along + 50]
        elif edge == "B":
            rect = [along, 0, along + 50, 100]
        else:
            rect = [along, core[3] + 2060, along + 50, core[3] + 2160]
        ports.append({"name": f"{name}[{index}]", "direction": "INPUT", "net": f"{name}[{index}]", "placed": True,
                      "rects": [{"layer": "M4", "rect": rect}], "region": None})
    return ports


def dataflow(groups, clusters, links, io_groups=()):
    """groups: {name: [macros]}; clusters: {name: um2}; links: [(group, cluster, weight)]."""
    return {
        "groups": [{"name": name, "parent": name.rsplit("_", 1)[0], "master": None, "macros": list(members),
                    "clock_pins": ["clk"]} for name, members in sorted(groups.items())],
        "clusters": [{"name": name, "module": name, "cells": int(area / 0.1), "area": area, "flattened": False}
                     for name, area in sorted(clusters.items())],
        "io_groups": list(io_groups),
        "links": [{"kind": "macro-cluster", "macro_group": group, "cluster": cluster, "io_group": None,
                   "peer": None, "bits": 32, "weight": weight, "criticality": {"func": 0.5}, "mode": "func"}
                  for group, cluster, weight in links],
    }


def other_link(kind, first, second, weight, bits):
    keys = {"cluster-cluster": ("cluster", "peer"), "cluster-io": ("cluster", "io_group"),
            "macro-io": ("macro_group", "io_group")}[kind]
    entry = {"kind": kind, "macro_group": None, "cluster": None, "io_group": None, "peer": None, "bits": bits,
             "weight": weight, "criticality": {"func": 0.0}, "mode": None}
    entry[keys[0]], entry[keys[1]] = first, second
    return entry


def core_case(groups=12, per_group=(2, 3), clusters=40, core_um=(300.0, 300.0), cell_area=20000.0):
    """A core-sized case: about 30 macros in groups of two or three, clusters linked in a ring."""
    macros = []
    members = {}
    masters = ["ram256x32", "ram64x21"]
    count = 0
    for index in range(groups):
        size = per_group[index % len(per_group)]
        master = masters[index % 2]
        name = f"g{index:02d}"
        members[name] = []
        for way in range(size):
            macro = f"{name}_way{way}"
            macros.append((macro, master))
            members[name].append(macro)
            count += 1
    areas = {f"c{index:02d}": cell_area / clusters for index in range(clusters)}
    links = []
    for index in range(groups):
        links.append((f"g{index:02d}", f"c{(index * 3) % clusters:02d}", 40.0))
        links.append((f"g{index:02d}", f"c{(index * 3 + 1) % clusters:02d}", 10.0))
    table = dataflow(members, areas, links)
    table["links"] += [other_link("cluster-cluster", f"c{index:02d}", f"c{(index + 1) % clusters:02d}", 5.0, 16)
                       for index in range(clusters)]
    shot = snapshot(core_um, macros)
    ports = bus_ports("mem_addr", 32, "L", shot["core"], 20.0) + bus_ports("dbg", 16, "T", shot["core"], 40.0)
    shot["ports"] = ports
    table["io_groups"] = [{"name": "mem_addr:L", "ports": [port["name"] for port in ports[:32]]},
                          {"name": "dbg:T", "ports": [port["name"] for port in ports[32:]]}]
    table["links"] += [other_link("cluster-io", "c00", "mem_addr:L", 20.0, 32),
                       other_link("cluster-io", f"c{clusters - 1:02d}", "dbg:T", 5.0, 16)]
    return shot, table, count


def tight_core_case():
    """A 148 um core shaped like the CPU core's floorplan: 29 arrays, each a group of its own, fill 40% of
    it with their halos, one array is fixed in the lower-left corner, a user blockage takes 12% by 12% of
    the top-left corner, and buses sit on the bottom, left and right edges."""
    macros = [(f"dc{index:02d}_ram", "ram128x64") for index in range(15)]
    macros += [(f"ic{index}_ram", "ram256x32") for index in range(6)]
    macros += [(f"tag{index}_ram", "ram64x21") for index in range(8)]
    shot = snapshot((148.5, 148.23), macros, fixed=[("refill_ram", "ram128x64", (2160, 2160))])
    core = shot["core"]
    for entry in shot["macros"]:
        if entry["name"] == "refill_ram":
            entry["orient"] = "MY"
    side = (core[2] - core[0]) * 12 // 100
    shot["blockages"] = [{"rect": [core[0], core[3] - side, core[0] + side, core[3]], "soft": False,
                          "max_density": 100}]
    ports = bus_ports("mem_addr", 40, "B", core, 56.0, 0.6) + bus_ports("dbg", 48, "R", core, 62.0, 0.5)
    ports += bus_ports("clk", 4, "L", core, 84.0, 3.0)
    shot["ports"] = ports

    members = {name.rsplit("_", 1)[0]: [name] for name, _ in macros}
    members["refill"] = ["refill_ram"]
    clusters = {f"c{index:02d}": 5600.0 / 20 for index in range(20)}
    links = [(group, f"c{(index * 7) % 20:02d}", 40.0) for index, group in enumerate(sorted(members))]
    links += [(group, f"c{(index * 7 + 3) % 20:02d}", 10.0) for index, group in enumerate(sorted(members))]
    table = dataflow(members, clusters, links)
    table["links"] += [other_link("cluster-cluster", f"c{index:02d}", f"c{(index + 1) % 20:02d}", 5.0, 64)
                       for index in range(20)]
    table["io_groups"] = [{"name": "mem_addr:B", "ports": [port["name"] for port in ports[:40]]},
                          {"name": "dbg:R", "ports": [port["name"] for port in ports[40:88]]}]
    table["links"] += [other_link("cluster-io", "c00", "mem_addr:B", 20.0, 40),
                       other_link("cluster-io", "c10", "dbg:R", 10.0, 48)]
    return shot, table
