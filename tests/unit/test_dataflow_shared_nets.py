import pytest

from brotula.dataflow import build_dataflow
from brotula.liberty import read_liberty
from brotula.netlist import netlist_from_text
from brotula.settings import Settings
from test_liberty import write_library
from test_netlist import snapshot_for


@pytest.fixture(scope="module")
def library(tmp_path_factory):
    return read_liberty(write_library(tmp_path_factory.mktemp("liberty")))


# SMALL DESIGNS

CELLS = """
module areg(clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  DFFx1 r0 (.CLK(clk), .D(d[0]), .Q(q[0]));
  DFFx1 r1 (.CLK(clk), .D(d[1]), .Q(q[1]));
  DFFx1 r2 (.CLK(clk), .D(d[2]), .Q(q[2]));
  DFFx1 r3 (.CLK(clk), .D(d[3]), .Q(q[3]));
endmodule

module bank(clk, addr, wd, rd);
  input clk;
  input [3:0] addr;
  input [7:0] wd;
  output [7:0] rd;
  sram16x8 ram (.clk(clk), .addr_in(addr), .wd_in(wd), .we_in(1'b0), .ce_in(1'b1), .rd_out(rd));
endmodule

module load(clk, d, q);
  input clk;
  input [7:0] d;
  output [7:0] q;
""" + "".join(f"  DFFx1 r{i} (.CLK(clk), .D(d[{i}]), .Q(q[{i}]));\n" for i in range(8)) + """endmodule
"""


def _core(body, outputs=""):
    return (f"module core(clk, d{outputs});\n  input clk;\n  input [3:0] d;\n"
            f"  wire [3:0] a, a_left, a_right;\n{body}endmodule\n")


SHARED = _core("""  areg u_areg (.clk(clk), .d(d), .q(a));
  bank u_left (.clk(clk), .addr(a), .wd(8'b0), .rd());
  bank u_right (.clk(clk), .addr(a), .wd(8'b0), .rd());
""")

COPIED = _core("""  areg u_areg_left (.clk(clk), .d(d), .q(a_left));
  areg u_areg_right (.clk(clk), .d(d), .q(a_right));
  bank u_left (.clk(clk), .addr(a_left), .wd(8'b0), .rd());
  bank u_right (.clk(clk), .addr(a_right), .wd(8'b0), .rd());
""")


def _plan(top, library, slacks=None, **settings):
    netlist = netlist_from_text(CELLS + top, "core", library)
    settings = Settings(**{"min_cluster_cells": 1, "max_cluster_share": 1.0, **settings})
    return build_dataflow(netlist, library, snapshot_for(netlist), settings, slacks)


def _group(dataflow, macro):
    return next(g["name"] for g in dataflow["groups"] if macro in g["macros"])


def _links(dataflow, macro, kind="macro-cluster"):
    group = _group(dataflow, macro)
    return {link["cluster"] or link["io_group"] or link["peer"]: link for link in dataflow["links"]
            if link["kind"] == kind and link["macro_group"] == group}


def _without_clusters(dataflow, macro):
    group = _group(dataflow, macro)
    return sorted((link["kind"], link["io_group"], link["bits"], round(link["weight"], 9),
                   sorted((pin, round(weight, 9)) for pin, weight in link["pins"][macro].items()))
                  for link in dataflow["links"] if link["macro_group"] == group)


ADDRESS = {f"addr_in[{i}]": 1.0 for i in range(4)}


# ONE ADDRESS NET, TWO MACROS

def test_shared_address_net_links_each_macro(library):
    dataflow = _plan(SHARED, library)
    for macro in ("u_left/ram", "u_right/ram"):
        link = _links(dataflow, macro)["u_areg"]
        assert link["bits"] == 4
        assert link["weight"] == pytest.approx(4.0)
        assert link["pins"][macro] == pytest.approx(ADDRESS)
    assert _group(dataflow, "u_left/ram") != _group(dataflow, "u_right/ram")

    # Cluster names differ between the two designs, so links are compared without them.
    copied = _plan(COPIED, library)
    assert set(_links(copied, "u_left/ram")) >= {"u_areg_left"}
    for macro in ("u_left/ram", "u_right/ram"):
        assert _without_clusters(dataflow, macro) == _without_clusters(copied, macro)

    # The pin's own net is followed whatever its fanout.
    narrow = _plan(SHARED, library, walk_max_fanout=1)
    for macro in ("u_left/ram", "u_right/ram"):
        assert _links(narrow, macro)["u_areg"]["bits"] == 4


