import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[3]
CASES = REPO / "tests" / "cases" / "unit"
LIBERTY = CASES / "cells.lib"
SETTINGS = CASES / "settings.toml"
OUTPUTS = ("plan.tcl", "plan.json", "report.md", "report.json")
ORIENTS = ("R0", "MX", "MY", "R180")
PLAN_TIMEOUT_S = 600

BUF = "BUFx2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
NAND2 = "NAND2xp5_ASAP7_75t_R"
DFF = "DFFHQNx1_ASAP7_75t_R"
TIEHI = "TIEHIx1_ASAP7_75t_R"
TIELO = "TIELOx1_ASAP7_75t_R"
CELL_OUTPUTS = {BUF: {"Y"}, "BUFx4_ASAP7_75t_R": {"Y"}, INV: {"Y"}, NAND2: {"Y"},
                DFF: {"QN"}, TIEHI: {"H"}, TIELO: {"L"}}
CELL_AREA_UM2 = {BUF: 0.0729, "BUFx4_ASAP7_75t_R": 0.08748, INV: 0.04374, NAND2: 0.05832,
                 DFF: 0.2916, TIEHI: 0.04374, TIELO: 0.04374}


# INSTALLED KIT FILES

def _installed(variable, *parts):
    root = os.environ.get(variable)
    if not root:
        pytest.fail(f"{variable} is not set, so the installed kit files cannot be read")
    path = Path(root, *parts)
    if not path.exists():
        pytest.fail(f"installed kit file {path} is missing")
    return path


def asap7_lef(master):
    return _installed("FLOW_HOME", "platforms", "asap7", "lef", f"{master}.lef")


def ihp_sram_lef(master):
    return _installed("PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{master}.lef")


