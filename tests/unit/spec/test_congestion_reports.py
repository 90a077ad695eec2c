import json
import os

import pytest

from test_extract_tool import mini_routed, needs_openroad

from .test_stale_congestion import PLACED_NS, SECOND_NS, gives_time, planted, sha256, stamped

FIRST = "congestion.rpt"
REPAIR = "congestion_post_repair_design.rpt"


def check_reports(folder, odb, reports, placed, out="out"):
    from brotula.cli import main

    settings = folder / "settings.toml"
    settings.write_text("halo_um = 2.0\n")
    arguments = ["check", "--odb", str(odb), "--settings", str(settings), "--out", str(folder / out),
                 "--placed", str(placed)]
    for report in reports:
        arguments += ["--congestion", str(report)]
    status = main(arguments)
    path = folder / out / "check.json"
    return status, json.loads(path.read_text()) if path.exists() else None


def routed(folder, congested):
    """The mini block routed at 0.95, its placed database, and a report for each entry of congested:
    the 0.95 route's report when true, else the empty one that the flow makes before a route. Each
    report is named after a route of the flow, with its offset from the placed database in seconds."""
    routes_folder, routes = mini_routed()
    placed = stamped(folder / "inputs" / "3_place.odb", routes_folder / "placed.odb", PLACED_NS)
    reports = []
    for name, (full, offset) in zip((FIRST, REPAIR), congested):
        reports.append(stamped(folder / "inputs" / name, routes[0.95] if full else None,
                               PLACED_NS + offset * SECOND_NS))
    return routes_folder / "routed-0.95.odb", reports, placed


def entry(report, placed, stale):
    return {"path": str(report), "sha256": sha256(report), "mtime_ns": os.stat(report).st_mtime_ns,
            "placed": {"path": str(placed), "mtime_ns": PLACED_NS}, "stale": stale}


def entries(report):
    lines = report.read_text().splitlines()
    return [number for number, line in enumerate(lines, 1) if line.startswith("violation type:")]


# EVERY REPORT JUDGED

@needs_openroad
def test_congestion_of_the_second_report_fails_and_names_it(tmp_path):
    odb, (first, second), placed = routed(tmp_path, [(False, 1), (True, 2)])
    status, document = check_reports(tmp_path, odb, [first, second], placed)
    assert status == 1
    overflow = document["rules"]["channel_overflow"]
    assert overflow["status"] == "fail"
    assert overflow["checked"] == len(entries(second))
    assert overflow["violations"], "the 0.95 route shows no congestion in a channel"
    for violation in overflow["violations"]:
        assert violation.get("report") == str(second), violation
        assert violation["line"] in entries(second), violation
        assert violation["message"].endswith(f"({REPAIR} line {violation['line']})"), violation["message"]

    assert document["congestion"] == [entry(first, placed, False), entry(second, placed, False)]
    assert document["version"] == 2


@pytest.fixture(scope="module")
def both_empty(tmp_path_factory):
    from brotula.check import run_check

    folder = tmp_path_factory.mktemp("both_empty")
    odb, reports, placed = routed(folder, [(False, 0), (False, 1)])
    settings = folder / "settings.toml"
    settings.write_text("halo_um = 2.0\n")
    passed = run_check(odb, congestion=reports, placed=placed, settings=settings, out=folder / "out")
    return passed, json.loads((folder / "out" / "check.json").read_text()), reports, placed


@needs_openroad
def test_two_empty_reports_pass(both_empty):
    passed, document, reports, placed = both_empty
    assert passed is True
    assert document["congestion"] == [entry(report, placed, False) for report in reports]
    overflow = document["rules"]["channel_overflow"]
    assert (overflow["status"], overflow["checked"], overflow["violations"]) == ("pass", 0, [])


@needs_openroad
def test_two_empty_reports_give_the_remark_of_the_rule(both_empty):
    _, document, _, _ = both_empty
    assert document["rules"]["channel_overflow"]["remark"] == "the reports list no congested gcell"


# STALE REPORT AMONG OTHERS

@needs_openroad
def test_one_stale_report_stops_every_gcell_from_being_judged(tmp_path):
    odb, (stale, fresh), placed = routed(tmp_path, [(False, -1), (True, 1)])
    status, document = check_reports(tmp_path, odb, [stale, fresh], placed)
    assert status == 1
    overflow = document["rules"]["channel_overflow"]
    assert len(overflow["violations"]) == 1, "the gcells of a fresh report were judged beside a stale one"
    assert (overflow["status"], overflow["checked"]) == ("fail", 0)
    message = overflow["violations"][0]["message"]
    assert FIRST in message and placed.name in message and REPAIR not in message, message
    assert gives_time(message, PLACED_NS - SECOND_NS) and gives_time(message, PLACED_NS), message

    assert document["congestion"] == [entry(stale, placed, True), entry(fresh, placed, False)]
    assert (tmp_path / "out" / "check.md").is_file()


# REPORT GIVEN TWICE

@needs_openroad
@pytest.mark.parametrize("spelling", ["same", "relative"])
def test_report_given_twice_is_an_error(tmp_path, capsys, monkeypatch, spelling):
    odb, (report,), placed = routed(tmp_path, [(False, 1)])
    planted(tmp_path / "out")
    again = report
    if spelling == "relative":
        monkeypatch.chdir(report.parent)
        again = report.name
    status, document = check_reports(tmp_path, odb, [report, again], placed)
    errors = [line for line in capsys.readouterr().err.splitlines() if line.startswith("brotula: error: ")]
    assert (status, document) == (2, None)
    assert len(errors) == 1, errors
    assert not list((tmp_path / "out").iterdir()), "an output of the earlier check is left"
