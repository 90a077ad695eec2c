import math
import re
from collections import defaultdict

import numpy

from brotula.errors import PlanError
from brotula.geometry import is_movable, signal_pins
from brotula.netlist import database_path, match_leaves

COMBINATIONAL, REGISTER, MACRO, SOURCE = 0, 1, 2, 3
INFINITE = math.inf
_INDEXED = re.compile(r".*\[\d+\]")

_DEFAULTS = {
    "walk_stages": 2,
    "walk_max_fanout": 32,
    "min_cluster_cells": 100,
    "max_cluster_share": 0.25,
    "timing_weight": 4.0,
    "criticality_margin": 0.2,
}


def _setting(settings, name):
    if settings is None:
        return _DEFAULTS[name]
    if isinstance(settings, dict):
        return settings.get(name, _DEFAULTS[name])
    return getattr(settings, name, _DEFAULTS[name])


# NETLIST VIEW

class _Graph:
    """Leaf kinds, pin lists and walkable nets, prepared once for every walk."""

    def __init__(self, netlist, library, macro_leaves, max_fanout):
        netlist.bind(library)
        count = len(netlist)
        self.netlist = netlist
        self.kind = [COMBINATIONAL] * count
        self.inputs = [None] * count  # [(net, pin)] without clock pins
        self.outputs = [None] * count
        self.clock_pins = [None] * count
        for leaf in range(count):
            cell = library.cells[netlist.leaf_cell[leaf]]
            inputs = []
            outputs = []
            clocks = []
            for pin_name, net in netlist.leaf_pins[leaf].items():
                pin = cell.pin(pin_name)
                if pin.direction == "input":
                    (clocks if pin.clock else inputs).append((net, pin_name))
                elif pin.direction in ("output", "inout"):
                    outputs.append((net, pin_name))
                    if pin.direction == "inout":
                        inputs.append((net, pin_name))
            self.inputs[leaf] = inputs
            self.outputs[leaf] = outputs
            self.clock_pins[leaf] = clocks
            if leaf in macro_leaves or cell.memory:
                self.kind[leaf] = MACRO
            elif cell.sequential:
                self.kind[leaf] = REGISTER
            elif cell.tie is not None or not inputs:
                self.kind[leaf] = SOURCE

        nets = len(netlist.net_name)
        self.driver = netlist.net_driver
        self.sinks = netlist.net_sinks
        self.clock = self._clock_nets()
        self.constant = [False] * nets
        for net in range(nets):
            driver = self.driver[net]
            if netlist.net_constant[net] is not None:
                self.constant[net] = True
            elif driver is not None and driver[0] is not None and self.kind[driver[0]] == SOURCE:
                self.constant[net] = True
        self.walkable = [not (self.clock[n] or self.constant[n] or len(self.sinks[n]) > max_fanout)
                         for n in range(nets)]
        walkable = self.walkable
        self.forward = [[n for n, _ in pins if walkable[n]] for pins in self.outputs]
        self.backward = [[n for n, _ in pins if walkable[n]] for pins in self.inputs]
        self.drivers = [() if driver is None else (driver,) for driver in self.driver]
        self.cones = ({}, {})
        self.first_stages = {}
        self._launch = None

    def _clock_nets(self):
        # Clock nets are traced back from every clock pin through combinational
        # cells, so the clock mux and its select are left out of the walk too.
        clock = [False] * len(self.netlist.net_name)
        queue = []
        for pins in self.clock_pins:
            for net, _ in pins:
                if not clock[net]:
                    clock[net] = True
                    queue.append(net)
        while queue:
            net = queue.pop()
            driver = self.driver[net]
            if driver is None or driver[0] is None:
                continue
            leaf = driver[0]
            if self.kind[leaf] != COMBINATIONAL:
                continue
            for source, _ in self.inputs[leaf]:
                if not clock[source]:
                    clock[source] = True
                    queue.append(source)
        return clock

    def launch_ports(self, leaf):
        """Clock ports of the registers that reach a combinational leaf through combinational cells."""
        if self._launch is None:
            self._launch = self._launch_ports()
        return self._launch[leaf]

    def _launch_ports(self):
        found = [frozenset()] * len(self.kind)
        pending = []
        for leaf, kind in enumerate(self.kind):
            if kind == REGISTER:
                found[leaf] = frozenset(self.clock_ports(leaf))
                pending.append(leaf)
        while pending:
            leaf = pending.pop()
            for net, _ in self.outputs[leaf]:
                if self.clock[net]:
                    continue
                for sink, _ in self.sinks[net]:
                    if sink is None or self.kind[sink] != COMBINATIONAL:
                        continue
                    merged = found[sink] | found[leaf]
                    if merged != found[sink]:
                        found[sink] = merged
                        pending.append(sink)
        return found

    def clock_ports(self, leaf):
        """Top ports that reach a leaf's clock pins through combinational cells."""
        ports = set()
        seen = set()
        queue = [net for net, _ in self.clock_pins[leaf]]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver[net]
            if driver is None:
                continue
            if driver[0] is None:
                ports.add(driver[1])
            elif self.kind[driver[0]] == COMBINATIONAL:
                queue.extend(source for source, _ in self.inputs[driver[0]])
        return ports


