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
KEPT_ROUTES = ["congestion", "congestion_post_repair_design", "congestion_post_repair_timing",
               "congestion_post_recover_power", "congestion_route"]
CHANNEL_ROW = "global-route overflow in macro channels, kept routes (gcells)"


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


def table_row(text, label):
    rows = [line for line in text.splitlines() if line.startswith(f"| {label} |")]
    assert len(rows) == 1, text
    return rows[0]


# RUN FIGURES
def test_setup_is_split_by_clock(case):
    data, text = run_figures(case)
    func, debug = data["setup"]["func"], data["setup"]["debug"]
    assert (func["wns_ns"], func["tns_ns"], func["failing"], func["endpoints"]) == (-0.04, -0.08, 3, 5)
    assert func["clocks"]["clk"] == {"wns_ns": -0.04, "tns_ns": -0.07, "failing": 2, "endpoints": 4,
                                     "period_ns": 0.5}
    assert func["clocks"]["dbg_clk"] == {"wns_ns": -0.01, "tns_ns": -0.01, "failing": 1, "endpoints": 1,
                                         "period_ns": 0.64}
    assert debug["clocks"]["dbg_clk"] == {"wns_ns": -0.06, "tns_ns": -0.085, "failing": 3, "endpoints": 3,
                                          "period_ns": 0.64}
    assert debug["clocks"]["clk"] == {"wns_ns": -0.015, "tns_ns": -0.015, "failing": 1, "endpoints": 2,
                                      "period_ns": 0.5}
    assert data["array_clocks"] == {"func": "clk", "debug": "dbg_clk"}
    assert "| debug | on dbg_clk | 3 | -60.0 | -0.085 | 3 |" in text.splitlines()


def test_clock_takes_the_period_of_its_master(case):
    # The masters' clock rows no longer match their create_clock rows, and the generated clocks run at
    # twice their master's period
    for mode, old, new in [("func", "clk\t0.500000\t\t", "clk\t0.550000\t\t"),
                           ("func", "clk_array\t0.500000", "clk_array\t1.100000"),
                           ("debug", "dbg_clk\t0.640000\t\t", "dbg_clk\t0.695000\t\t"),
                           ("debug", "dbg_array\t0.640000", "dbg_array\t1.390000")]:
        edit(case / "signoff" / "timing" / mode / "SS" / "sta.tsv", f"clock\t{old}", f"clock\t{new}")
    data, _ = run_figures(case)
    periods = {mode: {clock: group["period_ns"] for clock, group in figures["clocks"].items()}
               for mode, figures in data["setup"].items()}
    assert periods == {"func": {"clk": 0.55, "dbg_clk": 0.64}, "debug": {"clk": 0.5, "dbg_clk": 0.695}}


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
    **{f"{name} report": (delete(f"run/reports/{name}.rpt"), f"reports/{name}.rpt is missing")
       for name in KEPT_ROUTES},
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


# OVERFLOW OF THE KEPT ROUTES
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

# The case's reports: one congested tile after the design repair, none elsewhere
CASE_KEPT = {name: {"tiles": 0, "overflow": 0} for name in KEPT_ROUTES}
CASE_KEPT["congestion_post_repair_design"] = {"tiles": 1, "overflow": 2}


def kept_row(name):
    return f"global-route overflow, {name}.rpt (tiles / total)"


def write_report(case, text, name="congestion"):
    (case / "run" / "reports" / f"{name}.rpt").write_text(text)


def test_every_kept_route_has_its_own_figures_and_row(case):
    data, text = run_figures(case)
    assert "grt_overflow_after_repair" not in data
    assert list(data["grt_overflow_kept"]) == KEPT_ROUTES
    assert data["grt_overflow_kept"] == CASE_KEPT
    lines = text.splitlines()
    rows = [lines.index(f"| {kept_row(name)} | {counts['tiles']} / {counts['overflow']} |")
            for name, counts in CASE_KEPT.items()]
    assert rows == sorted(rows)


def test_empty_congestion_report_gives_no_overflow(case):
    write_report(case, "", "congestion_post_repair_design")
    data, text = run_figures(case)
    assert data["grt_overflow_kept"]["congestion_post_repair_design"] == {"tiles": 0, "overflow": 0}
    assert f"| {kept_row('congestion_post_repair_design')} | 0 / 0 |" in text.splitlines()


