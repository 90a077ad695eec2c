import pytest

from .conftest import assert_plan_error, assert_plan_ok, measured_limit
from .test_tree_check import LONE_BUFFER, clock_pins, no_tree_text  # noqa: F401
from .test_tree_floorplan import MACRO_TOOLS, MOVE, SPARES, moved, read_notes
from .test_tree_trial import mini  # noqa: F401
from .tree_guard_cases import (CTS, HANG, NOTE_PID, READ_SDC, START, STARTED, TOOLS, assert_session_ended,  # noqa: F401
                               error_message, kept_log, log_folder, plan_run, temporary, write_script)

pytestmark = pytest.mark.openroad


def test_plan_stops_on_a_script_that_exits(tmp_path, log_folder):
    write_script(tmp_path, START + READ_SDC + "exit\n")
    run, _ = plan_run(tmp_path)
    assert_plan_error(run, "tree.tcl")
    body = kept_log(error_message(run), log_folder, STARTED)
    assert body == "the clock tree script tree.tcl ended the OpenROAD session before it returned (exit status 0)"


def test_plan_stops_on_a_hanging_script_at_the_runtime_limit(tmp_path, log_folder):
    # The limit is measured on a whole plan with a working script (a fixed 37.5 s ran out in the
    # trial's placement beside four flow runs).
    write_script(tmp_path, READ_SDC + CTS, "working.tcl")
    working, whole = plan_run(tmp_path, tree_name="working.tcl", out_name="working")
    assert_plan_ok(working)
    limit = measured_limit(whole)

    pid_file = tmp_path / "session.pid"
    write_script(tmp_path, START + NOTE_PID.format(path=pid_file) + HANG)
    run, elapsed = plan_run(tmp_path, runtime_limit_s=limit)
    assert_plan_error(run, "tree.tcl")
    body = kept_log(error_message(run), log_folder, STARTED)
    assert body == f"the clock tree script tree.tcl was still running when runtime_limit_s ({limit} s) ran out"
    assert elapsed < limit + 15, f"the run took {elapsed:.1f} s"
    assert_session_ended(pid_file)


def test_plan_stops_on_a_script_that_moves_a_macro(tmp_path, log_folder):
    notes = tmp_path / "notes.txt"
    write_script(tmp_path, TOOLS + MACRO_TOOLS % notes + SPARES + READ_SDC + CTS + MOVE)
    run, _ = plan_run(tmp_path)
    assert_plan_error(run, "tree.tcl")
    body = kept_log(error_message(run), log_folder)
    assert body == f"the clock tree script tree.tcl changed the floorplan: {moved(read_notes(notes), 'bank2/ram')}"


def test_plan_stops_on_a_script_that_builds_no_tree(tmp_path, log_folder, clock_pins):
    write_script(tmp_path, TOOLS + READ_SDC + LONE_BUFFER)
    run, _ = plan_run(tmp_path)
    assert_plan_error(run, "tree.tcl")
    body = kept_log(error_message(run), log_folder)
    total = len(clock_pins)
    assert no_tree_text("tree.tcl", total, total, "clk", "func", clock_pins[0]).fullmatch(body), body
