import fcntl
import functools
import json
import os
import shutil
import subprocess
import tempfile
from pathlib import Path

import pytest

from brotula.errors import PlanError
from brotula.extract import extract, run_tool, sha256_file
from brotula.plan_tcl import database_name, format_um, render_plan_tcl
from brotula.timing import run_sta
from brotula.trial import run_trial

ROOT = Path(__file__).resolve().parents[2]
MINI = ROOT / "tests" / "cases" / "mini"
TOOLS_FOUND = shutil.which("openroad") is not None and shutil.which("sta") is not None


def needs_openroad(test):
    # In CI a missing tool is a failure, never a skip.
    skip = pytest.mark.skipif(not TOOLS_FOUND and os.environ.get("CI") != "true",
                              reason="openroad and sta are not on the path")
    return pytest.mark.openroad(skip(test))


# MINI BLOCK

@functools.lru_cache(maxsize=None)
def mini_flow():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the mini block cannot be built")
    work = Path(os.environ.get("BROTULA_MINI_WORK", ROOT / "build" / "mini")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    results = work / "results" / "asap7" / "mini" / "base"
    make = ["make", "-C", flow_home, f"DESIGN_CONFIG={MINI / 'config.mk'}", f"WORK_HOME={work}", "NUM_CORES=2"]

    # Test files can run side by side, so the log is locked and one make at a time brings the
    # floorplan up to date.
    with open(work / "make.log", "a") as log:
        fcntl.flock(log, fcntl.LOCK_EX)
        log.truncate(0)
        subprocess.run(make + [str(results / "2_1_floorplan.odb")], stdout=log, stderr=subprocess.STDOUT,
                       check=True, timeout=900)
    names = ["LIB_FILES", "SET_RC_TCL", "PDN_TCL", "PLACE_DENSITY"]
    printed = subprocess.run(["make", "-s"] + make[1:] + [f"print-{name}" for name in names],
                             capture_output=True, text=True, check=True).stdout
    values = {}
    for line in printed.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.split()
    return {
        "work": work,
        "results": results,
        "odb": results / "2_1_floorplan.odb",
        "netlist": results / "1_2_yosys.v",
        "sdc": MINI / "mini.sdc",
        "liberty": values["LIB_FILES"],
        "rc": values["SET_RC_TCL"][0],
        "pdn": values["PDN_TCL"][0],
        "density": float(values["PLACE_DENSITY"][0]),
        "flow": (flow_home, make),
    }


@functools.lru_cache(maxsize=None)
def mini_snapshot_file():
    flow = mini_flow()
    out = Path(tempfile.mkdtemp(prefix="tool-tests-")) / "snapshot.json"
    extract(flow["odb"], flow["pdn"], out)
    return out


def mini_snapshot():
    return json.loads(mini_snapshot_file().read_text())


def mini_plan(snapshot, soft_channels=True):
    # Two pairs of arrays whose pin edges face each other across a 6 um channel, at the bottom edge.
    width, height = 5510, 11200
    halo = 2000
    core = snapshot["core"]
    places = {"bank0/ram": (2160, 2160, "MY"), "bank1/ram": (13670, 2160, "R0"),
              "bank2/ram": (30770, 2160, "MY"), "bank3/ram": (42280, 2160, "R0")}
    macros, blockages = [], []
    for name, (x, y, orient) in sorted(places.items()):
        box = [x, y, x + width, y + height]
        macros.append({"name": name, "master": "fakeram7_64x21", "location": [x, y], "orient": orient,
                       "bbox": box, "halo": halo, "movable": True})
        sides = ([box[0] - halo, box[1] - halo, box[0], box[3] + halo],
                 [box[2], box[1] - halo, box[2] + halo, box[3] + halo],
                 [box[0], box[1] - halo, box[2], box[1]],
                 [box[0], box[3], box[2], box[3] + halo])
        for side in sides:
            rect = [max(side[0], core[0]), max(side[1], core[1]), min(side[2], core[2]), min(side[3], core[3])]
            if rect[0] < rect[2] and rect[1] < rect[3]:
                blockages.append({"kind": "halo", "rect": rect, "max_density": None})
    blockages.append({"kind": "channel", "rect": [9670, 2160, 11670, 13360], "max_density": 0.8})
    blockages.append({"kind": "channel", "rect": [38280, 2160, 40280, 13360], "max_density": 0.8})
    plan = {"block": "mini", "seed": 1, "generator": {"name": "brotula", "version": "test"}, "macros": macros,
            "blockages": blockages}
    return plan


def write_plan(folder, plan, snapshot, name="plan.tcl"):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / name
    path.write_text(render_plan_tcl(plan, snapshot, {"database": snapshot["generator"]["sha256"]}))
    return path


def openroad_script(folder, name, text, env=None):
    script = folder / name
    script.write_text(text)
    return run_tool("openroad", script, folder / (name + ".log"), env=env, cwd=folder, timeout=600, threads=2)


def place_mini(folder, plan_tcl, adjustments=(0.3,)):
    # The flow's own steps in short: taps, grid, global and detailed placement, then one global
    # route for each layer adjustment. The router writes its report only when it finds congestion,
    # so each report is created empty first.
    flow = mini_flow()
    folder.mkdir(parents=True, exist_ok=True)
    liberty = "\n".join(f"read_liberty {path}" for path in flow["liberty"])
    openroad_script(folder, "place.tcl", f"""{liberty}
read_db {flow['odb']}
read_sdc {flow['sdc']}
source {plan_tcl}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \\
  -halo_width_x 2 -halo_width_y 2
source {flow['pdn']}
pdngen
global_placement -density {flow['density']}
detailed_placement
write_db {folder / 'placed.odb'}
""")
    reports = {}
    for adjustment in adjustments:
        report = folder / f"congestion-{adjustment}.rpt"
        report.write_text("")
        openroad_script(folder, f"route-{adjustment}.tcl", f"""read_db {folder / 'placed.odb'}
set_global_routing_layer_adjustment M2-M7 {adjustment}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file {report} -allow_congestion
write_db {folder / f'routed-{adjustment}.odb'}
""")
        reports[adjustment] = report
    return folder / "placed.odb", reports


# MINI BLOCK, PLACED AND ROUTED
# The mini block's four arrays placed by the flow's own steps, then routed at a layer adjustment
# of 0.3 (no congested gcell in a channel) and 0.95 (congestion in both channels). The check tests
# share it.

@functools.lru_cache(maxsize=None)
def mini_routed():
    snapshot = mini_snapshot()
    folder = Path(tempfile.mkdtemp(prefix="tool-tests-")) / "check"
    plan_tcl = write_plan(folder, mini_plan(snapshot), snapshot)
    _, reports = place_mini(folder, plan_tcl, adjustments=(0.3, 0.95))
    return folder, reports


# PLAN SCRIPT

def test_format_um_is_exact():
    assert format_um(2160, 1000) == "2.16"
    assert format_um(-5, 1000) == "-0.005"
    assert format_um(42280, 1000) == "42.28"
    assert format_um(1, 2000) == "0.0005"
    with pytest.raises(PlanError):
        format_um(1, 3)


def test_database_name_escapes_brackets():
    assert database_name("bank[0].u_bank/ram") == r"bank\[0\].u_bank/ram"
    assert database_name("bank0/ram") == "bank0/ram"


def _small_snapshot():
    return {"block": "mini", "dbu": 1000, "core": [0, 0, 100000, 100000],
            "generator": {"sha256": "0" * 64},
            "macros": [{"name": "a/ram", "master": "fakeram7_64x21", "status": "NONE"},
                       {"name": "b/ram", "master": "fakeram7_64x21", "status": "PLACED", "dont_touch": True}]}


def _small_plan(**changes):
    macro = {"name": "a/ram", "master": "fakeram7_64x21", "location": [1000, 2000], "orient": "MX",
             "bbox": [1000, 2000, 6510, 13200], "movable": True}
    macro.update(changes)
    return {"block": "mini", "seed": 3, "generator": {"name": "brotula", "version": "0.1.0"},
            "settings": {"halo_um": 2.0, "row_halo_um": 3.0},
            "macros": [macro, {"name": "b/ram", "master": "fakeram7_64x21", "movable": False}],
            "blockages": [{"kind": "halo", "rect": [0, 0, 1000, 13200], "max_density": 0},
                          {"kind": "channel", "rect": [6510, 2000, 9000, 13200], "max_density": 0.65},
                          {"kind": "closed", "rect": [20000, 30000, 24000, 40000], "max_density": 0}]}


def test_plan_script_order():
    text = render_plan_tcl(_small_plan(), _small_snapshot(), {"database": "f" * 64})
    assert text.startswith("# Generated by brotula 0.1.0 for block mini, seed 3.")

    # The macro's box grown by row_halo_um, which is the larger halo, and clipped to the core.
    order = ["set brotula_block mini", "# SELF-CHECK",
             "place_macro -macro_name a/ram -location {1.0 2.0} -orientation MX -exact",
             "[$brotula_db_block findInst a/ram] setPlacementStatus FIRM",
             "[$brotula_db_block findInst b/ram] setPlacementStatus FIRM",
             "brotula_cut_rows $brotula_db_block 0 0 9510 16200",
             "odb::dbBlockage_create $brotula_db_block 6510 2000 9000 13200",
             "$brotula_blockage setSoft", "$brotula_blockage setMaxDensity 65",
             "set_macro_guidance_region -macro_name a/ram -region {1.0 2.0 6.51 13.2}",
             "# CLOSING CHECK"]
    positions = [text.index(line) for line in order]
    assert positions == sorted(positions)
    assert "place_macro -macro_name b/ram" not in text

    # The closed region is cut, and only the channel gets a placement blockage.
    closed = text.index("brotula_cut_rows $brotula_db_block 20000 30000 24000 40000")
    assert positions[4] < closed < positions[-2]
    assert text.count("dbBlockage_create") == 1


def test_plan_script_refuses_quarter_turns_and_bad_blockages():
    snapshot = _small_snapshot()
    with pytest.raises(PlanError, match="not a mirror"):
        render_plan_tcl(_small_plan(orient="R90"), snapshot, {})
    plan = _small_plan()
    plan["blockages"][1]["max_density"] = 65
    with pytest.raises(PlanError, match="share between 0 and 1"):
        render_plan_tcl(plan, snapshot, {})
    plan = _small_plan(name="c/ram")
    with pytest.raises(PlanError, match="does not hold"):
        render_plan_tcl(plan, snapshot, {})


# EXTRACT

@needs_openroad
def test_extract_mini(tmp_path):
    flow = mini_flow()
    before = sha256_file(flow["odb"])
    snapshot = mini_snapshot()
    assert sha256_file(flow["odb"]) == before
    assert snapshot["schema"] == "brotula-snapshot" and snapshot["version"] == 1
    assert snapshot["generator"]["sha256"] == before
    assert snapshot["block"] == "mini" and snapshot["dbu"] == 1000 and snapshot["grid"] == 1
    assert snapshot["core"] == [2160, 2160, 47790, 47790]
    assert snapshot["site"] == {"name": "asap7sc7p5t", "width": 54, "height": 270}
    assert snapshot["routing"] == {"min_layer": "M2", "max_layer": "M7"}
    layers = {layer["name"]: layer for layer in snapshot["layers"]}
    assert [name for name, layer in layers.items() if layer["routable"]] == ["M2", "M3", "M4", "M5", "M6", "M7"]
    assert layers["M5"]["direction"] == "V" and layers["M5"]["pitch"] == 48
    assert {"layer": "M3", "axis": "x", "origin": 9, "step": 36, "count": 1389} in snapshot["tracks"]

    # The core grid has a VDD and VSS pair of M5 stripes every 5.4 um, and no rails or rings.
    m5 = [strap for strap in snapshot["straps"] if strap["layer"] == "M5"]
    assert {strap["net"] for strap in m5} == {"VDD", "VSS"}
    assert all(strap["direction"] == "V" and strap["rect"][2] - strap["rect"][0] == 120 for strap in m5)
    vdd = sorted(strap["rect"][0] for strap in m5 if strap["net"] == "VDD")
    assert {b - a for a, b in zip(vdd, vdd[1:])} == {5400}
    assert {strap["layer"] for strap in snapshot["straps"]} == {"M5", "M6"}

    macros = {macro["name"]: macro for macro in snapshot["macros"]}
    assert sorted(macros) == ["bank0/ram", "bank1/ram", "bank2/ram", "bank3/ram"]
    assert macros["bank0/ram"]["status"] == "NONE" and macros["bank0/ram"]["location"] is None
    assert macros["bank0/ram"]["pins"]["addr_in[0]"] == "bank0/addr_q[0]"
    master = snapshot["masters"]["fakeram7_64x21"]
    assert (master["width"], master["height"], master["symmetry"]) == (5510, 11200, ["X", "Y", "R90"])
    pins = {pin["name"]: pin for pin in master["pins"]}
    assert pins["rd_out[0]"] == {"name": "rd_out[0]", "direction": "OUTPUT", "use": "SIGNAL", "layer": "M4",
                                 "rects": [[0, 48, 24, 72]]}
    assert pins["VDD"]["use"] == "POWER"
    assert all(port["placed"] and port["region"] is None for port in snapshot["ports"])
    assert len(snapshot["ports"]) == 53
    names = [instance["name"] for instance in snapshot["instances"]]
    assert names == sorted(names) and "bank0/addr_q[0]$_DFF_P_" in names


@needs_openroad
def test_extract_is_repeatable(tmp_path):
    flow = mini_flow()
    extract(flow["odb"], flow["pdn"], tmp_path / "again.json")
    assert (tmp_path / "again.json").read_bytes() == mini_snapshot_file().read_bytes()


@needs_openroad
def test_extract_reads_fixed_macros_blockages_and_pin_regions(tmp_path):
    flow = mini_flow()
    edited = tmp_path / "edited.odb"
    openroad_script(tmp_path, "edit.tcl", f"""read_db {flow['odb']}
set block [ord::get_db_block]
set inst [$block findInst bank2/ram]
$inst setOrient MX
$inst setLocation 20000 30000
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
[odb::dbBlockage_create $block 1000 2000 3000 4000] setMaxDensity 40
[$block findBTerm {{wdata[3]}}] setConstraintRegion [odb::Rect region 0 10000 2160 20000]
write_db {edited}
""")
    snapshot = extract(edited, flow["pdn"], tmp_path / "snapshot.json")
    macro = {macro["name"]: macro for macro in snapshot["macros"]}["bank2/ram"]
    assert (macro["status"], macro["location"], macro["orient"], macro["dont_touch"]) == \
        ("FIXED", [20000, 30000], "MX", True)
    assert snapshot["blockages"] == [{"rect": [1000, 2000, 3000, 4000], "soft": False, "max_density": 40.0}]
    ports = {port["name"]: port for port in snapshot["ports"]}
    assert ports["wdata[3]"]["region"] == [0, 10000, 2160, 20000]
    assert ports["wdata[4]"]["region"] is None


@needs_openroad
def test_extract_errors(tmp_path):
    flow = mini_flow()
    with pytest.raises(PlanError, match="M99 is not a routing layer"):
        extract(flow["odb"], flow["pdn"], tmp_path / "a.json", min_layer="M99")
    broken = tmp_path / "broken_pdn.tcl"
    broken.write_text("add_pdn_stripe -grid nogrid -layer M5 -width 0.12 -pitch 5.4\n")
    with pytest.raises(PlanError, match="openroad failed"):
        extract(flow["odb"], broken, tmp_path / "b.json")
    with pytest.raises(PlanError, match="does not exist"):
        extract(tmp_path / "missing.odb", flow["pdn"], tmp_path / "c.json")
    assert not (tmp_path / "a.json").exists() and not (tmp_path / "b.json").exists()


# TIMING

@needs_openroad
def test_slacks_of_two_modes(tmp_path):
    flow = mini_flow()
    slow = tmp_path / "slow.sdc"
    slow.write_text(flow["sdc"].read_text().replace("-period 900", "-period 1200"))
    slacks = run_sta(flow["netlist"], "mini", flow["liberty"], {"func": flow["sdc"], "slow": slow},
                     out_json=tmp_path / "slacks.json", workdir=tmp_path / "sta")
    assert json.loads((tmp_path / "slacks.json").read_text()) == slacks
    func, relaxed = slacks["modes"]["func"], slacks["modes"]["slow"]
    assert func["period_ps"] == {"clk": 900.0} and relaxed["period_ps"] == {"clk": 1200.0}
    pin = "bank0/ram/rd_out[3]"
    assert relaxed["pins"][pin] == pytest.approx(func["pins"][pin] + 300, abs=0.01)
    assert "bank0/addr_q[0]$_DFF_P_/D" in func["pins"] and "bank0/ram/addr_in[0]" in func["pins"]
    assert "we" in func["pins"] and "rdata[0]" in func["pins"] and "clk" not in func["pins"]

    chosen = run_sta(flow["netlist"], "mini", flow["liberty"], {"func": flow["sdc"]}, pins=[pin, "bank0/ram/clk"])
    assert set(chosen["modes"]["func"]["pins"]) == {pin, "bank0/ram/clk"}
    assert chosen["modes"]["func"]["pins"][pin] == func["pins"][pin]


@needs_openroad
def test_slack_errors(tmp_path):
    flow = mini_flow()
    stray = tmp_path / "stray.sdc"
    stray.write_text(flow["sdc"].read_text() + "create_clock -name dbg_clk -period 900 [get_ports dbg_clk]\n")
    with pytest.raises(PlanError, match="clock dbg_clk in .* matches no port or pin .*port .dbg_clk. not found"):
        run_sta(flow["netlist"], "mini", flow["liberty"], {"func": flow["sdc"], "debug": stray})
    with pytest.raises(PlanError, match="1 pins are not in the design: bank9/ram/clk"):
        run_sta(flow["netlist"], "mini", flow["liberty"], {"func": flow["sdc"]}, pins=["bank9/ram/clk"])


@needs_openroad
def test_sdc_is_read_in_the_unit_of_the_first_liberty_file():
    # The memory's Liberty is in ns and the cells' in ps. Read first, it turns the SDC's 900 into
    # 900 ns, as it would in the flow, and the slacks still come out in ps.
    flow = mini_flow()
    memory = [path for path in flow["liberty"] if "fakeram" in path]
    others = [path for path in flow["liberty"] if "fakeram" not in path]
    slacks = run_sta(flow["netlist"], "mini", memory + others, {"func": flow["sdc"]})
    assert slacks["modes"]["func"]["period_ps"] == {"clk": 900000.0}


# TRIAL PLACEMENT

@needs_openroad
def test_trial_times_every_mode(tmp_path):
    flow = mini_flow()
    snapshot = mini_snapshot()
    plan_tcl = write_plan(tmp_path, mini_plan(snapshot), snapshot)
    slow = tmp_path / "slow.sdc"
    slow.write_text(flow["sdc"].read_text().replace("-period 900", "-period 1200"))
    before = sha256_file(flow["odb"])
    result = run_trial(flow["odb"], plan_tcl, flow["liberty"], {"func": flow["sdc"], "slow": slow},
                       rc_tcl=flow["rc"], density=flow["density"], workdir=tmp_path / "trial")
    assert sha256_file(flow["odb"]) == before
    assert set(result["tns"]) == {"func", "slow"}
    assert result["tns"]["func"] < 0 and result["tns"]["slow"] == 0
    func = result["slacks"]["modes"]["func"]
    assert func["period_ps"] == {"clk": 900.0} and "bank0/ram/rd_out[3]" in func["pins"]
    log = (tmp_path / "trial" / "trial.log").read_text()
    assert "GPL-1001" in log and "ERROR" not in log


@needs_openroad
def test_trial_stops_on_an_unplaced_port(tmp_path):
    flow = mini_flow()
    snapshot = mini_snapshot()
    plan_tcl = write_plan(tmp_path, mini_plan(snapshot), snapshot)
    unplaced = tmp_path / "unplaced.odb"
    openroad_script(tmp_path, "unplace.tcl", f"""read_db {flow['odb']}
foreach bpin [[[ord::get_db_block] findBTerm en] getBPins] {{ $bpin setPlacementStatus NONE }}
write_db {unplaced}
""")
    with pytest.raises(PlanError, match="1 ports are not placed: en"):
        run_trial(unplaced, plan_tcl, flow["liberty"], {"func": flow["sdc"]}, rc_tcl=flow["rc"],
                  workdir=tmp_path / "trial")
    with pytest.raises(PlanError, match="RC script"):
        run_trial(flow["odb"], plan_tcl, flow["liberty"], {"func": flow["sdc"]})


# REPLAY

def _macro_table(folder, odb):
    openroad_script(folder, "macros.tcl", f"""read_db {odb}
set stream [open {folder / 'macros.txt'} w]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{ [$inst isBlock] }} {{
    puts $stream "[$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }}
}}
close $stream
""")
    rows = {}
    for line in (folder / "macros.txt").read_text().splitlines():
        name, x, y, orient, status = line.split()
        rows[name] = ([int(x), int(y)], orient, status)
    return rows


def _flow_macro_step(folder, plan_tcl):
    # The flow's own macro step: it sources MACRO_PLACEMENT_TCL and then runs the stock placer.
    flow = mini_flow()
    flow_home, make = flow["flow"]
    work = folder / "work"
    results = work / "results" / "asap7" / "mini" / "base"
    results.mkdir(parents=True)
    for name in ("1_synth.odb", "1_synth.sdc", "2_1_floorplan.odb", "2_1_floorplan.sdc"):
        shutil.copy(flow["results"] / name, results / name)
    command = ["make", "-C", flow_home, f"DESIGN_CONFIG={MINI / 'config.mk'}", f"WORK_HOME={work}",
               f"MACRO_PLACEMENT_TCL={plan_tcl}", "do-2_2_floorplan_macro"]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr, results / "2_2_floorplan_macro.odb"


@needs_openroad
def test_replay_through_the_flow_keeps_the_plan(tmp_path):
    snapshot = mini_snapshot()
    plan = mini_plan(snapshot)
    plan_tcl = write_plan(tmp_path, plan, snapshot)
    status, log, placed = _flow_macro_step(tmp_path, plan_tcl)
    assert status == 0, log[-3000:]
    assert "rtl_macro_placer" in log and "MPL-0017" in log  # the stock placer found no unfixed macro
    table = _macro_table(tmp_path, placed)
    for macro in plan["macros"]:
        assert table[macro["name"]] == (macro["location"], macro["orient"], "FIRM")


@needs_openroad
def test_replay_stops_when_a_macro_is_added_or_removed(tmp_path):
    flow = mini_flow()
    snapshot = mini_snapshot()

    # The design holds a macro that the plan does not know.
    fewer = dict(snapshot, macros=[macro for macro in snapshot["macros"] if macro["name"] != "bank3/ram"])
    plan = mini_plan(snapshot)
    plan["macros"] = [macro for macro in plan["macros"] if macro["name"] != "bank3/ram"]
    stale = write_plan(tmp_path, plan, fewer, "stale.tcl")
    status, log, placed = _flow_macro_step(tmp_path / "added", stale)
    assert status != 0
    assert "the macros differ from the plan: added bank3/ram (fakeram7_64x21)" in log
    assert "rtl_macro_placer" not in log and not placed.exists()

    # The plan knows a macro that the design lacks.
    extra = dict(snapshot, macros=snapshot["macros"] + [dict(snapshot["macros"][0], name="bank4/ram")])
    missing = write_plan(tmp_path, mini_plan(snapshot), extra, "missing.tcl")
    script = tmp_path / "replay.tcl"
    script.write_text(f"read_db {flow['odb']}\nsource {missing}\n")
    with pytest.raises(PlanError, match=r"removed bank4/ram \(fakeram7_64x21\)"):
        run_tool("openroad", script, tmp_path / "replay.log", cwd=tmp_path)


@needs_openroad
def test_bracketed_macro_names_survive_the_round_trip(tmp_path):
    # Yosys keeps generate and array names as escaped identifiers, which the database stores with
    # escaped brackets (bank\[0\].u/ram\[0\]).
    flow = mini_flow()
    platform = Path(flow["flow"][0]) / "platforms" / "asap7"
    memory = [path for path in flow["liberty"] if "fakeram7_64x21" in path][0]
    (tmp_path / "arrays.v").write_text("""module sub(input clk, input [5:0] a, output [20:0] q);
  fakeram7_64x21 \\ram[0] (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(a), .wd_in(21'd0), .rd_out(q));
endmodule
module top(input clk, input [5:0] a, output [20:0] q);
  sub \\bank[0].u (.clk(clk), .a(a), .q(q));
endmodule
""")
    database = tmp_path / "arrays.odb"
    openroad_script(tmp_path, "arrays.tcl", f"""read_lef {platform / 'lef' / 'asap7_tech_1x_201209.lef'}
read_lef {platform / 'lef' / 'asap7sc7p5t_28_R_1x_220121a.lef'}
read_lef {platform / 'lef' / 'fakeram7_64x21.lef'}
read_liberty {memory}
read_verilog {tmp_path / 'arrays.v'}
link_design -hier top
initialize_floorplan -die_area {{0 0 30 30}} -core_area {{2.16 2.16 27.84 27.84}} -site asap7sc7p5t
source {platform / 'openRoad' / 'make_tracks.tcl'}
write_db {database}
""")
    snapshot = extract(database, flow["pdn"], tmp_path / "snapshot.json", min_layer="M2", max_layer="M7")
    assert [macro["name"] for macro in snapshot["macros"]] == ["bank[0].u/ram[0]"]
    plan = {"block": "top", "seed": 1, "blockages": [],
            "macros": [{"name": "bank[0].u/ram[0]", "master": "fakeram7_64x21", "location": [5000, 5000],
                        "orient": "MX", "bbox": [5000, 5000, 10510, 16200], "movable": True}]}
    plan_tcl = write_plan(tmp_path, plan, snapshot)
    assert r"place_macro -macro_name {bank\[0\].u/ram\[0\]}" in plan_tcl.read_text()
    placed = tmp_path / "placed.odb"
    openroad_script(tmp_path, "replay.tcl", f"read_db {database}\nsource {plan_tcl}\nwrite_db {placed}\n")
    assert _macro_table(tmp_path, placed) == {r"bank\[0\].u/ram\[0\]": ([5000, 5000], "MX", "FIRM")}


@needs_openroad
def test_closed_region_loses_its_rows(tmp_path):
    snapshot = mini_snapshot()
    plan = mini_plan(snapshot)
    core = snapshot["core"]
    site = snapshot["site"]
    y0 = core[1] + 60 * site["height"]  # above the arrays and their row halos
    closed = [core[0] + 4000, y0, core[0] + 9000, y0 + 3 * site["height"]]
    plan["blockages"].append({"kind": "closed", "rect": closed, "max_density": 0})
    plan["settings"] = {"halo_um": 1.5, "row_halo_um": 2.0}
    plan_tcl = write_plan(tmp_path, plan, snapshot)
    rows = tmp_path / "rows.txt"
    openroad_script(tmp_path, "replay.tcl",
                    f"read_db {mini_flow()['odb']}\nsource {plan_tcl}\n"
                    f"set out [open {rows} w]\n"
                    "foreach row [[ord::get_db_block] getRows] {\n"
                    "  set box [$row getBBox]\n"
                    "  puts $out \"[$box xMin] [$box yMin] [$box xMax] [$box yMax]\"\n"
                    "}\nclose $out\n")
    boxes = [[int(value) for value in line.split()] for line in rows.read_text().splitlines()]
    assert not [box for box in boxes if box[0] < closed[2] and closed[0] < box[2] and box[1] < closed[3]
                and closed[1] < box[3]]
    beside = [box for box in boxes if box[1] == y0]
    assert len(beside) == 2
    assert max(box[2] for box in beside if box[2] <= closed[0]) > closed[0] - site["width"]
    for macro in plan["macros"]:
        grown = [macro["bbox"][0] - 2000, macro["bbox"][1] - 2000, macro["bbox"][2] + 2000, macro["bbox"][3] + 2000]
        assert not [box for box in boxes if box[0] < grown[2] and grown[0] < box[2] and box[1] < grown[3]
                    and grown[1] < box[3]]
