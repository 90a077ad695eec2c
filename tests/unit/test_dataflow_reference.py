import math
import random

import numpy
import pytest

from brotula.dataflow import COMBINATIONAL, MACRO, REGISTER, _cluster_ends, _Graph, _Reach, _walk
from brotula.liberty import read_liberty
from brotula.netlist import netlist_from_text
from test_liberty import write_library

INFINITE = math.inf
MODES = ["debug", "func"]


@pytest.fixture(scope="module")
def library(tmp_path_factory):
    return read_liberty(write_library(tmp_path_factory.mktemp("liberty")))


# REFERENCE WALK
# The walk cell by cell, with dictionaries and no arrays, against which the faster walk is held.

def _targets(graph, net, forward):
    if forward:
        return graph.sinks[net]
    driver = graph.driver[net]
    return () if driver is None else (driver,)


def _reference_cone(graph, cache, register, forward):
    found = cache.get((register, forward))
    if found is not None:
        return found
    following = graph.forward if forward else graph.backward
    seen = {register}
    found = []
    queue = list(reversed(following[register]))
    while queue:
        for leaf, pin in _targets(graph, queue.pop(), forward):
            if leaf is None:
                found.append((None, pin))
                continue
            if leaf in seen:
                continue
            seen.add(leaf)
            found.append((leaf, pin))
            if graph.kind[leaf] == COMBINATIONAL:
                queue.extend(reversed(following[leaf]))
    cache[(register, forward)] = found
    return found


def _reference_walk(graph, cache, start_net, forward, stages, endpoint_slack, modes):
    kind = graph.kind
    following = graph.forward if forward else graph.backward
    stage_of = {}
    order = []
    parents = {}
    endpoints = []
    ports = {}
    macros = {}
    registers = []

    # First stage
    queue = [(start_net, None)]
    while queue:
        net, parent = queue.pop()
        for leaf, pin in _targets(graph, net, forward):
            if leaf is None:
                if pin not in ports:
                    ports[pin] = 0
                    endpoints.append((None, pin, parent))
                continue
            if parent is not None:
                parents.setdefault(leaf, []).append(parent)
            if leaf in stage_of:
                continue
            stage_of[leaf] = 0
            order.append(leaf)
            if kind[leaf] == COMBINATIONAL:
                queue.extend([(next_net, leaf) for next_net in following[leaf]])
                continue
            if kind[leaf] == REGISTER:
                registers.append((leaf, pin))
            elif kind[leaf] == MACRO:
                macros[(leaf, pin)] = 0
            endpoints.append((leaf, pin, parent))

    # Slack of the worst endpoint
    count = len(modes)
    slack_of = {}
    end_of = {}
    port_slack = {}
    if count:
        slack_of = {leaf: [INFINITE] * count for leaf in order}
        for index, mode in enumerate(modes):
            assigned = set()
            for leaf, pin, parent in sorted(endpoints, key=lambda e: endpoint_slack(mode, e[0], e[1])):
                slack = endpoint_slack(mode, leaf, pin)
                queue = []
                if leaf is not None:
                    if leaf not in assigned:
                        assigned.add(leaf)
                        slack_of[leaf][index] = slack
                        if index == 0:
                            end_of[leaf] = leaf
                    queue.extend(parents.get(leaf, ()))
                elif parent is not None:
                    queue.append(parent)
                while queue:
                    cell = queue.pop()
                    if cell in assigned:
                        continue
                    assigned.add(cell)
                    slack_of[cell][index] = slack
                    if index == 0 and leaf is not None:
                        end_of[cell] = leaf
                    queue.extend(parents.get(cell, ()))
        for leaf, pin, _ in endpoints:
            if leaf is None:
                port_slack[pin] = [endpoint_slack(mode, None, pin) for mode in modes]

    # Later stages, worst register first
    for stage in range(1, stages + 1):
        sources = registers
        registers = []
        if count:
            sources = sorted(sources, key=lambda r: (min(slack_of.get(r[0], [INFINITE])), r[0]))
        for leaf, _ in sources:
            before = len(order)
            for cell, pin in _reference_cone(graph, cache, leaf, forward):
                if cell is None:
                    ports.setdefault(pin, stage)
                    continue
                if cell in stage_of:
                    continue
                stage_of[cell] = stage
                order.append(cell)
                if kind[cell] == REGISTER:
                    registers.append((cell, pin))
                elif kind[cell] == MACRO:
                    macros[(cell, pin)] = stage
            if count:
                for cell in order[before:]:
                    slack_of[cell] = slack_of.get(leaf) or [INFINITE] * count
                    end_of[cell] = end_of.get(leaf, leaf)

    return {"leaves": order, "stages": [stage_of[leaf] for leaf in order],
            "ends": [end_of.get(leaf, -1) for leaf in order],
            "slack": [slack_of.get(leaf, []) for leaf in order] if count else [[] for _ in order],
            "ports": list(ports.items()),
            "port_slack": [port_slack.get(port, [INFINITE] * count) for port in ports],
            "macros": list(macros.items())}


