import random
import time

import pytest

from brotula.errors import PlanError
from brotula.liberty import read_liberty
from brotula.netlist import (database_path, match_database, match_leaves, netlist_from_text,
                             parse_verilog, read_verilog)
from test_liberty import write_library

MACROS = ("sram16x32", "sram16x8")


@pytest.fixture
def library(tmp_path):
    return read_liberty(write_library(tmp_path))


def snapshot_for(netlist, die=(0, 0, 200000, 200000), escape=True):
    """A database view of a netlist: same names, every port on the left edge."""
    def name(path):
        return path.replace("[", "\\[").replace("]", "\\]") if escape else path

    macros = []
    instances = []
    for path, cell in zip(netlist.leaf_path, netlist.leaf_cell):
        if cell in MACROS:
            macros.append({"name": name(path), "master": cell, "status": "PLACED",
                           "location": None, "orient": "R0", "dont_touch": False, "pins": {}})
        else:
            instances.append({"name": name(path), "master": cell, "dont_touch": False,
                              "fixed": False, "box": None})
    ports = []
    for index, port in enumerate(netlist.ports):
        y = 1000 + 400 * index
        ports.append({"name": port["name"], "direction": port["direction"],
                      "net": port["name"], "placed": True,
                      "rects": [{"layer": "M4", "rect": [0, y, 100, y + 100]}], "region": None})
    return {"schema": "brotula-snapshot", "version": 1, "block": netlist.top, "dbu": 1000,
            "die": list(die), "core": [1000, 1000, die[2] - 1000, die[3] - 1000],
            "masters": {m: {"width": 20000, "height": 20000, "symmetry": ["X", "Y"],
                            "pins": [], "obs": []} for m in MACROS},
            "macros": macros, "instances": instances, "ports": ports}


# READER

SMALL = r"""
/* a block comment */
`timescale 1ns/1ps
(* keep_hierarchy = 1 *)
module leafy(a, b, y);
  input [1:0] a;
  wire [1:0] a;
  input b;
  output y;
  wire n1;
  AND2x1 g1 (.A(a[0]), .B(a[1]), .Y(n1));
  OR2x1 \g2/odd[3]  (
    .A(n1),
    .B(b),
    .Y(y)
  );
endmodule

module top (input clk, input [7:0] din, output [7:0] dout, output [3:0] k, output z,
            output [1:0] rep);
  wire [7:0] bus;
  wire \esc/name[3] ;
  wire q;
  leafy u_a (din[1:0], din[2], \esc/name[3] );
  leafy u_b (.a({din[3], \esc/name[3] }), .b(1'b0), .y(bus[0]));
  assign bus[7:1] = din[7:1];
  assign dout = bus;
  assign k = 4'ha;
  assign rep = {2{q}};
  DFFx1 r0 (.CLK(clk), .D(bus[0]), .Q(q));
  TIEHIx1 t0 (.H(z));
  sram16x8 mem (.clk(clk), .addr_in(din[4 +: 4]), .wd_in({8{1'b1}}), .we_in(q), .ce_in(),
                .rd_out());
endmodule
"""


def test_modules_and_ranges():
    modules = parse_verilog(SMALL)
    assert sorted(modules) == ["leafy", "top"]
    assert modules["leafy"].ports == ["a", "b", "y"]
    assert modules["leafy"].ranges["a"] == (1, 0)
    assert modules["top"].directions["din"] == "input"
    assert modules["top"].ranges["dout"] == (7, 0)


def test_flat_paths_and_nets(library):
    netlist = netlist_from_text(SMALL, "top", library)
    assert sorted(netlist.leaf_path) == sorted(
        ["u_a/g1", "u_a/g2/odd[3]", "u_b/g1", "u_b/g2/odd[3]", "r0", "t0", "mem"])
    leaf = netlist.leaf_index
    pins = netlist.leaf_pins
    port = {p["name"]: p["net"] for p in netlist.ports}

    # ordered connections and an escaped wire join the two instances
    assert pins[leaf["u_a/g1"]]["A"] == port["din[0]"]
    assert pins[leaf["u_a/g2/odd[3]"]]["Y"] == pins[leaf["u_b/g1"]]["A"]
    assert pins[leaf["u_b/g1"]]["B"] == port["din[3]"]

    # assigns between buses and bits merge nets
    assert port["dout[5]"] == port["din[5]"]
    assert port["dout[0]"] == pins[leaf["r0"]]["D"] == pins[leaf["u_b/g2/odd[3]"]]["Y"]

    # constants
    constant = netlist.net_constant
    assert [constant[port[f"k[{i}]"]] for i in (3, 2, 1, 0)] == ["1", "0", "1", "0"]
    assert constant[pins[leaf["u_b/g2/odd[3]"]]["B"]] == "0"
    assert constant[pins[leaf["mem"]]["wd_in[7]"]] == "1"

    # replication and an indexed part select
    assert port["rep[1]"] == port["rep[0]"] == pins[leaf["r0"]]["Q"]
    assert pins[leaf["mem"]]["addr_in[3]"] == port["din[7]"]
    assert pins[leaf["mem"]]["addr_in[0]"] == port["din[4]"]
    assert "ce_in" not in pins[leaf["mem"]]