def read_lef_macro(path, dbu):
    """Master of a single-macro LEF in the snapshot's form, lengths in database units."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if macro is None:
        pytest.fail(f"no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)

    def units(value):
        return round(float(value) * dbu)

    def rects(block):
        shapes = []
        layer = None
        for match in re.finditer(r"\bLAYER\s+(\S+)|\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)"
                                 r"\s+([-\d.]+)\s+([-\d.]+)", block):
            if match.group(1):
                layer = match.group(1)
                continue
            x0, y0, x1, y1 = (units(value) for value in match.group(2, 3, 4, 5))
            shapes.append((layer, [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]))
        return shapes

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", body, re.M)
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_body = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = rects(pin_body)
        layer = shapes[0][0] if shapes else None
        pins.append({
            "name": pin.group(1),
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer,
            "rects": [rect for shape_layer, rect in shapes if shape_layer == layer],
        })
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    return name, {
        "width": units(size.group(1)),
        "height": units(size.group(2)),
        "symmetry": symmetry.group(1).split() if symmetry else [],
        "pins": pins,
        "obs": [{"layer": layer, "rect": rect} for layer, rect in rects(obs.group(1))] if obs else [],
    }


_MASTER_CACHE = {}


def asap7_master(master, dbu=1000):
    key = (master, dbu)
    if key not in _MASTER_CACHE:
        _MASTER_CACHE[key] = read_lef_macro(asap7_lef(master), dbu)[1]
    return json.loads(json.dumps(_MASTER_CACHE[key]))


def obstructed(master, layers):
    """A copy of a master entry with OBS over its whole body on each of the layers."""
    entry = json.loads(json.dumps(master))
    entry["obs"] += [{"layer": layer, "rect": [0, 0, entry["width"], entry["height"]]} for layer in layers]
    return entry


def walled_masters(*names):
    """Installed ASAP7 masters obstructed on every routable layer, so that no wire runs over them."""
    low, high = ASAP7_ROUTABLE
    order = [layer[0] for layer in ASAP7_LAYERS]
    layers = order[order.index(low):order.index(high) + 1]
    return {name: obstructed(asap7_master(name), layers) for name in names}


def signal_pins(master):
    return [pin["name"] for pin in master["pins"] if pin["use"] == "SIGNAL"]


def output_pins(master):
    return {pin["name"] for pin in master["pins"] if pin["direction"] == "OUTPUT"}


# ASAP7 TECHNOLOGY TABLES
# Typed in from the ASAP7 technology LEF (layer directions, pitches, widths), the
# platform's make_tracks.tcl and the flat-core PDN script grid_strategy-M1-M2-M5-M6.

ASAP7_DBU = 1000
ASAP7_SITE = ("asap7sc7p5t", 54, 270)
ASAP7_LAYERS = [  # name, direction, pitch, width, spacing
    ("M1", "V", 36, 18, 18),
    ("M2", "H", 36, 18, 18),
    ("M3", "V", 36, 18, 18),
    ("M4", "H", 48, 24, 24),
    ("M5", "V", 48, 24, 24),
    ("M6", "H", 64, 32, 32),
    ("M7", "V", 64, 32, 32),
    ("M8", "H", 80, 40, 40),
    ("M9", "V", 80, 40, 40),
]
ASAP7_TRACKS = [  # layer, axis, offset, step
    ("M1", "x", 9, 36), ("M1", "y", 9, 36),
    ("M2", "x", 9, 36),
    ("M2", "y", 45, 270), ("M2", "y", 81, 270), ("M2", "y", 117, 270), ("M2", "y", 153, 270),
    ("M2", "y", 189, 270), ("M2", "y", 225, 270), ("M2", "y", 270, 270),
    ("M3", "x", 9, 36), ("M3", "y", 9, 36),
    ("M4", "x", 9, 36), ("M4", "y", 12, 48),
    ("M5", "x", 12, 48), ("M5", "y", 12, 48),
    ("M6", "x", 12, 48), ("M6", "y", 16, 64),
    ("M7", "x", 16, 64), ("M7", "y", 16, 64),
    ("M8", "x", 116, 80), ("M8", "y", 116, 80),
    ("M9", "x", 116, 80), ("M9", "y", 116, 80),
]
ASAP7_ROUTABLE = ("M2", "M7")
M5_STRAP = {"width": 120, "spacing": 72, "pitch": 5400, "offset": 300}
M6_STRAP = {"width": 288, "spacing": 96, "pitch": 5400, "offset": 513}
CORE_MARGIN = 5400


def stripes(layer, direction, low, high, span_low, span_high, offset, width, spacing, pitch):
    """VDD and VSS stripe pairs from a pdngen-style offset, width, spacing and pitch."""
    shapes = []
    start = low + offset
    while start + 2 * width + spacing <= high:
        for net, left in (("VDD", start), ("VSS", start + width + spacing)):
            if direction == "V":
                rect = [left, span_low, left + width, span_high]
            else:
                rect = [span_low, left, span_high, left + width]
            shapes.append({"layer": layer, "net": net, "direction": direction, "rect": rect})
        start += pitch
    return shapes


def asap7_snapshot(block, core_size, *, macros=(), instances=(), ports=(), masters=None,
                   strap_offset=None, blockages=(), margin=CORE_MARGIN):
    """Snapshot of an ASAP7 floorplan. core_size is (width, height) in database units."""
    site_name, site_width, row_height = ASAP7_SITE
    width, height = core_size
    if width % site_width or height % row_height:
        raise ValueError("core size must be whole sites and rows")
    core = [margin, margin, margin + width, margin + height]
    die = [0, 0, width + 2 * margin, height + 2 * margin]
    rows = [{"name": f"ROW_{index}", "origin": [core[0], core[1] + index * row_height],
             "orient": "R0" if index % 2 == 0 else "MX", "sites": width // site_width,
             "site_width": site_width} for index in range(height // row_height)]
    low, high = ASAP7_ROUTABLE
    names = [layer[0] for layer in ASAP7_LAYERS]
    routable = set(names[names.index(low):names.index(high) + 1])
    layers = [{"name": name, "direction": direction, "pitch": pitch, "width": wire,
               "spacing": spacing, "routable": name in routable}
              for name, direction, pitch, wire, spacing in ASAP7_LAYERS]
    tracks = []
    for layer, axis, offset, step in ASAP7_TRACKS:
        extent = die[2] if axis == "x" else die[3]
        tracks.append({"layer": layer, "axis": axis, "origin": offset, "step": step,
                       "count": (extent - offset) // step + 1})
    m5 = dict(M5_STRAP)
    if strap_offset is not None:
        m5["offset"] = strap_offset
    straps = stripes("M5", "V", core[0], core[2], core[1], core[3], m5["offset"], m5["width"],
                     m5["spacing"], m5["pitch"])
    straps += stripes("M6", "H", core[1], core[3], core[0], core[2], M6_STRAP["offset"],
                      M6_STRAP["width"], M6_STRAP["spacing"], M6_STRAP["pitch"])
    used = sorted({macro["master"] for macro in macros})
    master_table = {name: asap7_master(name) for name in used}
    master_table.update(masters or {})
    return {
        "schema": "brotula-snapshot",
        "version": 1,
        "generator": {"tool": "openroad", "version": "unit-test", "database": "none",
                      "sha256": "0" * 64},
        "block": block,
        "dbu": ASAP7_DBU,
        "grid": 1,
        "die": die,
        "core": core,
        "site": {"name": site_name, "width": site_width, "height": row_height},
        "rows": rows,
        "layers": layers,
        "tracks": tracks,
        "straps": straps,
        "masters": master_table,
        "macros": [dict(macro) for macro in macros],
        "instances": [dict(instance) for instance in instances],
        "blockages": list(blockages),
        "obstructions": [],
        "ports": [dict(port) for port in ports],
        "routing": {"min_layer": low, "max_layer": high},
    }


def place_ports(snapshot, names_and_directions):
    """Ports placed on M4 along the die's left (inputs) and right (outputs) edges."""
    die = snapshot["die"]
    inputs = [name for name, direction in names_and_directions if direction == "INPUT"]
    outputs = [name for name, direction in names_and_directions if direction == "OUTPUT"]
    ports = []
    for names, left in ((inputs, True), (outputs, False)):
        if not names:
            continue
        spacing = (die[3] - die[1]) // (len(names) + 1)
        for index, name in enumerate(names, start=1):
            y = die[1] + index * spacing
            y -= (y - 12) % 48
            x0, x1 = (die[0], die[0] + 100) if left else (die[2] - 100, die[2])
            ports.append({"name": name, "direction": "INPUT" if left else "OUTPUT", "net": name,
                          "placed": True, "rects": [{"layer": "M4", "rect": [x0, y - 12, x1, y + 12]}],
                          "region": None})
    return ports


