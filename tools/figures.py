#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SLOW = "SS"
FAST = "FF"
ARRAY_CLOCKS = {"func": "clk", "debug": "dbg_clk"}
STAGES = ["2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn", "3_1_place_gp_skip_io",
          "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route",
          "5_3_fillcell", "6_1_fill", "6_report", "6_1_merge"]

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
MISSES = re.compile(rf"(\d+) of (\d+) endpoints miss, by ({NUMBER}) ns in all")
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)

# RELEASE BARS
TNS_SHARE = 0.8
GROWTH = 1.02
PLAN_LIMIT_SECONDS = 900
TNS_BARS = [("func", None), ("debug", None), ("debug", "dbg_clk")]
# The core flow notes (Baseline): the TNS bars are judged only against a baseline whose slow-corner
# WNS is negative and between 5 and 10% of the period, on clk in func and on dbg_clk's endpoints in
# debug.
CALIBRATED = [("func", "clk"), ("debug", "dbg_clk")]
WINDOW = (0.05, 0.10)

# The congestion reports of every route whose result the core flow keeps: the global route step's
# first route, its incremental routes after each repair, and the full route before detailed routing.
KEPT_ROUTES = ["congestion", "congestion_post_repair_design", "congestion_post_repair_timing",
               "congestion_post_recover_power", "congestion_route"]


class FiguresError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise FiguresError(f"{path} is missing")
    return path.read_text(errors="replace")


def last_match(path, pattern, what):
    matches = list(re.finditer(pattern, read_text(path), re.MULTILINE))
    if not matches:
        raise FiguresError(f"{path} has no {what} line")
    return matches[-1]


def agrees(value, reference):
    return abs(value - reference) <= 1e-6 + 5e-4 * abs(reference)