class _Cone:
    """One register stage beyond a register, as arrays that a walk can filter at once."""

    __slots__ = ("cells", "ports", "registers", "register_pins", "macros", "macro_pins")


def _cone(self, register, forward):
    # One register stage beyond a register: the combinational cells up to the next registers, macros
    # and ports, in walk order. Every pin bit whose walk passes the register reuses it, which keeps the
    # later stages of thousands of walks from visiting the same logic again.
    cache = self.cones[forward]
    found = cache.get(register)
    if found is not None:
        return found
    following = self.forward if forward else self.backward
    targets = self.sinks if forward else self.drivers
    kind = self.kind
    seen = {register}
    cells = []
    ports = {}
    registers = []
    register_pins = []
    macros = []
    macro_pins = []
    queue = list(reversed(following[register]))
    while queue:
        for leaf, pin in targets[queue.pop()]:
            if leaf is None:
                ports.setdefault(pin)
                continue
            if leaf in seen:
                continue
            seen.add(leaf)
            leaf_kind = kind[leaf]
            if leaf_kind == COMBINATIONAL:
                queue.extend(reversed(following[leaf]))
            elif leaf_kind == REGISTER:
                registers.append(len(cells))
                register_pins.append((leaf, pin))
            elif leaf_kind == MACRO:
                macros.append(len(cells))
                macro_pins.append((leaf, pin))
            cells.append(leaf)

    found = _Cone()
    found.cells = numpy.array(cells, dtype=numpy.int64)
    found.ports = tuple(ports)
    found.registers = numpy.array(registers, dtype=numpy.int64)
    found.register_pins = register_pins
    found.macros = numpy.array(macros, dtype=numpy.int64)
    found.macro_pins = macro_pins
    cache[register] = found
    return found


_Graph.cone = _cone


# WALK

class _Reach:
    __slots__ = ("leaves", "stages", "slack", "ends", "ports", "macros")


def _first_stage(graph, start_net, forward):
    # Stage 0 follows the pin's own net whatever its fanout. It does not depend on timing, so the
    # graph keeps it for the refinement round's walks.
    found = graph.first_stages.get((start_net, forward))
    if found is not None:
        return found
    kind = graph.kind
    position = {}  # leaf: its index in order
    order = []
    parents = []  # positions of the cells that lead to each cell of the first stage
    endpoints = []  # (leaf or None for a port, pin, position of the parent)
    ports = {}
    macros = {}
    registers = []
    following = graph.forward if forward else graph.backward
    targets = graph.sinks if forward else graph.drivers

    nets = [start_net]
    owners = [None]
    while nets:
        parent = owners.pop()
        for leaf, pin in targets[nets.pop()]:
            if leaf is None:
                if pin not in ports:
                    ports[pin] = 0
                    endpoints.append((None, pin, parent))
                continue
            index = position.get(leaf)
            if index is not None:
                if parent is not None:
                    parents[index].append(parent)
                continue
            index = position[leaf] = len(order)
            order.append(leaf)
            parents.append([] if parent is None else [parent])
            leaf_kind = kind[leaf]
            if leaf_kind == COMBINATIONAL:
                following_nets = following[leaf]
                nets.extend(following_nets)
                owners.extend([index] * len(following_nets))
                continue
            if leaf_kind == REGISTER:
                registers.append((leaf, pin))
            elif leaf_kind == MACRO:
                macros[(leaf, pin)] = 0
            endpoints.append((leaf, pin, parent))
    found = graph.first_stages[(start_net, forward)] = (position, order, parents, endpoints, ports, macros, registers)
    return found