def test_drivers_and_sinks(library):
    netlist = netlist_from_text(SMALL, "top", library)
    leaf = netlist.leaf_index
    net = netlist.leaf_pins[leaf["r0"]]["Q"]
    assert netlist.net_driver[net] == (leaf["r0"], "Q")
    sinks = set(netlist.net_sinks[net])
    assert (None, "rep[1]") in sinks and (leaf["mem"], "we_in") in sinks
    din0 = [p["net"] for p in netlist.ports if p["name"] == "din[0]"][0]
    assert netlist.net_driver[din0] == (None, "din[0]")


def test_module_tree_and_boundary_bits(library):
    netlist = netlist_from_text(SMALL, "top", library)
    paths = {node["path"]: node for node in netlist.nodes}
    assert set(paths) == {"", "u_a", "u_b"}
    assert paths["u_a"]["module"] == "leafy"
    assert paths["u_a"]["parent"] == 0
    assert len(paths["u_a"]["leaves"]) == 2
    assert netlist.boundary_bits()["u_a"] == {"input": 3, "output": 1, "inout": 0}
    names = sorted(p["name"] for p in paths["u_b"]["ports"])
    assert names == ["a[0]", "a[1]", "b", "y"]


def test_read_from_file_and_missing_file(tmp_path, library):
    path = tmp_path / "small.v"
    path.write_text(SMALL)
    assert len(read_verilog(path, "top", library)) == 7
    with pytest.raises(PlanError, match="not found"):
        read_verilog(tmp_path / "none.v", "top")


@pytest.mark.parametrize("text, message", [
    ("module m(a); input a; always @(a) begin end endmodule", "not structural"),
    ("module m(a); input a; BUFx1 b (a, a); endmodule", "ordered connections"),
    ("module m(a); input a; BUFx1 b (.A(a), .A(a)); endmodule", "connected twice"),
    ("module m(a); input a; assign a = ~a; endmodule", "unsupported expression"),
    ("module m(a); input a; endmodule module m(b); input b; endmodule", "defined twice"),
    ("module m(a); input a;", "missing endmodule"),
    ("module m(a, b); input a; endmodule", "no direction"),
    ("module m(a); input [1:0] a; BUFx1 b (.A(a[4])); endmodule", "outside"),
])
def test_unsupported_input_is_an_error(text, message):
    with pytest.raises(PlanError, match=message):
        netlist_from_text(text, "m")


def test_missing_top_and_missing_liberty_cell(library):
    with pytest.raises(PlanError, match="top module nope"):
        netlist_from_text(SMALL, "nope")
    text = "module m(a, y); input a; output y; NOSUCH u (.A(a), .Y(y)); endmodule"
    with pytest.raises(PlanError, match="NOSUCH"):
        netlist_from_text(text, "m", library)


def test_constants_of_every_base():
    text = """module m(a, b, c, d, e);
      output [7:0] a; output [3:0] b; output [5:0] c; output [3:0] d; output [2:0] e;
      assign a = 8'hf0;
      assign b = 4'd9;
      assign c = 6'o17;
      assign d = 2'b1;
      assign e = 3'bx;
    endmodule"""
    netlist = netlist_from_text(text, "m")
    value = {p["name"]: netlist.net_constant[p["net"]] for p in netlist.ports}
    assert [value[f"a[{i}]"] for i in range(7, -1, -1)] == list("11110000")
    assert [value[f"b[{i}]"] for i in range(3, -1, -1)] == list("1001")
    assert [value[f"c[{i}]"] for i in range(5, -1, -1)] == list("001111")
    assert [value[f"d[{i}]"] for i in range(3, -1, -1)] == list("0001")
    assert [value[f"e[{i}]"] for i in range(2, -1, -1)] == list("xxx")


def test_assign_inside_a_module_joins_parent_nets(library):
    text = """
    module pass(i, o); input i; output o; assign o = i; endmodule
    module top(a, y); input a; output y; wire m;
      pass p (.i(a), .o(m));
      BUFx1 b (.A(m), .Y(y));
    endmodule"""
    netlist = netlist_from_text(text, "top", library)
    a = [p["net"] for p in netlist.ports if p["name"] == "a"][0]
    assert netlist.leaf_pins[netlist.leaf_index["b"]]["A"] == a