def test_net_on_two_pins_of_one_macro_counts_both(library):
    top = _core("""  areg u_areg (.clk(clk), .d(d), .q(a));
  bank u_mem (.clk(clk), .addr({a[1], a[1], a[0], a[0]}), .wd(8'b0), .rd());
""")
    link = _links(_plan(top, library), "u_mem/ram")["u_areg"]
    assert link["bits"] == 4
    assert link["weight"] == pytest.approx(4.0)
    assert link["pins"]["u_mem/ram"] == pytest.approx(ADDRESS)


# SLACKS ON A SHARED NET

def _slacks(left, right):
    modes = {}
    for mode, (left_slack, right_slack) in {"func": (left, right), "debug": (40.0, 40.0)}.items():
        pins = {f"u_areg/r{i}/Q": min(left_slack, right_slack) for i in range(4)}
        for macro, slack in (("u_left/ram", left_slack), ("u_right/ram", right_slack)):
            pins.update({f"{macro}/addr_in[{i}]": slack for i in range(4)})
        modes[mode] = {"period_ps": {"clk": 800}, "pins": pins}
    return {"schema": "brotula-slacks", "version": 1, "modes": modes}


def test_shared_net_gives_both_macros_the_same_criticality(library):
    dataflow = _plan(SHARED, library, slacks=_slacks(-60.0, -60.0))
    left = _links(dataflow, "u_left/ram")["u_areg"]
    right = _links(dataflow, "u_right/ram")["u_areg"]

    # -60 ps and +40 ps against a margin of 0.2 x 800 ps
    for link in (left, right):
        assert link["criticality"] == pytest.approx({"func": 1.375, "debug": 0.75})
        assert link["mode"] == "func"
        assert link["weight"] == pytest.approx(4 * (1 + 4.0 * 1.375))

    # Each pin bit keeps its own slack, so a macro with slack to spare is not raised
    # to the worst path on the net.
    apart = _plan(SHARED, library, slacks=_slacks(-60.0, 100.0))
    assert _links(apart, "u_left/ram")["u_areg"]["criticality"]["func"] == pytest.approx(1.375)
    right = _links(apart, "u_right/ram")["u_areg"]
    assert right["criticality"] == pytest.approx({"func": 0.375, "debug": 0.75})
    assert right["mode"] == "debug"


# MACRO OUTPUT ON ANOTHER MACRO'S INPUT

def test_macro_to_macro_link_beside_a_shared_address(library):
    top = _core("""  wire [7:0] rd, back;
  output [7:0] q;
  areg u_areg (.clk(clk), .d(d), .q(a));
  bank u_source (.clk(clk), .addr(a), .wd(back), .rd(rd));
  bank u_sink (.clk(clk), .addr(a), .wd(rd), .rd(back));
  load u_load (.clk(clk), .d(rd), .q(q));
""", outputs=", q")
    dataflow = _plan(top, library)
    groups = {_group(dataflow, "u_source/ram"), _group(dataflow, "u_sink/ram")}

    # The two groups stand in name order whichever drives the other, so both directions are
    # summed. Each side's output pin bits count once, and its input walk ends at the other macro.
    between = [link for link in dataflow["links"] if link["kind"] == "macro-macro"]
    assert all({link["macro_group"], link["peer"]} == groups for link in between)
    assert sum(link["bits"] for link in between) == 16
    assert sum(link["weight"] for link in between) == pytest.approx(16.0)
    read = {f"rd_out[{i}]": 1.0 for i in range(8)}
    for macro in ("u_source/ram", "u_sink/ram"):
        pins = {}
        for link in between:
            pins.update(link["pins"].get(macro, {}))
        assert pins == pytest.approx(read)

    # The source's read nets reach the load registers as well as the sink.
    assert _links(dataflow, "u_source/ram")["u_load"]["bits"] == 8
    assert set(_links(dataflow, "u_sink/ram")) == {"u_areg"}
    for macro in ("u_source/ram", "u_sink/ram"):
        assert _links(dataflow, macro)["u_areg"]["bits"] == 4