# SIGNOFF REPORT
def read_items(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FiguresError(f"{path} is not valid JSON ({error})") from None
    items = {}
    for check in (report.get("checks") or {}).values():
        for item in check.get("items", []):
            if "name" not in item:
                raise FiguresError(f"{path} has a check item without a name")
            items[item["name"]] = item
    if not items:
        raise FiguresError(f"{path} holds no check items")
    return items, path


def item_slack(items, path, name):
    if name not in items:
        raise FiguresError(f"{path} has no {name} item")
    text = items[name].get("text", "")
    match = re.match(rf"({NUMBER}) ns\b", text)
    if not match:
        raise FiguresError(f"{path}: cannot read the slack of {name} from '{text}'")
    return float(match.group(1)), text


def setup_item(items, path, mode):
    name = f"setup/{mode}/{SLOW}"
    wns, text = item_slack(items, path, name)
    misses = MISSES.search(text)
    if misses:
        return {"wns_ns": wns, "tns_ns": -float(misses.group(3)), "failing": int(misses.group(1)),
                "endpoints": int(misses.group(2))}
    if wns < 0:
        raise FiguresError(f"{path}: {name} is negative but gives no count of missed endpoints ('{text}')")
    return {"wns_ns": wns, "tns_ns": 0.0, "failing": 0, "endpoints": None}


# ENDPOINTS BY CLOCK
def tsv_rows(path):
    for number, line in enumerate(read_text(path).splitlines(), 1):
        yield number, line.split("\t")


def field_count(path, number, fields, count):
    if len(fields) < count:
        raise FiguresError(f"{path}:{number}: a {fields[0]} row needs {count} fields, not {len(fields)}")


def read_endpoints(path):
    masters, periods, sinks, array_pins, slacks = {}, {}, {}, set(), {}
    for number, fields in tsv_rows(path):
        kind = fields[0]
        if kind == "clock":
            field_count(path, number, fields, 4)
            masters[fields[1]] = fields[3]
            try:
                periods[fields[1]] = float(fields[2])
            except ValueError:
                raise FiguresError(f"{path}:{number}: period '{fields[2]}' is not a number") from None
        elif kind == "sink":
            field_count(path, number, fields, 3)
            instance = fields[2].rpartition("/")[0]
            if sinks.setdefault(instance, fields[1]) != fields[1]:
                raise FiguresError(f"{path}:{number}: {instance} is reached by {sinks[instance]} and {fields[1]}")
        elif kind == "macro_pin":
            field_count(path, number, fields, 2)
            array_pins.add(fields[1])
        # Rows on top-level ports are left out, as signoff's setup item leaves
        # them out, and an endpoint reached in several path groups keeps its worst.
        elif kind == "slack" and fields[1:4] == ["max", "setup", "0"]:
            field_count(path, number, fields, 6)
            try:
                slack = float(fields[4])
            except ValueError:
                raise FiguresError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not masters:
        raise FiguresError(f"{path} has no clock rows")
    if not slacks:
        raise FiguresError(f"{path} has no setup slack rows")
    return masters, periods, sinks, array_pins, slacks


def master_of(clock, masters, path):
    seen = set()
    while masters.get(clock):
        if clock in seen:
            raise FiguresError(f"{path}: the masters of {clock} form a loop")
        seen.add(clock)
        clock = masters[clock]
    if clock not in masters:
        raise FiguresError(f"{path}: clock {clock} has no clock row")
    return clock


def split_by_clock(path, array_clock):
    masters, periods, sinks, array_pins, slacks = read_endpoints(path)
    # Arrays get no sink row, and the modes pick the array clock by case
    # analysis, so an array pin is put on the clock that the mode passes.
    clocks = {}
    for endpoint, slack in slacks.items():
        if endpoint in array_pins:
            if array_clock is None:
                raise FiguresError(f"{path}: array endpoint {endpoint} needs an --array-clock for this mode")
            clock = array_clock
        else:
            instance = endpoint.rpartition("/")[0]
            if instance not in sinks:
                raise FiguresError(f"{path}: endpoint {endpoint} has no sink row, so its clock is unknown")
            clock = sinks[instance]
        master = master_of(clock, masters, path)
        figures = clocks.setdefault(master, {"wns_ns": slack, "tns_ns": 0.0, "failing": 0, "endpoints": 0,
                                             "period_ns": periods[master]})
        figures["wns_ns"] = min(figures["wns_ns"], slack)
        figures["endpoints"] += 1
        if slack < 0:
            figures["tns_ns"] += slack
            figures["failing"] += 1
    for figures in clocks.values():
        figures["tns_ns"] = round(figures["tns_ns"], 6)
    return dict(sorted(clocks.items()))


def add_up(path, mode, signoff, clocks):
    total = {"wns_ns": min(figures["wns_ns"] for figures in clocks.values()),
             "tns_ns": round(sum(figures["tns_ns"] for figures in clocks.values()), 6),
             "failing": sum(figures["failing"] for figures in clocks.values()),
             "endpoints": sum(figures["endpoints"] for figures in clocks.values())}

    # signoff rounds its figures, so they only confirm the sums of the rows
    problems = []
    if not agrees(total["tns_ns"], signoff["tns_ns"]):
        problems.append(f"TNS {total['tns_ns']:.6f} ns against {signoff['tns_ns']} ns")
    if total["failing"] != signoff["failing"]:
        problems.append(f"{total['failing']} failing endpoints against {signoff['failing']}")
    if not agrees(total["wns_ns"], signoff["wns_ns"]):
        problems.append(f"WNS {total['wns_ns']:.6f} ns against {signoff['wns_ns']} ns")
    if signoff["endpoints"] is not None and total["endpoints"] != signoff["endpoints"]:
        problems.append(f"{total['endpoints']} endpoints against {signoff['endpoints']}")
    if problems:
        raise FiguresError(f"{path} does not add up to setup/{mode}/{SLOW}: " + ", ".join(problems))
    return dict(total, clocks=clocks)


def timing(signoff, array_clocks):
    items, report = read_items(signoff)
    modes = list(dict.fromkeys(name.split("/")[1] for name in items if re.fullmatch(rf"setup/[^/]+/{SLOW}", name)))
    if not modes:
        raise FiguresError(f"{report} has no setup items at {SLOW}")
    setup, hold = {}, {}
    for mode in modes:
        path = signoff / "timing" / mode / SLOW / "sta.tsv"
        clocks = split_by_clock(path, array_clocks.get(mode))
        setup[mode] = add_up(path, mode, setup_item(items, report, mode), clocks)
        hold[mode] = {"hold_ns": item_slack(items, report, f"hold/{mode}/{FAST}")[0],
                      "output_hold_ns": item_slack(items, report, f"output_hold/{mode}/{FAST}")[0]}
    return setup, hold


# FLOW LOGS
def congestion_total(path):
    lines = read_text(path).splitlines()
    headers = [index for index, line in enumerate(lines) if "[INFO GRT-0096]" in line]
    if not headers:
        raise FiguresError(f"{path} has no GRT-0096 congestion table")
    for line in lines[headers[-1] + 1:]:
        if line.startswith("Total"):
            match = re.fullmatch(r"Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*", line)
            if not match:
                raise FiguresError(f"{path}: cannot read the congestion table's Total line '{line}'")
            return {"usage_pct": float(match.group(3)), "max_horizontal": int(match.group(4)),
                    "max_vertical": int(match.group(5)), "total": int(match.group(6))}
    raise FiguresError(f"{path}: the last GRT-0096 table has no Total line")


def congestion_tiles(path):
    # The core flow makes each kept route's report empty before the route, and the router writes the
    # congested tiles of a route that keeps overflow, so an empty report means none.
    if not path.is_file():
        raise FiguresError(f"{path} is missing; the core flow makes it before its route, so the run "
                           "predates that or did not reach the route")
    kinds = [r"violation type: \S", r"\s+srcs:", r"\s+comment:.*\boverflow:(\d+)\b", r"\s+bbox = \("]
    tiles, overflow, position, start = 0, 0, 0, 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() and position == 0:
            continue
        match = re.match(kinds[position], line)
        if not match:
            where = f"entry of line {start}" if position else "no entry"
            raise FiguresError(f"{path} line {number} cannot be read ({where}): '{line.strip()}'")
        if position == 0:
            start = number
        if position == 2:
            overflow += int(match.group(1))
        position = (position + 1) % len(kinds)
        if position == 0:
            tiles += 1
    if position:
        raise FiguresError(f"{path}: the entry of line {start} is cut short")
    return {"tiles": tiles, "overflow": overflow}


def channel_overflow(path):
    # brotula check's channel_overflow rule on the kept routes' reports (check.json)
    if path is None:
        return None
    try:
        document = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FiguresError(f"{path} is not valid JSON ({error})") from None
    if not isinstance(document, dict) or document.get("schema") != "brotula-check":
        document = {}
    rules = document.get("rules")
    rule = rules.get("channel_overflow") if isinstance(rules, dict) else None
    if not isinstance(rule, dict) or rule.get("status") not in ("pass", "fail", "not judged") \
            or not isinstance(rule.get("violations", []), list):
        raise FiguresError(f"{path} has no channel_overflow rule, so it was not written by brotula check")
    entries = document.get("congestion") or []
    if not isinstance(entries, list) or not all(isinstance(entry, dict) and "path" in entry for entry in entries):
        raise FiguresError(f"{path}: its congestion list cannot be read")
    return {"status": rule["status"], "gcells": len(rule.get("violations", [])),
            "reports": [entry["path"] for entry in entries]}


def channel_text(overflow):
    if overflow is None:
        return "not judged (no brotula check given)"
    return f"{overflow['gcells']} ({overflow['status']}, {len(overflow['reports'])} reports)"


def cell_usage(path):
    text = read_text(path)
    start = text.rfind("Cell type report:")
    if start < 0:
        raise FiguresError(f"{path} has no cell type report")
    rows = {}
    for line in text[start:].splitlines()[1:]:
        match = re.fullmatch(r"\s+(\S.*?)\s+(\d+)\s+(\d+(?:\.\d+)?)\s*", line)
        if not match:
            break
        rows[match.group(1)] = float(match.group(3))
        if match.group(1) == "Total":
            break
    for name in ["Total", "Macro"]:
        if name not in rows:
            raise FiguresError(f"{path}: the cell type report has no {name} row")
    return rows


def design_area(logs):
    # SKIP_REPORT_METRICS keeps report_design_area out of the final report, so
    # the fill step's line, the last one after routing, stands in for it.
    for name in ["6_report.log", "5_3_fillcell.log"]:
        path = logs / name
        matches = re.findall(r"^Design area (\d+(?:\.\d+)?) um\^2 (\d+(?:\.\d+)?)% utilization\.", read_text(path),
                             re.MULTILINE)
        if matches:
            return float(matches[-1][0]), float(matches[-1][1]), name
    raise FiguresError(f"neither 6_report.log nor 5_3_fillcell.log in {logs} has a Design area line")


def hold_buffers(path):
    text = read_text(path)
    if not re.search(r"^\s*endmodule\b", text, re.MULTILINE):
        raise FiguresError(f"{path} has no endmodule, so it is not a whole netlist")
    names = [match.group(2) for match in INSTANCE.finditer(text) if match.group(1) != "module"]
    if not names:
        raise FiguresError(f"{path} has no instances")
    return sum(1 for name in names if re.fullmatch(r"hold\d+", name.lstrip("\\").rpartition("/")[2]))


def stage_times(logs):
    missing = [name for name in STAGES if not (logs / f"{name}.log").is_file()]
    if missing:
        raise FiguresError(f"{logs} has no log of " + ", ".join(missing))
    stages = {}
    for path in sorted(logs.glob("*.log"), key=lambda path: (STAGES + [path.stem]).index(path.stem)):
        matches = ELAPSED.findall(read_text(path))
        if not matches:
            raise FiguresError(f"{path} has no 'Elapsed time ... Peak memory' line")
        hours, minutes, seconds, memory = matches[-1]
        stages[path.stem] = {"seconds": round(int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds), 2),
                             "peak_kb": int(memory)}
    return stages