def test_ties_through_sibling_instances_keep_one_net(library):
    # The second instance joins a net that the first one already joined to another, so the union
    # must start from the class representatives, or the first port falls out of the net.
    text = """
    module tie(a, b); output a; output b; assign a = b; endmodule
    module top(x, y, z); output x; output y; output z; wire w;
      tie t0 (.a(x), .b(w));
      tie t1 (.a(w), .b(y));
      tie t2 (.a(z), .b(y));
    endmodule"""
    netlist = netlist_from_text(text, "top", library)
    nets = {port["name"]: port["net"] for port in netlist.ports}
    assert nets["x"] == nets["y"] == nets["z"]


# DATABASE MATCH

CHAIN = """
module unit(clk, d, q);
  input clk; input [3:0] d; output [3:0] q;
  wire lo, n0, n1;
  TIELOx1 tie (.L(lo));
  AND2x1 a0 (.A(d[0]), .B(lo), .Y(n0));
  AND2x1 a1 (.A(d[1]), .B(lo), .Y(n1));
  AND2x1 a2 (.A(d[2]), .B(lo), .Y(q[2]));
  BUFx1 buf0 (.A(n0), .Y(q[0]));
  DFFx1 \\r[1]$_DFF_P_  (.CLK(clk), .D(n1), .Q(q[1]));
  INVx1 i3 (.A(d[3]), .Y(q[3]));
endmodule
module top(clk, d, q, rd);
  input clk; input [3:0] d; output [3:0] q; output [7:0] rd;
  unit \\lane[0].u  (.clk(clk), .d(d), .q(q));
  sram16x8 mem (.clk(clk), .addr_in(d), .wd_in({d, d}), .we_in(d[0]), .ce_in(d[1]), .rd_out(rd));
endmodule
"""


def _edit(snapshot, remove=(), add=(), master=None):
    instances = [i for i in snapshot["instances"] if i["name"] not in remove]
    for name, cell in add:
        instances.append({"name": name, "master": cell, "dont_touch": False, "fixed": False,
                          "box": None})
    for item in instances + snapshot["macros"]:
        if master and item["name"] in master:
            item["master"] = master[item["name"]]
    return dict(snapshot, instances=instances)


def test_split_tie_and_removed_buffer_are_allowed(library):
    netlist = netlist_from_text(CHAIN, "top", library)
    snapshot = snapshot_for(netlist)
    # The floorplan step splits the tie three ways and removes the buffer.
    tie = "lane\\[0\\].u/tie"
    snapshot = _edit(snapshot, remove={tie, "lane\\[0\\].u/buf0"},
                     add=[("lane\\[0\\].u/a0_1", "TIELOx1"), ("lane\\[0\\].u/a1_2", "TIELOx1"),
                          ("lane\\[0\\].u/a2_3", "TIELOx1")])
    modules = match_database(netlist, snapshot, library)
    names = [i["name"] for i in snapshot["instances"]] + [m["name"] for m in snapshot["macros"]]
    assert sorted(modules) == sorted(names)
    assert modules["lane\\[0\\].u/a1_2"] == "lane[0].u"
    assert modules["lane\\[0\\].u/r\\[1\\]$_DFF_P_"] == "lane[0].u"
    assert modules["mem"] == ""


def test_resized_cell_is_allowed_and_other_master_is_not(library):
    netlist = netlist_from_text(CHAIN, "top", library)
    snapshot = _edit(snapshot_for(netlist), master={"lane\\[0\\].u/a0": "AND2x2"})
    match_database(netlist, snapshot, library)
    snapshot = _edit(snapshot_for(netlist), master={"lane\\[0\\].u/a0": "OR2x1"})
    with pytest.raises(PlanError, match=r"lane\\\[0\\\]\.u/a0 \(AND2x1 in the netlist, OR2x1"):
        match_database(netlist, snapshot, library)


@pytest.mark.parametrize("change, message", [
    ({"remove": {"mem"}}, "macro sram16x8 only in the netlist"),
    ({"master": {"mem": "sram16x32"}}, "macro sram16x8 in the netlist, sram16x32"),
    ({"remove": {"lane\\[0\\].u/i3"}}, "INVx1 only in the netlist"),
    ({"add": [("extra", "AND2x1")]}, "extra .AND2x1 only in the database"),
])
def test_other_differences_are_errors(library, change, message):
    netlist = netlist_from_text(CHAIN, "top", library)
    snapshot = snapshot_for(netlist)
    if change.get("remove") == {"mem"}:
        snapshot["macros"] = []
    else:
        snapshot = _edit(snapshot, **change)
    with pytest.raises(PlanError, match=message):
        match_database(netlist, snapshot, library)


