from brotula.channels import routing_width
from brotula.geometry import (
    OPPOSITE, allowed_orients, master_of, pin_centre, pin_edge, place_edge, place_point, signal_pins,
)


def node_points(problem, placed):
    xs, ys, widths, heights = placed
    points = [((xs[index] + widths[index] / 2), (ys[index] + heights[index] / 2)) for index in range(len(problem.blocks))]
    return points + [tuple(point) for point in problem.terminals]


def logic_centroids(problem, points):
    """Weighted centre of everything linked to each block."""
    sums = {}
    for (a, b), weight in problem.links:
        for node, other in ((a, b), (b, a)):
            entry = sums.setdefault(node, [0.0, 0.0, 0.0])
            entry[0] += weight * points[other][0]
            entry[1] += weight * points[other][1]
            entry[2] += weight
    return {node: (entry[0] / entry[2], entry[1] / entry[2]) for node, entry in sums.items() if entry[2] > 0}


def heaviest_links(problem, points):
    """Place of the heaviest link of each block, ties to the lower node."""
    best = {}
    for (a, b), weight in problem.links:
        for node, other in ((a, b), (b, a)):
            if node not in best or (weight, -other) > (best[node][0], -best[node][1]):
                best[node] = (weight, other)
    return {node: points[other] for node, (_, other) in best.items()}


def _faces_core_edge(problem, tiling, rect, others):
    # an outer pin edge with nothing before the core edge, on the near side of the middle of the core
    core = problem.core
    for side, pins, _ in tiling["outer"]:
        if side in ("L", "R"):
            band = [o for o in others if o[1] < rect[3] and rect[1] < o[3]]
            blocked = any(o[2] <= rect[0] for o in band) if side == "L" else any(o[0] >= rect[2] for o in band)
            room = rect[0] - core[0] if side == "L" else core[2] - rect[2]
            axis = "V"
        else:
            band = [o for o in others if o[0] < rect[2] and rect[0] < o[2]]
            blocked = any(o[3] <= rect[1] for o in band) if side == "B" else any(o[1] >= rect[3] for o in band)
            room = rect[1] - core[1] if side == "B" else core[3] - rect[3]
            axis = "H"
        need = routing_width(max(0.0, pins - tiling.get("over", 0.0)), problem.capacity[axis], problem.grid) \
            + problem.open_margin[axis]
        if not blocked and room < max(need, problem.interior[axis]):
            return True
    return False


def mirrored(tiling):
    flipped = dict(tiling)
    flipped["faces"] = [OPPOSITE[face] for face in reversed(tiling["faces"])]
    flipped["gaps"] = list(reversed(tiling["gaps"]))
    flipped["sizes"] = list(reversed(tiling["sizes"]))
    flipped["outer"] = [(OPPOSITE[side], pins, length) for side, pins, length in tiling["outer"]]
    return flipped


def choose_orient(master, face, logic_along, vertical, orients):
    """Orientation that puts the pin edge on face, and the pins toward the logic along that edge."""
    edge = pin_edge(master)
    options = [orient for orient in ("R0", "MX", "MY", "R180") if orient in orients and place_edge(edge, orient) == face]
    if not options:
        return None
    if len(options) == 1 or logic_along is None:
        return options[0]
    pins = [pin_centre(pin) for pin in signal_pins(master)]
    pins = [point for point in pins if point is not None]

    def spread(orient):
        placed = [place_point(point[0], point[1], master, orient) for point in pins]
        values = [point[1] if vertical else point[0] for point in placed]
        return abs(sum(values) / len(values) - logic_along) if values else 0.0

    return min(options, key=lambda orient: (spread(orient), options.index(orient)))


def arrange(problem, state, placed, snapshot, previous=None):
    """Macro targets inside every group rectangle, with the pin edges that the annealer chose.

    Returns (macros, groups), where each macro is {"name", "master", "group", "orient", "location", "pin_edge",
    "unit", "slot"} with location the lower-left corner of its body, and each group carries its tiling.
    """
    previous = previous or {}
    xs, ys, widths, heights = placed
    halo = problem.halo
    points = node_points(problem, placed)
    logic = heaviest_links(problem, points)
    macros_by_name = {macro["name"]: macro for macro in snapshot.get("macros", [])}
    rects = [[xs[i], ys[i], xs[i] + widths[i], ys[i] + heights[i]] for i in range(problem.group_count)]

    macros, groups = [], []
    for index in range(problem.group_count):
        block = problem.blocks[index]
        entry = block["entry"]
        tiling = entry["tilings"][state.shape[index]]
        rect = rects[index]
        target = logic.get(index)

        # The annealer's pin edges stand unless one faces a near core edge, which a mirror avoids.
        others = [other for j, other in enumerate(rects) if j != index] + list(problem.obstacles)
        flipped = mirrored(tiling)
        if _faces_core_edge(problem, tiling, rect, others) and not _faces_core_edge(problem, flipped, rect, others):
            tiling = flipped

        master = master_of(snapshot, macros_by_name[entry["free"][0]])
        orients = allowed_orients(master)
        vertical = tiling["vertical"]
        across = master["width"] if vertical else master["height"]
        along = master["height"] if vertical else master["width"]

        # slots, unit by unit from the low side
        slots = []
        offset = (rect[0] if vertical else rect[1]) + halo
        for unit, size in enumerate(tiling["sizes"]):
            for slot in range(size):
                start = (rect[1] if vertical else rect[0]) + halo + slot * (along + 2 * halo)
                location = (offset, start) if vertical else (start, offset)
                slots.append((unit, slot, location))
            if unit < len(tiling["gaps"]):
                offset += across + tiling["gaps"][unit]

        # Macros seen in an earlier plan take the free slot nearest their old place, the rest go in name order.
        names = list(entry["free"])
        assignment = {}
        taken = set()
        known = sorted((name for name in names if name in previous), key=lambda name: name)
        for name in known:
            old = previous[name]["location"]
            best = min((s for s in range(len(slots)) if s not in taken),
                       key=lambda s: (abs(slots[s][2][0] - old[0]) + abs(slots[s][2][1] - old[1]), s))
            assignment[name] = best
            taken.add(best)
        rest = [s for s in range(len(slots)) if s not in taken]
        for name, s in zip([name for name in names if name not in assignment], rest):
            assignment[name] = s

        along_logic = None if target is None else (target[1] if vertical else target[0])
        for name in names:
            unit, slot, location = slots[assignment[name]]
            face = tiling["faces"][unit]
            orient = choose_orient(master, face, along_logic, vertical, orients)
            macros.append({"name": name, "master": macros_by_name[name]["master"], "group": entry["name"],
                           "orient": orient, "location": [int(location[0]), int(location[1])],
                           "pin_edge": face, "unit": unit, "slot": slot, "vertical": vertical,
                           "block": index})
        arrangement = "column" if vertical else "row"
        groups.append({"name": entry["name"], "parent": entry.get("parent"), "master": entry["master"],
                       "macros": sorted(entry["macros"]), "arrangement": arrangement,
                       "units": len(tiling["sizes"]), "depth": max(tiling["sizes"]),
                       "faces": list(tiling["faces"])})
    return macros, groups