@pytest.mark.parametrize("name", KEPT_ROUTES)
def test_overflow_counts_entries_and_sums_overflow(case, name):
    write_report(case, REPORT, name)
    data, text = run_figures(case)
    assert data["grt_overflow_kept"] == dict(CASE_KEPT, **{name: {"tiles": 3, "overflow": 6}})
    assert f"| {kept_row(name)} | 3 / 6 |" in text.splitlines()
    assert data["grt_overflow"]["total"] == 3


def test_blank_lines_between_entries_are_accepted(case):
    write_report(case, "\n\n".join(ENTRIES))
    data, _ = run_figures(case)
    assert data["grt_overflow_kept"]["congestion"] == {"tiles": 3, "overflow": 6}


FAULTY_REPORTS = {
    "text before the first entry": "[WARNING GRT-0115] Global routing finished with overflow.\n" + REPORT,
    "text after an entry": REPORT.replace(ENTRIES[1], ENTRIES[1] + "Total overflow: 6\n"),
    "entry without comment line": REPORT.replace("\tcomment: capacity:4 usage:5 overflow:1\n", ""),
    "comment without overflow": REPORT.replace("usage:5 overflow:1", "usage:5"),
    "unreadable overflow": REPORT.replace("overflow:1", "overflow:n/a"),
    "entry without srcs line": REPORT.replace("\tsrcs: net:u_icache/fill_data[40] net:u_icache/fill_data[41]\n", ""),
    "last entry cut short": REPORT[:REPORT.rindex("\tbbox")],
}


@pytest.mark.parametrize("report", ["congestion", "congestion_post_recover_power"])
@pytest.mark.parametrize("name", FAULTY_REPORTS)
def test_faulty_congestion_report_is_an_error(case, name, report):
    text = FAULTY_REPORTS[name]
    assert text != REPORT
    write_report(case, text, report)
    result = figures("run", "--run", case / "run", "--signoff", case / "signoff")
    assert result.returncode == 2, result.stdout
    assert result.stdout == ""
    lines = result.stderr.splitlines()
    assert len(lines) == 1 and lines[0].startswith("figures: error:")
    assert f"reports/{report}.rpt" in lines[0]


# CHANNEL OVERFLOW FROM BROTULA CHECK
CASE_REPORTS = [f"run/reports/{name}.rpt" for name in KEPT_ROUTES]


def run_checked(case):
    return run_figures(case, "--check", case / "check.json")


def edit_check(case, change):
    path = case / "check.json"
    document = json.loads(path.read_text())
    change(document)
    path.write_text(json.dumps(document, sort_keys=True, indent=2) + "\n")


def test_channel_overflow_is_taken_from_brotula_check(case):
    data, text = run_checked(case)
    assert data["channel_overflow"] == {"status": "pass", "gcells": 0, "reports": CASE_REPORTS}
    row = table_row(text, CHANNEL_ROW)
    assert "pass" in row and "not judged" not in row


def congested_channel(document):
    rule = document["rules"]["channel_overflow"]
    rule["status"] = "fail"
    rule["checked"] = 3
    for x in [60540, 61110]:
        rule["violations"].append({
            "channel": "u_dcache/ram0:R|u_dcache/ram1:L", "gcell": [x, 124260, x + 570, 124830],
            "kind": "Horizontal congestion", "overflow": 2, "line": 1,
            "report": "run/reports/congestion_route.rpt",
            "message": f"Horizontal congestion (overflow 2) at ({x / 1000:g}, 124.26) - ({(x + 570) / 1000:g}, "
                       "124.83) in u_dcache/ram0:R|u_dcache/ram1:L (congestion_route.rpt line 1)"})
    document["passed"] = False


def test_channel_overflow_counts_the_rule_violations(case):
    edit_check(case, congested_channel)
    data, text = run_checked(case)
    assert data["channel_overflow"] == {"status": "fail", "gcells": 2, "reports": CASE_REPORTS}
    assert "fail" in table_row(text, CHANNEL_ROW)


def unjudged_channels(document):
    document["congestion"] = None
    document["rules"]["channel_overflow"] = {"checked": 0, "judged": False, "notes": [
        "not judged: no congestion report was given"], "remark": "no congestion report was given",
        "status": "not judged", "violations": []}


def test_channel_overflow_not_judged_by_brotula_check(case):
    edit_check(case, unjudged_channels)
    data, text = run_checked(case)
    assert data["channel_overflow"] == {"status": "not judged", "gcells": 0, "reports": []}
    assert "not judged" in table_row(text, CHANNEL_ROW)