def physical(run):
    logs = run / "logs"
    route = logs / "5_2_route.log"
    grt = logs / "5_1_grt.log"
    report = logs / "6_report.log"
    cells = cell_usage(report)
    area, utilization, area_log = design_area(logs)
    return {
        "drc": int(last_match(route, r"Number of violations = (\d+)\.", "'Number of violations'").group(1)),
        "route_wirelength_um": int(last_match(route, r"^Total wire length = (\d+) um\.", "'Total wire length'")
                                   .group(1)),
        "grt_wirelength_um": int(last_match(grt, r"\[INFO GRT-0018\] Total wirelength: (\d+) um", "GRT-0018")
                                 .group(1)),
        "grt_overflow": congestion_total(grt),
        "grt_overflow_kept": {name: congestion_tiles(run / "reports" / f"{name}.rpt") for name in KEPT_ROUTES},
        "cell_area_um2": round(cells["Total"] - cells["Macro"] - cells.get("Fill cell", 0.0), 2),
        "macro_area_um2": cells["Macro"],
        "fill_area_um2": cells.get("Fill cell", 0.0),
        "design_area_um2": area,
        "utilization_pct": utilization,
        "design_area_log": area_log,
        "hold_buffers": hold_buffers(run / "results" / "6_final.v"),
        "stages": stage_times(logs),
    }