def test_port_on_one_side_is_an_error(library):
    netlist = netlist_from_text(CHAIN, "top", library)
    snapshot = snapshot_for(netlist)
    snapshot["ports"] = [p for p in snapshot["ports"] if p["name"] != "rd[3]"]
    with pytest.raises(PlanError, match=r"port rd\[3\] only in the netlist"):
        match_database(netlist, snapshot, library)
    snapshot = snapshot_for(netlist)
    snapshot["ports"].append(dict(snapshot["ports"][0], name="spare"))
    with pytest.raises(PlanError, match="port spare only in the database"):
        match_database(netlist, snapshot, library)


def test_error_names_at_most_ten_instances(library):
    netlist = netlist_from_text(CHAIN, "top", library)
    snapshot = _edit(snapshot_for(netlist), add=[(f"x{i}", "OR2x1") for i in range(14)])
    with pytest.raises(PlanError) as error:
        match_database(netlist, snapshot, library)
    text = str(error.value)
    assert text.count("only in the database") == 10
    assert "and 4 more" in text


def test_physical_cells_and_dead_logic(library):
    text = CHAIN.replace("INVx1 i3 (.A(d[3]), .Y(q[3]));",
                         "INVx1 i3 (.A(d[3]), .Y(q[3]));\n  wire spare;\n"
                         "  XOR2x1 dead (.A(d[0]), .B(d[1]), .Y(spare));")
    netlist = netlist_from_text(text, "top", library)
    snapshot = _edit(snapshot_for(netlist), remove={"lane\\[0\\].u/dead"},
                     add=[("TAP_1", "TAPx1"), ("PHY_2", "ENDCAP_NOT_IN_LIBERTY")])
    modules = match_database(netlist, snapshot, library)
    assert modules["TAP_1"] == "" and modules["PHY_2"] == ""


def test_database_names_with_escaped_slash_and_dots(library):
    netlist = netlist_from_text(CHAIN, "top", library)
    assert database_path("lane\\[0\\].u/r\\[1\\]$_DFF_P_") == "lane[0].u/r[1]$_DFF_P_"
    assert database_path("a\\/b/c") == "a/b/c"

    # A database that writes the hierarchy with dots still matches.
    snapshot = snapshot_for(netlist, escape=False)
    for item in snapshot["instances"]:
        item["name"] = item["name"].replace("/", ".")
    twins, modules = match_leaves(netlist, snapshot, library)
    assert modules["lane[0].u.a0"] == "lane[0].u"
    assert len(twins) == len(netlist)


# SIZE

def _large_netlist(blocks, cells_per_block, seed=7):
    generator = random.Random(seed)
    kinds = [("AND2x1", ("A", "B")), ("OR2x1", ("A", "B")), ("XOR2x1", ("A", "B")),
             ("MUX2x1", ("A", "B", "S")), ("INVx1", ("A",)), ("BUFx1", ("A",))]
    lines = []
    for block in range(blocks):
        lines.append(f"module block{block}(clk, din, dout);")
        lines.append("  input clk;\n  wire clk;\n  input [31:0] din;\n  wire [31:0] din;")
        lines.append("  output [31:0] dout;\n  wire [31:0] dout;")
        for index in range(cells_per_block):
            lines.append(f"  wire _{index:05d}_;")
        signals = [f"din[{i}]" for i in range(32)]
        for index in range(cells_per_block):
            out = f"_{index:05d}_"
            if index % 8 == 7:
                lines.append(f"  DFFx1 \\q_reg[{index}]$_DFF_P_  (\n    .CLK(clk),\n"
                             f"    .D({generator.choice(signals)}),\n    .Q({out})\n  );")
            else:
                cell, pins = generator.choice(kinds)
                body = ",\n".join(f"    .{p}({generator.choice(signals[-200:])})" for p in pins)
                lines.append(f"  {cell} _{index}_ (\n{body},\n    .Y({out})\n  );")
            signals.append(out)
        for bit in range(32):
            lines.append(f"  assign dout[{bit}] = {signals[-1 - bit]};")
        lines.append("endmodule\n")
    lines.append("module chip(clk, din, dout);\n  input clk;\n  input [31:0] din;")
    lines.append(f"  output [{32 * blocks - 1}:0] dout;")
    for block in range(blocks):
        lines.append(f"  block{block} \\u_blk[{block}]  (.clk(clk), .din(din), "
                     f".dout(dout[{32 * block + 31}:{32 * block}]));")
    lines.append("endmodule")
    return "\n".join(lines)


def test_large_netlist_reads_in_seconds(tmp_path, library):
    path = tmp_path / "large.v"
    path.write_text(_large_netlist(50, 900))
    start = time.perf_counter()
    netlist = read_verilog(path, "chip", library)
    elapsed = time.perf_counter() - start
    print(f"read and flattened {len(netlist)} cells in {elapsed:.2f} s")
    assert len(netlist) == 45000
    assert len(netlist.nodes) == 51
    assert elapsed < 20.0
