import math
import multiprocessing
import operator
import random

import numpy as np

from brotula.channels import (
    Stripes, capacity_per_dbu, channel_width, end_split, over_macro_wires, routing_width, track_layers,
)
from brotula.errors import PlanError
from brotula.geometry import (
    MIRRORS, OPPOSITE, allowed_orients, ceil_to, centre, expand, intersection, is_movable, lowest_stripe_layer,
    macro_box, master_of, pin_edge, place_edge, power_nets, to_dbu,
)
from brotula.legalize import fixed_macro_boxes, hard_blockages
from brotula.precheck import connected_edge_pins, io_keepouts

TERMS = ("wirelength", "outline", "periphery", "overlap", "notch", "channel", "clock_spread", "cohesion")
ASPECTS = (1 / 3, 0.4, 0.5, 2 / 3, 0.8, 1.0, 1.25, 1.5, 2.0, 2.5, 3.0)  # height over width
PROBE_MOVES = 200
START_ACCEPT = 0.8
COOLING_SPAN = 1e-4
LOW_TEMPERATURE = 0.01
FAR = -(1 << 60)


# GROUP TILINGS

def _closed_or_channel(demand, capacity, halo, grid, min_region, straps_across):
    # Where the strap rule applies, a channel whose wires fit over the halos is closed, since its rows
    # would need widening to reach a stripe pair.
    fits = demand <= capacity * 2 * halo
    width = channel_width(demand, capacity, halo, grid)
    if fits and (straps_across or width - 2 * halo < min_region):
        return 2 * halo
    if width - 2 * halo < min_region:
        return 2 * halo + ceil_to(min_region, grid)
    return width


