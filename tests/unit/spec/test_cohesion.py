import random

import pytest

import engine_cases as cases

CORE_UM = (150.0, 150.0)

# macro group, cluster, link weight
SHARING = [("a", "x", 10.0), ("b", "x", 4.0), ("a", "y", 3.0), ("b", "y", 8.0), ("c", "z", 5.0)]
# min(10, 4) over x and min(3, 8) over y; c shares no cluster with a or b
SHARED_AB = 4.0 + 3.0


def problem_for(links, fixed=()):
    """Three movable groups of one array each, clusters x, y and z, and optional fixed arrays
    given as (group, location)."""
    from brotula import anneal

    pinned = {group for group, _ in fixed}
    names = sorted(({group for group, _, _ in links} | {"a", "b", "c"}) - pinned)
    macros = [(f"{name}_ram", "ram64x21") for name in names]
    placed = [(f"{group}_ram", "ram64x21", location) for group, location in fixed]
    snapshot = cases.snapshot(CORE_UM, macros, fixed=placed)
    members = {name: [f"{name}_ram"] for name in names}
    members.update({group: [f"{group}_ram"] for group, _ in fixed})
    table = cases.dataflow(members, {"x": 500.0, "y": 500.0, "z": 300.0}, links)
    return anneal.build_problem(snapshot, table, cases.settings())


def centre_distance(problem, layout, first, second):
    xs, ys, widths, heights = layout
    one, two = problem.node_of[first], problem.node_of[second]
    return (abs((xs[one] + widths[one] / 2) - (xs[two] + widths[two] / 2))
            + abs((ys[one] + heights[one] / 2) - (ys[two] + heights[two] / 2)))


def sampled(problem, count=12, seed=5):
    """Cohesion and the packing of random states of the problem."""
    from brotula import anneal

    rng = random.Random(seed)
    found = []
    for _ in range(count):
        values, layout = anneal.terms(problem, anneal.random_state(problem, rng))
        found.append((values["cohesion"], layout))
    return found


def test_cohesion_is_a_cost_term():
    from brotula import anneal

    assert "cohesion" in anneal.TERMS


def test_shared_logic_of_a_pair_times_the_distance_of_their_centres():
    problem = problem_for(SHARING)
    distances = []
    for cohesion, layout in sampled(problem):
        distance = centre_distance(problem, layout, "a", "b")
        distances.append(distance)
        assert cohesion == pytest.approx(SHARED_AB * distance, rel=1e-9, abs=1e-6)
    assert len(set(distances)) > 1, "every sample put a and b the same distance apart"


def test_cohesion_grows_with_distance():
    problem = problem_for(SHARING)
    samples = sorted((centre_distance(problem, layout, "a", "b"), cohesion)
                     for cohesion, layout in sampled(problem, count=20))
    for (near, near_cost), (far, far_cost) in zip(samples, samples[1:]):
        if far > near:
            assert far_cost > near_cost
    assert samples[-1][0] > samples[0][0]


def test_groups_that_share_no_cluster_have_no_cohesion():
    links = [("a", "x", 10.0), ("b", "y", 8.0), ("c", "z", 5.0)]
    problem = problem_for(links)
    for cohesion, layout in sampled(problem):
        assert centre_distance(problem, layout, "a", "b") > 0
        assert cohesion == 0


def test_a_fixed_array_has_no_cohesion():
    # f is fixed and links to x as strongly as a does; only the pair a and b counts
    problem = problem_for(SHARING + [("f", "x", 10.0), ("f", "y", 8.0)], fixed=[("f", (60000, 60000))])
    assert problem.group_count == 3, "f is not held fixed"
    for cohesion, layout in sampled(problem):
        assert cohesion == pytest.approx(SHARED_AB * centre_distance(problem, layout, "a", "b"),
                                         rel=1e-9, abs=1e-6)