# DESIGN MODEL
# A flat leaf graph with a module path for every leaf. It is written out either as
# Yosys-style hierarchical Verilog or as one flattened module, and gives the matching
# snapshot instances, macros and ports.

@dataclass
class Design:
    top: str
    leaves: dict = field(default_factory=dict)      # path -> (master, {pin: net})
    ports: dict = field(default_factory=dict)       # name -> "input" | "output"
    macro_masters: dict = field(default_factory=dict)

    def port(self, name, direction):
        self.ports[name] = direction
        return name

    def cell(self, path, master, pins):
        self.leaves[path] = (master, dict(pins))

    def macro(self, path, master, pins):
        table = self.macro_masters.setdefault(master, asap7_master(master))
        connected = dict(pins)
        for pin in signal_pins(table):
            if pin not in connected:
                connected[pin] = "nc_" + re.sub(r"\W", "_", f"{path}_{pin}")
        self.leaves[path] = (master, connected)

    def outputs_of(self, master):
        if master in self.macro_masters:
            return output_pins(self.macro_masters[master])
        return CELL_OUTPUTS[master]

    @staticmethod
    def module_of(path, separator="/"):
        return path.rsplit(separator, 1)[0] if separator in path else ""

    def _endpoints(self):
        endpoints = {}
        for path, (master, pins) in self.leaves.items():
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                endpoints.setdefault(net, []).append((self.module_of(path), pin in outputs))
        for name, direction in self.ports.items():
            endpoints.setdefault(name, []).append(("", direction == "input"))
        return endpoints

    def hierarchical_verilog(self):
        modules = {""}
        for path in self.leaves:
            parts = path.split("/")[:-1]
            for depth in range(1, len(parts) + 1):
                modules.add("/".join(parts[:depth]))
        module_ports = {module: {} for module in modules}
        local_nets = {module: set() for module in modules}

        def ancestors(module):
            chain = [module]
            while module:
                module = self.module_of(module)
                chain.append(module)
            return chain

        for net, ends in self._endpoints().items():
            chains = [ancestors(module) for module, _ in ends]
            home = next(module for module in chains[0] if all(module in chain for chain in chains))
            drivers = [module for module, drives in ends if drives]
            local_nets[home].add(net)
            for module, _ in ends:
                for inner in ancestors(module):
                    if inner == home:
                        break
                    inside = any(driver == inner or driver.startswith(inner + "/") for driver in drivers)
                    module_ports[inner][net] = "output" if inside else "input"
                    local_nets[inner].add(net)

        def module_name(module):
            return self.top if module == "" else re.sub(r"\W", "_", module)

        text = []
        for module in sorted(modules, key=lambda name: (-name.count("/"), name)):
            if module == "":
                ports = dict(self.ports)
            else:
                ports = module_ports[module]
            names = sorted(ports)
            text.append(f"module {module_name(module)}({', '.join(names)});")
            for name in names:
                text.append(f"  {ports[name]} {name};")
                text.append(f"  wire {name};")
            for net in sorted(local_nets[module] - set(names)):
                text.append(f"  wire {net};")
            children = sorted(child for child in modules
                              if child and self.module_of(child) == module)
            for path, (master, pins) in sorted(self.leaves.items()):
                if self.module_of(path) == module:
                    text.extend(self._instance(master, path.rsplit("/", 1)[-1], pins))
            for child in children:
                connections = [f"    .{name}({name})" for name in sorted(module_ports[child])]
                text.append(f"  {module_name(child)} {self._identifier(child.rsplit('/', 1)[-1])} (")
                text.append(",\n".join(connections))
                text.append("  );")
            text.append("endmodule")
            text.append("")
        return "\n".join(text)

    def flat_verilog(self):
        names = sorted(self.ports)
        text = [f"module {self.top}({', '.join(names)});"]
        for name in names:
            text.append(f"  {self.ports[name]} {name};")
            text.append(f"  wire {name};")
        for net in sorted(set(self._endpoints()) - set(names)):
            text.append(f"  wire {net};")
        for path, (master, pins) in sorted(self.leaves.items()):
            text.extend(self._instance(master, self.flat_name(path), pins))
        text.append("endmodule")
        text.append("")
        return "\n".join(text)

    @staticmethod
    def flat_name(path):
        return path.replace("/", ".")

    @staticmethod
    def _identifier(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "

    def _instance(self, master, name, pins):
        buses = {}
        scalars = {}
        for pin, net in pins.items():
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit:
                buses.setdefault(bit.group(1), {})[int(bit.group(2))] = net
            else:
                scalars[pin] = net
        connections = [f"    .{pin}({net})" for pin, net in sorted(scalars.items())]
        for bus, bits in sorted(buses.items()):
            nets = [bits[index] for index in sorted(bits, reverse=True)]
            connections.append(f"    .{bus}({{ {', '.join(nets)} }})")
        return [f"  {master} {self._identifier(name)} (", ",\n".join(connections), "  );"]

    def snapshot_parts(self, flat=False):
        """Macros, instances and port list for a snapshot of this design."""
        macros = []
        instances = []
        for path, (master, pins) in sorted(self.leaves.items()):
            name = self.flat_name(path) if flat else path
            if master in self.macro_masters:
                macros.append({"name": name, "master": master, "status": "NONE", "location": None,
                               "orient": "R0", "dont_touch": False, "pins": dict(pins)})
            else:
                instances.append({"name": name, "master": master, "dont_touch": False,
                                  "fixed": False, "box": None})
        ports = [(name, "INPUT" if direction == "input" else "OUTPUT")
                 for name, direction in sorted(self.ports.items())]
        return macros, instances, ports

    def cell_area_um2(self):
        return sum(CELL_AREA_UM2[master] for master, _ in self.leaves.values()
                   if master not in self.macro_masters)


def cache_design(groups, *, top="cache_top", core_lanes=0, lane_depth=2, chain=2, data_bits=8,
                 read_bits=None, write_stages=1):
    """Arrays behind input registers, read through a NAND2 tree, an inverter chain and an
    output register. groups is a list of (module path, master, count). The walk from a
    group's macro pins reaches exactly its own write registers and read path, as long as
    write_stages is at most three. core_lanes adds shift registers between ports that no walk
    reaches, in modules of 40 lanes."""
    design = Design(top)
    design.port("clk", "input")
    design.cell("_tie_", TIELO, {"L": "const0"})
    for group, master, count in groups:
        table = asap7_master(master)
        pins = signal_pins(table)
        widths = {}
        for pin in pins:
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit:
                widths[bit.group(1)] = max(widths.get(bit.group(1), 0), int(bit.group(2)) + 1)
        tag = group.replace("/", "_")
        inputs = [f"addr_in[{index}]" for index in range(widths["addr_in"])]
        inputs += [f"wd_in[{index}]" for index in range(min(data_bits, widths["wd_in"]))]
        inputs += ["we_in", "ce_in"]
        read_width = widths["rd_out"] if read_bits is None else read_bits
        write_nets = {}
        for index, pin in enumerate(inputs):
            net = design.port(f"{tag}_in{index}", "input")
            for stage in range(write_stages):
                if stage:
                    inverted = f"{tag}_w{index}_{stage}_n"
                    design.cell(f"{group}/wrreg/_w{index}_{stage}_n_", INV, {"A": net, "Y": inverted})
                    net = inverted
                registered = f"{tag}_w{index}_{stage}"
                design.cell(f"{group}/wrreg/_w{index}_{stage}_", DFF,
                            {"CLK": "clk", "D": net, "QN": registered})
                net = registered
            write_nets[pin] = net
        for ram in range(count):
            connections = {"clk": "clk"}
            for pin in pins:
                if pin in write_nets:
                    connections[pin] = write_nets[pin]
                elif pin.startswith("wd_in"):
                    connections[pin] = "const0"
                elif pin.startswith("rd_out") and int(pin[7:-1]) < read_width:
                    connections[pin] = f"{tag}_ram{ram}_rd{pin[7:-1]}"
            design.macro(f"{group}/ram{ram}", master, connections)
        for bit in range(read_width):
            accumulated = f"{tag}_ram0_rd{bit}"
            for ram in range(1, count):
                merged = f"{tag}_m{bit}_{ram}"
                design.cell(f"{group}/rdmux/_n{bit}_{ram}_", NAND2,
                            {"A": accumulated, "B": f"{tag}_ram{ram}_rd{bit}", "Y": merged})
                accumulated = merged
            for stage in range(chain):
                inverted = f"{tag}_i{bit}_{stage}"
                design.cell(f"{group}/rdmux/_i{bit}_{stage}_", INV, {"A": accumulated, "Y": inverted})
                accumulated = inverted
            port = design.port(f"{tag}_out{bit}", "output")
            design.cell(f"{group}/rdmux/_q{bit}_", DFF, {"CLK": "clk", "D": accumulated, "QN": port})
    for lane in range(core_lanes):
        module = f"core/pipe{lane // 40}"
        net = design.port(f"core_in{lane}", "input")
        inverted = f"core_l{lane}_n"
        design.cell(f"{module}/_l{lane}_n_", INV, {"A": net, "Y": inverted})
        net = inverted
        for stage in range(lane_depth):
            registered = f"core_l{lane}_q{stage}" if stage < lane_depth - 1 else f"core_out{lane}"
            design.cell(f"{module}/_l{lane}_q{stage}_", DFF, {"CLK": "clk", "D": net, "QN": registered})
            net = registered
        design.port(f"core_out{lane}", "output")
    return design


def snapshot_for(design, block, core_size, *, flat=False, **options):
    macros, instances, ports = design.snapshot_parts(flat=flat)
    snapshot = asap7_snapshot(block, core_size, macros=macros, instances=instances, **options)
    snapshot["ports"] = place_ports(snapshot, ports)
    return snapshot


def um(value):
    return round(value * ASAP7_DBU)


class MasterEntry(dict):
    """A master's snapshot entry that also compares and hashes as its name, because the
    interface does not say whether origin_grid takes the name or the entry."""

    def __init__(self, name, entry):
        super().__init__(entry)
        self.name = name

    def __hash__(self):
        return hash(self.name)

    def __eq__(self, other):
        return other == self.name if isinstance(other, str) else dict.__eq__(self, other)

    def __str__(self):
        return self.name


# INPUT FILES

FUNC_SDC = "create_clock -name clk -period 800 [get_ports clk]\n"


def slacks_for(design, modes=None):
    """Pin slacks: every read pin of the first group at -60 ps in the functional mode."""
    pins = {}
    first = None
    for path, (master, connections) in sorted(design.leaves.items()):
        if master in design.macro_masters:
            group = path.rsplit("/", 1)[0]
            first = first or group
            for pin in connections:
                if pin.startswith("rd_out"):
                    pins[f"{path}/{pin}"] = -60.0 if group == first else 150.0
    modes = modes or {"func": {"period_ps": {"clk": 800}, "pins": pins}}
    return {"schema": "brotula-slacks", "version": 1, "modes": modes}


def settings_text(**overrides):
    """The unit-test settings with keys replaced or added."""
    lines = []
    for line in SETTINGS.read_text().splitlines():
        key = line.split("=")[0].strip()
        if key in overrides:
            continue
        lines.append(line)
    extra = [f"{key} = {toml_value(value)}" for key, value in overrides.items() if key != "weights"]
    body = "\n".join(extra + lines)
    return body + "\n"


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str):
        return json.dumps(value)
    return repr(value)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