def test_without_brotula_check_the_channels_are_not_judged(case):
    data, text = run_figures(case)
    assert "channel_overflow" in data and data["channel_overflow"] is None
    assert "not judged" in table_row(text, CHANNEL_ROW)


def rewrite(text):
    return lambda case: (case / "check.json").write_text(text)


BROKEN_CHECKS = {
    "missing": lambda case: (case / "check.json").unlink(),
    "not JSON": rewrite('{"schema": "brotula-check", "rules": {'),
    "empty": rewrite(""),
    "no schema": lambda case: edit_check(case, lambda document: document.pop("schema")),
    "another schema": lambda case: edit_check(case, lambda document: document.update(schema="signoff-report")),
    "no rules": lambda case: edit_check(case, lambda document: document.pop("rules")),
    "no channel_overflow rule": lambda case: edit_check(case, lambda document: document["rules"].pop(
        "channel_overflow")),
    "no status": lambda case: edit_check(case, lambda document: document["rules"]["channel_overflow"].pop(
        "status")),
    "rules not an object": lambda case: edit_check(case, lambda document: document.update(rules=["channel_overflow"])),
    "a list": rewrite('[{"schema": "brotula-check"}]\n'),
}


@pytest.mark.parametrize("name", BROKEN_CHECKS)
def test_broken_check_is_an_error(case, name):
    BROKEN_CHECKS[name](case)
    result = figures("run", "--run", case / "run", "--signoff", case / "signoff", "--check", case / "check.json",
                     "--json", case / "figures.json")
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stdout == ""
    lines = result.stderr.splitlines()
    assert len(lines) == 1 and lines[0].startswith("figures: error:") and "check.json" in lines[0]
    assert not (case / "figures.json").exists()


# COMPARE
WINDOW_ROWS = {"func": "baseline's WNS at SS, func, clk endpoints (share of the period)",
               "debug": "baseline's WNS at SS, debug, dbg_clk endpoints (share of the period)"}
TNS_ROWS = ["setup TNS at SS, func (ns)", "setup TNS at SS, debug (ns)",
            "setup TNS at SS, debug, dbg_clk endpoints (ns)"]


# The case is inside the calibration window, its clk endpoints in func at 8.0% of the period and its
# dbg_clk endpoints in debug at 9.4%.
@pytest.fixture
def baseline(case):
    data, _ = run_checked(case)
    return data


def compare(tmp_path, baseline, candidate, *extra):
    paths = []
    for name, data in [("baseline", baseline), ("candidate", candidate)]:
        paths.append(tmp_path / f"{name}.json")
        paths[-1].write_text(json.dumps(data))
    return figures("compare", "--baseline", paths[0], "--candidate", paths[1], *extra)


def table_cells(output):
    rows = [line.split("|")[1:-1] for line in output.splitlines() if line.startswith("| ") and "---" not in line]
    return {cells[0].strip(): [cell.strip() for cell in cells[1:]] for cells in rows[1:]}


def below_table(output):
    lines = output.splitlines()
    return "\n".join(lines[max(index for index, line in enumerate(lines) if line.startswith("|")) + 1:])


def results(result):
    # Every compare is also held to its exit status, and a failing one to naming its failing bars
    # below the table.
    table = {bar: cells[-1] for bar, cells in table_cells(result.stdout).items()}
    assert table, result.stdout + result.stderr
    failed = [bar for bar, verdict in table.items() if verdict != "pass"]
    assert result.returncode == (1 if failed else 0), result.stdout + result.stderr
    below = below_table(result.stdout)
    assert all(bar in below for bar in failed), result.stdout
    return table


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
    table = results(result)
    assert len(table) == 12
    assert set(table.values()) == {"pass"}


def test_unchanged_candidate_fails_the_tns_bars_only(tmp_path, baseline):
    result = compare(tmp_path, baseline, baseline)
    assert result.returncode == 1
    table = results(result)
    failed = sorted(bar for bar, result in table.items() if result == "FAIL")
    assert failed == sorted(TNS_ROWS)
    assert not [bar for bar in table if bar.startswith("brotula plan")]


@pytest.mark.parametrize("tns, expected", [(-0.0639, "pass"), (-0.0641, "FAIL")])
def test_tns_bar_is_a_fifth_below_the_baseline(tmp_path, baseline, tns, expected):
    candidate = improved(baseline)
    candidate["setup"]["func"]["tns_ns"] = tns
    table = results(compare(tmp_path, baseline, candidate))
    assert table["setup TNS at SS, func (ns)"] == expected


