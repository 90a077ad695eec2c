import json

import pytest

from .conftest import CASES, DFF, INV, LIBERTY, NAND2, Design, platform, settings_text, snapshot_for, um

TOP = "link_top"
CORE = (um(27.0), um(27.0))
MODES = ("debug", "func")

# Every module with a cell is a cluster of its own, and none is split.
CLUSTER_SETTINGS = {"min_cluster_cells": 1, "max_cluster_share": 1.0}


# DESIGN

def register(design, path, clock, data, out):
    design.cell(path, DFF, {"CLK": clock, "D": data, "QN": out})


def launcher(design, module, tag, clock="clk"):
    """A register of module fed from an input port of its own. Returns the net it drives."""
    net = f"{module}_{tag}_q"
    register(design, f"{module}/_{tag}_", clock, design.port(f"{module}_{tag}_in", "input"), net)
    return net


def receiver(design, module, tag, net, clock="clk"):
    """A register of module that takes net and drives an output port of its own."""
    register(design, f"{module}/_{tag}_", clock, net, design.port(f"{module}_{tag}_out", "output"))


def pair_design(nets=1, back=0):
    """Registers of module a drive registers of module b over nets n0, n1 and so on, and b drives
    back nets to a."""
    design = Design(TOP)
    design.port("clk", "input")
    for index in range(nets):
        receiver(design, "b", f"r{index}", launcher(design, "a", f"n{index}"))
    for index in range(back):
        receiver(design, "a", f"r{index}", launcher(design, "b", f"m{index}"))
    return design


def driver(index):
    return f"a/_n{index}_/QN"


# INPUTS

def slack_file(pins_by_mode, periods=None):
    periods = periods or {"clk": 800}
    return {"schema": "brotula-slacks", "version": 1,
            "modes": {mode: {"period_ps": dict(periods), "pins": dict(pins)} for mode, pins in pins_by_mode.items()}}


def dataflow_of(folder, design, slacks, **overrides):
    """The dataflow of design through the Python interface, from the files that brotula plan reads."""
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
    library = read_liberty([str(LIBERTY)])
    return build_dataflow(netlist, library, load_snapshot(str(snapshot_path)), load_settings(str(settings_path)),
                          slacks)


def links_of(dataflow, kind):
    return [entry for entry in dataflow["links"] if entry["kind"] == kind]


def cluster_link(dataflow, first, second):
    found = [entry for entry in links_of(dataflow, "cluster-cluster")
             if {entry["cluster"], entry["peer"]} == {first, second}]
    names = sorted(cluster["name"] for cluster in dataflow["clusters"])
    assert len(found) == 1, f"{len(found)} links between {first} and {second}; clusters {names}"
    return found[0]


def no_cluster_link(dataflow, first, second):
    return not any({entry["cluster"], entry["peer"]} == {first, second}
                   for entry in links_of(dataflow, "cluster-cluster"))


# WEIGHT OF ONE NET
# crit = max(0, 1 - s / (0.2 * 800 ps)), capped at 2, and the net weighs 1 + 4 * crit.

@pytest.mark.parametrize("slack, crit, weight", [
    (-60.0, 1.375, 6.5),
    (40.0, 0.75, 4.0),
    (160.0, 0.0, 1.0),
    (300.0, 0.0, 1.0),
    (-400.0, 2.0, 9.0),
])
def test_a_net_weighs_one_plus_its_criticality(tmp_path, slack, crit, weight):
    slacks = slack_file({"func": {driver(0): slack}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(), slacks), "a", "b")
    assert link["bits"] == 1
    assert link["weight"] == pytest.approx(weight)
    assert link["criticality"]["func"] == pytest.approx(crit)


def test_the_settings_set_the_weight(tmp_path):
    # -60 ps against 0.5 x 800 ps gives 1.15, weighted by 2
    slacks = slack_file({"func": {driver(0): -60.0}})
    dataflow = dataflow_of(tmp_path, pair_design(), slacks, timing_weight=2.0, criticality_margin=0.5)
    link = cluster_link(dataflow, "a", "b")
    assert link["criticality"]["func"] == pytest.approx(1.15)
    assert link["weight"] == pytest.approx(1 + 2.0 * 1.15)