def _walk(graph, start_net, forward, stages, endpoint_slack, modes):
    """Cells reached from one pin bit, with their stage and, per mode, the slack
    of the worst first register on the way (the walk's endpoint)."""
    kind = graph.kind
    position, order, parents, endpoints, ports, macros, registers = _first_stage(graph, start_net, forward)
    ports = dict(ports)
    macros = dict(macros)
    first = len(order)

    # Each mode gives every cell of the first stage the slack of the worst endpoint it leads to.
    count = len(modes)
    slack_of = {}
    end_of = {}
    if count:
        columns = []
        ends = [-1] * first
        for mode_index, mode in enumerate(modes):
            slacks = [endpoint_slack(mode, leaf, pin) for leaf, pin, _ in endpoints]
            column = [INFINITE] * first
            assigned = bytearray(first)
            for endpoint in sorted(range(len(endpoints)), key=slacks.__getitem__):
                leaf, pin, parent = endpoints[endpoint]
                slack = slacks[endpoint]
                queue = []
                if leaf is not None:
                    index = position[leaf]
                    if not assigned[index]:
                        assigned[index] = 1
                        column[index] = slack
                        if mode_index == 0:
                            ends[index] = leaf
                    queue.extend(parents[index])
                elif parent is not None:
                    queue.append(parent)
                while queue:
                    index = queue.pop()
                    if assigned[index]:
                        continue
                    assigned[index] = 1
                    column[index] = slack
                    if mode_index == 0 and leaf is not None:
                        ends[index] = leaf
                    queue.extend(parents[index])
            columns.append(column)
        for leaf, _ in registers:
            index = position[leaf]
            slack_of[leaf] = [column[index] for column in columns]
            if ends[index] >= 0:
                end_of[leaf] = ends[index]
        port_slack = {}
        for leaf, pin, parent in endpoints:
            if leaf is None:
                port_slack[pin] = [endpoint_slack(mode, None, pin) for mode in modes]

    # Later stages start from the registers of the stage before, worst first,
    # so a cell reached from two registers keeps the worse one's slack.
    unreached = numpy.ones(len(kind), dtype=bool)
    unreached[order] = False
    pieces = []  # cells first reached from one register
    piece_stages = []
    piece_slack = []
    piece_ends = []
    for stage in range(1, stages + 1):
        sources = registers
        registers = []
        if not sources:
            break
        if count:
            keys = [(min(slack_of.get(leaf, [INFINITE])), leaf) for leaf, _ in sources]
            sources = [sources[i] for i in sorted(range(len(sources)), key=keys.__getitem__)]
        for leaf, _ in sources:
            cone = graph.cone(leaf, forward)
            for pin in cone.ports:
                ports.setdefault(pin, stage)
            fresh = unreached.take(cone.cells)
            cells = cone.cells[fresh]
            if not len(cells):
                continue
            unreached[cells] = False
            found = []
            if len(cone.registers):
                found = [cone.register_pins[i] for i in fresh[cone.registers].nonzero()[0].tolist()]
                registers.extend(found)
            if len(cone.macros):
                for i in fresh[cone.macros].nonzero()[0].tolist():
                    macros[cone.macro_pins[i]] = stage
            pieces.append(cells)
            piece_stages.append(stage)
            if count:
                inherited = slack_of.get(leaf) or [INFINITE] * count
                origin = end_of.get(leaf, leaf)
                for register, _ in found:
                    slack_of[register] = inherited
                    end_of[register] = origin
                piece_slack.append(inherited)
                piece_ends.append(origin)

    # Reach arrays, the first stage cell by cell and each later piece as one run
    reach = _Reach()
    lengths = numpy.array([len(cells) for cells in pieces], dtype=numpy.int64)
    reach.leaves = numpy.concatenate([numpy.array(order, dtype=numpy.int64)] + pieces)
    reach.stages = numpy.concatenate([numpy.zeros(first, dtype=numpy.int64),
                                      numpy.repeat(numpy.array(piece_stages, dtype=numpy.int64), lengths)])
    total = len(reach.leaves)
    if count:
        reach.ends = numpy.concatenate([numpy.array(ends, dtype=numpy.int64),
                                        numpy.repeat(numpy.array(piece_ends, dtype=numpy.int64), lengths)])
        reach.slack = numpy.concatenate([
            numpy.array(columns, dtype=numpy.float64).reshape(count, first).T,
            numpy.repeat(numpy.array(piece_slack, dtype=numpy.float64).reshape(len(pieces), count), lengths,
                         axis=0)])
        reach.ports = {port: (stage, port_slack.get(port, [INFINITE] * count))
                       for port, stage in ports.items()}
    else:
        reach.ends = numpy.full(total, -1, dtype=numpy.int64)
        reach.slack = numpy.zeros((total, 0))
        reach.ports = {port: (stage, []) for port, stage in ports.items()}
    reach.macros = macros
    return reach


# TIMING

def _shortest_period(periods, names):
    # None or several clocks: the shortest period of the mode among them, or of all
    known = names & set(periods)
    return min(periods[n] for n in known) if known else min(periods.values())


class _Timing:
    def __init__(self, slacks, netlist, twins, graph):
        self.modes = []
        self.pins = {}
        self.ports = {}
        self.periods = {}
        self.graph = graph
        self.clock_cache = {}
        if not slacks:
            return
        if isinstance(slacks, dict) and slacks.get("schema", "brotula-slacks") != "brotula-slacks":
            raise PlanError(f"slacks: schema {slacks.get('schema')!r} is not brotula-slacks")
        modes = slacks.get("modes") if isinstance(slacks, dict) else None
        if not isinstance(modes, dict):
            raise PlanError("slacks: no modes table")
        aliases = {}
        for name, leaf in twins.items():
            path = database_path(name)
            if path != netlist.leaf_path[leaf]:
                aliases[path] = leaf
        for mode in sorted(modes):
            table = modes[mode] or {}
            periods = {str(k): float(v) for k, v in (table.get("period_ps") or {}).items()}
            if not periods or min(periods.values()) <= 0:
                raise PlanError(f"slacks: mode {mode} gives no clock period")
            self.modes.append(mode)
            self.periods[mode] = periods
            pins = {}
            ports = {}
            for key, value in (table.get("pins") or {}).items():
                value = float(value)
                cut = key.rfind("/")
                if cut < 0:
                    ports[database_path(key)] = value
                    continue
                path = database_path(key[:cut])
                leaf = netlist.leaf_index.get(path)
                if leaf is None:
                    leaf = aliases.get(path)
                if leaf is not None:
                    pins[(leaf, database_path(key[cut + 1:]))] = value
            self.pins[mode] = pins
            self.ports[mode] = ports

    def slack(self, mode, leaf, pin):
        if leaf is None:
            return self.ports[mode].get(pin, INFINITE)
        return self.pins[mode].get((leaf, pin), INFINITE)

    def period(self, mode, leaf):
        periods = self.periods[mode]
        if leaf is None or len(periods) == 1:
            return min(periods.values())
        key = (mode, leaf)
        if key not in self.clock_cache:
            self.clock_cache[key] = _shortest_period(periods, self.graph.clock_ports(leaf))
        return self.clock_cache[key]

    def launch_period(self, mode, leaf):
        """The period of the clock that launches into a leaf: a register's own, a combinational
        cell's from the registers behind it."""
        if self.graph.kind[leaf] != COMBINATIONAL:
            return self.period(mode, leaf)
        return _shortest_period(self.periods[mode], self.graph.launch_ports(leaf))

    def criticality(self, slack, period, margin):
        if slack == INFINITE:
            return 0.0
        return min(2.0, max(0.0, 1.0 - slack / (margin * period)))


