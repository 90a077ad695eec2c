import re

import pytest

from brotula.dataflow import build_dataflow, group_logic
from brotula.errors import PlanError
from brotula.liberty import read_liberty
from brotula.netlist import database_path, netlist_from_text
from brotula.settings import Settings
from test_liberty import write_library
from test_netlist import snapshot_for


@pytest.fixture(scope="module")
def library(tmp_path_factory):
    return read_liberty(write_library(tmp_path_factory.mktemp("liberty")))


# DESIGN BUILDER

def _escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def _net(name):
    return name if name.startswith(("1'b", "0'")) else _escape(name)


class Design:
    """Scalar-net modules that print either with hierarchy or flattened."""

    def __init__(self, top):
        self.top = top
        self.modules = {}

    def module(self, name, inputs=(), outputs=()):
        body = {"inputs": list(inputs), "outputs": list(outputs), "cells": [], "children": []}
        self.modules[name] = body
        return body

    @staticmethod
    def cell(module, kind, name, **pins):
        module["cells"].append((kind, name, pins))

    @staticmethod
    def child(module, kind, name, **ports):
        module["children"].append((kind, name, ports))

    @staticmethod
    def _connections(pins, rename):
        buses = {}
        scalars = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)_(\d+)_", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                scalars.append(f".{pin}({_net(rename(net))})")
        for bus, bits in buses.items():
            nets = ", ".join(_net(rename(bits[i])) for i in sorted(bits, reverse=True))
            scalars.append(f".{bus}({{{nets}}})")
        return ", ".join(scalars)

    def hierarchical(self):
        lines = []
        for name, body in self.modules.items():
            ports = body["inputs"] + body["outputs"]
            lines.append(f"module {name}({', '.join(_escape(p) for p in ports)});")
            lines += [f"  input {_escape(p)};" for p in body["inputs"]]
            lines += [f"  output {_escape(p)};" for p in body["outputs"]]
            wires = set()
            for _, _, pins in body["cells"] + body["children"]:
                wires.update(n for n in pins.values() if not n.startswith("1'b"))
            lines += [f"  wire {_escape(w)};" for w in sorted(wires - set(ports))]
            for kind, cell, pins in body["cells"] + body["children"]:
                lines.append(f"  {kind} {_escape(cell)} ({self._connections(pins, str)});")
            lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def flattened(self):
        """One module, with cell and net names joined by dots as Yosys flattens."""
        top = self.modules[self.top]
        cells = []

        def expand(body, prefix, outside):
            def rename(net):
                if net.startswith("1'b"):
                    return net
                if net in outside:
                    return outside[net]
                return prefix + net

            for kind, cell, pins in body["cells"]:
                cells.append((kind, prefix + cell, {p: rename(n) for p, n in pins.items()}))
            for kind, child, ports in body["children"]:
                expand(self.modules[kind], f"{prefix}{child}.",
                       {p: rename(n) for p, n in ports.items()})

        expand(top, "", {p: p for p in top["inputs"] + top["outputs"]})
        ports = top["inputs"] + top["outputs"]
        lines = [f"module {self.top}({', '.join(ports)});"]
        lines += [f"  input {p};" for p in top["inputs"]]
        lines += [f"  output {p};" for p in top["outputs"]]
        wires = {n for _, _, pins in cells for n in pins.values() if not n.startswith("1'b")}
        lines += [f"  wire {_escape(w)};" for w in sorted(wires - set(ports))]
        for kind, cell, pins in cells:
            lines.append(f"  {kind} {_escape(cell)} ({self._connections(pins, str)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def _plan(design, library, flat=False, settings=None, slacks=None, edit=None):
    text = design.flattened() if flat else design.hierarchical()
    netlist = netlist_from_text(text, design.top, library)
    snapshot = snapshot_for(netlist)
    if edit:
        edit(snapshot)
    return build_dataflow(netlist, library, snapshot, settings or Settings(), slacks)


def _links(dataflow, kind="macro-cluster", group=None):
    return {entry["cluster"] if kind == "macro-cluster" else entry["io_group"]: entry
            for entry in dataflow["links"]
            if entry["kind"] == kind and (group is None or entry["macro_group"] == group)}


def _sram(module, name, master, width, read, clock="clk", address=("a0", "a1", "a2", "a3")):
    pins = {"clk": clock, "we_in": "1'b0", "ce_in": "1'b1"}
    for bit in range(4):
        pins[f"addr_in_{bit}_"] = address[bit]
    for bit in range(width):
        pins[f"rd_out_{bit}_"] = read[bit]
        pins[f"wd_in_{bit}_"] = "1'b0"
    Design.cell(module, master, name, **pins)


# CRITICALITY PER CONNECTION

def _read_fanout_design(width=32):
    design = Design("core")
    read = [f"rd{i}" for i in range(width)]
    cache = design.module("cache", ["clk", "a0", "a1", "a2", "a3"], read)
    _sram(cache, "way0_data0", "sram16x32", width, read)

    waymux = design.module("waymux", read + ["sel"], [f"wm{i}" for i in range(width)])
    for i in range(width):
        Design.cell(waymux, "AND2x1", f"m{i}", A=f"rd{i}", B="sel", Y=f"wm{i}")
    load = design.module("lsu", ["clk"] + [f"wm{i}" for i in range(width)],
                         [f"lq{i}" for i in range(width)])
    for i in range(width):
        Design.cell(load, "DFFx1", f"r{i}", CLK="clk", D=f"wm{i}", Q=f"lq{i}")
    debug = design.module("debug", ["dbg_clk"] + read, [f"dq{i}" for i in range(width)])
    for i in range(width):
        Design.cell(debug, "BUFx1", f"b{i}", A=f"rd{i}", Y=f"n{i}")
        Design.cell(debug, "DFFx1", f"r{i}", CLK="dbg_clk", D=f"n{i}", Q=f"dq{i}")

    outputs = [f"lq{i}" for i in range(width)] + [f"dq{i}" for i in range(width)]
    top = design.module("core", ["clk", "dbg_clk", "sel", "a0", "a1", "a2", "a3"], outputs)
    addresses = {f"a{i}": f"a{i}" for i in range(4)}
    Design.child(top, "cache", "u_cache", clk="clk", **addresses, **{r: r for r in read})
    Design.child(top, "waymux", "u_wm", sel="sel", **{r: r for r in read},
                 **{f"wm{i}": f"wm{i}" for i in range(width)})
    Design.child(top, "lsu", "u_lsu", clk="clk", **{f"wm{i}": f"wm{i}" for i in range(width)},
                 **{f"lq{i}": f"lq{i}" for i in range(width)})
    Design.child(top, "debug", "u_dbg", dbg_clk="dbg_clk", **{r: r for r in read},
                 **{f"dq{i}": f"dq{i}" for i in range(width)})
    return design


def test_criticality_is_kept_per_connection(library):
    width = 32
    pins = {f"u_cache/way0_data0/rd_out[{i}]": -60.0 for i in range(width)}
    pins.update({f"u_lsu/r{i}/D": -60.0 for i in range(width)})
    debug_pins = {f"u_cache/way0_data0/rd_out[{i}]": 300.0 for i in range(width)}
    debug_pins.update({f"u_dbg/r{i}/D": 300.0 for i in range(width)})
    slacks = {"schema": "brotula-slacks", "version": 1, "modes": {
        "func": {"period_ps": {"clk": 800, "dbg_clk": 800}, "pins": pins},
        "debug": {"period_ps": {"clk": 800, "dbg_clk": 800}, "pins": debug_pins}}}
    settings = Settings(min_cluster_cells=10, max_cluster_share=0.9)
    dataflow = _plan(_read_fanout_design(width), library, settings=settings, slacks=slacks)

    links = _links(dataflow, group="u_cache/sram16x32")
    waymux = links["u_wm"]
    debug = links["u_dbg"]

    # -60 ps against a margin of 0.2 x 800 ps gives 1.375, and +300 ps gives zero.
    assert waymux["criticality"]["func"] == pytest.approx(1.375)
    assert waymux["criticality"]["debug"] == 0.0
    assert waymux["mode"] == "func"
    assert waymux["bits"] == width
    assert waymux["weight"] == pytest.approx(width * (1 + 4.0 * 1.375))
    assert links["u_lsu"]["weight"] == pytest.approx(waymux["weight"])

    assert debug["criticality"] == {"debug": 0.0, "func": 0.0}
    assert debug["mode"] == "debug"
    assert debug["weight"] == pytest.approx(width * 1.0)
    assert waymux["weight"] > 6 * debug["weight"]

    per_pin = waymux["pins"]["u_cache/way0_data0"]
    assert per_pin["rd_out[3]"] == pytest.approx(6.5)
    assert debug["pins"]["u_cache/way0_data0"]["rd_out[3]"] == pytest.approx(1.0)


def test_second_dataflow_on_new_slacks_matches_one_from_a_fresh_netlist(library):
    # The graph kept with the netlist must carry no timing from the first build.
    width = 16
    design = _read_fanout_design(width)
    settings = Settings(min_cluster_cells=4, max_cluster_share=0.9)
    first = {f"u_cache/way0_data0/rd_out[{i}]": -60.0 for i in range(width)}
    first.update({f"u_lsu/r{i}/D": -60.0 for i in range(width)})
    second = {f"u_cache/way0_data0/rd_out[{i}]": 20.0 * i - 200.0 for i in range(width)}
    second.update({f"u_dbg/r{i}/D": -90.0 for i in range(width)})
    tables = [{"modes": {"func": {"period_ps": {"clk": 800, "dbg_clk": 800}, "pins": pins}}}
              for pins in (first, second)]

    netlist = netlist_from_text(design.hierarchical(), design.top, library)
    snapshot = snapshot_for(netlist)
    kept = [build_dataflow(netlist, library, snapshot, settings, table) for table in tables]
    assert len(netlist.dataflow_graphs) == 1
    assert kept[0] != kept[1]
    for table, dataflow in zip(tables, kept):
        fresh = netlist_from_text(design.hierarchical(), design.top, library)
        assert build_dataflow(fresh, library, snapshot_for(fresh), settings, table) == dataflow

    # another fanout limit walks another graph
    build_dataflow(netlist, library, snapshot, Settings(min_cluster_cells=4, max_cluster_share=0.9,
                                                        walk_max_fanout=4), tables[0])
    assert len(netlist.dataflow_graphs) == 2


def test_criticality_takes_the_registers_slack_and_clock(library):
    width = 8
    pins = {f"u_cache/way0_data0/rd_out[{i}]": -80.0 for i in range(width)}
    pins.update({f"u_lsu/r{i}/D": 40.0 for i in range(width)})
    pins.update({f"u_dbg/r{i}/D": -80.0 for i in range(width)})
    slacks = {"modes": {"func": {"period_ps": {"clk": 800, "dbg_clk": 1600}, "pins": pins}}}
    settings = Settings(min_cluster_cells=4, max_cluster_share=0.9)
    links = _links(_plan(_read_fanout_design(width), library, settings=settings, slacks=slacks))

    # The way mux is combinational, so it takes the slack of the load registers
    # behind it (+40 ps against 160 ps). The debug registers run on the slower
    # clock (-80 ps against 320 ps).
    assert links["u_wm"]["criticality"]["func"] == pytest.approx(0.75)
    assert links["u_lsu"]["criticality"]["func"] == pytest.approx(0.75)
    assert links["u_dbg"]["criticality"]["func"] == pytest.approx(1.25)


def test_without_slacks_every_connection_weighs_its_credit(library):
    settings = Settings(min_cluster_cells=4, max_cluster_share=0.9)
    dataflow = _plan(_read_fanout_design(8), library, settings=settings)
    links = _links(dataflow)
    assert links["u_wm"]["weight"] == pytest.approx(8.0)
    assert links["u_wm"]["criticality"] == {} and links["u_wm"]["mode"] is None
    # The clock pin is never walked, so the macro reaches no clocked cell through it.
    assert set(links) == {"u_wm", "u_lsu", "u_dbg"}
    assert dataflow["modes"] == []


# STALL NET OF HIGH FANOUT

STAGES = ("fetch", "decode", "execute", "mul")


def _stall_design(width=16):
    design = Design("core")
    tag = [f"tag{i}" for i in range(8)]
    dcache = design.module("dcache", ["clk", "a0", "a1", "a2", "a3"] + [f"t{i}" for i in range(8)],
                           ["stall", "hit_q"])
    _sram(dcache, "tag0", "sram16x8", 8, tag)
    previous = None
    for i in range(8):
        Design.cell(dcache, "XOR2x1", f"cmp{i}", A=tag[i], B=f"t{i}", Y=f"d{i}")
        if previous is None:
            previous = f"d{i}"
        else:
            Design.cell(dcache, "OR2x1", f"or{i}", A=previous, B=f"d{i}", Y=f"o{i}")
            previous = f"o{i}"
    Design.cell(dcache, "BUFx1", "miss_buf", A=previous, Y="stall")
    Design.cell(dcache, "INVx1", "hit_inv", A=previous, Y="hit")
    Design.cell(dcache, "DFFx1", "hit_reg", CLK="clk", D="hit", Q="hit_q")

    # Each stage holds its registers while stall is asserted.
    stage = design.module("stage", ["clk", "stall"] + [f"i{i}" for i in range(width)],
                          [f"q{i}" for i in range(width)])
    for i in range(width):
        Design.cell(stage, "MUX2x1", f"hold{i}", A=f"i{i}", B=f"q{i}", S="stall", Y=f"n{i}")
        Design.cell(stage, "DFFx1", f"r{i}", CLK="clk", D=f"n{i}", Q=f"q{i}")

    # The data array feeds the execute stage only.
    data = [f"rd{i}" for i in range(width)]
    array = design.module("dmem", ["clk", "a0", "a1", "a2", "a3"], data)
    _sram(array, "data0", "sram16x32", width, data + [f"spare{i}" for i in range(32 - width)])

    inputs = ["clk", "a0", "a1", "a2", "a3"] + [f"t{i}" for i in range(8)]
    inputs += [f"in{i}" for i in range(width)]
    top = design.module("core", inputs, [f"out{i}" for i in range(width)] + ["hit_q"])
    addresses = {f"a{i}": f"a{i}" for i in range(4)}
    Design.child(top, "dcache", "u_dcache", clk="clk", stall="stall", hit_q="hit_q",
                 **addresses, **{f"t{i}": f"t{i}" for i in range(8)})
    Design.child(top, "dmem", "u_dmem", clk="clk", **addresses,
                 **{f"rd{i}": f"rd{i}" for i in range(width)})
    sources = [f"in{i}" for i in range(width)]
    for name in STAGES:
        outputs = [f"{name}_q{i}" for i in range(width)] if name != "mul" else \
            [f"out{i}" for i in range(width)]
        if name == "execute":
            for i in range(width):
                Design.cell(top, "XOR2x1", f"ex_in{i}", A=sources[i], B=f"rd{i}", Y=f"ex_d{i}")
            sources = [f"ex_d{i}" for i in range(width)]
        Design.child(top, "stage", f"u_{name}", clk="clk", stall="stall",
                     **{f"i{i}": sources[i] for i in range(width)},
                     **{f"q{i}": outputs[i] for i in range(width)})
        sources = outputs
    return design


def test_stall_net_does_not_tie_the_tag_array_to_the_pipeline(library):
    settings = Settings(min_cluster_cells=10, max_cluster_share=0.9)
    design = _stall_design()
    stopped = _links(_plan(design, library, settings=settings), group="u_dcache/sram16x8")
    assert set(stopped) == {"u_dcache"}

    # Walking through the stall net reaches every pipeline stage at stage 0.
    open_settings = Settings(min_cluster_cells=10, max_cluster_share=0.9, walk_max_fanout=1000)
    merged = _links(_plan(design, library, settings=open_settings), group="u_dcache/sram16x8")
    assert {f"u_{name}" for name in STAGES} <= set(merged)
    assert merged["u_fetch"]["weight"] == pytest.approx(8.0)


def test_flattened_core_stays_apart_with_the_stall_net_cut(library):
    settings = Settings(min_cluster_cells=10, max_cluster_share=0.25)
    design = _stall_design()
    dataflow = _plan(design, library, flat=True, settings=settings)
    clusters = {c["name"]: c for c in dataflow["clusters"]}
    assert all(c["flattened"] for c in clusters.values())
    tag_cells = set(clusters["core@u_dcache/sram16x8"]["instances"])
    assert tag_cells and all(name.startswith("u_dcache.") for name in tag_cells)
    data_cells = set(clusters["core@u_dmem/sram16x32"]["instances"])
    assert any(name.startswith("u_execute.") for name in data_cells)
    remainder = set(clusters["core"]["instances"])
    assert any(name.startswith("u_fetch.") for name in remainder)
    assert not any(name.startswith("u_fetch.") for name in tag_cells | data_cells)

    merged = _plan(design, library, flat=True,
                   settings=Settings(min_cluster_cells=10, walk_max_fanout=1000))
    merged_clusters = {c["name"]: c for c in merged["clusters"]}
    tag_cells = set(merged_clusters["core@u_dcache/sram16x8"]["instances"])
    for name in STAGES:
        assert any(cell.startswith(f"u_{name}.r") for cell in tag_cells), name


# FLATTENED AND HIERARCHICAL NETLISTS

def _two_array_design():
    design = Design("core")
    width = {"a": 32, "b": 8}
    top = design.module("core", ["clk", "a0", "a1", "a2", "a3", "sel"], ["outa", "outb", "count"])
    addresses = {f"a{i}": f"a{i}" for i in range(4)}
    for side, master in (("a", "sram16x32"), ("b", "sram16x8")):
        bits = width[side]
        read = [f"rd{i}" for i in range(bits)]
        cache = design.module(f"cache_{side}", ["clk", "a0", "a1", "a2", "a3"], read)
        _sram(cache, "data0", master, bits, read)
        waymux = design.module(f"wm_{side}", read + ["sel"], [f"w{i}" for i in range(bits)])
        load = design.module(f"lsu_{side}", ["clk"] + [f"w{i}" for i in range(bits)],
                             [f"l{i}" for i in range(bits)])
        alu = design.module(f"alu_{side}", ["clk"] + [f"l{i}" for i in range(bits)], ["out"])
        for i in range(bits):
            Design.cell(waymux, "AND2x1", f"m{i}", A=f"rd{i}", B="sel", Y=f"x{i}")
            Design.cell(waymux, "BUFx1", f"b{i}", A=f"x{i}", Y=f"w{i}")
            Design.cell(load, "DFFx1", f"r{i}", CLK="clk", D=f"w{i}", Q=f"l{i}")
            Design.cell(alu, "XOR2x1", f"x{i}", A=f"l{i}", B=f"l{(i + 1) % bits}", Y=f"s{i}")
            Design.cell(alu, "DFFx1", f"r{i}", CLK="clk", D=f"s{i}", Q=f"q{i}")
        previous = "q0"
        for i in range(1, bits):
            Design.cell(alu, "AND2x1", f"and{i}", A=previous, B=f"q{i}", Y=f"p{i}")
            previous = f"p{i}"
        Design.cell(alu, "BUFx1", "drive", A=previous, Y="out")
        Design.child(top, f"cache_{side}", f"u_cache_{side}", clk="clk", **addresses,
                     **{f"rd{i}": f"{side}_rd{i}" for i in range(bits)})
        Design.child(top, f"wm_{side}", f"u_wm_{side}", sel="sel",
                     **{f"rd{i}": f"{side}_rd{i}" for i in range(bits)},
                     **{f"w{i}": f"{side}_w{i}" for i in range(bits)})
        Design.child(top, f"lsu_{side}", f"u_lsu_{side}", clk="clk",
                     **{f"w{i}": f"{side}_w{i}" for i in range(bits)},
                     **{f"l{i}": f"{side}_l{i}" for i in range(bits)})
        Design.child(top, f"alu_{side}", f"u_alu_{side}", clk="clk", out=f"out{side}",
                     **{f"l{i}": f"{side}_l{i}" for i in range(bits)})

    # Logic shared by both arrays, most of it fed by the second
    mix = design.module("mix", ["clk", "a0", "a1"] + [f"b{i}" for i in range(2, 8)], ["mixed"])
    for i in range(8):
        first, second = ("a0", "a1") if i < 2 else (f"b{i}", f"b{i}")
        Design.cell(mix, "AND2x1", f"g{i}", A=first, B=second, Y=f"m{i}")
        Design.cell(mix, "DFFx1", f"r{i}", CLK="clk", D=f"m{i}", Q=f"q{i}")
    Design.cell(mix, "BUFx1", "drive", A="q0", Y="mixed")
    Design.child(top, "mix", "u_mix", clk="clk", mixed="mixed", a0="a_l0", a1="a_l1",
                 **{f"b{i}": f"b_l{i}" for i in range(2, 8)})
    top["outputs"].append("mixed")

    # Logic that no array reaches
    counter = design.module("counter", ["clk"], ["count"])
    for i in range(24):
        Design.cell(counter, "DFFx1", f"c{i}", CLK="clk", D=f"n{i}", Q=f"c{i}_q")
        Design.cell(counter, "XOR2x1", f"x{i}", A=f"c{i}_q", B=f"c{(i + 23) % 24}_q", Y=f"n{i}")
    Design.cell(counter, "BUFx1", "drive", A="c23_q", Y="count")
    Design.child(top, "counter", "u_counter", clk="clk", count="count")
    return design


def test_flattened_and_hierarchical_netlists_assign_the_same_logic(library):
    design = _two_array_design()
    hierarchical = group_logic(_plan(design, library, settings=Settings(
        min_cluster_cells=8, max_cluster_share=0.5)))
    flattened = group_logic(_plan(design, library, flat=True, settings=Settings(
        min_cluster_cells=8, max_cluster_share=0.5)))

    def normal(names):
        return {name.replace(".", "/") for name in names}

    assert sorted(hierarchical) == sorted(flattened) == ["u_cache_a/sram16x32",
                                                         "u_cache_b/sram16x8"]
    for group in hierarchical:
        first = normal(hierarchical[group])
        second = normal(flattened[group])
        overlap = len(first & second) / len(first | second)
        assert overlap >= 0.9, (group, overlap, sorted(first ^ second)[:10])
        assert not any(name.startswith("u_counter/") for name in first | second)


# CREDIT BY STAGE

def _chain_design(stages):
    design = Design("core")
    top = design.module("core", ["clk", "a0", "a1", "a2", "a3"], ["out"])
    read = [f"rd{i}" for i in range(8)]
    holder = design.module("holder", ["clk", "a0", "a1", "a2", "a3"], read)
    _sram(holder, "mem", "sram16x8", 8, read)
    Design.child(top, "holder", "u_mem", clk="clk", **{f"a{i}": f"a{i}" for i in range(4)},
                 **{r: r for r in read})
    sources = read
    for index in range(stages):
        step = design.module(f"step{index}", ["clk"] + [f"i{i}" for i in range(8)],
                             [f"o{i}" for i in range(8)])
        for i in range(8):
            Design.cell(step, "INVx1", f"inv{i}", A=f"i{i}", Y=f"n{i}")
            Design.cell(step, "DFFx1", f"r{i}", CLK="clk", D=f"n{i}", Q=f"o{i}")
        outputs = [f"s{index}_{i}" for i in range(8)]
        Design.child(top, f"step{index}", f"u_step{index}", clk="clk",
                     **{f"i{i}": sources[i] for i in range(8)},
                     **{f"o{i}": outputs[i] for i in range(8)})
        sources = outputs
    Design.cell(top, "BUFx1", "drive", A=sources[0], Y="out")
    return design


def test_credit_halves_with_each_register_stage(library):
    settings = Settings(min_cluster_cells=4, max_cluster_share=0.9)
    links = _links(_plan(_chain_design(4), library, settings=settings))
    assert links["u_step0"]["weight"] == pytest.approx(8.0)
    assert links["u_step1"]["weight"] == pytest.approx(4.0)
    assert links["u_step2"]["weight"] == pytest.approx(2.0)
    assert "u_step3" not in links
    assert all(entry["bits"] == 8 for entry in links.values())

    shallow = _links(_plan(_chain_design(4), library,
                           settings=Settings(min_cluster_cells=4, max_cluster_share=0.9,
                                             walk_stages=0)))
    assert set(shallow) == {"u_step0"}


# GROUPS, CLUSTERS AND I/O

def test_macro_groups_by_master_and_parent(library):
    design = Design("core")
    top = design.module("core", ["clk", "a0", "a1", "a2", "a3"], ["out"])
    bank = design.module("bank", ["clk", "a0", "a1", "a2", "a3"], ["x"])
    for way in range(2):
        read = [f"w{way}_{i}" for i in range(8)]
        _sram(bank, f"way{way}", "sram16x8", 8, read)
    Design.cell(bank, "XOR2x1", "mix", A="w0_0", B="w1_0", Y="x")
    addresses = {f"a{i}": f"a{i}" for i in range(4)}
    Design.child(top, "bank", "u_bank0", clk="clk", x="x0", **addresses)
    Design.child(top, "bank", "u_bank1", clk="clk", x="x1", **addresses)
    Design.cell(top, "AND2x1", "join", A="x0", B="x1", Y="out")

    def fix(snapshot):
        for macro in snapshot["macros"]:
            if macro["name"] == "u_bank1/way1":
                macro["status"] = "FIXED"

    dataflow = _plan(design, library, settings=Settings(min_cluster_cells=1), edit=fix)
    groups = {g["name"]: g for g in dataflow["groups"]}
    assert groups["u_bank0/sram16x8"]["macros"] == ["u_bank0/way0", "u_bank0/way1"]
    assert groups["u_bank1/sram16x8"]["macros"] == ["u_bank1/way0"]
    assert groups["u_bank1/way1"]["fixed"] and groups["u_bank1/way1"]["macros"] == ["u_bank1/way1"]
    assert groups["u_bank0/sram16x8"]["parent"] == "u_bank0"
    assert groups["u_bank0/sram16x8"]["master"] == "sram16x8"
    assert groups["u_bank0/sram16x8"]["clock_pins"] == ["clk"]


def _wrapped_array_design():
    design = Design("core")
    addresses = {f"a{i}": f"a{i}" for i in range(4)}
    for kind, master, width in (("data", "sram16x8", 8), ("tag", "sram16x32", 32)):
        wrapper = design.module(kind, ["clk", "a0", "a1", "a2", "a3"], ["q"])
        _sram(wrapper, "g_array.u_macro", master, width, ["q"] + [f"rd{i}" for i in range(1, width)])

    cache = design.module("cache", ["clk", "a0", "a1", "a2", "a3"], ["hit"])
    wrappers = [(f"g_way[{way}].g_bank[{bank}].u_data", "data") for way in range(2) for bank in range(2)]
    wrappers += [(f"g_way[{way}].u_tag", "tag") for way in range(2)]
    previous = None
    for index, (name, kind) in enumerate(wrappers):
        Design.child(cache, kind, name, clk="clk", q=f"q{index}", **addresses)
        if previous is not None:
            Design.cell(cache, "OR2x1", f"or{index}", A=previous, B=f"q{index}", Y=f"o{index}")
            previous = f"o{index}"
        else:
            previous = f"q{index}"
    Design.cell(cache, "BUFx1", "drive", A=previous, Y="hit")

    # paired arrays and a lone wrapped array
    pair = design.module("pair", ["clk", "a0", "a1", "a2", "a3"], ["p"])
    for way in range(2):
        _sram(pair, f"way{way}", "sram16x8", 8, [f"w{way}_{i}" for i in range(8)])
    Design.cell(pair, "XOR2x1", "mix", A="w0_0", B="w1_0", Y="p")
    tlb = design.module("tlb", ["clk", "a0", "a1", "a2", "a3"], ["t"])
    Design.child(tlb, "tag", "u_ram", clk="clk", q="t", **addresses)

    top = design.module("core", ["clk", "a0", "a1", "a2", "a3"], ["hit", "p", "t"])
    Design.child(top, "cache", "u_cache", clk="clk", hit="hit", **addresses)
    Design.child(top, "pair", "u_pair", clk="clk", p="p", **addresses)
    Design.child(top, "tlb", "u_tlb", clk="clk", t="t", **addresses)
    return design


def test_a_wrapper_of_one_macro_is_skipped(library):
    design = _wrapped_array_design()
    fixed = "u_cache/g_way[1].g_bank[1].u_data/g_array.u_macro"

    def fix(snapshot):
        for macro in snapshot["macros"]:
            if database_path(macro["name"]) == fixed:
                macro["status"] = "FIXED"

    settings = Settings(min_cluster_cells=1)
    groups = {g["name"]: g for g in _plan(design, library, settings=settings, edit=fix)["groups"]}

    # g_bank[n] holds one array and goes, g_way[n] holds two banks and a tag and stays
    way = groups["u_cache/g_way[0]/u_data/sram16x8"]
    assert way["parent"] == "u_cache/g_way[0]/u_data"
    assert way["macros"] == ["u_cache/g_way\\[0\\].g_bank\\[0\\].u_data/g_array.u_macro",
                             "u_cache/g_way\\[0\\].g_bank\\[1\\].u_data/g_array.u_macro"]
    assert groups["u_cache/g_way[1]/u_data/sram16x8"]["macros"] == [
        "u_cache/g_way\\[1\\].g_bank\\[0\\].u_data/g_array.u_macro"]
    assert groups["u_cache/g_way[0]/u_tag/sram16x32"]["parent"] == "u_cache/g_way[0]/u_tag"
    assert groups["u_pair/sram16x8"]["macros"] == ["u_pair/way0", "u_pair/way1"]

    # u_ram and u_tlb both hold the one array
    assert groups["u_tlb/u_ram/sram16x32"]["macros"] == ["u_tlb/u_ram/g_array.u_macro"]
    fixed_groups = [g for g in groups.values() if g["fixed"]]
    assert len(fixed_groups) == 1 and database_path(fixed_groups[0]["name"]) == fixed
    sizes = sorted(len(g["macros"]) for g in groups.values())
    assert sizes == [1] * 5 + [2] * 2

    # A flattened netlist has no module instance to skip, and the pair keeps its group.
    flattened = _plan(design, library, flat=True, settings=settings)["groups"]
    assert {g["parent"] for g in flattened if len(g["macros"]) == 2} >= {"u_pair"}
    assert sum(len(g["macros"]) for g in flattened) == 9


def test_every_cell_in_exactly_one_cluster(library):
    design = _two_array_design()
    netlist = netlist_from_text(design.hierarchical(), "core", library)
    snapshot = snapshot_for(netlist)
    dataflow = build_dataflow(netlist, library, snapshot, Settings(min_cluster_cells=30,
                                                                   max_cluster_share=0.9), None)
    names = [name for c in dataflow["clusters"] for name in c["instances"]]
    assert sorted(names) == sorted(i["name"] for i in snapshot["instances"])
    clusters = {c["name"]: c for c in dataflow["clusters"]}
    # Modules under 30 cells merge into the top unless they read an array, larger ones stand alone.
    assert set(clusters) == {"core", "u_alu_a", "u_wm_a", "u_lsu_a", "u_counter", "u_wm_b"}
    assert clusters["u_wm_a"]["cells"] == 64
    assert clusters["u_wm_a"]["area"] == pytest.approx(32 * (0.09 + 0.07))
    assert clusters["u_wm_b"]["cells"] == 16
    assert dataflow["modules"]["u_wm_b"]["cluster"] == "u_wm_b"
    assert dataflow["modules"]["u_wm_a"]["inputs"] == 33
    assert not any(c["flattened"] for c in clusters.values())


def _tag_compare_design():
    design = Design("core")
    tag = [f"tag{i}" for i in range(8)]
    key = [f"k{i}" for i in range(8)]

    # The compare meets the tag array, its reduction only the compare's own nets
    reduce = design.module("reduce", [f"d{i}" for i in range(8)], ["miss"])
    previous = "d0"
    for i in range(1, 8):
        Design.cell(reduce, "OR2x1", f"or{i}", A=previous, B=f"d{i}", Y=f"o{i}")
        previous = f"o{i}"
    Design.cell(reduce, "BUFx1", "drive", A=previous, Y="miss")
    probe = design.module("probe", ["bit"], ["seen"])
    Design.cell(probe, "BUFx1", "tap", A="bit", Y="seen")
    compare = design.module("compare", tag + key, ["miss", "seen"])
    for i in range(8):
        Design.cell(compare, "XOR2x1", f"x{i}", A=tag[i], B=key[i], Y=f"d{i}")
    Design.child(compare, "reduce", "u_reduce", miss="miss", **{f"d{i}": f"d{i}" for i in range(8)})
    Design.child(compare, "probe", "u_probe", bit="tag7", seen="seen")

    # Clock buffer and tie beside the array, each alone in a small module
    clock = design.module("clock", ["clk"], ["array_clk"])
    Design.cell(clock, "BUFx1", "root", A="clk", Y="array_clk")
    const = design.module("const", ["hold"], ["one", "held"])
    Design.cell(const, "TIEHIx1", "tie", H="one")
    Design.cell(const, "AND2x1", "keep", A="one", B="hold", Y="held")

    cache = design.module("cache", ["clk", "hold", "a0", "a1", "a2", "a3"] + key,
                          ["miss", "seen", "held", "busy"])
    _sram(cache, "tag_ram", "sram16x8", 8, tag, clock="array_clk")
    cache["cells"][-1][2]["ce_in"] = "one"
    previous = "hold"
    for i in range(20):
        Design.cell(cache, "BUFx1", f"delay{i}", A=previous, Y=f"b{i}")
        previous = f"b{i}"
    Design.cell(cache, "BUFx1", "busy_drive", A=previous, Y="busy")
    Design.child(cache, "clock", "u_clock", clk="clk", array_clk="array_clk")
    Design.child(cache, "const", "u_const", hold="hold", one="one", held="held")
    Design.child(cache, "compare", "u_compare", miss="miss", seen="seen",
                 **{t: t for t in tag}, **{k: k for k in key})

    inputs = ["clk", "hold", "a0", "a1", "a2", "a3"] + key
    top = design.module("core", inputs, ["miss", "seen", "held", "busy"])
    Design.child(top, "cache", "u_cache", miss="miss", seen="seen", held="held", busy="busy",
                 **{name: name for name in inputs})
    return design


def test_small_module_on_a_macro_net_is_a_cluster(library):
    design = _tag_compare_design()
    settings = Settings(min_cluster_cells=20, max_cluster_share=1.0)
    dataflow = _plan(design, library, settings=settings)
    clusters = {c["name"]: c["cells"] for c in dataflow["clusters"]}
    assert clusters == {"u_cache": 24, "u_cache/u_compare": 16, "u_cache/u_compare/u_probe": 1}
    modules = dataflow["modules"]
    assert modules["u_cache/u_compare/u_reduce"]["cluster"] == "u_cache/u_compare"

    # The clock buffer and the cell beside the tie meet the array only on clock and constant nets.
    assert modules["u_cache/u_clock"]["cluster"] == "u_cache"
    assert modules["u_cache/u_const"]["cluster"] == "u_cache"
    assert "u_cache/u_compare" in _links(dataflow, group="u_cache/sram16x8")

    def fix(snapshot):
        snapshot["macros"][0]["status"] = "FIXED"

    fixed = _plan(design, library, settings=settings, edit=fix)
    assert {c["name"]: c["cells"] for c in fixed["clusters"]} == {"u_cache": 41}


def test_io_groups_by_bus_and_edge(library):
    design = _chain_design(1)

    def place(snapshot):
        for port in snapshot["ports"]:
            if port["name"] == "out":
                port["rects"] = [{"layer": "M4", "rect": [199900, 5000, 200000, 5100]}]
            elif port["name"] == "a3":
                port["placed"] = False
                port["rects"] = []
                port["region"] = [100000, 199000, 120000, 200000]

    dataflow = _plan(design, library, settings=Settings(min_cluster_cells=1), edit=place)
    groups = {g["name"]: g for g in dataflow["io_groups"]}
    assert groups["out:R"]["ports"] == ["out"]
    assert groups["a3:T"]["center"] == [110000, 199500]
    assert groups["a0:L"]["edge"] == "L"
    io = _links(dataflow, kind="macro-io")
    assert io["a0:L"]["bits"] == 1


def test_unplaced_port_is_an_error(library):
    def unplace(snapshot):
        for port in snapshot["ports"]:
            if port["name"] in ("a1", "a2"):
                port.update(placed=False, rects=[], region=None)

    with pytest.raises(PlanError, match="ports neither placed nor inside a pin region: a1, a2"):
        _plan(_chain_design(1), library, edit=unplace)


def test_slack_file_of_another_schema_is_an_error(library):
    with pytest.raises(PlanError, match="schema"):
        _plan(_chain_design(1), library, slacks={"schema": "other", "modes": {}})
    with pytest.raises(PlanError, match="no clock period"):
        _plan(_chain_design(1), library, slacks={"modes": {"func": {"pins": {}}}})


def test_split_credit_halves_with_the_stage(library):
    design = Design("core")
    top = design.module("core", ["clk", "a0", "a1", "a2", "a3"], ["out"])
    _sram(top, "ma", "sram16x8", 8, [f"ra{i}" for i in range(8)])
    _sram(top, "mb", "sram16x32", 2, ["rb0", "rb1"])
    Design.cell(top, "DFFx1", "first", CLK="clk", D="ra0", Q="qa")
    Design.cell(top, "AND2x1", "both", A="qa", B="rb0", Y="x")
    Design.cell(top, "DFFx1", "last", CLK="clk", D="x", Q="out")
    Design.cell(top, "AND2x1", "even", A="ra1", B="rb1", Y="y")
    Design.cell(top, "BUFx1", "drive", A="y", Y="out2")
    top["outputs"].append("out2")

    # "both" is one register stage from ma (credit 1/2) and none from mb (credit 1),
    # and both arrays credit "even" and its buffer alike.
    dataflow = _plan(design, library, settings=Settings(min_cluster_cells=1))
    clusters = {c["name"]: c["instances"] for c in dataflow["clusters"]}
    assert clusters["core@sram16x32"] == ["both", "last"]
    assert clusters["core@sram16x8"] == ["first"]
    assert clusters["core"] == ["drive", "even"]


def test_clock_and_constant_nets_are_not_walked(library):
    design = _read_fanout_design(8)
    clocks = design.module("clocks", ["clk_in", "hold"], ["clk", "one"])
    Design.cell(clocks, "BUFx1", "root", A="clk_in", Y="clk_mid")
    Design.cell(clocks, "BUFx1", "leaf", A="clk_mid", Y="clk")
    Design.cell(clocks, "TIEHIx1", "tie", H="one")
    Design.cell(clocks, "AND2x1", "keep", A="one", B="hold", Y="held")
    Design.cell(clocks, "DFFx1", "store", CLK="clk", D="held", Q="stored")
    top = design.modules["core"]
    # A clock used as data must not lead the walk into the clock tree.
    Design.cell(top, "AND2x1", "gate", A="clk", B="hold", Y="gated")
    top["inputs"] = ["clk_in", "hold"] + [p for p in top["inputs"] if p != "clk"]
    Design.child(top, "clocks", "u_clocks", clk_in="clk_in", hold="hold", clk="clk", one="one")
    cache = design.modules["cache"]
    pins = cache["cells"][0][2]
    pins["ce_in"] = "one"
    pins["we_in"] = "gated"
    cache["inputs"] += ["one", "gated"]
    design.modules["core"]["children"][0][2].update(one="one", gated="gated")

    dataflow = _plan(design, library, settings=Settings(min_cluster_cells=4, max_cluster_share=0.9))
    links = _links(dataflow)
    assert "u_clocks" not in links
    assert set(links) == {"u_wm", "u_lsu", "u_dbg", "core"}
