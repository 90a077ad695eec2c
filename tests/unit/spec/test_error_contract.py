import gzip
import shutil

from .conftest import (LIBERTY, OUTPUTS, SMALL_TOP, assert_plan_error, assert_plan_ok, brotula,
                       cache_design, named, run_design, run_plan, small_inputs, small_snapshot, um)


def plan_small(work, snapshot=None, netlist=None, sdc=None, **options):
    text, slacks, default_sdc = small_inputs()
    return run_plan(work, snapshot or small_snapshot(), netlist or text, top=SMALL_TOP,
                    slacks=slacks, sdc=sdc or default_sdc, **options)


# SUCCESS

def test_plan_writes_exactly_four_files_over_stale_ones(work):
    run = plan_small(work)
    assert_plan_ok(run)
    assert sorted(path.name for path in run.out.iterdir()) == sorted(OUTPUTS)
    assert run.inputs_unchanged()


def test_gzipped_liberty(work):
    packed = work / "cells.lib.gz"
    with open(LIBERTY, "rb") as source, gzip.open(packed, "wb") as target:
        shutil.copyfileobj(source, target)
    assert_plan_ok(plan_small(work, liberty=packed))


# ERRORS

def test_master_without_a_mirror(work):
    snapshot = small_snapshot()
    snapshot["masters"]["fakeram7_64x21"]["symmetry"] = ["R90"]
    line = assert_plan_error(plan_small(work, snapshot))
    assert any(named(name, line) for name in ("fakeram7_64x21", "dcache/data0", "dcache/data1")), line


def test_macro_master_without_a_liberty_cell(work):
    text, _, _ = small_inputs()
    netlist = text.replace("fakeram7_64x21 data1 (", "fakeram7_64x25 data1 (")
    assert netlist != text
    snapshot = small_snapshot(macros={"dcache/data0": "fakeram7_64x21",
                                      "dcache/data1": "fakeram7_64x25"})
    assert_plan_error(plan_small(work, snapshot, netlist), "fakeram7_64x25")


def test_snapshot_of_another_version(work):
    snapshot = small_snapshot()
    snapshot["version"] = 2
    assert_plan_error(plan_small(work, snapshot))


def test_sdc_clock_on_no_port(work):
    sdc = "create_clock -name clk -period 800 [get_ports clk_core]\n"
    assert_plan_error(plan_small(work, sdc=sdc), "clk_core")


def test_unreadable_netlist(work):
    text, _, _ = small_inputs()
    truncated = text[: text.index("module small_top")] + "module small_top(clk, addr\n"
    assert_plan_error(plan_small(work, netlist=truncated), reported=False)


def test_previous_plan_of_another_block(work):
    first = plan_small(work / "first")
    assert_plan_ok(first)

    design = cache_design([("dcache", "fakeram7_64x21", 2)], core_lanes=10)
    run = run_design(work / "second", design, "cache_top", (um(40.5), um(40.5)),
                     extra=("--previous", first.out))
    assert_plan_error(run)
    assert all((first.out / name).exists() for name in OUTPUTS), "the previous plan was touched"


def test_missing_input_file(work):
    run = plan_small(work)
    assert_plan_ok(run)
    for name in OUTPUTS:
        (run.out / name).write_text("stale output of an earlier run\n")
    result = brotula("plan", "--snapshot", run.inputs["snapshot"], "--netlist", work / "absent.v",
                     "--liberty", LIBERTY, "--slacks", run.inputs["slacks"],
                     "--mode", f"func={run.inputs['sdc_func']}",
                     "--mode", f"debug={run.inputs['sdc_debug']}", "--out", run.out)
    assert result.returncode == 2, result.stderr
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert lines and lines[-1].startswith("brotula: error: ")
    assert "Traceback" not in result.stderr
    assert not any((run.out / name).exists() for name in OUTPUTS)