# GROUPS

def _parent(name, module):
    """The parent of a macro: its module, and in flattened logic the dotted prefix
    of its own name less any generate-block indices."""
    path = database_path(name)
    local = path[len(module) + 1:] if module and path.startswith(module + "/") else path
    parts = local.split(".")[:-1]
    while parts and _INDEXED.fullmatch(parts[-1]):
        parts.pop()
    if not parts:
        return module
    hint = "/".join(parts)
    return f"{module}/{hint}" if module else hint


def _unwrapped(module, holders):
    """The module above every wrapper level of one macro, and the wrappers' instance names less the
    generate-block indices of the levels that hold this macro alone. holders counts the macros under
    each module instance path and each generate scope ("parent/g_way[0]")."""
    hint = []
    while "/" in module and holders.get(module, 0) == 1:
        module, local = module.rsplit("/", 1)
        parts = local.split(".")
        kept = []
        for index, part in enumerate(parts):
            scope = module + "/" + ".".join(parts[:index + 1])
            if _INDEXED.fullmatch(part) and holders.get(scope, 0) == 1:
                continue
            kept.append(part)
        hint = kept + hint
    return module, hint


def _macro_groups(snapshot, modules, library):
    groups = {}
    holders = {}
    for macro in snapshot.get("macros", []):
        module = modules.get(macro["name"], "")
        scopes = set()
        while module:
            scopes.add(module)
            parent, _, local = module.rpartition("/")
            parts = local.split(".")
            for index in range(1, len(parts)):
                scopes.add((parent + "/" if parent else "") + ".".join(parts[:index]))
            module = parent
        for scope in scopes:
            holders[scope] = holders.get(scope, 0) + 1
    for macro in snapshot.get("macros", []):
        name = macro["name"]
        module, hint = _unwrapped(modules.get(name, ""), holders)
        if hint:
            parent = "/".join([module] + hint) if module else "/".join(hint)
        else:
            parent = _parent(name, module)
        fixed = (macro.get("status") in ("FIXED", "LOCKED") or bool(macro.get("dont_touch")))
        if fixed:
            key = ("fixed", name)
            group_name = name
        else:
            key = ("group", parent, macro["master"])
            group_name = f"{parent}/{macro['master']}" if parent else macro["master"]
        cell = library.cells.get(macro["master"])
        clocks = sorted(p.name for p in cell.pins.values() if p.clock and p.bus is None) \
            if cell else []
        group = groups.setdefault(key, {"name": group_name, "parent": parent,
                                        "master": macro["master"], "macros": [],
                                        "fixed": fixed, "arrangement": None,
                                        "clock_pins": clocks})
        group["macros"].append(name)
    result = sorted(groups.values(), key=lambda g: g["name"])
    for group in result:
        group["macros"].sort()
    return result


def _io_groups(snapshot):
    die = snapshot.get("die")
    unplaced = []
    groups = {}
    for port in snapshot.get("ports", []):
        rects = [r["rect"] for r in port.get("rects") or [] if r.get("rect")]
        if not port.get("placed", bool(rects)) or not rects:
            rects = [port["region"]] if port.get("region") else []
        if not rects:
            unplaced.append(port["name"])
            continue
        x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
        y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        edge = None
        if die:
            distances = [(x - die[0], "L"), (die[2] - x, "R"), (y - die[1], "B"), (die[3] - y, "T")]
            edge = min(distances)[1]
        name = port["name"]
        bus = name[:name.rfind("[")] if name.endswith("]") else name
        group = groups.setdefault((bus, edge), {"name": f"{bus}:{edge}" if edge else bus,
                                               "bus": bus, "edge": edge, "ports": [],
                                               "points": []})
        group["ports"].append(name)
        group["points"].append((x, y))
    if unplaced:
        unplaced.sort()
        more = f" and {len(unplaced) - 10} more" if len(unplaced) > 10 else ""
        raise PlanError("ports neither placed nor inside a pin region: "
                        + ", ".join(unplaced[:10]) + more)
    result = []
    for group in sorted(groups.values(), key=lambda g: g["name"]):
        points = group.pop("points")
        group["ports"].sort()
        group["bits"] = len(group["ports"])
        group["center"] = [round(sum(p[0] for p in points) / len(points)),
                           round(sum(p[1] for p in points) / len(points))]
        result.append(group)
    return result


