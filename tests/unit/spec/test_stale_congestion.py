import datetime
import hashlib
import json
import os
import shutil

import pytest

from test_extract_tool import mini_routed, needs_openroad

RULES = ("mirror", "pin_facing", "halo", "stranded", "channel_overflow")

# 2026-01-01 00:00:00.123456789 UTC, with the nanoseconds set so that a time kept only to the
# microsecond would show
PLACED_NS = 1_767_225_600_123_456_789
SECOND_NS = 1_000_000_000


def stamped(path, source, ns):
    """A copy of source (or an empty file) at path with its modification time set to ns."""
    path.parent.mkdir(parents=True, exist_ok=True)
    if source is None:
        path.write_text("")
    else:
        shutil.copyfile(source, path)
    os.utime(path, ns=(ns, ns))
    if os.stat(path).st_mtime_ns != ns:
        pytest.fail(f"the file system keeps {os.stat(path).st_mtime_ns} for a time of {ns} ns, so the "
                    "nanosecond comparison cannot be tested here")
    return path


def inputs(tmp_path, congested=False, offset_ns=-SECOND_NS, empty=False):
    """Routed database, congestion report and placed database, the report offset_ns from the
    placed database's modification time. An empty report is the one the flow creates before
    the route."""
    folder, reports = mini_routed()
    adjustment = 0.95 if congested else 0.3
    report = stamped(tmp_path / "inputs" / "congestion.rpt", None if empty else reports[adjustment],
                     PLACED_NS + offset_ns)
    placed = stamped(tmp_path / "inputs" / "3_place.odb", folder / "placed.odb", PLACED_NS)
    return folder / f"routed-{adjustment}.odb", report, placed


def check(tmp_path, odb, congestion=None, placed=None, out="out"):
    from brotula.cli import main

    settings = tmp_path / "settings.toml"
    settings.write_text("halo_um = 2.0\n")
    arguments = ["check", "--odb", str(odb), "--settings", str(settings), "--out", str(tmp_path / out)]
    if congestion is not None:
        arguments += ["--congestion", str(congestion)]
    if placed is not None:
        arguments += ["--placed", str(placed)]
    status = main(arguments)
    path = tmp_path / out / "check.json"
    return status, json.loads(path.read_text()) if path.exists() else None


def statuses(document):
    return {name: document["rules"][name]["status"] for name in RULES}


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def gives_time(text, ns):
    """True when text gives the time ns in nanoseconds, in seconds, or as a date and time."""
    seconds = ns // SECOND_NS
    forms = {str(ns), str(seconds), f"{ns / SECOND_NS:.9f}", f"{ns / SECOND_NS:.6f}"}
    for zone in (datetime.timezone.utc, None):
        moment = datetime.datetime.fromtimestamp(seconds, zone)
        forms |= {moment.strftime("%Y-%m-%d %H:%M:%S"), moment.strftime("%Y-%m-%dT%H:%M:%S")}
    return any(form in text for form in forms)


# STALE REPORT

@needs_openroad
def test_congested_report_older_than_the_placement_fails_with_one_violation(tmp_path):
    odb, report, placed = inputs(tmp_path, congested=True)
    status, document = check(tmp_path, odb, report, placed)
    assert status == 1
    overflow = document["rules"]["channel_overflow"]
    assert overflow["status"] == "fail"
    assert len(overflow["violations"]) == 1, "the gcells of a stale report were judged"
    message = overflow["violations"][0]["message"]
    for path in (report, placed):
        assert str(path) in message or path.name in message, f"{path.name} is not named in: {message}"
    assert gives_time(message, PLACED_NS - SECOND_NS) and gives_time(message, PLACED_NS), (
        f"the modification times are not given in: {message}")
    assert document["congestion"] == [{"path": str(report), "sha256": sha256(report),
                                       "mtime_ns": PLACED_NS - SECOND_NS,
                                       "placed": {"path": str(placed), "mtime_ns": PLACED_NS}, "stale": True}]
    assert (tmp_path / "out" / "check.md").is_file()

    # the other rules are judged as on a report of this route
    fresh = stamped(tmp_path / "fresh" / "congestion.rpt", report, PLACED_NS + SECOND_NS)
    _, current = check(tmp_path, odb, fresh, placed, out="fresh_out")
    assert [entry["stale"] for entry in current["congestion"]] == [False]
    assert len(current["rules"]["channel_overflow"]["violations"]) > 1, "the 0.95 route shows no congestion"
    for name in RULES[:-1]:
        assert document["rules"][name] == current["rules"][name], name