def group_tilings(count, master, edge, pins, orients, halo, grid, min_region, capacity, straps_across=(), over=0.0):
    """Alternative tilings of count macros of one master, with rectangles that include the halos.

    Units (columns for an L or R pin edge, rows for B or T) face the channel on their pin side. Adjacent
    units either face each other across a channel or stand back to back, so no pin edge faces a back.
    over is the number of wires that run along the channel over one macro's body (over_macro_wires);
    the channel between two facing units carries only the demand that the two bodies do not.
    """
    vertical = edge in ("L", "R")
    across, along = (master["width"], master["height"]) if vertical else (master["height"], master["width"])
    low, high = ("L", "R") if vertical else ("B", "T")
    flip = ("MY" if vertical else "MX") in orients
    starts = [low, high] if flip else [edge]
    axis_capacity = capacity["V" if vertical else "H"]

    found = []
    seen = set()
    for units in range(1, count + 1):
        depth = -(-count // units)
        units = -(-count // depth)
        if (units, depth) in seen:
            continue
        seen.add((units, depth))
        if units > 1 and not flip:
            continue
        sizes = [min(depth, count - index * depth) for index in range(units)]
        for start in starts:
            faces = [start if index % 2 == 0 else OPPOSITE[start] for index in range(units)]
            gaps = []
            for index in range(units - 1):
                if faces[index] == high and faces[index + 1] == low:
                    demand = max(0.0, (sizes[index] + sizes[index + 1]) * pins / 2 - 2 * over)
                    gaps.append(_closed_or_channel(demand, axis_capacity, halo, grid, min_region,
                                                   ("V" if vertical else "H") in straps_across))
                else:
                    gaps.append(2 * halo)
            span = units * across + sum(gaps) + 2 * halo
            length = depth * along + (depth - 1) * 2 * halo + 2 * halo
            outer = []
            if faces[0] == low:
                outer.append((low, sizes[0] * pins, sizes[0] * along + (sizes[0] - 1) * 2 * halo))
            if faces[-1] == high:
                outer.append((high, sizes[-1] * pins, sizes[-1] * along + (sizes[-1] - 1) * 2 * halo))
            found.append({
                "width": span if vertical else length,
                "height": length if vertical else span,
                "units": units, "depth": depth, "sizes": sizes, "faces": faces, "gaps": gaps,
                "vertical": vertical, "outer": outer, "over": over,
            })
    return found


# PROBLEM

class Problem:
    """Blocks, terminals and links of one annealing run, in database units."""


def _group_entries(snapshot, dataflow, held):
    movable = {macro["name"]: macro for macro in snapshot.get("macros", []) if is_movable(macro)}
    entries = []
    placed = set()
    for group in sorted(dataflow.get("groups", []), key=lambda item: item["name"]):
        members = sorted(name for name in group.get("macros", []) if name in movable)
        by_master = {}
        for name in members:
            by_master.setdefault(movable[name]["master"], []).append(name)
        for master in sorted(by_master):
            name = group["name"] if len(by_master) == 1 else f"{group['name']}:{master}"
            entries.append({"name": name, "source": group["name"], "master": master,
                            "macros": by_master[master], "parent": group.get("parent"),
                            "clock_pins": list(group.get("clock_pins") or [])})
            placed.update(by_master[master])
    for name in sorted(set(movable) - placed):
        entries.append({"name": name, "source": name, "master": movable[name]["master"], "macros": [name],
                        "parent": None, "clock_pins": []})
    for entry in entries:
        entry["held"] = [name for name in entry["macros"] if name in held]
        entry["free"] = [name for name in entry["macros"] if name not in held]
    return entries


def _io_positions(snapshot, dataflow):
    ports = {port["name"]: port for port in snapshot.get("ports", [])}
    positions = {}
    for group in sorted(dataflow.get("io_groups", []), key=lambda item: item["name"]):
        points = []
        for name in group.get("ports", []):
            port = ports.get(name)
            if port is None:
                raise PlanError(f"I/O group {group['name']} names port {name}, which the snapshot does not have")
            rects = [shape["rect"] for shape in port.get("rects") or []]
            if rects:
                points += [centre(rect) for rect in rects]
            elif port.get("region"):
                points.append(centre(port["region"]))
        if "center" in group and group["center"] is not None:
            positions[group["name"]] = tuple(group["center"])
        elif points:
            positions[group["name"]] = (sum(point[0] for point in points) / len(points),
                                        sum(point[1] for point in points) / len(points))
    return positions


def _faces(macro, master, orient, supply, tied):
    edge = pin_edge(master)
    return {place_edge(edge, orient): connected_edge_pins(macro, master, supply, tied.get(macro["name"], ()))[edge]}


def link_ends(link):
    return [link[key] for key in ("macro_group", "cluster", "io_group", "peer") if link.get(key) is not None]


def build_problem(snapshot, dataflow, settings, held=None, kept_clusters=None, anchors=None):
    """held maps a held macro's name to its plan entry; held macros are obstacles here. kept_clusters maps a
    held cluster to its earlier centroid, where it is a terminal, and anchors maps a macro group to the
    (point, weight) that the cohesion term pulls it toward."""
    held = held or {}
    kept_clusters = kept_clusters or {}
    anchors = anchors or {}
    problem = Problem()
    core = list(snapshot["core"])
    halo = to_dbu(settings.halo_um, snapshot)
    grid = snapshot.get("grid") or 1
    dbu = snapshot["dbu"]
    problem.core, problem.halo, problem.grid = core, halo, grid
    problem.min_region = to_dbu(settings.min_region_um, snapshot)
    problem.outline = expand(core, halo)
    problem.weights = {term: float(settings.weights.get(term, 0.0)) for term in TERMS}
    problem.layers = track_layers(snapshot)
    problem.capacity = {}
    for axis, span in (("V", (core[0], core[2])), ("H", (core[1], core[3]))):
        problem.capacity[axis] = capacity_per_dbu(problem.layers, snapshot.get("straps", []), axis, span, dbu,
                                                  settings.track_use)
        if problem.capacity[axis] <= 0:
            raise PlanError(f"no routable layer runs in direction {axis}, so no channel can be sized")
    supply = set(power_nets(snapshot))
    problem.tied = {name: tuple(pins) for name, pins in (dataflow.get("tied") or {}).items()}
    tied = problem.tied
    macros = {macro["name"]: macro for macro in snapshot.get("macros", [])}
    lowest = lowest_stripe_layer(snapshot)
    problem.straps_across = ("V",) if lowest is not None and lowest[1] == "V" and supply else ()

    # A pin edge this far beyond its channel faces open area rather than a channel. Toward the core
    # edge it must also face the middle of the core, so that the pins face the interior.
    pitch = Stripes(snapshot["straps"], lowest[0], sorted(supply)).pitch if problem.straps_across else None
    problem.open_margin = {"V": 3 * halo + problem.min_region + (pitch or 0), "H": 3 * halo + problem.min_region}
    problem.interior = {"V": (core[2] - core[0]) // 2, "H": (core[3] - core[1]) // 2}
    spans = {"V": (core[0], core[2]), "H": (core[1], core[3])}
    problem.over = {}
    for macro in snapshot.get("macros", []):
        if macro["master"] not in problem.over:
            master = master_of(snapshot, macro)
            problem.over[macro["master"]] = {
                axis: over_macro_wires(master, problem.layers, snapshot.get("straps", []), axis, spans[axis], dbu,
                                       settings.track_use) for axis in spans}

    # fixed and held macros with their pin edges, hard blockages
    obstacles = []
    for name, box in fixed_macro_boxes(snapshot):
        macro = macros[name]
        orient = macro.get("orient") or "R0"
        faces = _faces(macro, master_of(snapshot, macro), orient, supply, tied) if orient in MIRRORS else {}
        obstacles.append((intersection(expand(box, halo), problem.outline), faces, problem.over[macro["master"]]))
    for name in sorted(held):
        entry = held[name]
        master = master_of(snapshot, macros[name])
        x, y = entry["location"]
        faces = _faces(macros[name], master, entry.get("orient") or "R0", supply, tied)
        obstacles.append((expand([x, y, x + master["width"], y + master["height"]], halo), faces,
                          problem.over[macros[name]["master"]]))
    obstacles += [(intersection(rect, core), {}, {"V": 0.0, "H": 0.0}) for rect in hard_blockages(snapshot)]
    problem.obstacles = [rect for rect, _, _ in obstacles if rect]
    problem.obstacle_faces = [faces for rect, faces, _ in obstacles if rect]
    problem.obstacle_over = [wires for rect, _, wires in obstacles if rect]
    problem.clock_ports = tuple(dataflow.get("clock_ports", ()))
    problem.keepouts = [item["rect"] for item in io_keepouts(snapshot, settings, problem.clock_ports)]

    # groups, soft clusters and obstacles
    groups = _group_entries(snapshot, dataflow, set(held))
    blocks = []
    node_of = {}
    for entry in groups:
        if not entry["free"]:
            continue
        master = master_of(snapshot, macros[entry["free"][0]])
        edge = pin_edge(master)
        pins = max(connected_edge_pins(macros[name], master, supply, tied.get(name, ()))[edge]
                   for name in entry["free"])
        tilings = group_tilings(len(entry["free"]), master, edge, pins, allowed_orients(master), halo, grid,
                                problem.min_region, problem.capacity, problem.straps_across,
                                problem.over[entry["master"]]["V" if edge in ("L", "R") else "H"])
        entry.update({"edge": edge, "pins": pins, "tilings": tilings})
        node_of[entry["name"]] = len(blocks)
        blocks.append({"kind": "group", "name": entry["name"], "shapes": [(t["width"], t["height"]) for t in tilings],
                       "count": len(entry["free"]), "entry": entry})
    problem.group_count = len(blocks)

    density = settings.placement_density
    for cluster in sorted(dataflow.get("clusters", []), key=lambda item: item["name"]):
        cell_area = float(cluster.get("area", 0.0)) * dbu * dbu / density
        if cell_area <= 0 or cluster["name"] in kept_clusters:
            continue
        shapes = []
        for aspect in ASPECTS:
            width = max(grid, ceil_to(int(math.sqrt(cell_area / aspect)), grid))
            shapes.append((width, max(grid, ceil_to(int(math.ceil(cell_area / width)), grid))))
        node_of[cluster["name"]] = len(blocks)
        blocks.append({"kind": "cluster", "name": cluster["name"], "shapes": shapes, "count": 0})
    problem.movable_count = len(blocks)

    for index, rect in enumerate(problem.obstacles):
        blocks.append({"kind": "obstacle", "name": f"obstacle{index}",
                       "shapes": [(rect[2] - rect[0], rect[3] - rect[1])], "count": 0, "rect": rect,
                       "faces": problem.obstacle_faces[index]})
    problem.blocks = blocks
    problem.compact = False
    problem.groups = groups

    # I/O groups and fixed groups
    terminals = []
    for name, point in sorted(_io_positions(snapshot, dataflow).items()):
        node_of[name] = len(blocks) + len(terminals)
        terminals.append(point)
    for group in sorted(dataflow.get("groups", []), key=lambda item: item["name"]):
        if group["name"] in node_of:
            continue
        boxes = []
        for name in group.get("macros", []):
            macro = macros.get(name)
            if macro is None:
                continue
            if name in held:
                x, y = held[name]["location"]
                master = master_of(snapshot, macro)
                boxes.append([x, y, x + master["width"], y + master["height"]])
            elif not is_movable(macro) and macro.get("location") is not None:
                boxes.append(macro_box(macro, master_of(snapshot, macro)))
        if boxes:
            node_of[group["name"]] = len(blocks) + len(terminals)
            terminals.append(centre([min(b[0] for b in boxes), min(b[1] for b in boxes),
                                     max(b[2] for b in boxes), max(b[3] for b in boxes)]))
    for name, point in sorted(kept_clusters.items()):
        node_of[name] = len(blocks) + len(terminals)
        terminals.append(tuple(point))
    anchor_nodes = {}
    for name, (point, _) in sorted(anchors.items()):
        anchor_nodes[name] = len(blocks) + len(terminals)
        terminals.append(tuple(point))
    problem.terminals = terminals
    problem.node_of = node_of

    # links, shared by the parts of a split group
    aliases = {}
    for entry in groups:
        if entry["name"] in node_of:
            aliases.setdefault(entry["source"], []).append(node_of[entry["name"]])
    for name, node in sorted(node_of.items()):
        if name not in aliases:
            aliases[name] = [node]

    links = {}

    def add(first, second, weight, bits):
        if weight <= 0 or first not in aliases or second not in aliases:
            return
        parts = len(aliases[first]) * len(aliases[second])
        for a in aliases[first]:
            for b in aliases[second]:
                if a != b:
                    entry = links.setdefault((min(a, b), max(a, b)), [0.0, 0.0])
                    entry[0] += weight / parts
                    entry[1] += bits / parts

    for link in sorted(dataflow.get("links", []), key=link_ends):
        ends = link_ends(link)
        if len(ends) != 2:
            raise PlanError(f"a dataflow link names {len(ends)} ends ({', '.join(ends) or 'none'}), not two")
        add(ends[0], ends[1], float(link.get("weight", 0.0)), float(link.get("bits", 0)))
    problem.links = [(key, value[0]) for key, value in sorted(links.items())]
    problem.link_bits = [(key, value[1]) for key, value in sorted(links.items())]
    problem.cohesion = _cohesion(dataflow, aliases, problem.group_count)

    # each group with new macros and an anchor is pulled toward it, its parts sharing the weight
    pulls = {}
    for name, node in anchor_nodes.items():
        parts = [part for part in aliases.get(name, []) if part < problem.group_count]
        for part in parts:
            pulls[(part, node)] = pulls.get((part, node), 0.0) + anchors[name][1] / len(parts)
    if pulls:
        merged = dict(problem.cohesion)
        for key, weight in pulls.items():
            if weight > 0:
                merged[key] = merged.get(key, 0.0) + weight
        problem.cohesion = sorted(merged.items())

    # nets on the macro clock pins
    clocks = {}
    for entry in groups:
        names = entry["free"] if entry["name"] in node_of and entry["free"] else entry["macros"]
        node = node_of.get(entry["name"]) if entry["free"] else node_of.get(entry["source"])
        if node is None:
            continue
        master = master_of(snapshot, macros[entry["macros"][0]])
        pins = set(entry["clock_pins"]) | {pin["name"] for pin in master.get("pins", [])
                                            if (pin.get("use") or "").upper() == "CLOCK"}
        for name in names:
            for pin in sorted(pins):
                net = (macros[name].get("pins") or {}).get(pin)
                if net:
                    clocks.setdefault(net, set()).add(node)
    problem.clocks = [sorted(nodes) for _, nodes in sorted(clocks.items()) if len(nodes) > 1]
    _arrays(problem)
    return problem


def _cohesion(dataflow, aliases, groups):
    """Shared logic of every pair of movable macro groups: the sum over clusters of the smaller of the two
    groups' link weights to that cluster. Parts of a split group share their group's weight equally."""
    weights, nodes = {}, {}
    for link in dataflow.get("links", []):
        if link.get("kind") != "macro-cluster":
            continue
        group, cluster = link.get("macro_group"), link.get("cluster")
        if group not in nodes:
            nodes[group] = [node for node in aliases.get(group, []) if node < groups]
        if not nodes[group]:
            continue
        table = weights.setdefault(group, {})
        table[cluster] = table.get(cluster, 0.0) + float(link.get("weight", 0.0))
    names = sorted(weights)
    pairs = {}
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            shared = sum(min(weight, weights[second][cluster]) for cluster, weight in weights[first].items()
                         if cluster in weights[second])
            if shared <= 0:
                continue
            share = shared / (len(nodes[first]) * len(nodes[second]))
            for a in nodes[first]:
                for b in nodes[second]:
                    key = (min(a, b), max(a, b))
                    pairs[key] = pairs.get(key, 0.0) + share
    return sorted(pairs.items())


def _arrays(problem):
    cohesion = getattr(problem, "cohesion", [])
    problem.cohesion_a = np.array([key[0] for key, _ in cohesion], dtype=np.int64)
    problem.cohesion_b = np.array([key[1] for key, _ in cohesion], dtype=np.int64)
    problem.cohesion_w = np.array([weight for _, weight in cohesion], dtype=np.float64)
    problem.link_a = np.array([key[0] for key, _ in problem.links], dtype=np.int64)
    problem.link_b = np.array([key[1] for key, _ in problem.links], dtype=np.int64)
    problem.link_w = np.array([weight for _, weight in problem.links], dtype=np.float64)
    problem.terminal_x = np.array([point[0] for point in problem.terminals], dtype=np.float64)
    problem.terminal_y = np.array([point[1] for point in problem.terminals], dtype=np.float64)
    hard = problem.obstacles + problem.keepouts
    problem.hard = np.array(hard, dtype=np.float64).reshape(-1, 4)
    problem.solid = np.array(problem.obstacles, dtype=np.float64).reshape(-1, 4)
    problem.counts = np.array([block["count"] for block in problem.blocks[:problem.group_count]], dtype=np.float64)
    problem.group_links = []
    for index in range(problem.group_count):
        nodes = np.concatenate((problem.link_b[problem.link_a == index], problem.link_a[problem.link_b == index]))
        values = np.concatenate((problem.link_w[problem.link_a == index], problem.link_w[problem.link_b == index]))
        total = np.sum(values)
        problem.group_links.append((nodes, values, total) if len(nodes) and total > 0 else None)
    problem.lower_x = [problem.outline[0]] * problem.movable_count + [b["rect"][0] for b in problem.blocks[problem.movable_count:]]
    problem.lower_y = [problem.outline[1]] * problem.movable_count + [b["rect"][1] for b in problem.blocks[problem.movable_count:]]
    problem.upper_x = np.array([problem.outline[2]] * problem.movable_count
                               + [b["rect"][2] for b in problem.blocks[problem.movable_count:]], dtype=np.float64)
    problem.upper_y = np.array([problem.outline[3]] * problem.movable_count
                               + [b["rect"][3] for b in problem.blocks[problem.movable_count:]], dtype=np.float64)

    # obstacle places, and the pins on the L, R, B and T edges of every shape of every block
    problem.fixed_x = np.array([np.nan] * problem.movable_count + [b["rect"][0] for b in problem.blocks[problem.movable_count:]],
                               dtype=np.float64)
    problem.fixed_y = np.array([np.nan] * problem.movable_count + [b["rect"][1] for b in problem.blocks[problem.movable_count:]],
                               dtype=np.float64)
    problem.face_pins = []
    for block in problem.blocks:
        if block["kind"] == "group":
            table = []
            for tiling in block["entry"]["tilings"]:
                pins = {side: count for side, count, _ in tiling["outer"]}
                table.append(tuple(float(pins.get(side, 0)) for side in ("L", "R", "B", "T")))
        else:
            faces = block.get("faces") or {}
            table = [tuple(float(faces.get(side, 0)) for side in ("L", "R", "B", "T"))] * len(block["shapes"])
        problem.face_pins.append(table)


# PACKING

def pack(first, second, widths, heights, lower_x, lower_y):
    count = len(first)
    position = [0] * count
    for index, block in enumerate(second):
        position[block] = index + 1
    xs = _sweep(first, position, lower_x, widths, count)
    ys = _sweep(reversed(first), position, lower_y, heights, count)
    return xs, ys


def _sweep(order, position, lower, sizes, count):
    # Longest path: each block starts at the largest far end among the blocks placed before it in
    # the second sequence. A slice maximum runs in C, which beats a Fenwick tree in Python at the
    # block counts of a core.
    coordinates = [0] * count
    ends = [FAR] * count
    for block in order:
        index = position[block] - 1
        best = lower[block]
        if index > 0:
            before = max(ends[:index])
            if before > best:
                best = before
        coordinates[block] = best
        ends[index] = best + sizes[block]
    return coordinates


def stretch(positions, sizes, low, high, count):
    # Slack left by a short packing is spread so that the last block meets the far edge. Order, and so
    # every separation, is kept.
    if count == 0:
        return positions
    reach = max(map(operator.add, positions[:count], sizes[:count]))
    if reach >= high:
        return positions
    slack = high - reach
    result = list(positions)
    for index in range(count):
        room = reach - low - sizes[index]
        if room > 0:
            result[index] = positions[index] + (slack * (positions[index] - low)) // room
    return result


# COST

class State:
    __slots__ = ("first", "second", "shape")

    def __init__(self, first, second, shape):
        self.first, self.second, self.shape = first, second, shape

    def copy(self):
        return State(list(self.first), list(self.second), list(self.shape))


def _channel_gaps(problem, demand, axis):
    # Room between two block rectangles (halos included) for the pins that face each other across it.
    # Wires that fit over the two halos need none, as the channel is then closed.
    capacity = problem.capacity[axis]
    grid = problem.grid
    routing = np.ceil(np.ceil(np.round(demand / capacity, 6)) / grid) * grid
    routing = np.maximum(routing, ceil_to(problem.min_region, grid))
    return np.where(demand <= capacity * 2 * problem.halo, 0.0, routing)


def _chain_ends(order, before, sizes, reach, lower, upper):
    """Lowest and highest start of each block along its chains of predecessors and successors."""
    count = len(order)
    preds = [[] for _ in range(count)]
    succs = [[] for _ in range(count)]
    for first, second in zip(*(side.tolist() for side in np.nonzero(before))):
        preds[second].append(first)
        succs[first].append(second)
    rows = reach.tolist()
    ends = (upper - sizes).tolist()

    # The chains are walked on plain floats, which gives the same sums and extremes as whole arrays
    # at a fraction of the cost per move.
    low_list = [0.0] * count
    for block in order:
        value = lower[block]
        if preds[block]:
            value = max(value, max([low_list[other] + rows[other][block] for other in preds[block]]))
        low_list[block] = float(value)
    high_list = [0.0] * count
    for block in reversed(order):
        value = ends[block]
        if succs[block]:
            value = min(value, min([high_list[other] - rows[block][other] for other in succs[block]]))
        high_list[block] = float(value)
    return low_list, high_list


def _two_sided(order, before, sizes, reach, lower, upper, fixed, low, high):
    # Each block is packed against whichever end of its chain is nearer, and obstacles keep their own
    # place. A chain too long for the outline leaves every block packed low, so the overflow is seen.
    # Obstacles that overlap each other, such as a keep-out over a fixed macro's halo, do not count as
    # such a chain.
    low_list, high_list = _chain_ends(order, before, sizes, reach, lower, upper)
    low_side = np.array(low_list)
    high_side = np.array(high_list)
    pinned = ~np.isnan(fixed)
    if np.any((low_side > high_side) & ~pinned):
        return [int(value) for value in low_list]
    upward = (low_side - low) > (high - high_side - sizes)
    upward[pinned] = (low_side[pinned] != fixed[pinned]) & (high_side[pinned] == fixed[pinned])

    # A block packed high that precedes one packed low would overlap it, so the later one goes high too.
    while True:
        clash = before & upward[:, None] & ~upward[None, :] & (high_side[:, None] + reach > low_side[None, :])
        moved = clash.any(axis=0)
        if not moved.any():
            break
        upward |= moved
    return [int(value) for value in np.where(upward, high_side, low_side)]


def compact(problem, state, widths, heights):
    """Positions of a sequence pair with every block pushed to the nearer end of its chain, so that macros
    gather at the core edges and leave the middle to the cells.

    Neighbours whose pin edges meet across a gap are kept apart by the channel of both edges' pins.
    """
    count = len(state.first)
    first = np.empty(count, dtype=np.int64)
    second = np.empty(count, dtype=np.int64)
    first[state.first] = np.arange(count)
    second[state.second] = np.arange(count)
    earlier = second[:, None] < second[None, :]
    left_of = (first[:, None] < first[None, :]) & earlier
    below = (first[:, None] > first[None, :]) & earlier
    pins = np.array([problem.face_pins[block][choice] for block, choice in enumerate(state.shape)])
    sizes_x = np.array(widths, dtype=np.float64)
    sizes_y = np.array(heights, dtype=np.float64)
    reach_x = sizes_x[:, None] + _channel_gaps(problem, pins[:, 1][:, None] + pins[:, 0][None, :], "V")
    reach_y = sizes_y[:, None] + _channel_gaps(problem, pins[:, 3][:, None] + pins[:, 2][None, :], "H")
    outline = problem.outline
    xs = _two_sided(state.second, left_of, sizes_x, reach_x, problem.lower_x, problem.upper_x, problem.fixed_x,
                    outline[0], outline[2])
    ys = _two_sided(state.second, below, sizes_y, reach_y, problem.lower_y, problem.upper_y, problem.fixed_y,
                    outline[1], outline[3])
    return xs, ys


def layout(problem, state):
    widths = [block["shapes"][choice][0] for block, choice in zip(problem.blocks, state.shape)]
    heights = [block["shapes"][choice][1] for block, choice in zip(problem.blocks, state.shape)]
    if problem.compact:
        xs, ys = compact(problem, state, widths, heights)
        return xs, ys, widths, heights
    xs, ys = pack(state.first, state.second, widths, heights, problem.lower_x, problem.lower_y)
    count = problem.movable_count
    xs = stretch(xs, widths, problem.outline[0], problem.outline[2], count)
    ys = stretch(ys, heights, problem.outline[1], problem.outline[3], count)
    return xs, ys, widths, heights


def _pair_overlap(x0, y0, x1, y1, rects):
    if not len(rects) or not len(x0):
        return np.zeros((len(x0), 0))
    ox = np.minimum(x1[:, None], rects[None, :, 2]) - np.maximum(x0[:, None], rects[None, :, 0])
    oy = np.minimum(y1[:, None], rects[None, :, 3]) - np.maximum(y0[:, None], rects[None, :, 1])
    return np.maximum(ox, 0) * np.maximum(oy, 0)


def terms(problem, state):
    xs, ys, widths, heights = layout(problem, state)
    count = problem.movable_count
    groups = problem.group_count
    x0 = np.array(xs[:count], dtype=np.float64)
    y0 = np.array(ys[:count], dtype=np.float64)
    x1 = x0 + np.array(widths[:count], dtype=np.float64)
    y1 = y0 + np.array(heights[:count], dtype=np.float64)
    outline = problem.outline
    core = problem.core
    values = {}

    # wirelength
    cx, cy = _node_centres(problem, x0, y0, x1, y1)
    if len(problem.link_w):
        values["wirelength"] = float(np.dot(problem.link_w, np.abs(cx[problem.link_a] - cx[problem.link_b])
                                            + np.abs(cy[problem.link_a] - cy[problem.link_b])))
    else:
        values["wirelength"] = 0.0

    # outline
    inside_x = np.maximum(np.minimum(x1, outline[2]) - np.maximum(x0, outline[0]), 0)
    inside_y = np.maximum(np.minimum(y1, outline[3]) - np.maximum(y0, outline[1]), 0)
    values["outline"] = float(np.sum((x1 - x0) * (y1 - y0) - inside_x * inside_y))

    gx0, gy0, gx1, gy1 = x0[:groups], y0[:groups], x1[:groups], y1[:groups]

    # periphery
    distance = np.minimum(np.minimum(gx0 - outline[0], outline[2] - gx1), np.minimum(gy0 - outline[1], outline[3] - gy1))
    values["periphery"] = float(np.dot(np.maximum(distance, 0), problem.counts))

    # overlap
    values["overlap"] = float(np.sum(_pair_overlap(gx0, gy0, gx1, gy1, problem.hard))
                              + np.sum(_pair_overlap(x0[groups:], y0[groups:], x1[groups:], y1[groups:], problem.solid)))

    # notch and channel, against other groups, obstacles and the core edge
    others = np.concatenate((np.stack((gx0, gy0, gx1, gy1), axis=1), problem.solid)) if groups else problem.solid
    notch = 0.0
    channel = 0.0
    if groups:
        ox = np.minimum(gx1[:, None], others[None, :, 2]) - np.maximum(gx0[:, None], others[None, :, 0])
        oy = np.minimum(gy1[:, None], others[None, :, 3]) - np.maximum(gy0[:, None], others[None, :, 1])
        gap_x = np.maximum(others[None, :, 0] - gx1[:, None], gx0[:, None] - others[None, :, 2])
        gap_y = np.maximum(others[None, :, 1] - gy1[:, None], gy0[:, None] - others[None, :, 3])
        small = problem.min_region
        notch += float(np.sum(np.where((oy > 0) & (gap_x > 0) & (gap_x < small), gap_x * oy, 0.0)))
        notch += float(np.sum(np.where((ox > 0) & (gap_y > 0) & (gap_y < small), gap_y * ox, 0.0)))
        for edge_gap, length in ((gx0 - core[0], gy1 - gy0), (core[2] - gx1, gy1 - gy0),
                                 (gy0 - core[1], gx1 - gx0), (core[3] - gy1, gx1 - gx0)):
            notch += float(np.sum(np.where((edge_gap > 0) & (edge_gap < small), edge_gap * length, 0.0)))
        channel = _channel_shortfall(problem, state, others, ox, oy, (cx, cy))
    values["notch"] = notch
    values["channel"] = float(channel)

    # clock spread
    spread = 0.0
    if problem.clocks:
        for nodes in problem.clocks:
            spread += float(np.ptp(cx[nodes]) + np.ptp(cy[nodes]))
    values["clock_spread"] = spread

    # cohesion: groups that share logic gather, so that the logic between them is not stretched
    if len(problem.cohesion_w):
        a, b = problem.cohesion_a, problem.cohesion_b
        values["cohesion"] = float(np.dot(problem.cohesion_w, np.abs(cx[a] - cx[b]) + np.abs(cy[a] - cy[b])))
    else:
        values["cohesion"] = 0.0
    return values, (xs, ys, widths, heights)


def _node_centres(problem, x0, y0, x1, y1):
    # movable blocks, then obstacles (never linked), then terminals
    padding = np.zeros(len(problem.blocks) - problem.movable_count)
    return (np.concatenate(((x0 + x1) / 2, padding, problem.terminal_x)),
            np.concatenate(((y0 + y1) / 2, padding, problem.terminal_y)))


def _logic_along(problem, centres, index, axis):
    # weighted centre of what a group links to, along the channel axis
    weights = problem.group_links[index]
    if weights is None:
        return None
    nodes, values, total = weights
    coordinate = centres[1] if axis == "V" else centres[0]
    return float(np.dot(values, coordinate[nodes]) / total)


def _nearest_beyond(band, limits, edges, low):
    """Index of the nearest row of others beyond one edge of every group, or -1: on the low side the
    highest limit at or below the edge, on the high side the lowest at or above it, among the rows
    that share the band. Ties go to the lower index."""
    if low:
        mask = (band > 0) & (limits[None, :] <= edges[:, None])
        chosen = np.argmax(np.where(mask, limits[None, :], -np.inf), axis=1)
    else:
        mask = (band > 0) & (limits[None, :] >= edges[:, None])
        chosen = np.argmin(np.where(mask, limits[None, :], np.inf), axis=1)
    return np.where(mask.any(axis=1), chosen, -1).tolist()


def _channel_shortfall(problem, state, others, ox, oy, centres):
    """Width missing in front of every outer pin edge of every group, times the edge length.

    A channel between two facing pin edges needs the routing width of the pins that leave at its busier
    end, with both edges counted. A pin edge that meets the back of a group or obstacle, or the core
    edge, needs room for open area instead, so pins never face a back or a core edge across a channel,
    and toward the core edge it needs half the core as well.
    """
    groups = problem.group_count
    core = problem.core
    tilings = [problem.blocks[index]["entry"]["tilings"][state.shape[index]] for index in range(groups)]

    # nearest neighbour beyond each pin side in use, for every group at once
    used = {side for tiling in tilings for side, _, _ in tiling["outer"]}
    near = {}
    if "L" in used:
        near["L"] = _nearest_beyond(oy, others[:, 2], others[:groups, 0], True)
    if "R" in used:
        near["R"] = _nearest_beyond(oy, others[:, 0], others[:groups, 2], False)
    if "B" in used:
        near["B"] = _nearest_beyond(ox, others[:, 3], others[:groups, 1], True)
    if "T" in used:
        near["T"] = _nearest_beyond(ox, others[:, 1], others[:groups, 3], False)
    rows = others.tolist()
    logic_cache = {}

    def logic_along(index, axis):
        key = (index, axis)
        if key not in logic_cache:
            logic_cache[key] = _logic_along(problem, centres, index, axis)
        return logic_cache[key]

    shortfall = 0.0
    for index in range(groups):
        tiling = tilings[index]
        rect = rows[index]
        for side, pins, length in tiling["outer"]:
            axis = "V" if side in ("L", "R") else "H"
            nearest = near[side][index]
            if nearest < 0:
                nearest = None
            if side == "L":
                gap = rect[0] - (rows[nearest][2] if nearest is not None else core[0])
            elif side == "R":
                gap = (rows[nearest][0] if nearest is not None else core[2]) - rect[2]
            elif side == "B":
                gap = rect[1] - (rows[nearest][3] if nearest is not None else core[1])
            else:
                gap = (rows[nearest][1] if nearest is not None else core[3]) - rect[3]

            capacity = problem.capacity[axis]
            facing = 0
            over_self = tiling.get("over", 0.0)
            over_other = 0.0
            if nearest is not None and nearest < groups:
                other_tiling = tilings[nearest]
                facing = sum(count for other_side, count, _ in other_tiling["outer"] if other_side == OPPOSITE[side])
                over_other = other_tiling.get("over", 0.0)
            elif nearest is not None:
                facing = problem.obstacle_faces[nearest - groups].get(OPPOSITE[side], 0)
                over_other = problem.obstacle_over[nearest - groups][axis]
            if not facing:
                need = routing_width(max(0.0, pins - over_self), capacity, problem.grid) + problem.open_margin[axis]
                if nearest is None:
                    need = max(need, problem.interior[axis])
            else:
                low_index, high_index = (1, 3) if axis == "V" else (0, 2)
                other = rows[nearest]
                low, high = max(rect[low_index], other[low_index]), min(rect[high_index], other[high_index])
                to_low, to_high = end_split(pins, logic_along(index, axis), low, high)
                logic = logic_along(nearest, axis) if nearest < groups else None
                split = end_split(facing, logic, low, high)
                need = routing_width(max(0.0, max(to_low + split[0], to_high + split[1]) - over_self - over_other),
                                     capacity, problem.grid)
            if need > gap:
                shortfall += (need - gap) * length
    return shortfall


def violation(values):
    """Area that breaks a rule the legalizer cannot mend cheaply: outside the core, on an obstacle or in a
    channel too narrow for its pins."""
    return values["outline"] + values["overlap"] + values["channel"]


def normalisers(problem, values):
    core = problem.core
    core_area = float((core[2] - core[0]) * (core[3] - core[1]))
    half = float((core[2] - core[0]) + (core[3] - core[1]))
    fallback = {
        "wirelength": half * max(1.0, float(np.sum(problem.link_w))),
        "outline": core_area, "periphery": half * max(1.0, float(np.sum(problem.counts))),
        "overlap": core_area, "notch": core_area, "channel": core_area,
        "clock_spread": half * max(1, len(problem.clocks)),
        "cohesion": half * max(1.0, float(np.sum(problem.cohesion_w))),
    }
    return {term: values[term] if values[term] > 0 else fallback[term] for term in TERMS}


def total(problem, values, scale):
    return sum(problem.weights[term] * values[term] / scale[term] for term in TERMS)


# MOVES

def random_state(problem, rng):
    count = len(problem.blocks)
    first = list(range(count))
    second = list(range(count))
    rng.shuffle(first)
    rng.shuffle(second)
    shape = [rng.randrange(len(block["shapes"])) for block in problem.blocks]
    return State(first, second, shape)


def start_state(problem, positions):
    """Sequence pair of a given placement: positions maps a block name to (x, y, width, height)."""
    count = len(problem.blocks)
    shape = []
    centres = []
    fallback = centre(problem.core)
    for index, block in enumerate(problem.blocks):
        if block["kind"] == "obstacle":
            rect = block["rect"]
            shape.append(0)
            centres.append(centre(rect))
            continue
        known = positions.get(block["name"])
        if known is None:
            shape.append(0 if block["kind"] == "group" else len(ASPECTS) // 2)
            centres.append(fallback)
            continue
        x, y, width, height = known
        choice = min(range(len(block["shapes"])),
                     key=lambda item: (abs(block["shapes"][item][0] - width) + abs(block["shapes"][item][1] - height), item))
        shape.append(choice)
        centres.append((x + width / 2, y + height / 2))
    first = sorted(range(count), key=lambda index: (centres[index][0] - centres[index][1], centres[index][0], index))
    second = sorted(range(count), key=lambda index: (centres[index][0] + centres[index][1], centres[index][0], index))
    return State(first, second, shape)


def propose(problem, state, rng):
    new = state.copy()
    count = len(new.first)
    kind = rng.randrange(5)
    if kind == 3:
        flexible = [index for index, block in enumerate(problem.blocks) if len(block["shapes"]) > 1]
        if flexible:
            block = flexible[rng.randrange(len(flexible))]
            new.shape[block] = rng.randrange(len(problem.blocks[block]["shapes"]))
            return new
        kind = 0
    if count < 2:
        return new
    if kind in (0, 1, 2):
        a, b = rng.sample(range(count), 2)
        if kind in (0, 2):
            i, j = new.first.index(a), new.first.index(b)
            new.first[i], new.first[j] = new.first[j], new.first[i]
        if kind in (1, 2):
            i, j = new.second.index(a), new.second.index(b)
            new.second[i], new.second[j] = new.second[j], new.second[i]
    else:
        sequence = new.first if rng.randrange(2) == 0 else new.second
        block = sequence.pop(rng.randrange(count))
        sequence.insert(rng.randrange(count), block)
    return new


# ANNEALING

def run_restart(problem, seed, moves, scale, start=None, low_temperature=False, hard=False):
    """One annealing run. With hard set, a move that adds violation is refused, and the best state is the
    one with the least violation, then the lowest cost."""
    rng = random.Random(seed)
    state = start.copy() if start is not None else random_state(problem, rng)
    values = terms(problem, state)[0]
    cost, bad = total(problem, values, scale), violation(values) if hard else 0.0

    # temperature from the average uphill step of a fixed number of probes
    uphill = []
    for _ in range(min(PROBE_MOVES, max(1, moves // 10))):
        trial = propose(problem, state, rng)
        delta = total(problem, terms(problem, trial)[0], scale) - cost
        if delta > 0:
            uphill.append(delta)
    average = sum(uphill) / len(uphill) if uphill else 1e-3
    temperature = average / -math.log(START_ACCEPT)
    if low_temperature:
        temperature *= LOW_TEMPERATURE
    cooling = COOLING_SPAN ** (1.0 / max(1, moves))

    best, best_cost, best_bad = state, cost, bad
    for _ in range(moves):
        trial = propose(problem, state, rng)
        values = terms(problem, trial)[0]
        trial_cost = total(problem, values, scale)
        trial_bad = violation(values) if hard else 0.0
        delta = trial_cost - cost
        if hard and trial_bad != bad:
            accept = trial_bad < bad
        else:
            accept = delta <= 0 or rng.random() < math.exp(-delta / temperature)
        if accept:
            state, cost, bad = trial, trial_cost, trial_bad
            if (bad, cost) < (best_bad, best_cost):
                best, best_cost, best_bad = state, cost, bad
        temperature *= cooling
    return best_cost, best.first, best.second, best.shape, best_bad if hard else 0.0


_WORKER_PROBLEM = None


def _worker(job):
    return run_restart(_WORKER_PROBLEM, *job)


def _init_worker(problem):
    global _WORKER_PROBLEM
    _WORKER_PROBLEM = problem


def anneal(problem, seed, restarts, processes, moves, start=None, hard=False):
    """Best state over restarts k = 0 .. restarts - 1, restart k seeded with seed + k, ties to the lower k.

    Every restart shares the normalisers of one initial packing (the start state, or the random state of
    restart 0), so their costs compare. With hard set the least violation wins before the cost.
    """
    if not problem.blocks:
        return State([], [], []), {}
    reference = start if start is not None else random_state(problem, random.Random(seed))
    scale = normalisers(problem, terms(problem, reference)[0])
    low = start is not None
    jobs = [(seed + k, moves, scale, start, low, hard) for k in range(restarts)]
    processes = max(1, min(processes, restarts))
    if processes == 1:
        results = [run_restart(problem, *job) for job in jobs]
    else:
        context = multiprocessing.get_context("fork")
        with context.Pool(processes, initializer=_init_worker, initargs=(problem,)) as pool:
            results = pool.map(_worker, jobs, chunksize=1)
    chosen = min(range(restarts), key=lambda k: (results[k][4], results[k][0], k))
    cost, first, second, shape, _ = results[chosen]
    state = State(list(first), list(second), list(shape))
    values, _ = terms(problem, state)
    return state, {"cost": cost, "restart": chosen, "terms": values, "scale": scale}


# MACRO PACKING

def macro_problem(problem, state):
    """The macro groups of a cluster floorplan alone, with its soft clusters turned into fixed terminals at
    their places (RTL-MP slides, section "Pin Alignment Engine"), and the I/O keep-outs added as obstacles.

    Returns the new problem, packed two-sided (see compact), and its start state, a sequence pair taken
    from the places of the cluster floorplan with the same group shapes.
    """
    xs, ys, widths, heights = layout(problem, state)
    groups, movable, count = problem.group_count, problem.movable_count, len(problem.blocks)
    keepouts = [{"kind": "obstacle", "name": f"keepout{index}", "shapes": [(rect[2] - rect[0], rect[3] - rect[1])],
                 "count": 0, "rect": list(rect), "faces": {}} for index, rect in enumerate(problem.keepouts)]
    blocks = problem.blocks[:groups] + problem.blocks[movable:] + keepouts
    terminals = list(problem.terminals) + [(xs[index] + widths[index] / 2, ys[index] + heights[index] / 2)
                                           for index in range(groups, movable)]

    def remap(node):
        if node < groups:
            return node
        if node < movable:
            return len(blocks) + len(problem.terminals) + node - groups
        if node < count:
            return node - (movable - groups)
        return node - count + len(blocks)

    reduced = Problem()
    reduced.__dict__.update(problem.__dict__)
    reduced.blocks = blocks
    reduced.movable_count = groups
    reduced.terminals = terminals
    reduced.compact = True
    reduced.node_of = {name: remap(node) for name, node in problem.node_of.items()}
    def remapped(pairs):
        return sorted((tuple(sorted((remap(a), remap(b)))), value) for (a, b), value in pairs)

    # Links between two terminals cannot change, and would only swell the wirelength normaliser
    reduced.links = [(pair, weight) for pair, weight in remapped(problem.links) if pair[0] < len(blocks)]
    reduced.link_bits = remapped(problem.link_bits)
    reduced.clocks = [sorted(remap(node) for node in nodes) for nodes in problem.clocks]
    reduced.cohesion = remapped(problem.cohesion)
    _arrays(reduced)

    positions = {problem.blocks[index]["name"]: (xs[index], ys[index], widths[index], heights[index])
                 for index in range(groups)}
    start = start_state(reduced, positions)
    start.shape[:groups] = state.shape[:groups]
    return reduced, start