# CLUSTERS

def _cells(netlist, snapshot, library, twins, modules, macro_leaves):
    """Standard cells to cluster: (name, leaf or None, module, area)."""
    cells = []
    if "instances" in snapshot:
        for instance in snapshot["instances"]:
            name = instance["name"]
            if name not in modules:
                continue
            cell = library.cells.get(instance["master"])
            if cell is None or not cell.pins:
                continue
            cells.append((name, twins.get(name), modules[name], cell.area))
        return cells
    for leaf, path in enumerate(netlist.leaf_path):
        if leaf in macro_leaves:
            continue
        cell = library.cells[netlist.leaf_cell[leaf]]
        cells.append((path, leaf, netlist.module_of(leaf), cell.area))
    return cells


def _served_modules(netlist, library, graph, cells, leaves):
    """Module paths with a cell of their own, other than a tie, on a signal net of the given macros."""
    placed = {leaf for _, leaf, _, _ in cells if leaf is not None}
    served = set()
    for macro in leaves:
        for net, _ in graph.inputs[macro] + graph.outputs[macro]:
            if graph.clock[net] or graph.constant[net]:
                continue
            for leaf, _ in netlist.net_pins[net]:
                if leaf in placed and library.cells[netlist.leaf_cell[leaf]].tie is None:
                    served.add(netlist.module_of(leaf))

    # A wrapper's few cells belong to its array, so no module that holds a macro stands by this rule.
    holders = set()
    for macro in leaves:
        path = netlist.module_of(macro)
        while path:
            holders.add(path)
            path = path.rpartition("/")[0]
    return served - holders


def _module_clusters(netlist, cells, minimum, served=()):
    """Module path of the cluster that each module's cells belong to."""
    own = defaultdict(int)
    for _, _, module, _ in cells:
        own[module] += 1
    nodes = netlist.nodes
    size = [own.get(node["path"], 0) for node in nodes]
    owner = {}
    order = []
    stack = [0]
    while stack:
        index = stack.pop()
        order.append(index)
        stack.extend(nodes[index]["children"])
    standing = set()
    for index in reversed(order):
        node = nodes[index]
        if index == 0 or size[index] >= minimum or node["path"] in served:
            standing.add(index)
        else:
            size[node["parent"]] += size[index]
    for index in order:
        node = nodes[index]
        if index in standing:
            owner[node["path"]] = node["path"]
        else:
            owner[node["path"]] = owner[nodes[node["parent"]]["path"]]
    return owner


def _cluster_ends(reach, cluster_of_leaf, timed):
    """Each cluster that a walk reaches, with the lowest stage at which it does and, among its cells
    at that stage, the worst slack of each mode and the endpoint of the first mode's worst."""
    clusters = cluster_of_leaf[reach.leaves]
    rows = numpy.flatnonzero(clusters >= 0)
    if not len(rows):
        return []

    # Rows grouped by cluster, in walk order inside each group
    order = numpy.lexsort((reach.stages[rows], clusters[rows]))
    rows = rows[order]
    clusters = clusters[rows]
    stage_values = reach.stages[rows]
    change = clusters[1:] != clusters[:-1]
    starts = numpy.flatnonzero(numpy.concatenate(([True], change)))
    segment = numpy.concatenate(([0], numpy.cumsum(change)))
    lowest = stage_values[starts]
    first = stage_values == lowest[segment]
    if not timed:
        return [(cluster, stage, [], None) for cluster, stage in zip(clusters[starts].tolist(), lowest.tolist())]

    # Worst slack of the lowest stage, and the first row that holds the first mode's worst
    rows = rows[first]
    segment = segment[first]
    row_starts = numpy.flatnonzero(numpy.concatenate(([True], segment[1:] != segment[:-1])))
    slack = reach.slack.take(rows, axis=0)
    ends = numpy.minimum.reduceat(slack, row_starts, axis=0)
    column = slack[:, 0]
    worst = ends[segment, 0]
    # numpy.argmin stops at the first NaN, so a NaN counts as the worst row.
    hits = numpy.flatnonzero((column == worst) | (numpy.isnan(column) & numpy.isnan(worst)))
    end_leaves = reach.ends.take(rows[hits[numpy.searchsorted(hits, row_starts)]]).tolist()
    return [(cluster, stage, end, leaf if leaf >= 0 else None)
            for cluster, stage, end, leaf in zip(clusters[starts].tolist(), lowest.tolist(), ends, end_leaves)]


