import copy
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "figures.py"
CASE = ROOT / "tests" / "cases" / "figures"


def figures(*args):
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True, timeout=60)


def edit(path, old, new=""):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE, tmp_path / "figures")
    return tmp_path / "figures"


def run_figures(case, *extra):
    out = case / "figures.json"
    result = figures("run", "--run", case / "run", "--signoff", case / "signoff", "--json", out, *extra)
    assert result.returncode == 0, result.stderr
    return json.loads(out.read_text()), result.stdout


# RUN FIGURES
def test_setup_is_split_by_clock(case):
    data, text = run_figures(case)
    func, debug = data["setup"]["func"], data["setup"]["debug"]
    assert (func["wns_ns"], func["tns_ns"], func["failing"], func["endpoints"]) == (-0.04, -0.08, 3, 5)
    assert func["clocks"]["clk"] == {"wns_ns": -0.04, "tns_ns": -0.07, "failing": 2, "endpoints": 4}
    assert func["clocks"]["dbg_clk"] == {"wns_ns": -0.01, "tns_ns": -0.01, "failing": 1, "endpoints": 1}
    assert debug["clocks"]["dbg_clk"] == {"wns_ns": -0.06, "tns_ns": -0.085, "failing": 3, "endpoints": 3}
    assert debug["clocks"]["clk"] == {"wns_ns": -0.015, "tns_ns": -0.015, "failing": 1, "endpoints": 2}
    assert data["array_clocks"] == {"func": "clk", "debug": "dbg_clk"}
    assert "| debug | on dbg_clk | 3 | -60.0 | -0.085 | 3 |" in text.splitlines()


def test_array_clock_can_be_given(case):
    data, _ = run_figures(case, "--array-clock", "debug=clk")
    clocks = data["setup"]["debug"]["clocks"]
    assert clocks["clk"]["endpoints"] == 3 and clocks["clk"]["tns_ns"] == -0.075
    assert clocks["dbg_clk"]["endpoints"] == 2 and data["setup"]["debug"]["tns_ns"] == -0.1


def test_hold_is_read_at_the_fast_corner(case):
    data, _ = run_figures(case)
    assert data["hold"] == {"func": {"hold_ns": 0.011, "output_hold_ns": 0.025},
                            "debug": {"hold_ns": 0.014, "output_hold_ns": 0.025}}


def test_physical_figures(case):
    data, text = run_figures(case)
    assert data["drc"] == 0
    assert data["route_wirelength_um"] == 1234 and data["grt_wirelength_um"] == 1510
    assert data["grt_overflow"] == {"usage_pct": 38.09, "max_horizontal": 1, "max_vertical": 1, "total": 3}
    assert data["cell_area_um2"] == pytest.approx(34.11)
    assert data["macro_area_um2"] == 1200.5
    assert (data["design_area_um2"], data["utilization_pct"], data["design_area_log"]) == (1235, 62, "5_3_fillcell.log")
    assert data["hold_buffers"] == 3
    assert "| hold buffers | 3 |" in text.splitlines()


def test_stage_times(case):
    data, text = run_figures(case)
    stages = data["stages"]
    assert len(stages) == 15 and list(stages)[-1] == "6_1_merge"
    assert stages["4_1_cts"] == {"seconds": 3723, "peak_kb": 901120}
    assert stages["5_2_route"] == {"seconds": 725.33, "peak_kb": 6815744}
    assert "| 4_1_cts | 1:02:03 | 0.90 |" in text.splitlines()


def test_final_report_design_area_is_preferred(case):
    log = case / "run" / "logs" / "6_report.log"
    log.write_text("Design area 1240 um^2 63% utilization.\n" + log.read_text())
    data, _ = run_figures(case)
    assert (data["design_area_um2"], data["design_area_log"]) == (1240, "6_report.log")


def test_last_route_figures_are_taken(case):
    edit(case / "run" / "logs" / "5_2_route.log", "Number of violations = 0.", "Number of violations = 7.")
    data, _ = run_figures(case)
    assert data["drc"] == 7


# MISSING OR UNREAD INPUT
def delete(name):
    return lambda case: (case / name).unlink()


