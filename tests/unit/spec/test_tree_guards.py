import signal
import time

import pytest

from .conftest import measured_limit
from .test_tree_trial import MINI_SDC, mini  # noqa: F401
from .tree_guard_cases import (CTS, HANG, NOTE_PID, READ_SDC, START, STARTED, assert_session_ended,  # noqa: F401
                               kept_log, log_folder, plan_copy, temporary, trial_error, tree_trial, write_script)

pytestmark = pytest.mark.openroad

TRIAL_TIMEOUT_S = 20.5
OVERRUN_MARGIN_S = 15


# FAILED

@pytest.mark.parametrize("lines, first", [
    (["Warning: tree guard warns", "Error: tree guard first", "Error 12: tree guard second"],
     "Error: tree guard first"),
    (["Error 12: tree guard numbered", "[ERROR TREE-0007] tree guard later"], "Error 12: tree guard numbered"),
    (["[ERROR TREE-0007] tree guard bracketed", "Error: tree guard later"],
     "[ERROR TREE-0007] tree guard bracketed"),
], ids=["error-colon", "error-number", "bracketed-first"])
def test_first_error_line_of_the_script_is_the_message(mini, tmp_path, log_folder, lines, first):
    printed = "".join(f"puts {{{line}}}\n" for line in lines)
    tree = write_script(tmp_path, READ_SDC + printed + CTS)
    message = trial_error(mini, tree)
    assert kept_log(message, log_folder, first) == f"the clock tree script {tree} failed: {first}"


def test_script_that_loads_another_database_fails(mini, tmp_path, log_folder):
    tree = write_script(tmp_path, READ_SDC + f"read_db {mini[0]}\n" + CTS)
    body = kept_log(trial_error(mini, tree), log_folder, "ORD-0047")
    assert body.startswith(f"the clock tree script {tree} failed: "), body
    assert "ORD-0047" in body.partition(" failed: ")[2], body


# ENDED

@pytest.mark.parametrize("ending, status", [
    ("exit\n", 0),
    ("exit 3\n", 3),
    ("exec kill -SEGV [pid]\n", -signal.SIGSEGV),
], ids=["exit", "exit-3", "crash"])
def test_script_that_ends_the_session_is_named_with_its_exit_status(mini, tmp_path, log_folder, ending, status):
    tree = write_script(tmp_path, START + READ_SDC + ending + CTS)
    body = kept_log(trial_error(mini, tree), log_folder, STARTED)
    assert body == (f"the clock tree script {tree} ended the OpenROAD session before it returned "
                    f"(exit status {status})")


def test_exit_in_a_sourced_file_ends_the_script(mini, tmp_path, log_folder):
    helper = write_script(tmp_path, "exit 5\n", "helper.tcl")
    tree = write_script(tmp_path, START + READ_SDC + f"source {helper}\n" + CTS)
    body = kept_log(trial_error(mini, tree), log_folder, STARTED)
    assert body == f"the clock tree script {tree} ended the OpenROAD session before it returned (exit status 5)"


# OUT OF TIME

@pytest.mark.parametrize("limit, ending", [
    (2.5, "when runtime_limit_s (2.5 s) ran out"),
    (None, "when the trial's timeout of 20.5 s ran out"),
], ids=["runtime-limit", "trial-timeout"])
def test_hanging_script_is_ended_at_the_trial_timeout(mini, tmp_path, log_folder, limit, ending):
    pid_file = tmp_path / "session.pid"
    tree = write_script(tmp_path, START + NOTE_PID.format(path=pid_file) + HANG)
    options = {"timeout": TRIAL_TIMEOUT_S}
    if limit is not None:
        options["runtime_limit_s"] = limit

    start = time.monotonic()
    message = trial_error(mini, tree, **options)
    elapsed = time.monotonic() - start

    assert kept_log(message, log_folder, STARTED) == f"the clock tree script {tree} was still running {ending}"
    assert elapsed < TRIAL_TIMEOUT_S + OVERRUN_MARGIN_S, f"the trial took {elapsed:.1f} s"
    assert_session_ended(pid_file)


# TRIAL TIME-OUTS

@pytest.mark.parametrize("with_tree, limit, ending", [
    (False, 2.5, "when runtime_limit_s (2.5 s) ran out"),
    (True, None, "when the trial's timeout of 8 s ran out"),
], ids=["ideal-runtime-limit", "tree-trial-timeout"])
def test_hanging_placement_is_named_as_the_trial_placement(mini, tmp_path, log_folder, with_tree, limit, ending):
    # The hang comes before the tree script, so the placement's own message applies.
    plan_tcl = plan_copy(mini, tmp_path, before=START + HANG)
    tree = write_script(tmp_path, READ_SDC + CTS) if with_tree else None
    options = {"timeout": 8}
    if limit is not None:
        options["runtime_limit_s"] = limit
    message = trial_error(mini, tree, plan_tcl=plan_tcl, **options)
    assert kept_log(message, log_folder, STARTED) == f"the trial placement was still running {ending}"


def test_hanging_timing_names_its_mode(mini, tmp_path, log_folder):
    stalled = write_script(tmp_path, START + HANG, "debug.sdc")
    message = trial_error(mini, modes={"func": MINI_SDC, "debug": stalled}, timeout=15, runtime_limit_s=900.0)
    assert kept_log(message, log_folder, STARTED) == (
        "the timing of mode debug in the trial was still running when runtime_limit_s (900 s) ran out")


def test_trial_timeout_covers_placement_and_timing_together(mini, tmp_path, log_folder):
    # The timeout is twice what the whole trial takes on this machine, so that the placement and tree
    # end inside it and the timing hangs there. They take over 6 s (the tree waits 5 s), so a time-out
    # given to each tool run alone would let the trial run past the bound below.
    tree = write_script(tmp_path, READ_SDC + "after 5000\n" + CTS)
    start = time.monotonic()
    tree_trial(mini, tree)
    timeout_s = measured_limit(time.monotonic() - start)
    stalled = write_script(tmp_path, START + HANG, "func.sdc")
    start = time.monotonic()
    message = trial_error(mini, tree, modes={"func": stalled}, timeout=timeout_s)
    elapsed = time.monotonic() - start
    assert kept_log(message, log_folder, STARTED) == (
        f"the timing of mode func in the trial was still running when the trial's timeout of {timeout_s} s ran out")
    assert elapsed < timeout_s + 6, f"the trial took {elapsed:.1f} s against a timeout of {timeout_s} s"


# PYTHON INTERFACE

def test_ideal_trial_notes_no_tree_files(mini):
    result = tree_trial(mini)
    assert result["tree_files"] == []
    assert set(result) >= {"tns", "slacks", "cells", "tree_files"}