@dataclass
class PlanRun:
    code: int
    stdout: str
    stderr: str
    out: Path
    inputs: dict
    hashes: dict

    def load(self, name):
        return json.loads((self.out / name).read_text())

    @property
    def error_line(self):
        lines = [line for line in self.stderr.splitlines() if line.strip()]
        return lines[-1] if lines else ""

    def inputs_unchanged(self):
        return {name: sha256(path) for name, path in self.inputs.items()} == self.hashes


def stale_out(folder, out=None):
    """Make folder and its output folder (folder/out unless given), and plant stale outputs in the
    latter, so that a run that fails can be seen to remove them."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    out = Path(out) if out else folder / "out"
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).write_text("stale output of an earlier run\n")
    return folder, out


def write_inputs(folder, snapshot, netlist, *, settings=None, slacks=None, sdc=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    inputs = {}
    inputs["snapshot"] = folder / "snapshot.json"
    inputs["snapshot"].write_text(json.dumps(snapshot, indent=1, sort_keys=True))
    inputs["netlist"] = folder / "netlist.v"
    inputs["netlist"].write_text(netlist)
    inputs["settings"] = folder / "settings.toml"
    inputs["settings"].write_text(settings if settings is not None else settings_text())
    inputs["slacks"] = folder / "slacks.json"
    inputs["slacks"].write_text(json.dumps(slacks, indent=1, sort_keys=True))
    for mode in slacks["modes"]:
        inputs[f"sdc_{mode}"] = folder / f"{mode}.sdc"
        inputs[f"sdc_{mode}"].write_text(sdc or FUNC_SDC)
    return inputs


def dataflow_in_python(folder, design, core_size, *, settings=None, edit=None, **options):
    """Snapshot, dataflow and settings of a design, read back through the Python interface
    from the input files that brotula plan would get. The options go to the snapshot, and
    edit, when given, changes the snapshot before it is written."""
    from brotula.dataflow import build_dataflow
    from brotula.liberty import read_liberty
    from brotula.netlist import read_verilog
    from brotula.settings import load_settings
    from brotula.snapshot import load_snapshot

    snapshot = snapshot_for(design, design.top, core_size, **options)
    if edit:
        edit(snapshot)
    slacks = slacks_for(design)
    inputs = write_inputs(folder, snapshot, design.hierarchical_verilog(), settings=settings,
                          slacks=slacks)
    loaded = load_settings(str(inputs["settings"]))
    snapshot = load_snapshot(str(inputs["snapshot"]))
    netlist = read_verilog(str(inputs["netlist"]), design.top)
    library = read_liberty([str(LIBERTY)])
    return snapshot, build_dataflow(netlist, library, snapshot, loaded, slacks), loaded


def measured_limit(seconds):
    """A limit for a run that must reach a step that hangs: twice what the same work took on this
    machine, plus 5 s, so that load on the machine does not end the run before that step."""
    return math.ceil(2 * seconds) + 5


def brotula(*arguments, cwd=None, timeout=PLAN_TIMEOUT_S):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(filter(None, [str(REPO), environment.get("PYTHONPATH")]))
    return subprocess.run([sys.executable, "-m", "brotula", *map(str, arguments)], cwd=cwd or REPO,
                          env=environment, capture_output=True, text=True, timeout=timeout)


def run_plan(folder, snapshot, netlist, *, top=None, settings=None, slacks=None, sdc=None,
             extra=(), stale=True, out=None, liberty=LIBERTY):
    """Write the inputs into folder and run brotula plan. Stale outputs are planted in the
    output folder first, so that a run that fails can be seen to remove them."""
    folder = Path(folder)
    inputs = write_inputs(folder, snapshot, netlist, settings=settings, slacks=slacks, sdc=sdc)
    out = Path(out) if out else folder / "out"
    out.mkdir(parents=True, exist_ok=True)
    if stale:
        for name in OUTPUTS:
            (out / name).write_text("stale output of an earlier run\n")
    hashes = {name: sha256(path) for name, path in inputs.items()}
    arguments = ["plan", "--snapshot", inputs["snapshot"], "--netlist", inputs["netlist"],
                 "--liberty", liberty, "--slacks", inputs["slacks"],
                 "--settings", inputs["settings"], "--out", out]
    for mode in slacks["modes"]:
        arguments += ["--mode", f"{mode}={inputs[f'sdc_{mode}']}"]
    if top:
        arguments += ["--top", top]
    arguments += list(extra)
    inputs["liberty"] = Path(liberty)
    hashes["liberty"] = sha256(liberty)
    result = brotula(*arguments)
    return PlanRun(result.returncode, result.stdout, result.stderr, out, inputs, hashes)


def run_design(folder, design, block, core_size, *, flat=False, settings=None, slacks=None,
               snapshot_options=None, **options):
    snapshot = snapshot_for(design, block, core_size, flat=flat, **(snapshot_options or {}))
    netlist = design.flat_verilog() if flat else design.hierarchical_verilog()
    return run_plan(folder, snapshot, netlist, top=design.top, settings=settings,
                    slacks=slacks or slacks_for(design), **options)


def named(name, text):
    """True when name occurs in text as a whole identifier or path, not inside another one."""
    return re.search(r"(?<![\w/.\[])" + re.escape(name) + r"(?![\w\[])", text) is not None


def assert_plan_error(run, *names, reported=True, logs=()):
    """Exit 2, one error line naming every name, no output left, inputs unchanged. A
    reported error is one that brotula detects itself, so its message is not the text of
    an unexpected Python exception. logs names the grid check logs that must stay in the
    output folder, which otherwise must be empty."""
    assert run.code == 2, f"exit {run.code}, expected 2\nstderr:\n{run.stderr}"
    assert "Traceback" not in run.stderr, run.stderr
    error_lines = [line for line in run.stderr.splitlines() if line.startswith("brotula: error: ")]
    assert len(error_lines) == 1, f"expected one error line, stderr:\n{run.stderr}"
    assert run.error_line == error_lines[0], f"the error line is not the last line:\n{run.stderr}"
    if reported:
        assert not re.match(r"brotula: error: [A-Za-z_.]*(Error|Exception)\b", error_lines[0]), (
            f"an unexpected exception, not a reported error: {error_lines[0]}")
    for name in names:
        assert named(name, error_lines[0]), f"{name!r} not named in: {error_lines[0]}"
    left = sorted(str(path.relative_to(run.out)) for path in run.out.rglob("*"))
    assert left == sorted(logs), f"left in the output folder after an error: {left}, expected {sorted(logs)}"
    assert run.inputs_unchanged(), "an input file was changed"
    return error_lines[0]


def assert_plan_ok(run, *, logs=()):
    """Exit 0 with the four fresh outputs, and beside them only the grid check logs named in logs."""
    assert run.code == 0, f"exit {run.code}\nstderr:\n{run.stderr}"
    written = sorted(path.name for path in run.out.iterdir())
    assert written == sorted((*OUTPUTS, *logs)), f"the output folder holds {written}"
    for name in OUTPUTS:
        assert (run.out / name).is_file(), f"{name} missing"
        assert "stale output" not in (run.out / name).read_text(), f"{name} is the stale copy"


def report_rows(report):
    """The macro table of report.json: the first list of rows that all have a macro and a
    reason column, wherever it is nested."""
    if isinstance(report, list) and report and all(isinstance(row, dict) for row in report):
        if all({"macro", "reason"} <= set(row) for row in report):
            return report
    children = report.values() if isinstance(report, dict) else report if isinstance(report, list) else []
    for child in children:
        rows = report_rows(child)
        if rows:
            return rows
    return None


# SMALL HAND-WRITTEN CASE

SMALL_TOP = "small_top"
SMALL_LEAVES = {
    "_1_": TIELO,
    "_2_": BUF,
    **{f"dcache/_{index:02d}_": DFF for index in range(12)},
    **{f"dcache/way0_mux/_{index}_": NAND2 for index in range(2, 6)},
    **{f"dcache/way0_mux/_{index}_": INV for index in range(6, 10)},
    **{f"dcache/way0_mux/_{index}_": DFF for index in range(10, 14)},
}
SMALL_MACROS = {"dcache/data0": "fakeram7_64x21", "dcache/data1": "fakeram7_64x21"}
SMALL_PORTS = ([("clk", "INPUT"), ("we", "INPUT"), ("ce", "INPUT")]
               + [(f"addr[{index}]", "INPUT") for index in range(6)]
               + [(f"wdata[{index}]", "INPUT") for index in range(4)]
               + [(f"rdata[{index}]", "OUTPUT") for index in range(4)]
               + [("dbg_out", "OUTPUT")])


def small_snapshot(leaves=None, macros=None, core=(um(40.5), um(40.5))):
    """Snapshot matching tests/cases/unit/small/netlist.v; masters are read from the
    installed ASAP7 LEF at test time."""
    leaves = SMALL_LEAVES if leaves is None else leaves
    macros = SMALL_MACROS if macros is None else macros
    macro_entries = []
    for name, master in macros.items():
        table = asap7_master(master)
        pins = {pin: f"{name}/{pin}" for pin in signal_pins(table)}
        macro_entries.append({"name": name, "master": master, "status": "NONE", "location": None,
                              "orient": "R0", "dont_touch": False, "pins": pins})
    instances = [{"name": name, "master": master, "dont_touch": False, "fixed": False, "box": None}
                 for name, master in leaves.items()]
    snapshot = asap7_snapshot("small_top", core, macros=macro_entries, instances=instances)
    snapshot["ports"] = place_ports(snapshot, SMALL_PORTS)
    return snapshot


def small_inputs():
    netlist = (CASES / "small" / "netlist.v").read_text()
    slacks = json.loads((CASES / "small" / "slacks.json").read_text())
    sdc = (CASES / "small" / "func.sdc").read_text()
    return netlist, slacks, sdc


# MINI BLOCK

MINI = Path(os.environ.get("BROTULA_MINI_RESULTS",
                           REPO / "build" / "mini" / "results" / "asap7" / "mini" / "base"))
MINI_LIBERTY = ("asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "fakeram7_64x21.lib")


def platform(*parts, kit="asap7"):
    root = os.environ.get("FLOW_HOME")
    if not root:
        pytest.fail(f"FLOW_HOME is not set, so the {kit} platform files cannot be found")
    path = Path(root, "platforms", kit, *parts)
    if not path.exists():
        pytest.fail(f"{path} is missing")
    return path


def mini_file(name):
    path = MINI / name
    if not path.exists():
        pytest.fail(f"{path} is missing: build the mini block's floorplan first "
                    "(tests/cases/mini), or point BROTULA_MINI_RESULTS at its results")
    return path


def plan_mini(folder, database=None, **settings):
    """Run brotula plan on the mini block's floorplan database, or on an edited copy of it.
    Returns the database and the output folder."""
    folder = Path(folder)
    database = Path(database) if database else mini_file("2_1_floorplan.odb")
    before = sha256(database)
    settings_file = folder / "settings.toml"
    settings_file.write_text(settings_text(**settings))
    arguments = ["plan", "--odb", database, "--netlist", mini_file("1_2_yosys.v"),
                 "--mode", f"func={REPO / 'tests' / 'cases' / 'mini' / 'mini.sdc'}",
                 "--pdn", platform("openRoad", "pdn", "grid_strategy-M1-M2-M5-M6.tcl"),
                 "--settings", settings_file, "--out", folder / "out"]
    for library in MINI_LIBERTY:
        arguments += ["--liberty", platform("lib", "NLDM", library)]
    result = brotula(*arguments)
    assert result.returncode == 0, result.stderr
    assert sha256(database) == before, "brotula plan changed the floorplan database"
    for name in OUTPUTS:
        assert (folder / "out" / name).is_file()
    return database, folder / "out"


def run_openroad(script, folder):
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on the path, so plan.tcl cannot be replayed")
    path = Path(folder) / "replay.tcl"
    path.write_text(script)
    return subprocess.run([binary, "-no_init", "-no_splash", "-exit", str(path)], cwd=folder,
                          capture_output=True, text=True, timeout=600)


MACRO_DUMP = """foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [$inst getOrient] [$inst getPlacementStatus] \\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
"""


def replay(database, plan_tcl, folder, before="", after=""):
    """Source plan.tcl on the database in a fresh OpenROAD, with Tcl run before and after it.
    The output holds REPLAY-OK, or REPLAY-FAILED and the error."""
    result = run_openroad(f"""read_db {database}
{before}
if {{[catch {{source {plan_tcl}}} message]}} {{
  puts "REPLAY-FAILED: $message"
  exit 3
}}
puts "REPLAY-OK"
{after}
""", folder)
    return result.stdout + result.stderr


def parse_macros(output):
    """The MACRO_DUMP lines as {name: (orient, status, box)}."""
    macros = {}
    for line in output.splitlines():
        if line.startswith("MACRO "):
            _, name, orient, status, *box = line.split()
            macros[name] = (orient, status, [int(value) for value in box])
    return macros


@pytest.fixture
def work(tmp_path):
    return tmp_path
