import json
import random

import numpy as np
import pytest

from brotula import anneal
from brotula.floorplan import floorplan
from brotula.geometry import OPPOSITE, expand, overlaps
from brotula.legalize import check_legal

import engine_cases as cases


# PACKING

def _longest_paths(first, second, widths, heights):
    one = {block: index for index, block in enumerate(first)}
    two = {block: index for index, block in enumerate(second)}
    xs, ys = {}, {}
    for block in sorted(first, key=lambda item: two[item]):
        xs[block] = max([0] + [xs[other] + widths[other] for other in xs
                               if one[other] < one[block] and two[other] < two[block]])
    for block in sorted(first, key=lambda item: two[item]):
        ys[block] = max([0] + [ys[other] + heights[other] for other in ys
                               if one[other] > one[block] and two[other] < two[block]])
    return [xs[index] for index in range(len(first))], [ys[index] for index in range(len(first))]


def test_packing_matches_the_longest_paths_of_the_sequence_pair():
    rng = random.Random(7)
    for _ in range(50):
        count = rng.randrange(2, 30)
        first, second = list(range(count)), list(range(count))
        rng.shuffle(first)
        rng.shuffle(second)
        widths = [rng.randrange(1, 50) for _ in range(count)]
        heights = [rng.randrange(1, 50) for _ in range(count)]
        xs, ys = anneal.pack(first, second, widths, heights, [0] * count, [0] * count)
        assert (xs, ys) == _longest_paths(first, second, widths, heights)
        boxes = [[xs[i], ys[i], xs[i] + widths[i], ys[i] + heights[i]] for i in range(count)]
        assert not any(overlaps(boxes[i], boxes[j]) for i in range(count) for j in range(i + 1, count))


def test_stretch_keeps_order_and_reaches_the_far_edge():
    positions, sizes = [0, 10, 30], [10, 20, 5]
    stretched = anneal.stretch(positions, sizes, 0, 100, 3)
    assert stretched[0] == 0 and stretched[2] + sizes[2] == 100
    assert stretched[0] + sizes[0] <= stretched[1] and stretched[1] + sizes[1] <= stretched[2]


# TILINGS

def test_tilings_never_turn_a_pin_edge_to_a_back():
    master = {"width": 8360, "height": 42000}
    tilings = anneal.group_tilings(5, master, "L", 75, ["R0", "MX", "MY", "R180"], 2000, 1, 2000,
                                   {"V": 0.0314, "H": 0.0314})
    assert {tiling["units"] for tiling in tilings} == {1, 2, 3, 5}
    for tiling in tilings:
        assert sum(tiling["sizes"]) == 5
        for left, right in zip(tiling["faces"], tiling["faces"][1:]):
            assert (left, right) in (("R", "L"), ("L", "R")), tiling["faces"]
        for gap, left, right in zip(tiling["gaps"], tiling["faces"], tiling["faces"][1:]):
            assert gap == 4000 if left == "L" else gap >= 4000
        assert tiling["width"] == tiling["units"] * 8360 + sum(tiling["gaps"]) + 4000


def test_a_master_that_cannot_flip_its_pin_edge_stays_in_one_column():
    master = {"width": 8360, "height": 42000}
    tilings = anneal.group_tilings(3, master, "L", 75, ["R0", "MX"], 2000, 1, 2000, {"V": 0.0314, "H": 0.0314})
    assert [tiling["units"] for tiling in tilings] == [1]
    assert tilings[0]["faces"] == ["L"]


def test_row_tiling_for_pins_on_the_bottom_edge():
    master = {"width": 40000, "height": 10000}
    tilings = anneal.group_tilings(4, master, "B", 120, ["R0", "MX", "MY", "R180"], 2000, 1, 2000,
                                   {"V": 0.0314, "H": 0.0314})
    for tiling in tilings:
        assert not tiling["vertical"]
        assert set(tiling["faces"]) <= {"B", "T"}
        assert tiling["height"] == tiling["units"] * 10000 + sum(tiling["gaps"]) + 4000


# COST