def _reach_lists(reach):
    return {"leaves": reach.leaves.tolist(), "stages": reach.stages.tolist(), "ends": reach.ends.tolist(),
            "slack": reach.slack.tolist(), "ports": [(port, stage) for port, (stage, _) in reach.ports.items()],
            "port_slack": [list(slack) for _, slack in reach.ports.values()],
            "macros": list(reach.macros.items())}


# RANDOM DESIGN

GATES = {"AND2x1": ("A", "B"), "OR2x1": ("A", "B"), "XOR2x1": ("A", "B"), "MUX2x1": ("A", "B", "S"),
         "BUFx1": ("A",), "INVx1": ("A",)}


def _random_design(seed, registers=40, gates=160, inputs=6, outputs=6):
    """A flat core with two arrays, feedback through registers, reconvergent logic and one array read
    that drives the other array's write data directly."""
    pick = random.Random(seed)
    lines = []
    signals = [f"in{i}" for i in range(inputs)] + [f"q{i}" for i in range(registers)]
    signals += [f"ra{i}" for i in range(8)] + [f"rb{i}" for i in range(8)]
    for index in range(gates):
        cell = pick.choice(sorted(GATES))
        # Recent signals are picked more often, so that the logic runs deep and reconverges.
        pins = {pin: signals[max(0, len(signals) - 1 - int(pick.expovariate(0.05)))] for pin in GATES[cell]}
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} g{index} ({connections}, .Y(n{index}));")
        signals.append(f"n{index}")
    logic = signals[-gates:]
    for index in range(registers):
        lines.append(f"  DFFx1 r{index} (.CLK(clk), .D({pick.choice(logic)}), .Q(q{index}));")
    for index in range(outputs):
        lines.append(f"  BUFx1 o{index} (.A({pick.choice(logic)}), .Y(out{index}));")
    for name, read in (("ma", "ra"), ("mb", "rb")):
        address = ", ".join(pick.choice(logic) for _ in range(4))
        if name == "mb":
            written = ["ra0"] + [pick.choice(logic) for _ in range(7)]
        else:
            written = [pick.choice(logic) for _ in range(8)]
        lines.append(f"  sram16x8 {name} (.clk(clk), .we_in({pick.choice(logic)}), .ce_in(1'b1), "
                     f".addr_in({{{address}}}), .rd_out({{{', '.join(f'{read}{i}' for i in range(8))}}}), "
                     f".wd_in({{{', '.join(written)}}}));")
    ports = ["clk"] + [f"in{i}" for i in range(inputs)] + [f"out{i}" for i in range(outputs)]
    wires = [f"q{i}" for i in range(registers)] + [f"n{i}" for i in range(gates)]
    wires += [f"ra{i}" for i in range(8)] + [f"rb{i}" for i in range(8)]
    header = [f"module core({', '.join(ports)});", "  input clk;"]
    header += [f"  input in{i};" for i in range(inputs)] + [f"  output out{i};" for i in range(outputs)]
    header += [f"  wire {wire};" for wire in wires]
    return "\n".join(header + lines + ["endmodule"]) + "\n"