def remove(name, old, new=""):
    return lambda case: edit(case / name, old, new)


def append(name, line):
    return lambda case: (case / name).open("a").write(line)


def drop_lines(name, word):
    def change(case):
        path = case / name
        path.write_text("".join(line for line in path.read_text().splitlines(True) if word not in line))
    return change


BROKEN = {
    "route log": (delete("run/logs/5_2_route.log"), "5_2_route.log is missing"),
    "violations line": (drop_lines("run/logs/5_2_route.log", "Number of violations"), "Number of violations"),
    "wire length line": (remove("run/logs/5_2_route.log", "Total wire length = 1234 um.\n"), "Total wire length"),
    "stage log": (delete("run/logs/3_3_place_gp.log"), "has no log of 3_3_place_gp"),
    "elapsed line": (remove("run/logs/6_1_fill.log", "Elapsed time"), "Elapsed time"),
    "grt wirelength": (remove("run/logs/5_1_grt.log", "GRT-0018"), "GRT-0018"),
    "congestion total": (remove("run/logs/5_1_grt.log", "Total             4700"), "has no Total line"),
    "congestion format": (remove("run/logs/5_1_grt.log", "1 /  1 /  3", "1 / 3"), "cannot read"),
    "cell report total": (remove("run/logs/6_report.log", "  Total                                   564    1274.86\n"),
                          "no Total row"),
    "cell report macro": (remove("run/logs/6_report.log", "Macro", "Block"), "no Macro row"),
    "design area": (remove("run/logs/5_3_fillcell.log", "Design area"), "Design area"),
    "congestion report": (delete("run/reports/congestion.rpt"), "congestion.rpt is missing"),
    "netlist": (delete("run/results/6_final.v"), "6_final.v is missing"),
    "cut netlist": (remove("run/results/6_final.v", "endmodule"), "endmodule"),
    "report": (delete("signoff/report.json"), "report.json is missing"),
    "hold item": (remove("signoff/report.json", "hold/debug/FF", "hold/debug/TT"), "no hold/debug/FF item"),
    "setup count": (remove("signoff/report.json", "; 3 of 5 endpoints miss, by 0.08 ns in all"),
                    "no count of missed endpoints"),
    "sta file": (delete("signoff/timing/debug/SS/sta.tsv"), "sta.tsv is missing"),
    "endpoint clock": (append("signoff/timing/func/SS/sta.tsv", "slack\tmax\tsetup\t0\t-0.1\tu_x/r9/D\tu_x/r8/QN\n"),
                       "u_x/r9/D has no sink row"),
    "slack value": (remove("signoff/timing/func/SS/sta.tsv", "-0.030000", "n/a"), "is not a number"),
    "short row": (append("signoff/timing/func/SS/sta.tsv", "sink\tclk\n"), "needs 3 fields"),
    "totals": (remove("signoff/timing/debug/SS/sta.tsv", "-0.005000", "-0.006000"), "does not add up"),
}


@pytest.mark.parametrize("name", BROKEN)
def test_broken_input_is_an_error(case, name):
    change, message = BROKEN[name]
    change(case)
    result = figures("run", "--run", case / "run", "--signoff", case / "signoff")
    assert result.returncode == 2, result.stdout
    assert message in result.stderr
    assert result.stdout == ""


# OVERFLOW AFTER REPAIR
AFTER_REPAIR_ROW = "global-route overflow after repair (tiles / total)"

ENTRIES = [
    "violation type: Horizontal congestion\n"
    "\tsrcs: net:u_dcache/tag_addr[3] net:u_dcache/wdata[17] net:u_dcache/wdata[18]\n"
    "\tcomment: capacity:6 usage:9 overflow:3\n"
    "\tbbox = (41.0400, 62.1300) - (41.6100, 62.7000) on Layer -\n",
    "violation type: Vertical congestion\n"
    "\tsrcs: net:u_icache/fill_data[40] net:u_icache/fill_data[41]\n"
    "\tcomment: capacity:4 usage:5 overflow:1\n"
    "\tbbox = (27.9300, 0.5700) - (28.5000, 1.1400) on Layer -\n",
    "violation type: Horizontal congestion\n"
    "\tsrcs: net:u_dcache/wdata[2] net:u_dcache/wdata[5] net:u_debug/array_select[1]\n"
    "\tcomment: capacity:6 usage:8 overflow:2\n"
    "\tbbox = (41.6100, 62.1300) - (42.1800, 62.7000) on Layer -\n",
]
REPORT = "".join(ENTRIES)