def _keep_nearest(nearest, key, stage, end, end_leaf):
    current = nearest.get(key)
    if current is None or stage < current[0]:
        nearest[key] = (stage, end, end_leaf)
    elif stage == current[0]:
        nearest[key] = (stage, [min(a, b) for a, b in zip(current[1], end)], current[2])


# ENTRY

def _graph(netlist, library, macro_leaves, max_fanout):
    # The planner builds the dataflow again on the trial's slacks. The graph, its register cones and
    # the first stage of every walk do not depend on timing, so they are kept on the netlist, which
    # does not change once it is read and bound. Each graph refers to its netlist, so a map keyed by
    # netlist, even a weak one, would keep every netlist alive.
    kept = vars(netlist).setdefault("dataflow_graphs", [])  # [(library, key, graph)]
    key = (frozenset(macro_leaves), max_fanout)
    for kept_library, kept_key, graph in kept:
        if kept_library is library and kept_key == key:
            return graph
    graph = _Graph(netlist, library, macro_leaves, max_fanout)
    kept.append((library, key, graph))
    return graph


def build_dataflow(netlist, library, snapshot, settings, slacks):
    stages = int(_setting(settings, "walk_stages"))
    max_fanout = int(_setting(settings, "walk_max_fanout"))
    minimum = int(_setting(settings, "min_cluster_cells"))
    share = float(_setting(settings, "max_cluster_share"))
    timing_weight = float(_setting(settings, "timing_weight"))
    margin = float(_setting(settings, "criticality_margin"))

    twins, modules = match_leaves(netlist, snapshot, library)
    macro_names = {m["name"] for m in snapshot.get("macros", [])}
    macro_leaves = {twins[name] for name in macro_names if name in twins}
    graph = _graph(netlist, library, macro_leaves, max_fanout)
    timing = _Timing(slacks, netlist, twins, graph)
    modes = timing.modes

    groups = _macro_groups(snapshot, modules, library)
    io_groups = _io_groups(snapshot)
    port_group = {port: group["name"] for group in io_groups for port in group["ports"]}
    group_of_macro = {macro: group["name"] for group in groups for macro in group["macros"]}
    leaf_macro = {twins[name]: name for name in macro_names if name in twins}

    # Module clusters before the walk
    cells = _cells(netlist, snapshot, library, twins, modules, macro_leaves)
    movable = [twins[m["name"]] for m in snapshot.get("macros", []) if is_movable(m) and m["name"] in twins]
    served = _served_modules(netlist, library, graph, cells, movable)
    owner = _module_clusters(netlist, cells, minimum, served)
    top_name = netlist.top
    members = defaultdict(list)
    for index, cell in enumerate(cells):
        members[owner.get(cell[2], "")].append(index)
    split = {path for path, indices in members.items() if len(indices) > share * len(cells)}

    # Walk from every macro pin bit
    endpoint_slack = timing.slack
    walks = []
    for macro in sorted(leaf_macro.values()):
        leaf = twins[macro]
        for net, pin in graph.outputs[leaf]:
            if not graph.clock[net] and not graph.constant[net]:
                walks.append((macro, leaf, pin, net, True))
        for net, pin in graph.inputs[leaf]:
            if not graph.clock[net] and not graph.constant[net]:
                walks.append((macro, leaf, pin, net, False))
    # Pin bits of several macros on one net (a shared address or write data bus) share one walk.
    reaches = []
    walked = {}
    for macro, leaf, pin, net, forward in walks:
        reach = walked.get((net, forward))
        if reach is None:
            reach = walked[(net, forward)] = _walk(graph, net, forward, stages, endpoint_slack, modes)
        reaches.append(reach)

    # Split the large clusters by credit
    cell_of_leaf = numpy.full(len(netlist), -1, dtype=numpy.int64)
    for index, (_, leaf, _, _) in enumerate(cells):
        if leaf is not None:
            cell_of_leaf[leaf] = index
    group_names = [g["name"] for g in groups]
    group_index = {name: i for i, name in enumerate(group_names)}
    piece = {}
    if split and group_names:
        credit = numpy.zeros((len(group_names), len(cells)))
        for (macro, _, _, _, _), reach in zip(walks, reaches):
            rows = cell_of_leaf[reach.leaves]
            keep = rows >= 0
            numpy.add.at(credit[group_index[group_of_macro[macro]]], rows[keep],
                         numpy.power(0.5, reach.stages[keep]))
        # A cell that two groups credit equally stays in the remainder.
        best = numpy.argmax(credit, axis=0)
        top = credit.max(axis=0)
        if len(group_names) > 1:
            runner_up = numpy.sort(credit, axis=0)[-2]
            reached = (top > 0) & (top > runner_up)
        else:
            reached = top > 0
        for path in split:
            for index in members[path]:
                if reached[index]:
                    piece[index] = group_names[best[index]]

    cluster_names = {}
    cluster_list = []

    def cluster_id(key):
        if key not in cluster_names:
            cluster_names[key] = len(cluster_list)
            path, group = key
            base = path if path else top_name
            cluster_list.append({"name": f"{base}@{group}" if group else base,
                                 "module": path, "group": group, "cells": 0, "area": 0.0,
                                 "flattened": path in split, "centroid": None,
                                 "instances": []})
        return cluster_names[key]

    cluster_of_cell = []
    for index, (name, _, module, area) in enumerate(cells):
        path = owner.get(module, "")
        identifier = cluster_id((path, piece.get(index)))
        cluster = cluster_list[identifier]
        cluster["cells"] += 1
        cluster["area"] += area
        cluster["instances"].append(name)
        cluster_of_cell.append(identifier)

    # Leaves with no database twin (removed buffers and ties) count in their module
    cluster_of_leaf = numpy.full(len(netlist), -1, dtype=numpy.int64)
    for index, (_, leaf, _, _) in enumerate(cells):
        if leaf is not None:
            cluster_of_leaf[leaf] = cluster_of_cell[index]
    for leaf in range(len(netlist)):
        if cluster_of_leaf[leaf] < 0 and leaf not in macro_leaves:
            key = (owner.get(netlist.module_of(leaf), ""), None)
            cluster_of_leaf[leaf] = cluster_names.get(key, -1)

    # Links from the walks
    links = {}

    def link(key, kind, macro_group=None, cluster=None, io_group=None, peer=None):
        entry = links.get(key)
        if entry is None:
            entry = {"kind": kind, "macro_group": macro_group, "cluster": cluster,
                     "io_group": io_group, "peer": peer, "bits": 0, "weight": 0.0,
                     "criticality": {mode: 0.0 for mode in modes}, "mode": None,
                     "pins": {}, "_slack": {mode: INFINITE for mode in modes}}
            links[key] = entry
        return entry

    def add(entry, macro, pin, credit, pin_slack, end_slack, end_leaf):
        worst = 0.0
        for index, mode in enumerate(modes):
            slack = max(pin_slack[index], end_slack[index])
            if slack < entry["_slack"][mode]:
                entry["_slack"][mode] = slack
            crit = timing.criticality(slack, timing.period(mode, end_leaf), margin)
            if crit > entry["criticality"][mode]:
                entry["criticality"][mode] = crit
            worst = max(worst, crit)
        weight = credit * (1.0 + timing_weight * worst)
        entry["bits"] += 1
        entry["weight"] += weight
        if macro is not None:
            pins = entry["pins"].setdefault(macro, {})
            pins[pin] = pins.get(pin, 0.0) + weight

    summaries = {}
    for (macro, leaf, pin, net, forward), reach in zip(walks, reaches):
        group = group_of_macro[macro]
        pin_slack = [timing.slack(mode, leaf, pin) for mode in modes]
        reached = summaries.get((net, forward))
        if reached is None:
            reached = summaries[(net, forward)] = _cluster_ends(reach, cluster_of_leaf, bool(modes))
        for cluster, lowest, end, end_leaf in reached:
            name = cluster_list[cluster]["name"]
            entry = link(("mc", group, name), "macro-cluster", macro_group=group, cluster=name)
            add(entry, macro, pin, 0.5 ** lowest, pin_slack, list(end), end_leaf)
        # A pin bit counts once towards each I/O group and each other macro group
        nearest = {}
        for port, (stage, end) in reach.ports.items():
            io_name = port_group.get(port)
            if io_name is not None:
                _keep_nearest(nearest, ("mi", group, io_name), stage,
                              list(end) or [INFINITE] * len(modes), None)
        if forward:
            for (other, other_pin), stage in reach.macros.items():
                other_group = group_of_macro.get(leaf_macro.get(other))
                if other_group is None or other_group == group:
                    continue
                end = [timing.slack(mode, other, other_pin) for mode in modes]
                _keep_nearest(nearest, ("mm",) + tuple(sorted((group, other_group))), stage, end,
                              other)
        for key in sorted(nearest):
            stage, end, end_leaf = nearest[key]
            if key[0] == "mi":
                entry = link(key, "macro-io", macro_group=group, io_group=key[2])
            else:
                entry = link(key, "macro-macro", macro_group=key[1], peer=key[2])
            add(entry, macro, pin, 0.5 ** stage, pin_slack, end, end_leaf)

    # Links between clusters, each net weighted by its slack toward the other cluster
    def sink_slack(mode, leaf, pin):
        if graph.kind[leaf] == COMBINATIONAL:
            return min((timing.slack(mode, leaf, name) for _, name in graph.outputs[leaf]), default=INFINITE)
        return timing.slack(mode, leaf, pin)

    for net in range(len(netlist.net_name)):
        if not graph.walkable[net]:
            continue
        driver = graph.driver[net]
        if driver is None or driver[0] is None:
            continue
        source = int(cluster_of_leaf[driver[0]])
        if source < 0:
            continue
        branches = defaultdict(list)
        for leaf, pin in graph.sinks[net]:
            if leaf is None:
                continue
            target = int(cluster_of_leaf[leaf])
            if target >= 0 and target != source:
                branches[target].append((leaf, pin))
        if not branches:
            continue
        driver_slacks = [timing.slack(mode, driver[0], driver[1]) for mode in modes]
        driver_periods = [timing.launch_period(mode, driver[0]) for mode in modes]
        for target in sorted(branches):
            branch_slacks = []
            crits = []
            for mode, driver_slack, period in zip(modes, driver_slacks, driver_periods):
                timed = [value for value in (sink_slack(mode, leaf, pin) for leaf, pin in branches[target])
                         if value != INFINITE]
                slack = max(driver_slack, min(timed)) if timed else driver_slack
                branch_slacks.append(slack)
                crits.append(timing.criticality(slack, period, margin))
            weight = 1.0 + timing_weight * max(crits, default=0.0)
            first_name, second_name = sorted((cluster_list[source]["name"], cluster_list[target]["name"]))
            entry = link(("cc", first_name, second_name), "cluster-cluster",
                         cluster=first_name, peer=second_name)
            entry["bits"] += 1
            entry["weight"] += weight
            for mode, slack, crit in zip(modes, branch_slacks, crits):
                entry["_slack"][mode] = min(entry["_slack"][mode], slack)
                entry["criticality"][mode] = max(entry["criticality"][mode], crit)

    # Links from I/O pins

    for port in netlist.ports:
        io_name = port_group.get(port["name"])
        if io_name is None or graph.clock[port["net"]] or graph.constant[port["net"]]:
            continue
        reach = _walk(graph, port["net"], port["direction"] != "output", 0, endpoint_slack, [])
        if not len(reach.leaves):
            continue
        for cluster in sorted({int(c) for c in cluster_of_leaf[reach.leaves] if c >= 0}):
            name = cluster_list[cluster]["name"]
            entry = link(("ci", name, io_name), "cluster-io", cluster=name, io_group=io_name)
            entry["bits"] += 1
            entry["weight"] += 1.0

    # Tidy the link table
    result_links = []
    for key in sorted(links, key=lambda k: (k[0], k[1], k[2])):
        entry = links[key]
        # The mode of a link is its most critical one, or the one nearest to
        # critical when no mode is. A link that no mode times has none.
        worst_slack = entry.pop("_slack")
        timed = any(worst_slack[m] != INFINITE for m in modes)
        if timed and (entry["kind"].startswith("macro") or entry["kind"] == "cluster-cluster"):
            entry["mode"] = max(modes, key=lambda m: (entry["criticality"][m], -worst_slack[m]))
        entry["weight"] = round(entry["weight"], 6)
        entry["criticality"] = {m: round(v, 6) for m, v in entry["criticality"].items()}
        entry["pins"] = {macro: {pin: round(w, 6) for pin, w in sorted(pins.items())}
                         for macro, pins in sorted(entry["pins"].items())}
        result_links.append(entry)

    clusters = sorted(cluster_list, key=lambda c: c["name"])
    for cluster in clusters:
        cluster["area"] = round(cluster["area"], 6)
        cluster["instances"].sort()

    module_table = {}
    for node in netlist.nodes:
        ports = node["ports"]
        module_table[node["path"]] = {
            "module": node["module"],
            "parent": netlist.nodes[node["parent"]]["path"] if node["parent"] is not None else None,
            "cluster": owner.get(node["path"]),
            "leaves": len(node["leaves"]),
            "inputs": sum(1 for p in ports if p["direction"] == "input"),
            "outputs": sum(1 for p in ports if p["direction"] == "output"),
            "inouts": sum(1 for p in ports if p["direction"] == "inout"),
        }

    return {"groups": groups, "clusters": clusters, "io_groups": io_groups,
            "links": result_links, "modules": module_table, "modes": list(modes),
            "tied": _tied_pins(netlist, graph, twins, snapshot),
            "clock_ports": sorted(port["name"] for port in netlist.ports if graph.clock[port["net"]])}