@needs_openroad
def test_empty_report_older_than_the_placement_fails(tmp_path):
    odb, report, placed = inputs(tmp_path, empty=True)
    status, document = check(tmp_path, odb, report, placed)
    assert status == 1
    assert statuses(document) == {"mirror": "pass", "pin_facing": "pass", "halo": "pass", "stranded": "pass",
                                  "channel_overflow": "fail"}
    assert [entry["stale"] for entry in document["congestion"]] == [True]
    assert "channel_overflow" in (tmp_path / "out" / "check.md").read_text()


@needs_openroad
@pytest.mark.parametrize("offset_ns, stale", [(-1, True), (0, False), (1, False), (SECOND_NS, False)],
                         ids=["1ns_older", "equal", "1ns_newer", "1s_newer"])
@pytest.mark.parametrize("empty", [True, False], ids=["empty", "route_0.3"])
def test_report_is_stale_only_when_older_in_nanoseconds(tmp_path, offset_ns, stale, empty):
    odb, report, placed = inputs(tmp_path, offset_ns=offset_ns, empty=empty)
    status, document = check(tmp_path, odb, report, placed)
    [entry] = document["congestion"]
    assert entry["stale"] is stale
    assert entry["mtime_ns"] == PLACED_NS + offset_ns
    assert entry["placed"]["mtime_ns"] == PLACED_NS
    assert status == (1 if stale else 0)
    assert document["rules"]["channel_overflow"]["status"] == ("fail" if stale else "pass")


@needs_openroad
def test_run_check_takes_the_placed_database(tmp_path):
    from brotula.check import run_check

    odb, report, placed = inputs(tmp_path)
    settings = tmp_path / "settings.toml"
    settings.write_text("halo_um = 2.0\n")
    assert run_check(odb, congestion=report, placed=placed, settings=settings, out=tmp_path / "stale") is False
    os.utime(report, ns=(PLACED_NS, PLACED_NS))
    assert run_check(odb, congestion=report, placed=placed, settings=settings, out=tmp_path / "equal") is True


# INPUTS THAT STOP THE CHECK

def planted(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("check.json", "check.md"):
        (folder / name).write_text("stale output of an earlier check\n")


@needs_openroad
@pytest.mark.parametrize("given", ["congestion_alone", "placed_alone", "placed_missing"])
def test_congestion_and_placed_database_come_together(tmp_path, capsys, given):
    odb, report, placed = inputs(tmp_path, offset_ns=SECOND_NS)
    planted(tmp_path / "out")
    if given == "congestion_alone":
        placed = None
    elif given == "placed_alone":
        report = None
    else:
        placed = tmp_path / "inputs" / "missing_place.odb"
    status, document = check(tmp_path, odb, report, placed)
    errors = [line for line in capsys.readouterr().err.splitlines() if line.startswith("brotula: error: ")]
    assert status == 2 and document is None
    assert len(errors) == 1, errors
    assert not list((tmp_path / "out").iterdir()), "an output of the earlier check is left"
    if given == "placed_missing":
        assert "missing_place.odb" in errors[0], errors[0]


@needs_openroad
def test_without_a_report_the_rule_is_not_judged(tmp_path):
    odb, _, _ = inputs(tmp_path)
    status, document = check(tmp_path, odb)
    assert status == 0
    assert document["congestion"] is None
    assert document["rules"]["channel_overflow"]["status"] == "not judged"