def test_cost_terms_see_overlap_outline_and_notches():
    snapshot = cases.snapshot((100.0, 100.0), [("a_way0", "ram256x32"), ("a_way1", "ram256x32")],
                              fixed=[("f", "ram256x32", (50000, 30000))])
    table = cases.dataflow({"a": ["a_way0", "a_way1"]}, {"c": 2000.0}, [("a", "c", 10.0)])
    problem = anneal.build_problem(snapshot, table, cases.settings())
    assert problem.group_count == 1 and problem.movable_count == 2 and len(problem.blocks) == 3

    state = anneal.State([0, 1, 2], [0, 1, 2], [0, 0, 0])
    values, (xs, ys, widths, heights) = anneal.terms(problem, state)
    for term in anneal.TERMS:
        assert values[term] >= 0
    group = [xs[0], ys[0], xs[0] + widths[0], ys[0] + heights[0]]
    expected = sum(max(0, min(group[2], rect[2]) - max(group[0], rect[0])) *
                   max(0, min(group[3], rect[3]) - max(group[1], rect[1])) for rect in problem.obstacles + problem.keepouts)
    cluster = [xs[1], ys[1], xs[1] + widths[1], ys[1] + heights[1]]
    expected += sum(max(0, min(cluster[2], rect[2]) - max(cluster[0], rect[0])) *
                    max(0, min(cluster[3], rect[3]) - max(cluster[1], rect[1])) for rect in problem.obstacles)
    assert values["overlap"] == pytest.approx(expected)


def test_channel_term_charges_pins_that_face_the_core_edge():
    snapshot = cases.snapshot((100.0, 100.0), [("a_way0", "ram256x32")])
    table = cases.dataflow({"a": ["a_way0"]}, {}, [])
    problem = anneal.build_problem(snapshot, table, cases.settings())
    tilings = problem.blocks[0]["entry"]["tilings"]
    facing = {tiling["faces"][0]: index for index, tiling in enumerate(tilings)}
    # the packing puts the block against the left core edge
    left = anneal.terms(problem, anneal.State([0], [0], [facing["L"]]))[0]["channel"]
    right = anneal.terms(problem, anneal.State([0], [0], [facing["R"]]))[0]["channel"]
    assert left > 0 and right == 0


def _row_problem():
    # four arrays in one row of a 100 um core, with no cells, so that the macro packing sees them alone
    names = ["a", "b", "c", "d"]
    snapshot = cases.snapshot((100.0, 50.0), [(f"{name}_way0", "ram256x32") for name in names])
    table = cases.dataflow({name: [f"{name}_way0"] for name in names}, {}, [])
    problem = anneal.build_problem(snapshot, table, cases.settings())
    reduced, _ = anneal.macro_problem(problem, anneal.State([0, 1, 2, 3], [0, 1, 2, 3], [0, 0, 0, 0]))
    faces = {tiling["faces"][0]: index for index, tiling in enumerate(problem.blocks[0]["entry"]["tilings"])}
    return reduced, faces


def test_two_sided_packing_puts_each_block_against_the_nearer_end_of_its_chain():
    problem, faces = _row_problem()
    outline = problem.outline
    width = problem.blocks[0]["shapes"][0][0]
    channel = anneal.routing_width(2 * problem.blocks[0]["entry"]["pins"], problem.capacity["V"], problem.grid)

    # two facing pairs, each with its channel, one against each end of the row
    state = anneal.State([0, 1, 2, 3], [0, 1, 2, 3], [faces["R"], faces["L"], faces["R"], faces["L"]])
    xs, ys, _, _ = anneal.layout(problem, state)
    assert xs[0] == outline[0] and xs[1] == xs[0] + width + channel
    assert xs[3] + width == outline[2] and xs[2] + width + channel == xs[3]
    assert ys == [outline[1]] * 4

    # back to back, the halos of the two blocks abut
    state = anneal.State([0, 1, 2, 3], [0, 1, 2, 3], [faces["L"], faces["R"], faces["L"], faces["R"]])
    xs, _, _, _ = anneal.layout(problem, state)
    assert xs[1] == xs[0] + width and xs[3] == xs[2] + width


def test_overlapping_obstacles_leave_the_packing_two_sided():
    # a hard blockage over the halo of a fixed array in the lower-left corner
    snapshot = cases.snapshot((100.0, 50.0), [("a_way0", "ram256x32"), ("b_way0", "ram256x32")],
                              fixed=[("f", "ram256x32", (2160, 2160))], blockages=[[11000, 2160, 20000, 10000]])
    table = cases.dataflow({"a": ["a_way0"], "b": ["b_way0"]}, {}, [])
    problem = anneal.build_problem(snapshot, table, cases.settings())
    reduced, _ = anneal.macro_problem(problem, anneal.State([0, 1, 2, 3], [0, 1, 2, 3], [0, 0, 0, 0]))
    assert len(reduced.blocks) == 4
    width = reduced.blocks[0]["shapes"][0][0]
    for order in ([2, 3, 0, 1], [3, 2, 0, 1]):
        xs, _, _, _ = anneal.layout(reduced, anneal.State(order, list(order), [0, 0, 0, 0]))
        assert xs[1] + width == reduced.outline[2]
        assert xs[2] == reduced.blocks[2]["rect"][0] and xs[3] == reduced.blocks[3]["rect"][0]