def write_report(case, text):
    (case / "run" / "reports" / "congestion.rpt").write_text(text)


def test_empty_congestion_report_gives_no_overflow_after_repair(case):
    assert (case / "run" / "reports" / "congestion.rpt").stat().st_size == 0
    data, text = run_figures(case)
    assert data["grt_overflow_after_repair"] == {"tiles": 0, "overflow": 0}
    assert f"| {AFTER_REPAIR_ROW} | 0 / 0 |" in text.splitlines()


def test_overflow_after_repair_counts_entries_and_sums_overflow(case):
    write_report(case, REPORT)
    data, text = run_figures(case)
    assert data["grt_overflow_after_repair"] == {"tiles": 3, "overflow": 6}
    assert f"| {AFTER_REPAIR_ROW} | 3 / 6 |" in text.splitlines()
    assert data["grt_overflow"]["total"] == 3


def test_blank_lines_between_entries_are_accepted(case):
    write_report(case, "\n\n".join(ENTRIES))
    data, _ = run_figures(case)
    assert data["grt_overflow_after_repair"] == {"tiles": 3, "overflow": 6}


FAULTY_REPORTS = {
    "text before the first entry": "[WARNING GRT-0115] Global routing finished with overflow.\n" + REPORT,
    "text after an entry": REPORT.replace(ENTRIES[1], ENTRIES[1] + "Total overflow: 6\n"),
    "entry without comment line": REPORT.replace("\tcomment: capacity:4 usage:5 overflow:1\n", ""),
    "comment without overflow": REPORT.replace("usage:5 overflow:1", "usage:5"),
    "unreadable overflow": REPORT.replace("overflow:1", "overflow:n/a"),
    "entry without srcs line": REPORT.replace("\tsrcs: net:u_icache/fill_data[40] net:u_icache/fill_data[41]\n", ""),
    "last entry cut short": REPORT[:REPORT.rindex("\tbbox")],
}


@pytest.mark.parametrize("name", FAULTY_REPORTS)
def test_faulty_congestion_report_is_an_error(case, name):
    text = FAULTY_REPORTS[name]
    assert text != REPORT
    write_report(case, text)
    result = figures("run", "--run", case / "run", "--signoff", case / "signoff")
    assert result.returncode == 2, result.stdout
    assert result.stdout == ""
    lines = result.stderr.splitlines()
    assert len(lines) == 1 and lines[0].startswith("figures: error:")
    assert "congestion.rpt" in lines[0]


# COMPARE
@pytest.fixture
def baseline(case):
    data, _ = run_figures(case)
    return data


def compare(tmp_path, baseline, candidate, *extra):
    paths = []
    for name, data in [("baseline", baseline), ("candidate", candidate)]:
        paths.append(tmp_path / f"{name}.json")
        paths[-1].write_text(json.dumps(data))
    return figures("compare", "--baseline", paths[0], "--candidate", paths[1], *extra)


def results(output):
    rows = [line.split("|")[1:-1] for line in output.splitlines() if line.startswith("| ") and "---" not in line]
    return {cells[0].strip(): cells[-1].strip() for cells in rows[1:]}


def improved(baseline, share=0.75):
    candidate = copy.deepcopy(baseline)
    for mode in candidate["setup"].values():
        mode["tns_ns"] *= share
        for clock in mode["clocks"].values():
            clock["tns_ns"] *= share
    return candidate


def test_candidate_meeting_every_bar(tmp_path, baseline):
    result = compare(tmp_path, baseline, improved(baseline), "--plan-seconds", "412")
    assert result.returncode == 0, result.stderr
    table = results(result.stdout)
    assert len(table) == 9
    assert set(table.values()) == {"pass"}