@pytest.mark.parametrize("share, failed", [(0.038, [WINDOW_ROWS["debug"], *TNS_ROWS]), (0.075, [])])
def test_tns_bars_need_a_calibrated_debug_clock(tmp_path, baseline, share, failed):
    dbg_clk = baseline["setup"]["debug"]["clocks"]["dbg_clk"]
    dbg_clk["wns_ns"] = -round(share * dbg_clk["period_ns"], 6)
    result = compare(tmp_path, baseline, improved(baseline))
    table = results(result)
    assert [bar for bar, verdict in table.items() if verdict != "pass"] == failed
    assert result.returncode == (1 if failed else 0)
    reasons = [line for line in below_table(result.stdout).splitlines() if "calibration window" in line]
    assert len(reasons) == (1 if failed else 0)
    assert all("dbg_clk" in line for line in reasons)


# The case's periods and the frozen periods of the core
@pytest.mark.parametrize("mode, clock, period", [("func", "clk", 1.35), ("func", "clk", 1.255),
                                                 ("debug", "dbg_clk", 0.64), ("debug", "dbg_clk", 0.695)])
@pytest.mark.parametrize("share, offset, expected", [
    (-0.05, 0, "pass"), (-0.05, 0.0001, "FAIL"), (-0.10, 0, "pass"), (-0.10, -0.0001, "FAIL"),
    (0, 0, "FAIL"), (0.05, 0, "FAIL")])
def test_calibration_window_includes_both_ends(tmp_path, baseline, mode, clock, period, share, offset, expected):
    group = baseline["setup"][mode]["clocks"][clock]
    group.update(period_ns=period, wns_ns=round(share * period + offset, 6))
    table = results(compare(tmp_path, baseline, improved(baseline)))
    other = "debug" if mode == "func" else "func"
    assert (table[WINDOW_ROWS[mode]], table[WINDOW_ROWS[other]]) == (expected, "pass")
    assert [table[bar] for bar in TNS_ROWS] == [expected] * 3


def without(mode, clock, key):
    return lambda figures: figures["setup"][mode]["clocks"][clock].pop(key)


def setting(mode, clock, key, value):
    return lambda figures: figures["setup"][mode]["clocks"][clock].update({key: value})


def without_periods(figures):
    for mode in figures["setup"].values():
        for group in mode["clocks"].values():
            group.pop("period_ns")


@pytest.mark.parametrize("change, modes", [(without_periods, ["func", "debug"]),
                                           (without("func", "clk", "period_ns"), ["func"]),
                                           (without("debug", "dbg_clk", "wns_ns"), ["debug"]),
                                           (setting("func", "clk", "period_ns", 0), ["func"]),
                                           (setting("debug", "dbg_clk", "period_ns", None), ["debug"]),
                                           (setting("debug", "dbg_clk", "wns_ns", "-0.05"), ["debug"])])
def test_baseline_without_wns_or_period_fails_the_tns_bars(tmp_path, baseline, change, modes):
    candidate = improved(baseline)
    change(baseline)
    result = compare(tmp_path, baseline, candidate)
    table = results(result)
    failed = [bar for bar, verdict in table.items() if verdict != "pass"]
    assert failed == [WINDOW_ROWS[mode] for mode in modes] + TNS_ROWS
    assert result.returncode == 1 and result.stderr == ""
    assert "calibration window" in below_table(result.stdout)


def test_debug_clock_bar_is_judged_on_its_own(tmp_path, baseline):
    candidate = improved(baseline)
    candidate["setup"]["debug"]["clocks"]["dbg_clk"]["tns_ns"] = -0.085
    table = results(compare(tmp_path, baseline, candidate))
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
    table = results(compare(tmp_path, baseline, candidate))
    bar = {"route_wirelength_um": "wirelength, detailed route (um)", "cell_area_um2": "standard-cell area (um2)",
           "drc": "routed DRC violations"}[key]
    assert table[bar] == expected


@pytest.mark.parametrize("key, value, expected", [("hold_ns", 0.0, "pass"), ("hold_ns", -0.001, "FAIL"),
                                                  ("output_hold_ns", -0.003, "FAIL")])
def test_hold_bar(tmp_path, baseline, key, value, expected):
    candidate = improved(baseline)
    candidate["hold"]["debug"][key] = value
    table = results(compare(tmp_path, baseline, candidate))
    assert table["hold WNS at FF, debug (ps)"] == expected
    assert table["hold WNS at FF, func (ps)"] == "pass"