def _plain_chain_ends(order, before, sizes, reach, lower, upper):
    # the chains block by block on whole arrays
    count = len(order)
    low_side = np.zeros(count)
    high_side = np.zeros(count)
    for block in order:
        preds = before[:, block]
        value = lower[block]
        if preds.any():
            value = max(value, float(np.max(low_side[preds] + reach[preds, block])))
        low_side[block] = value
    for block in reversed(order):
        succs = before[block, :]
        value = upper[block] - sizes[block]
        if succs.any():
            value = min(value, float(np.min(high_side[succs] - reach[block, succs])))
        high_side[block] = value
    return low_side.tolist(), high_side.tolist()


def test_two_sided_packing_matches_the_chains_taken_block_by_block(monkeypatch):
    # The tight core mostly overflows its chains, and the small one mostly fits them.
    tight = cases.tight_core_case()
    small = _small_case()[:2]
    rng = random.Random(5)
    runs = []
    for (snapshot, table), settings in ((tight, cases.settings(halo_um=1.0)), (small, cases.settings())):
        problem = anneal.build_problem(snapshot, table, settings)
        reduced, state = anneal.macro_problem(problem, anneal.random_state(problem, rng))
        states = []
        for _ in range(200):
            states.append(state)
            state = anneal.propose(reduced, state, rng)
        runs.append((reduced, states, [anneal.layout(reduced, state) for state in states]))
    monkeypatch.setattr(anneal, "_chain_ends", _plain_chain_ends)
    for reduced, states, fast in runs:
        assert fast == [anneal.layout(reduced, state) for state in states]


def _plain_nearest(band, limits, edges, low):
    found = []
    for row, edge in zip(band.tolist(), edges.tolist()):
        best = -1
        for index, (share, limit) in enumerate(zip(row, limits.tolist())):
            if share > 0 and (limit <= edge if low else limit >= edge):
                if best < 0 or (limit > limits[best] if low else limit < limits[best]):
                    best = index
        found.append(best)
    return found


def test_nearest_neighbour_search_takes_the_first_of_equal_limits():
    rng = random.Random(11)
    for _ in range(300):
        groups, count = rng.randrange(1, 8), rng.randrange(8, 14)
        band = np.array([[rng.choice([-2.0, 0.0, 3.0]) for _ in range(count)] for _ in range(groups)])
        limits = np.array([float(rng.randrange(0, 6) * 10) for _ in range(count)])
        edges = np.array([float(rng.randrange(0, 6) * 10) for _ in range(groups)])
        for low in (True, False):
            assert anneal._nearest_beyond(band, limits, edges, low) == _plain_nearest(band, limits, edges, low)


def test_channel_term_wants_open_area_before_a_back_and_one_channel_between_facing_pins():
    problem, faces = _row_problem()
    pairs = anneal.State([0, 1, 2, 3], [0, 1, 2, 3], [faces["R"], faces["L"], faces["R"], faces["L"]])
    backs = anneal.State([0, 1, 2, 3], [0, 1, 2, 3], [faces["R"], faces["R"], faces["L"], faces["L"]])
    assert anneal.terms(problem, backs)[0]["channel"] > 0
    values = anneal.terms(problem, pairs)[0]
    assert values["channel"] == 0 and anneal.violation(values) == 0


def test_macro_packing_holds_the_clusters_as_terminals():
    snapshot, table = cases.tight_core_case()
    problem = anneal.build_problem(snapshot, table, cases.settings(halo_um=1.0))
    state = anneal.random_state(problem, random.Random(3))
    reduced, start = anneal.macro_problem(problem, state)
    clusters = problem.movable_count - problem.group_count
    assert reduced.movable_count == reduced.group_count == problem.group_count
    assert len(reduced.terminals) == len(problem.terminals) + clusters
    assert len(reduced.blocks) == problem.group_count + len(problem.obstacles) + len(problem.keepouts)
    for cluster in table["clusters"]:
        assert reduced.node_of[cluster["name"]] >= len(reduced.blocks)
    # links between two clusters are left out, since both ends are terminals there
    assert all(min(pair) < len(reduced.blocks) for pair, _ in reduced.links)
    assert sum(weight for _, weight in reduced.links) == pytest.approx(
        sum(weight for (a, b), weight in problem.links if min(a, b) < problem.group_count))
    assert start.shape[:problem.group_count] == state.shape[:problem.group_count]

    # every group sits clear of the others in the packing
    xs, ys, widths, heights = anneal.layout(reduced, start)
    boxes = [[xs[i], ys[i], xs[i] + widths[i], ys[i] + heights[i]] for i in range(reduced.group_count)]
    if anneal.terms(reduced, start)[0]["outline"] == 0:
        assert not any(overlaps(boxes[i], boxes[j]) for i in range(len(boxes)) for j in range(i + 1, len(boxes)))