# TABLES
def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def clock_time(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours}:{minutes:02d}:{seconds:02d}" if hours else f"{minutes}:{seconds:02d}"


def run_tables(figures):
    setup_rows = []
    for mode, total in figures["setup"].items():
        groups = [("all", total)] + [(f"on {clock}", group) for clock, group in total["clocks"].items()]
        for label, group in groups:
            setup_rows.append([mode, label, group["endpoints"], f"{group['wns_ns'] * 1000:.1f}",
                               f"{group['tns_ns']:.3f}", group["failing"]])
    hold_rows = [[mode, f"{hold['hold_ns'] * 1000:.1f}", f"{hold['output_hold_ns'] * 1000:.1f}"]
                 for mode, hold in figures["hold"].items()]
    overflow = figures["grt_overflow"]
    physical_rows = [
        ["routed DRC violations", figures["drc"]],
        ["wirelength, detailed route", f"{figures['route_wirelength_um']:,} um"],
        ["wirelength, global route", f"{figures['grt_wirelength_um']:,} um"],
        ["global-route overflow, first route (max H / max V / total)",
         f"{overflow['max_horizontal']} / {overflow['max_vertical']} / {overflow['total']}"],
        *[[f"global-route overflow, {name}.rpt (tiles / total)", f"{kept['tiles']} / {kept['overflow']}"]
          for name, kept in figures["grt_overflow_kept"].items()],
        ["global-route overflow in macro channels, kept routes (gcells)", channel_text(figures["channel_overflow"])],
        ["standard-cell area", f"{figures['cell_area_um2']:,.1f} um2"],
        ["arrays", f"{figures['macro_area_um2']:,.1f} um2"],
        ["design area and utilization",
         f"{figures['design_area_um2']:,.0f} um2, {figures['utilization_pct']:g}% ({figures['design_area_log']})"],
        ["hold buffers", f"{figures['hold_buffers']:,}"],
    ]
    stages = figures["stages"]
    stage_rows = [[name, clock_time(stage["seconds"]), f"{stage['peak_kb'] / 1e6:.2f}"]
                  for name, stage in stages.items()]
    stage_rows.append(["all", clock_time(sum(stage["seconds"] for stage in stages.values())), ""])
    return "\n\n".join([
        f"Setup at {SLOW}, array endpoints on "
        + ", ".join(f"{clock} in {mode}" for mode, clock in figures["array_clocks"].items()) + ".",
        table(["mode", "endpoints", "number", "WNS (ps)", "TNS (ns)", "failing"], setup_rows),
        f"Hold at {FAST}.",
        table(["mode", "hold WNS (ps)", "output hold WNS (ps)"], hold_rows),
        table(["figure", "value"], physical_rows),
        table(["stage", "wall time", "peak memory (GB)"], stage_rows),
    ])