def test_unchanged_candidate_fails_the_tns_bars_only(tmp_path, baseline):
    table = results(compare(tmp_path, baseline, baseline).stdout)
    failed = sorted(bar for bar, result in table.items() if result == "FAIL")
    assert failed == ["setup TNS at SS, debug (ns)", "setup TNS at SS, debug, dbg_clk endpoints (ns)",
                      "setup TNS at SS, func (ns)"]
    assert not [bar for bar in table if bar.startswith("brotula plan")]


@pytest.mark.parametrize("tns, expected", [(-0.0639, "pass"), (-0.0641, "FAIL")])
def test_tns_bar_is_a_fifth_below_the_baseline(tmp_path, baseline, tns, expected):
    candidate = improved(baseline)
    candidate["setup"]["func"]["tns_ns"] = tns
    table = results(compare(tmp_path, baseline, candidate).stdout)
    assert table["setup TNS at SS, func (ns)"] == expected


def test_debug_clock_bar_is_judged_on_its_own(tmp_path, baseline):
    candidate = improved(baseline)
    candidate["setup"]["debug"]["clocks"]["dbg_clk"]["tns_ns"] = -0.085
    table = results(compare(tmp_path, baseline, candidate).stdout)
    assert table["setup TNS at SS, debug, dbg_clk endpoints (ns)"] == "FAIL"
    assert table["setup TNS at SS, debug (ns)"] == "pass"


@pytest.mark.parametrize("key, value, expected", [
    ("route_wirelength_um", 1258, "pass"), ("route_wirelength_um", 1259, "FAIL"),
    ("cell_area_um2", 34.79, "pass"), ("cell_area_um2", 34.80, "FAIL"),
    ("drc", 0, "pass"), ("drc", 2, "FAIL"),
])
def test_growth_and_drc_bars(tmp_path, baseline, key, value, expected):
    candidate = improved(baseline)
    candidate[key] = value
    table = results(compare(tmp_path, baseline, candidate).stdout)
    bar = {"route_wirelength_um": "wirelength, detailed route (um)", "cell_area_um2": "standard-cell area (um2)",
           "drc": "routed DRC violations"}[key]
    assert table[bar] == expected


@pytest.mark.parametrize("key, value, expected", [("hold_ns", 0.0, "pass"), ("hold_ns", -0.001, "FAIL"),
                                                  ("output_hold_ns", -0.003, "FAIL")])
def test_hold_bar(tmp_path, baseline, key, value, expected):
    candidate = improved(baseline)
    candidate["hold"]["debug"][key] = value
    table = results(compare(tmp_path, baseline, candidate).stdout)
    assert table["hold WNS at FF, debug (ps)"] == expected
    assert table["hold WNS at FF, func (ps)"] == "pass"


@pytest.mark.parametrize("seconds, expected", [("899", "pass"), ("900", "FAIL")])
def test_plan_time_bar(tmp_path, baseline, seconds, expected):
    table = results(compare(tmp_path, baseline, improved(baseline), "--plan-seconds", seconds).stdout)
    assert table["brotula plan (s)"] == expected


def test_zero_baseline_tns_cannot_be_judged(tmp_path, baseline):
    baseline["setup"]["debug"]["tns_ns"] = 0.0
    result = compare(tmp_path, baseline, improved(baseline))
    assert result.returncode == 2
    assert re.search(r"baseline's setup TNS at SS, debug \(ns\) is 0", result.stderr)
    assert result.stdout == ""


@pytest.mark.parametrize("change, message", [
    (lambda data: data.pop("cell_area_um2"), "has no cell_area_um2"),
    (lambda data: data["setup"].pop("debug"), "the modes differ"),
    (lambda data: data["setup"]["debug"]["clocks"].pop("dbg_clk"), "no setup TNS for debug on dbg_clk"),
])
def test_incomplete_figures_are_an_error(tmp_path, baseline, change, message):
    candidate = improved(baseline)
    change(candidate)
    result = compare(tmp_path, baseline, candidate)
    assert result.returncode == 2
    assert message in result.stderr