# WHOLE RUNS

def _small_case():
    return cases.core_case(groups=4, clusters=8, core_um=(150.0, 150.0), cell_area=4000.0)


def test_plan_is_legal_and_every_macro_is_placed():
    snapshot, table, count = _small_case()
    settings = cases.settings(moves=1500, restarts=2, processes=1)
    plan = floorplan(snapshot, table, settings)
    check_legal(plan, snapshot, settings)
    placed = [macro for macro in plan["macros"] if macro["movable"]]
    assert len(placed) == count
    for macro in placed:
        assert macro["orient"] in ("R0", "MX", "MY", "R180")
        assert macro["pin_edge"] in ("L", "R", "B", "T")
    halo = plan["macros"][0]["halo"]
    for first in placed:
        for second in placed:
            if first["name"] < second["name"]:
                assert not overlaps(expand(first["bbox"], halo), expand(second["bbox"], halo))
    for channel in plan["channels"]:
        assert channel["width"] >= 2 * halo or "core" in channel["sides"]
    assert {blockage["kind"] for blockage in plan["blockages"]} <= {"halo", "channel", "closed"}
    assert plan["area"]["unit"] == "um2"
    assert all(cluster["centroid"] is not None for cluster in plan["clusters"])


def test_same_seed_gives_the_same_plan_with_one_and_four_processes():
    snapshot, table, _ = _small_case()
    one = floorplan(snapshot, table, cases.settings(moves=800, restarts=4, processes=1))
    four = floorplan(snapshot, table, cases.settings(moves=800, restarts=4, processes=4))
    assert json.dumps(one, sort_keys=True) == json.dumps(four, sort_keys=True)
    other = floorplan(snapshot, table, cases.settings(moves=800, restarts=4, processes=1, seed=2))
    assert json.dumps(other, sort_keys=True) != json.dumps(one, sort_keys=True)


def test_refinement_starts_from_the_plan_and_stays_legal():
    snapshot, table, _ = _small_case()
    settings = cases.settings(moves=1500, restarts=2, processes=1, refine_moves=300)
    first = floorplan(snapshot, table, settings)
    second = floorplan(snapshot, table, settings, start=first)
    check_legal(second, snapshot, settings)
    assert {macro["name"] for macro in second["macros"]} == {macro["name"] for macro in first["macros"]}


def test_incremental_run_keeps_held_macros_and_places_the_new_one():
    snapshot, table, _ = _small_case()
    settings = cases.settings(moves=1500, restarts=2, processes=1, refine_moves=600)
    first = floorplan(snapshot, table, settings)

    # a netlist drop adds one more way to group g00
    snapshot["macros"].append(dict(snapshot["macros"][0], name="g00_way9", pins=dict(snapshot["macros"][0]["pins"])))
    table["groups"][0]["macros"].append("g00_way9")
    held = sorted(macro["name"] for macro in first["macros"] if macro["movable"])
    start = {"macros": [macro for macro in first["macros"] if macro["movable"]], "held": held}
    second = floorplan(snapshot, table, settings, start=start)
    check_legal(second, snapshot, settings)

    before = {macro["name"]: macro for macro in first["macros"]}
    after = {macro["name"]: macro for macro in second["macros"]}
    assert "g00_way9" in after
    kept = [name for name in held if after[name]["location"] == before[name]["location"]
            and after[name]["orient"] == before[name]["orient"]]
    assert len(kept) == len(held)
    assert not any(after[name]["moved"] for name in held)


def test_tight_core_with_a_fixed_array_and_a_blockage_gives_a_legal_plan():
    snapshot, table = cases.tight_core_case()
    settings = cases.settings(moves=1500, restarts=2, processes=1, halo_um=1.0, placement_density=0.7,
                              cell_growth=0.1)
    plan = floorplan(snapshot, table, settings)
    check_legal(plan, snapshot, settings)
    core = snapshot["core"]
    halo = plan["macros"][0]["halo"]
    placed = [macro for macro in plan["macros"] if macro["movable"]]
    assert len(placed) == 29
    for macro in placed:
        x0, y0, x1, y1 = macro["bbox"]
        gap = {"L": x0 - core[0], "R": core[2] - x1, "B": y0 - core[1], "T": core[3] - y1}[macro["pin_edge"]]
        assert gap >= 2 * halo, f"{macro['name']} turns its pins to the core edge"
    two = floorplan(snapshot, table, cases.settings(moves=1500, restarts=2, processes=2, halo_um=1.0,
                                                    placement_density=0.7, cell_growth=0.1))
    assert json.dumps(two, sort_keys=True) == json.dumps(plan, sort_keys=True)