def run_command(args):
    array_clocks = dict(ARRAY_CLOCKS)
    for entry in args.array_clock:
        mode, _, clock = entry.partition("=")
        if not mode or not clock:
            raise FiguresError(f"--array-clock takes MODE=CLOCK, not '{entry}'")
        array_clocks[mode] = clock
    for path in [args.run, args.signoff]:
        if not path.is_dir():
            raise FiguresError(f"{path} is not a folder")

    setup, hold = timing(args.signoff, array_clocks)
    figures = {"run": str(args.run), "signoff": str(args.signoff),
               "array_clocks": {mode: array_clocks[mode] for mode in setup if mode in array_clocks},
               "setup": setup, "hold": hold}
    figures.update(physical(args.run))
    figures["channel_overflow"] = channel_overflow(args.check)

    if args.json:
        args.json.write_text(json.dumps(figures, indent=1) + "\n")
    print(run_tables(figures))
    return 0


# COMPARE
def load_figures(path):
    try:
        figures = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FiguresError(f"{path} is not valid JSON ({error})") from None
    for key in ["drc", "route_wirelength_um", "cell_area_um2", "setup", "hold"]:
        if key not in figures:
            raise FiguresError(f"{path} has no {key}, so it was not written by figures.py run")
    for mode, hold in figures["hold"].items():
        if not {"hold_ns", "output_hold_ns"} <= set(hold):
            raise FiguresError(f"{path} lacks a hold figure of {mode}")
    return figures


def setup_tns(figures, path, mode, clock):
    group = figures["setup"].get(mode)
    if group is not None and clock is not None:
        group = group.get("clocks", {}).get(clock)
    if group is None or "tns_ns" not in group:
        raise FiguresError(f"{path} has no setup TNS for {mode}" + (f" on {clock}" if clock else ""))
    return group["tns_ns"]


def calibration_rows(baseline):
    """One row for each clock of the calibration window, and the reasons why the baseline is outside it."""
    rows, reasons = [], []
    low, high = WINDOW
    for mode, clock in CALIBRATED:
        label = f"baseline's WNS at {SLOW}, {mode}, {clock} endpoints (share of the period)"
        group = baseline["setup"].get(mode, {}).get("clocks", {}).get(clock, {})
        wns, period = group.get("wns_ns"), group.get("period_ns")
        if not all(isinstance(value, (int, float)) for value in (wns, period)) or period <= 0:
            rows.append([label, f"{low:.0%} to {high:.0%}", "no WNS or period", "", False])
            reasons.append(f"the baseline's figures have no WNS or period of {clock} in {mode}")
            continue

        # Whole femtoseconds, so that a WNS of exactly 5 or 10% of the period is inside.
        share = -wns / period
        miss, edges = round(-wns * 1e6), [round(edge * period * 1e6) for edge in WINDOW]
        inside = wns < 0 and edges[0] <= miss <= edges[1]
        rows.append([label, f"{low:.0%} to {high:.0%}", f"{wns * 1000:.1f} ps ({share:.1%} of {period * 1000:g} ps)",
                     "", inside])
        if not inside:
            reasons.append(f"the baseline's {clock} endpoints in {mode} are at {share:.1%} of the period")
    return rows, reasons