def test_a_critical_net_sets_the_mode_of_its_link(tmp_path):
    slacks = slack_file({"func": {driver(0): -60.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(), slacks), "a", "b")
    assert link["mode"] == "func"


def test_only_the_driver_pin_counts(tmp_path):
    # the sink's D pin and the launching register's own D pin are critical, the driver's QN has no slack
    slacks = slack_file({"func": {"b/_r0_/D": -60.0, "a/_n0_/D": -60.0, "a_n0_in": -60.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(), slacks), "a", "b")
    assert link["bits"] == 1
    assert link["weight"] == pytest.approx(1.0)
    assert link["criticality"].get("func", 0.0) == 0.0


# NETS OF A LINK

def test_a_link_sums_its_nets_and_keeps_the_largest_criticality(tmp_path):
    # 6.5 and 4.0 for the two timed nets, one for the untimed one and one for the net back
    slacks = slack_file({"func": {driver(0): -60.0, driver(1): 40.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(nets=3, back=1), slacks), "a", "b")
    assert link["bits"] == 4
    assert link["weight"] == pytest.approx(6.5 + 4.0 + 1.0 + 1.0)
    assert link["criticality"]["func"] == pytest.approx(1.375)
    assert link["mode"] == "func"


def test_a_net_reaching_two_clusters_counts_once_towards_each(tmp_path):
    design = Design(TOP)
    design.port("clk", "input")
    net = launcher(design, "a", "n0")
    receiver(design, "a", "r0", net)
    receiver(design, "b", "r0", net)
    receiver(design, "b", "r1", net)
    receiver(design, "c", "r0", net)
    slacks = slack_file({"func": {driver(0): -60.0}})

    dataflow = dataflow_of(tmp_path, design, slacks)
    for peer in ("b", "c"):
        link = cluster_link(dataflow, "a", peer)
        assert link["bits"] == 1, peer
        assert link["weight"] == pytest.approx(6.5), peer
        assert link["criticality"]["func"] == pytest.approx(1.375), peer
    assert no_cluster_link(dataflow, "b", "c"), "b and c share a net that neither of them drives"


def test_a_net_over_the_fanout_limit_is_not_counted(tmp_path):
    # n0 reaches three registers of b against a limit of two, n1 one
    design = pair_design(nets=2)
    receiver(design, "b", "s0", "a_n0_q")
    receiver(design, "b", "s1", "a_n0_q")
    slacks = slack_file({"func": {driver(0): -60.0}})
    link = cluster_link(dataflow_of(tmp_path, design, slacks, walk_max_fanout=2), "a", "b")
    assert link["bits"] == 1
    assert link["weight"] == pytest.approx(1.0)


# MODES

def test_the_worse_mode_sets_the_weight(tmp_path):
    # 1.125 in func and 1.375 in debug
    slacks = slack_file({"func": {driver(0): -20.0}, "debug": {driver(0): -60.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(), slacks), "a", "b")
    assert link["weight"] == pytest.approx(6.5)
    assert link["criticality"] == pytest.approx({"func": 1.125, "debug": 1.375})
    assert link["mode"] == "debug"


def test_each_mode_of_a_link_takes_its_worst_net(tmp_path):
    # n0 is 1.375 in func, n1 1.75 in debug, and each net weighs by its own worse mode
    slacks = slack_file({"func": {driver(0): -60.0, driver(1): 300.0},
                         "debug": {driver(0): 300.0, driver(1): -120.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(nets=2), slacks), "a", "b")
    assert link["bits"] == 2
    assert link["weight"] == pytest.approx(6.5 + 8.0)
    assert link["criticality"] == pytest.approx({"func": 1.375, "debug": 1.75})
    assert link["mode"] == "debug"


def test_a_mode_without_the_driver_pin_adds_nothing(tmp_path):
    slacks = slack_file({"func": {driver(0): -60.0}, "debug": {"b/_r0_/D": -300.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(), slacks), "a", "b")
    assert link["weight"] == pytest.approx(6.5)
    assert link["criticality"]["func"] == pytest.approx(1.375)
    assert link["criticality"].get("debug", 0.0) == 0.0
    assert link["mode"] == "func"


def test_without_a_critical_mode_the_smallest_slack_sets_the_mode(tmp_path):
    slacks = slack_file({"func": {driver(0): 300.0}, "debug": {driver(0): 200.0}})
    link = cluster_link(dataflow_of(tmp_path, pair_design(), slacks), "a", "b")
    assert link["weight"] == pytest.approx(1.0)
    assert link["criticality"] == pytest.approx({"func": 0.0, "debug": 0.0})
    assert link["mode"] == "debug"


# PERIOD OF THE DRIVER
# clk_a runs at 1600 ps and clk_b at 800 ps. Each driver is at -80 ps, which gives 1.25 against
# 0.2 x 1600 ps and 1.5 against 0.2 x 800 ps. The sinks are on clk_a, so a period taken from the
# sink would give 1.25 throughout.

PERIODS = {"clk_a": 1600, "clk_b": 800}


def period_design():
    design = Design(TOP)
    design.port("clk_a", "input")
    design.port("clk_b", "input")

    # register on clk_a
    receiver(design, "own_b", "r0", launcher(design, "own_a", "n0", clock="clk_a"), clock="clk_a")

    # inverter
    design.cell("comb_a/_inv_", INV, {"A": design.port("comb_in", "input"), "Y": "comb_q"})
    receiver(design, "comb_b", "r0", "comb_q", clock="clk_a")

    # register on both clocks through a gate
    design.cell("gate/_mix_", NAND2, {"A": "clk_a", "B": "clk_b", "Y": "both_clk"})
    receiver(design, "both_b", "r0", launcher(design, "both_a", "n0", clock="both_clk"), clock="clk_a")
    return design


PERIOD_SLACKS = slack_file({"func": {"own_a/_n0_/QN": -80.0, "comb_a/_inv_/Y": -80.0,
                                     "both_a/_n0_/QN": -80.0}}, periods=PERIODS)


@pytest.fixture(scope="module")
def period_dataflow(tmp_path_factory):
    return dataflow_of(tmp_path_factory.mktemp("period"), period_design(), PERIOD_SLACKS)


@pytest.mark.parametrize("first, second, crit", [
    ("own_a", "own_b", 1.25),
    ("comb_a", "comb_b", 1.5),
    ("both_a", "both_b", 1.5),
], ids=["clock-of-the-register", "combinational-driver", "two-clocks"])
def test_the_period_is_the_drivers(period_dataflow, first, second, crit):
    link = cluster_link(period_dataflow, first, second)
    assert link["criticality"]["func"] == pytest.approx(crit)
    assert link["weight"] == pytest.approx(1 + 4.0 * crit)


# CLUSTER-IO LINKS

def test_cluster_io_links_carry_no_criticality(tmp_path):
    design = pair_design(nets=2)
    critical = {driver(0): -60.0, "a_n0_in": -300.0, "a/_n0_/D": -300.0, "b_r0_out": -300.0, "b/_r0_/QN": -300.0}
    slacks = slack_file({mode: critical for mode in MODES})
    dataflow = dataflow_of(tmp_path, design, slacks)
    io_links = links_of(dataflow, "cluster-io")
    assert "a" in {entry["cluster"] for entry in io_links}
    for entry in io_links:
        assert entry["criticality"] == {mode: 0.0 for mode in MODES}, entry
        assert entry["mode"] is None, entry
        assert entry["weight"] == pytest.approx(entry["bits"]), entry


# WITHOUT SLACKS

def test_without_slacks_links_have_no_criticality(tmp_path):
    dataflow = dataflow_of(tmp_path, pair_design(nets=3, back=1), None)
    assert dataflow["modes"] == []
    link = cluster_link(dataflow, "a", "b")
    assert link["bits"] == 4
    assert link["weight"] == pytest.approx(4.0)
    io_links = links_of(dataflow, "cluster-io")
    assert io_links
    for entry in [link] + io_links:
        assert entry["criticality"] == {}, entry
        assert entry["mode"] is None, entry


# SLACK FILE OF THE TIMING STEP

SMALL_LIBERTY = ("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                 "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "fakeram7_64x21.lib")


def test_the_slack_file_lists_the_outputs_of_combinational_cells(tmp_path):
    from brotula.timing import run_sta

    small = CASES / "small"
    liberty = [str(platform("lib", "NLDM", name)) for name in SMALL_LIBERTY]
    slacks = run_sta(str(small / "netlist.v"), "small_top", liberty, {"func": str(small / "func.sdc")},
                     workdir=str(tmp_path), timeout=120)
    pins = slacks["modes"]["func"]["pins"]

    # way mux gates and the write-enable buffer
    gates = [f"dcache/way0_mux/_{index}_/Y" for index in range(2, 10)] + ["_2_/Y"]
    missing = [pin for pin in gates if pin not in pins]
    assert not missing, f"no slack for {missing}"

    # Each of these outputs drives a single register pin, and without wires its worst path
    # is that pin's.
    assert pins["dcache/way0_mux/_6_/Y"] == pytest.approx(pins["dcache/way0_mux/_10_/D"], abs=0.01)
    assert pins["dcache/way0_mux/_2_/Y"] == pytest.approx(pins["dcache/way0_mux/_10_/D"], abs=0.01)
    assert pins["_2_/Y"] == pytest.approx(pins["dcache/_10_/D"], abs=0.01)

    # registers, memories and ports as before
    assert "dcache/way0_mux/_10_/QN" in pins and "dcache/data0/rd_out[0]" in pins and "we" in pins
    assert "clk" not in pins