def _tied_pins(netlist, graph, twins, snapshot):
    """Signal pins of each macro on a constant net of the netlist. The floorplan step gives each its own
    tie cell beside the pin, so no channel carries their wires."""
    tied = {}
    for macro in sorted(snapshot.get("macros", []), key=lambda item: item["name"]):
        leaf = twins.get(macro["name"])
        master = snapshot.get("masters", {}).get(macro["master"])
        if leaf is None or master is None:
            continue
        signals = {pin["name"] for pin in signal_pins(master)}
        pins = sorted(pin for pin, net in netlist.leaf_pins[leaf].items() if pin in signals and graph.constant[net])
        if pins:
            tied[macro["name"]] = pins
    return tied


def group_logic(dataflow):
    """Cells credited to each macro group: the clusters whose heaviest macro link
    is to that group."""
    best = {}
    for entry in dataflow["links"]:
        if entry["kind"] != "macro-cluster":
            continue
        key = entry["cluster"]
        current = best.get(key)
        if current is None or entry["weight"] > current[0] or (
                entry["weight"] == current[0] and entry["macro_group"] < current[1]):
            best[key] = (entry["weight"], entry["macro_group"])
    logic = defaultdict(set)
    for cluster in dataflow["clusters"]:
        if cluster["name"] in best:
            logic[best[cluster["name"]][1]].update(cluster["instances"])
    return dict(logic)