def _random_slacks(netlist, seed):
    """A few slack values only, so that many endpoints tie."""
    pick = random.Random(seed)
    choices = [-40.0, -10.0, 0.0, 25.0, INFINITE]
    table = {}
    for mode in MODES:
        for leaf, pins in enumerate(netlist.leaf_pins):
            for pin in pins:
                if pick.random() < 0.8:
                    table[(mode, leaf, pin)] = pick.choice(choices)
        for port in netlist.ports:
            table[(mode, None, port["name"])] = pick.choice(choices)
    return lambda mode, leaf, pin: table.get((mode, leaf, pin), INFINITE)


def _macro_nets(graph):
    nets = []
    for leaf, kind in enumerate(graph.kind):
        if kind != MACRO:
            continue
        for pins, forward in ((graph.outputs[leaf], True), (graph.inputs[leaf], False)):
            nets += [(net, forward) for net, _ in pins if not graph.clock[net] and not graph.constant[net]]
    return nets


# WALKS

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_walk_matches_the_reference_walk(library, seed):
    netlist = netlist_from_text(_random_design(seed), "core", library)
    graph = _Graph(netlist, library, set(), 32)
    endpoint_slack = _random_slacks(netlist, seed)
    nets = _macro_nets(graph)
    assert len(nets) > 30
    reached_later = 0
    cache = {}
    for stages in (0, 1, 3):
        for modes in (MODES, []):
            for net, forward in nets:
                reach = _walk(graph, net, forward, stages, endpoint_slack, modes)
                expected = _reference_walk(graph, cache, net, forward, stages, endpoint_slack, modes)
                assert _reach_lists(reach) == expected, (net, forward, stages, modes)
                assert reach.slack.shape == (len(expected["leaves"]), len(modes))
                reached_later += sum(1 for stage in expected["stages"] if stage > 1)
    # The designs must reach beyond the first register stage, or the later stages go untested.
    assert reached_later > 0


def test_walk_of_a_net_without_cells(library):
    netlist = netlist_from_text("module core(a, y);\n  input a;\n  output y;\n  BUFx1 b (.A(a), .Y(y));\n"
                                "endmodule\n", "core", library)
    graph = _Graph(netlist, library, set(), 32)
    reach = _walk(graph, netlist.ports[1]["net"], True, 2, lambda *_: -5.0, MODES)
    assert reach.leaves.tolist() == [] and reach.slack.shape == (0, 2)
    assert reach.ports == {"y": (0, [-5.0, -5.0])}


# CLUSTER ENDS

def _reference_cluster_ends(reach, cluster_of_leaf, timed):
    clusters = cluster_of_leaf[reach.leaves]
    keep = clusters >= 0
    clusters = clusters[keep]
    stage_values = reach.stages[keep]
    slack_values = reach.slack[keep]
    ends = reach.ends[keep]
    found = []
    for cluster in numpy.unique(clusters):
        mask = clusters == cluster
        lowest = stage_values[mask].min()
        first = mask.copy()
        first[mask] = stage_values[mask] == lowest
        if timed:
            end = slack_values[first].min(axis=0)
            end_leaf = int(ends[first][int(numpy.argmin(slack_values[first][:, 0]))])
            found.append((int(cluster), int(lowest), list(end), end_leaf if end_leaf >= 0 else None))
        else:
            found.append((int(cluster), int(lowest), [], None))
    return found


def _comparable(found):
    # NaN never equals itself, so it is compared by name.
    return [(cluster, stage, [repr(float(value)) for value in end], leaf) for cluster, stage, end, leaf in found]


@pytest.mark.parametrize("seed", range(20))
def test_cluster_ends_match_the_reference(seed):
    pick = numpy.random.default_rng(seed)
    cells = int(pick.integers(1, 300))
    reach = _Reach()
    reach.leaves = pick.permutation(400)[:cells]
    reach.stages = pick.integers(0, 3, cells)
    reach.slack = pick.choice([-30.0, -5.0, 0.0, 12.0, INFINITE], size=(cells, 2))
    if seed % 4 == 0:
        reach.slack[pick.integers(0, cells, 3), seed // 4 % 2] = numpy.nan
    reach.ends = pick.integers(-1, 400, cells)
    cluster_of_leaf = pick.integers(-1, 6, 400)
    for timed in (True, False):
        assert _comparable(_cluster_ends(reach, cluster_of_leaf, timed)) == \
            _comparable(_reference_cluster_ends(reach, cluster_of_leaf, timed))