@pytest.mark.parametrize("seconds, expected", [("899", "pass"), ("900", "FAIL")])
def test_plan_time_bar(tmp_path, baseline, seconds, expected):
    table = results(compare(tmp_path, baseline, improved(baseline), "--plan-seconds", seconds))
    assert table["brotula plan (s)"] == expected


# CHANNEL OVERFLOW BAR
def channel_cells(result):
    return table_cells(result.stdout)[CHANNEL_ROW]


def test_channel_bar_passes_on_a_clean_check_of_every_kept_route(tmp_path, baseline):
    result = compare(tmp_path, baseline, improved(baseline))
    limit, _, _, verdict = channel_cells(result)
    assert (limit, verdict) == ("0", "pass")
    assert results(result)[CHANNEL_ROW] == "pass"


def test_channel_bar_matches_reports_by_file_stem(tmp_path, baseline):
    candidate = improved(baseline)
    candidate["channel_overflow"]["reports"] = [f"/work/build/core/release-brotula/reports/{name}.rpt"
                                                for name in reversed(KEPT_ROUTES)]
    assert results(compare(tmp_path, baseline, candidate))[CHANNEL_ROW] == "pass"


def test_channel_bar_fails_on_congested_channels(tmp_path, baseline):
    candidate = improved(baseline)
    candidate["channel_overflow"].update(status="fail", gcells=2)
    result = compare(tmp_path, baseline, candidate)
    table = results(result)
    assert result.returncode == 1
    assert [bar for bar, verdict in table.items() if verdict == "FAIL"] == [CHANNEL_ROW]
    assert "2" in channel_cells(result)[2]


def test_channel_bar_fails_when_not_judged(tmp_path, baseline):
    candidate = improved(baseline)
    candidate["channel_overflow"] = {"status": "not judged", "gcells": 0, "reports": []}
    result = compare(tmp_path, baseline, candidate)
    assert results(result)[CHANNEL_ROW] == "FAIL"
    assert result.returncode == 1


@pytest.mark.parametrize("missing", [["congestion_route"], ["congestion_post_repair_timing", "congestion_route"],
                                     ["congestion"]])
def test_channel_bar_fails_when_a_kept_route_was_not_checked(tmp_path, baseline, missing):
    candidate = improved(baseline)
    candidate["channel_overflow"]["reports"] = [f"run/reports/{name}.rpt" for name in KEPT_ROUTES
                                                if name not in missing]
    result = compare(tmp_path, baseline, candidate)
    assert results(result)[CHANNEL_ROW] == "FAIL"
    assert result.returncode == 1
    named = channel_cells(result)[2]
    assert [name for name in KEPT_ROUTES if re.search(rf"\b{name}\b", named)] == missing


def test_baseline_needs_no_brotula_check(tmp_path, case):
    unchecked, _ = run_figures(case)
    checked, _ = run_checked(case)
    result = compare(tmp_path, unchecked, improved(checked))
    assert results(result)[CHANNEL_ROW] == "pass"
    assert result.returncode == 0


@pytest.mark.parametrize("change", [lambda data: data.pop("channel_overflow"),
                                    lambda data: data.update(channel_overflow=None)])
def test_candidate_without_channel_overflow_cannot_be_judged(tmp_path, baseline, change):
    candidate = improved(baseline)
    change(candidate)
    result = compare(tmp_path, baseline, candidate)
    assert result.returncode == 2
    assert "candidate.json" in result.stderr
    assert result.stdout == ""


# UNREADABLE FIGURES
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


@pytest.mark.parametrize("role", ["baseline", "candidate"])
def test_unreadable_figures_are_an_error(tmp_path, baseline, role):
    paths = {"baseline": tmp_path / "baseline.json", "candidate": tmp_path / "candidate.json"}
    paths["baseline"].write_text(json.dumps(baseline))
    paths["candidate"].write_text(json.dumps(improved(baseline)))
    paths[role].write_text(paths[role].read_text()[:200])
    result = figures("compare", "--baseline", paths["baseline"], "--candidate", paths["candidate"])
    assert result.returncode == 2
    assert f"{role}.json is not valid JSON" in result.stderr
    paths[role].unlink()
    result = figures("compare", "--baseline", paths["baseline"], "--candidate", paths["candidate"])
    assert result.returncode == 2
    assert f"{role}.json is missing" in result.stderr
