import json
import os
import random
import shutil
from pathlib import Path

import pytest

from brotula import anneal

import engine_cases as cases

from .conftest import DFF, INV, LIBERTY, NAND2, Design, settings_text, snapshot_for, um
from .test_cluster_link_weights import launcher, receiver, register, slack_file

TOP = "branch_top"
CORE = (um(27.0), um(27.0))
RAM = "fakeram7_64x21"

# Every module with a cell is a cluster of its own, and none is split.
CLUSTER_SETTINGS = {"min_cluster_cells": 1, "max_cluster_share": 1.0}

# Two-output cell for the worst output pin of a combinational sink
HALF_ADDER = "HAxp5_ASAP7_75t_R"
HALF_ADDER_LIBERTY = """library (brotula_unit_adders) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";

  cell (HAxp5_ASAP7_75t_R) {
    area : 0.08748;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (CON) {
      direction : output;
      function : "!(A B)";
    }
    pin (SN) {
      direction : output;
      function : "!(A ^ B)";
    }
  }
}
"""


class AdderDesign(Design):

    def outputs_of(self, master):
        if master == HALF_ADDER:
            return {"CON", "SN"}
        return super().outputs_of(master)


# DESIGN

def inverter_sink(design, module, tag, net):
    """An inverter of module on net, whose output a register of the same module takes."""
    inverted = f"{module}_{tag}_y"
    design.cell(f"{module}/_{tag}_", INV, {"A": net, "Y": inverted})
    receiver(design, module, f"{tag}_r", inverted)


def fanout_design(sinks):
    """Register a/_n0_ drives net a_n0_q to registers or inverters. sinks is a list of
    (module, tag, kind) with kind "register" or "inverter"."""
    design = Design(TOP)
    design.port("clk", "input")
    net = launcher(design, "a", "n0")
    for module, tag, kind in sinks:
        if kind == "register":
            receiver(design, module, tag, net)
        else:
            inverter_sink(design, module, tag, net)
    return design


DRIVER = "a/_n0_/QN"


# INPUTS

def dataflow_of(folder, design, slacks, libraries=(), **overrides):
    from brotula.dataflow import build_dataflow
    from brotula.liberty import read_liberty
    from brotula.netlist import read_verilog
    from brotula.settings import load_settings
    from brotula.snapshot import load_snapshot

    netlist_path = folder / "netlist.v"
    netlist_path.write_text(design.hierarchical_verilog())
    snapshot_path = folder / "snapshot.json"
    snapshot_path.write_text(json.dumps(snapshot_for(design, TOP, CORE), indent=1, sort_keys=True))
    settings_path = folder / "settings.toml"
    settings_path.write_text(settings_text(**{**CLUSTER_SETTINGS, **overrides}))

    netlist = read_verilog(str(netlist_path), TOP)
    library = read_liberty([str(LIBERTY)] + [str(path) for path in libraries])
    return build_dataflow(netlist, library, load_snapshot(str(snapshot_path)), load_settings(str(settings_path)),
                          slacks)


def cluster_links(dataflow):
    return [entry for entry in dataflow["links"] if entry["kind"] == "cluster-cluster"]


def cluster_link(dataflow, first, second):
    found = [entry for entry in cluster_links(dataflow) if {entry["cluster"], entry["peer"]} == {first, second}]
    names = sorted(cluster["name"] for cluster in dataflow["clusters"])
    assert len(found) == 1, f"{len(found)} links between {first} and {second}; clusters {names}"
    return found[0]


def assert_link(link, crit, weight, bits=1):
    assert link["bits"] == bits
    assert link["criticality"].get("func", 0.0) == pytest.approx(crit)
    assert link["weight"] == pytest.approx(weight)


# SLACK OF A BRANCH
# crit = max(0, 1 - s / (0.2 x 800 ps)), capped at 2, and the net weighs 1 + 4 x crit.