def compare_rows(baseline, candidate, plan_seconds, paths):
    """The rows of the bars, and the reasons why the TNS rows cannot pass whatever the totals."""
    rows = [["routed DRC violations", "0", baseline["drc"], candidate["drc"], candidate["drc"] == 0]]

    # Both totals are zero or negative, so the bar is |candidate| <= 0.8 |baseline|, and it holds only
    # against a calibrated baseline.
    calibration, reasons = calibration_rows(baseline)
    rows += calibration
    for mode, clock in TNS_BARS:
        label = f"setup TNS at {SLOW}, {mode}" + (f", {clock} endpoints" if clock else "") + " (ns)"
        base = setup_tns(baseline, paths[0], mode, clock)
        cand = setup_tns(candidate, paths[1], mode, clock)
        if base == 0:
            raise FiguresError(f"the baseline's {label} is 0, so a reduction of {1 - TNS_SHARE:.0%} cannot be judged")
        rows.append([label, f"{TNS_SHARE * base:.3f} or better", f"{base:.3f}", f"{cand:.3f}",
                     abs(cand) <= TNS_SHARE * abs(base) and not reasons])

    # Bar 1 of the requirements: no global-route overflow in any macro channel. Only a judged rule
    # with no violation passes.
    overflow = candidate.get("channel_overflow")
    if overflow is None:
        raise FiguresError(f"{paths[1]} has no channel overflow (figures.py run --check), so bar 1 cannot be judged")
    unjudged = [name for name in KEPT_ROUTES if name not in {Path(report).stem for report in overflow["reports"]}]
    base = baseline.get("channel_overflow")
    rows.append(["global-route overflow in macro channels, kept routes (gcells)", "0",
                 base["gcells"] if base else "",
                 f"{overflow['gcells']} ({overflow['status']}" + (f", {', '.join(unjudged)} not judged)" if unjudged
                                                                  else ")"),
                 overflow["status"] == "pass" and not unjudged])

    for label, key, unit in [("wirelength, detailed route", "route_wirelength_um", "um"),
                             ("standard-cell area", "cell_area_um2", "um2")]:
        base, cand = baseline[key], candidate[key]
        rows.append([f"{label} ({unit})", f"at most {GROWTH * base:,.1f}", f"{base:,}", f"{cand:,}",
                     cand <= GROWTH * base])

    for mode, hold in candidate["hold"].items():
        worst = min(hold["hold_ns"], hold["output_hold_ns"])
        base = baseline["hold"].get(mode)
        base_text = f"{min(base['hold_ns'], base['output_hold_ns']) * 1000:.1f}" if base else ""
        rows.append([f"hold WNS at {FAST}, {mode} (ps)", "0 or more", base_text, f"{worst * 1000:.1f}", worst >= 0])

    if plan_seconds is not None:
        rows.append(["brotula plan (s)", f"under {PLAN_LIMIT_SECONDS}", "", f"{plan_seconds:g}",
                     plan_seconds < PLAN_LIMIT_SECONDS])
    return rows, reasons


def compare_command(args):
    baseline = load_figures(args.baseline)
    candidate = load_figures(args.candidate)
    if sorted(baseline["setup"]) != sorted(candidate["setup"]):
        raise FiguresError(f"the modes differ: {sorted(baseline['setup'])} in {args.baseline}, "
                           f"{sorted(candidate['setup'])} in {args.candidate}")
    rows, reasons = compare_rows(baseline, candidate, args.plan_seconds, (args.baseline, args.candidate))
    for row in rows:
        row[-1] = "pass" if row[-1] else "FAIL"
    print(f"Baseline {baseline.get('run', args.baseline)}, candidate {candidate.get('run', args.candidate)}.\n")
    print(table(["bar", "limit", "baseline", "candidate", "result"], rows))
    failed = [row[0] for row in rows if row[-1] != "pass"]
    if reasons:
        print(f"\nEvery setup TNS row fails: the baseline is outside the calibration window of "
              f"{WINDOW[0]:.0%} to {WINDOW[1]:.0%} of the period, since " + "; ".join(reasons) + ".")
    if failed:
        print(f"\n{len(failed)} of {len(rows)} bars fail: " + "; ".join(failed))
        return 1
    print(f"\nEvery one of {len(rows)} bars passes.")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="figures")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="figures of one routed run and its signoff output")
    run.add_argument("--run", type=Path, required=True, help="ORFS run folder (logs/, results/)")
    run.add_argument("--signoff", type=Path, required=True, help="signoff output folder (report.json, timing/)")
    run.add_argument("--json", type=Path, help="also write the figures here")
    run.add_argument("--check", type=Path, help="check.json of brotula check on the run, with the kept routes' "
                                                "congestion reports")
    run.add_argument("--array-clock", action="append", default=[], metavar="MODE=CLOCK",
                     help="clock that a mode passes to the arrays (default: func=clk, debug=dbg_clk)")
    compare = commands.add_parser("compare", help="release bars of a candidate against the baseline")
    compare.add_argument("--baseline", type=Path, required=True)
    compare.add_argument("--candidate", type=Path, required=True)
    compare.add_argument("--plan-seconds", type=float, help="wall time of brotula plan on the candidate")
    args = parser.parse_args()
    try:
        return run_command(args) if args.command == "run" else compare_command(args)
    except FiguresError as error:
        print(f"figures: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