def test_a_driver_critical_only_inside_its_own_cluster_leaves_the_link_cold(tmp_path):
    design = fanout_design([("a", "r0", "register"), ("b", "r0", "register")])
    slacks = slack_file({"func": {DRIVER: -60.0, "a/_r0_/D": -60.0, "b/_r0_/D": 300.0}})
    link = cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b")
    assert_link(link, 0.0, 1.0)


@pytest.mark.parametrize("driver, sink, crit, weight", [
    (-60.0, 40.0, 0.75, 4.0),
    (40.0, -60.0, 0.75, 4.0),
    (-60.0, 300.0, 0.0, 1.0),
    (-60.0, -60.0, 1.375, 6.5),
], ids=["sink-above-driver", "driver-above-sink", "sink-not-critical", "both-critical"])
def test_a_branch_takes_the_larger_of_driver_and_sink_slack(tmp_path, driver, sink, crit, weight):
    design = fanout_design([("b", "r0", "register")])
    slacks = slack_file({"func": {DRIVER: driver, "b/_r0_/D": sink}})
    assert_link(cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b"), crit, weight)


def test_each_cluster_a_net_reaches_takes_its_own_branch(tmp_path):
    # b holds the worst sink, so only the branch into b is critical
    design = fanout_design([("b", "r0", "register"), ("b", "r1", "register"), ("c", "r0", "register")])
    slacks = slack_file({"func": {DRIVER: -60.0, "b/_r0_/D": 300.0, "b/_r1_/D": -60.0, "c/_r0_/D": 300.0}})
    dataflow = dataflow_of(tmp_path, design, slacks)
    assert_link(cluster_link(dataflow, "a", "b"), 1.375, 6.5)
    assert_link(cluster_link(dataflow, "a", "c"), 0.0, 1.0)


def test_each_mode_takes_the_branch_slack(tmp_path):
    # The driver is critical in both modes, but the sink only in debug.
    design = fanout_design([("a", "r0", "register"), ("b", "r0", "register")])
    slacks = slack_file({"func": {DRIVER: -60.0, "a/_r0_/D": -60.0, "b/_r0_/D": 300.0},
                         "debug": {DRIVER: -20.0, "b/_r0_/D": -20.0}})
    link = cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b")
    assert link["criticality"] == pytest.approx({"func": 0.0, "debug": 1.125})
    assert link["weight"] == pytest.approx(5.5)
    assert link["mode"] == "debug"


# COMBINATIONAL AND UNTIMED SINKS

def test_a_combinational_sink_counts_by_its_output_pin(tmp_path):
    design = fanout_design([("b", "g0", "inverter")])
    slacks = slack_file({"func": {DRIVER: -60.0, "b/_g0_/Y": 40.0, "b/_g0_r_/D": 40.0}})
    assert_link(cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b"), 0.75, 4.0)


@pytest.mark.parametrize("carry_slack, sum_slack", [(40.0, 300.0), (300.0, 40.0)],
                         ids=["carry-worse", "sum-worse"])
def test_a_combinational_sink_counts_by_its_worst_output_pin(tmp_path, carry_slack, sum_slack):
    design = AdderDesign(TOP)
    design.port("clk", "input")
    net = launcher(design, "a", "n0")
    design.cell("b/_add_", HALF_ADDER, {"A": net, "B": design.port("b_add_in", "input"),
                                        "CON": "b_carry", "SN": "b_sum"})
    receiver(design, "b", "carry_r", "b_carry")
    receiver(design, "b", "sum_r", "b_sum")
    adder_liberty = tmp_path / "adders.lib"
    adder_liberty.write_text(HALF_ADDER_LIBERTY)
    slacks = slack_file({"func": {DRIVER: -60.0, "b/_add_/CON": carry_slack, "b/_add_/SN": sum_slack,
                                  "b/_carry_r_/D": carry_slack, "b/_sum_r_/D": sum_slack}})

    dataflow = dataflow_of(tmp_path, design, slacks, libraries=[adder_liberty])
    assert_link(cluster_link(dataflow, "a", "b"), 0.75, 4.0)


def test_a_branch_of_untimed_sinks_takes_the_driver_slack(tmp_path):
    design = fanout_design([("a", "r0", "register"), ("b", "g0", "inverter"), ("b", "r0", "register")])
    slacks = slack_file({"func": {DRIVER: -60.0, "a/_r0_/D": -60.0}})
    assert_link(cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b"), 1.375, 6.5)


def test_an_untimed_sink_is_left_out_of_its_branch(tmp_path):
    # the inverter has no slack, and the timed register beside it sets the branch
    design = fanout_design([("b", "g0", "inverter"), ("b", "r0", "register")])
    slacks = slack_file({"func": {DRIVER: -60.0, "b/_r0_/D": 300.0}})
    assert_link(cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b"), 0.0, 1.0)


def test_an_untimed_combinational_driver_leaves_the_net_unconstrained(tmp_path):
    # As written by a timing step that lists no combinational output pins
    design = Design(TOP)
    design.port("clk", "input")
    design.cell("a/_inv_", INV, {"A": design.port("a_in", "input"), "Y": "a_y"})
    receiver(design, "b", "r0", "a_y")
    slacks = slack_file({"func": {"b/_r0_/D": -60.0}})
    assert_link(cluster_link(dataflow_of(tmp_path, design, slacks), "a", "b"), 0.0, 1.0)


# PERIOD OF A COMBINATIONAL DRIVER
# clk_a runs at 1600 ps and clk_b at 800 ps. Each driver is at -80 ps, which gives 1.25 against
# 0.2 x 1600 ps and 1.5 against 0.2 x 800 ps. Every sink runs on the other clock, so a period
# taken from the sink gives the other figure.

PERIODS = {"clk_a": 1600, "clk_b": 800}


def period_design():
    design = Design(TOP)
    design.port("clk_a", "input")
    design.port("clk_b", "input")

    # register on clk_a
    receiver(design, "own_b", "r0", launcher(design, "own_a", "n0", clock="clk_a"), clock="clk_b")

    # two inverters behind a register on clk_a
    first = launcher(design, "slow_a", "n0", clock="clk_a")
    design.cell("slow_a/_inv0_", INV, {"A": first, "Y": "slow_y0"})
    design.cell("slow_a/_inv1_", INV, {"A": "slow_y0", "Y": "slow_y1"})
    receiver(design, "slow_b", "r0", "slow_y1", clock="clk_b")

    # gate behind registers on both clocks
    design.cell("mixed_a/_nand_", NAND2, {"A": launcher(design, "mixed_a", "n0", clock="clk_a"),
                                          "B": launcher(design, "mixed_a", "n1", clock="clk_b"),
                                          "Y": "mixed_y"})
    receiver(design, "mixed_b", "r0", "mixed_y", clock="clk_a")

    # inverter behind an input port alone
    design.cell("port_a/_inv_", INV, {"A": design.port("port_in", "input"), "Y": "port_y"})
    receiver(design, "port_b", "r0", "port_y", clock="clk_a")
    return design


PERIOD_SLACKS = slack_file({"func": {"own_a/_n0_/QN": -80.0, "slow_a/_inv1_/Y": -80.0,
                                     "mixed_a/_nand_/Y": -80.0, "port_a/_inv_/Y": -80.0}}, periods=PERIODS)


@pytest.fixture(scope="module")
def period_dataflow(tmp_path_factory):
    return dataflow_of(tmp_path_factory.mktemp("period"), period_design(), PERIOD_SLACKS)


@pytest.mark.parametrize("first, second, crit", [
    ("own_a", "own_b", 1.25),
    ("slow_a", "slow_b", 1.25),
    ("mixed_a", "mixed_b", 1.5),
    ("port_a", "port_b", 1.5),
], ids=["register-on-slow-clock", "gate-behind-slow-registers", "gate-behind-both-clocks",
        "gate-behind-a-port"])
def test_the_period_is_the_clock_launching_into_the_driver(period_dataflow, first, second, crit):
    assert_link(cluster_link(period_dataflow, first, second), crit, 1 + 4.0 * crit)


# DRIVERS OUTSIDE THE CLUSTERS

def test_a_net_driven_by_a_macro_makes_no_cluster_link(tmp_path):
    # The array sits in module a beside registers of a, and its read bit reaches a register of b.
    design = Design(TOP)
    design.port("clk", "input")
    design.macro("a/ram0", RAM, {"clk": "clk", "rd_out[0]": "a_rd0", "rd_out[1]": "a_rd1"})
    receiver(design, "a", "r1", "a_rd1")
    receiver(design, "a", "r2", launcher(design, "a", "n2"))
    receiver(design, "b", "r0", "a_rd0")
    slacks = slack_file({"func": {"a/ram0/rd_out[0]": -60.0, "a/ram0/rd_out[1]": -60.0,
                                  "b/_r0_/D": -60.0, "a/_r1_/D": -60.0}})

    dataflow = dataflow_of(tmp_path, design, slacks)
    clusters = {cluster["name"] for cluster in dataflow["clusters"]}
    assert {"a", "b"} <= clusters, sorted(clusters)
    assert not [entry for entry in cluster_links(dataflow) if {entry["cluster"], entry["peer"]} == {"a", "b"}]
    assert any(entry["kind"] == "macro-cluster" and entry["cluster"] == "b" for entry in dataflow["links"])


def test_a_net_driven_by_a_port_makes_no_cluster_link(tmp_path):
    design = Design(TOP)
    design.port("clk", "input")
    shared = design.port("shared_in", "input")
    receiver(design, "a", "r0", shared)
    receiver(design, "b", "r0", shared)
    slacks = slack_file({"func": {"shared_in": -60.0, "a/_r0_/D": -60.0, "b/_r0_/D": -60.0}})

    dataflow = dataflow_of(tmp_path, design, slacks)
    assert not [entry for entry in cluster_links(dataflow) if {entry["cluster"], entry["peer"]} == {"a", "b"}]


# MACRO PACKING

def test_the_macro_packing_keeps_only_links_with_a_macro_group_end():
    snapshot = cases.snapshot((100.0, 100.0), [("a_way0", "ram256x32"), ("b_way0", "ram64x21")])
    address = cases.bus_ports("mem_addr", 8, "L", snapshot["core"], 20.0)
    debug = cases.bus_ports("dbg", 4, "T", snapshot["core"], 40.0)
    snapshot["ports"] = address + debug
    table = cases.dataflow({"a": ["a_way0"], "b": ["b_way0"]}, {"c1": 300.0, "c2": 300.0, "c3": 300.0},
                           [("a", "c1", 12.0), ("b", "c2", 5.0), ("b", "c1", 3.5)])
    table["io_groups"] = [{"name": "mem_addr:L", "ports": [port["name"] for port in address]},
                          {"name": "dbg:T", "ports": [port["name"] for port in debug]}]
    table["links"] += [cases.other_link("macro-io", "a", "mem_addr:L", 7.0, 8),
                       cases.other_link("cluster-cluster", "c1", "c2", 3.0, 16),
                       cases.other_link("cluster-cluster", "c2", "c3", 4.0, 16),
                       cases.other_link("cluster-io", "c3", "dbg:T", 2.0, 4),
                       cases.other_link("cluster-io", "c1", "mem_addr:L", 6.0, 8)]
    problem = anneal.build_problem(snapshot, table, cases.settings())

    def named_links(packing):
        names = {node: name for name, node in packing.node_of.items()}
        found = {}
        for (first, second), weight in packing.links:
            pair = frozenset((names[first], names[second]))
            found[pair] = found.get(pair, 0.0) + weight
        return found

    assert frozenset(("c1", "c2")) in named_links(problem)
    reduced, _ = anneal.macro_problem(problem, anneal.random_state(problem, random.Random(5)))

    # clusters are terminals here, and so are the I/O groups
    for name in ("c1", "c2", "c3", "mem_addr:L", "dbg:T"):
        assert reduced.node_of[name] >= len(reduced.blocks), name
    assert named_links(reduced) == pytest.approx({
        frozenset(("a", "c1")): 12.0,
        frozenset(("b", "c2")): 5.0,
        frozenset(("b", "c1")): 3.5,
        frozenset(("a", "mem_addr:L")): 7.0,
    })


# SLACK FILE OF THE TIMING STEP

TRISTATE_NETLIST = """module tri_top(clk, rst_n, d_in, en_in, pad_io, q_out, pad_out);
  input clk;
  input rst_n;
  input d_in;
  input en_in;
  inout pad_io;
  output q_out;
  output pad_out;
  wire d_q;
  wire en_q;
  wire bus;
  wire pad_in;
  sg13g2_dfrbp_1 data_reg (.CLK(clk), .D(d_in), .RESET_B(rst_n), .Q(d_q), .Q_N());
  sg13g2_dfrbp_1 enable_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(en_q), .Q_N());
  sg13g2_ebufn_2 tri_buf (.A(d_q), .TE_B(en_q), .Z(bus));
  sg13g2_dfrbp_1 bus_reg (.CLK(clk), .D(bus), .RESET_B(rst_n), .Q(q_out), .Q_N());
  sg13g2_IOPadInOut4mA pad_cell (.pad(pad_io), .c2p(d_q), .c2p_en(en_q), .p2c(pad_in));
  sg13g2_dfrbp_1 pad_reg (.CLK(clk), .D(pad_in), .RESET_B(rst_n), .Q(pad_out), .Q_N());
endmodule
"""

# The kit's Liberty is in ns, so the SDC is too.
TRISTATE_SDC = """create_clock -name clk -period 5 [get_ports clk]
set_input_delay 1 -clock clk [get_ports pad_io]
set_output_delay 1 -clock clk [get_ports pad_io]
"""

IHP_LIBERTY = ("sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p5V_3p3V_25C.lib")


def ihp_liberty(name):
    root = os.environ.get("FLOW_HOME")
    if not root:
        pytest.fail("FLOW_HOME is not set, so the IHP SG13G2 Liberty files cannot be found")
    path = Path(root, "platforms", "ihp-sg13g2", "lib", name)
    if not path.exists():
        pytest.fail(f"{path} is missing")
    return path


def test_the_slack_file_lists_three_state_and_bidirectional_pins(tmp_path):
    from brotula.timing import run_sta

    if shutil.which("sta") is None:
        pytest.fail("sta is not on the path, so the timing step cannot run")
    netlist = tmp_path / "netlist.v"
    netlist.write_text(TRISTATE_NETLIST)
    sdc = tmp_path / "func.sdc"
    sdc.write_text(TRISTATE_SDC)
    liberty = [str(ihp_liberty(name)) for name in IHP_LIBERTY]

    slacks = run_sta(str(netlist), "tri_top", liberty, {"func": str(sdc)}, workdir=str(tmp_path / "sta"),
                     timeout=120)
    pins = slacks["modes"]["func"]["pins"]
    assert slacks["modes"]["func"]["period_ps"] == {"clk": pytest.approx(5000.0)}

    # three-state output, and the pad's bidirectional and output pins
    missing = [pin for pin in ("tri_buf/Z", "pad_cell/pad", "pad_cell/p2c") if pin not in pins]
    assert not missing, f"no slack for {missing}"

    # Without wires the three-state output's worst path is the register pin it drives.
    assert pins["tri_buf/Z"] == pytest.approx(pins["bus_reg/D"], abs=0.01)
    assert "clk" not in pins
