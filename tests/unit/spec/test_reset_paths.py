import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field

import pytest

from .conftest import REPO

TOOL = REPO / "tools" / "reset_paths.py"
CASES = REPO / "tests" / "cases" / "reset_paths"
ARRAY = CASES / "array_16x8.sv"
SYNC = CASES / "reset_sync.sv"
CORE = REPO / "tests" / "cases" / "core"
IHP = REPO / "tests" / "cases" / "ihp_small"
LISTED = 20

SUMMARY = re.compile(r"reset_paths: (\S+): (\d+) reset source bits, (\d+) array input pin bits, (\d+) paths")
PATH_LINE = re.compile(r"  (\S+)/(\S+) from (.+?): (.+)")
MORE = re.compile(r"  and (\d+) more")


@dataclass
class Judged:
    code: int
    stdout: str
    stderr: str
    top: str = None
    sources: int = 0
    pins: int = 0
    count: int = 0
    paths: list = field(default_factory=list)

    @property
    def sinks(self):
        return {f"{path['cell']}/{path['pin']}" for path in self.paths}


def read_output(result):
    """The summary and listed paths of a run that judged the design. Every line must be read."""
    judged = Judged(result.returncode, result.stdout, result.stderr)
    if result.returncode not in (0, 1):
        return judged
    lines = result.stdout.splitlines()
    assert lines, f"exit {result.returncode} with no output\nstderr:\n{result.stderr}"
    summary = SUMMARY.fullmatch(lines[0])
    assert summary, f"the summary line cannot be read: {lines[0]!r}"
    judged.top = summary.group(1)
    judged.sources, judged.pins, judged.count = (int(value) for value in summary.group(2, 3, 4))
    more = 0
    for line in lines[1:]:
        if MORE.fullmatch(line) and not more:
            more = int(MORE.fullmatch(line).group(1))
            continue
        match = PATH_LINE.fullmatch(line)
        assert match and not more, f"line cannot be read: {line!r}"
        judged.paths.append({"cell": match.group(1), "pin": match.group(2), "source": match.group(3),
                             "nets": match.group(4).split(" -> ")})
    assert len(judged.paths) == min(judged.count, LISTED), judged.stdout
    assert len(judged.paths) + more == judged.count, judged.stdout
    assert judged.code == (1 if judged.count else 0), f"exit {judged.code} with {judged.count} paths"
    return judged


def reset_paths(top, files, models=(ARRAY,), params=(), plain=False, env=None):
    if env is None and shutil.which("yosys") is None:
        pytest.fail("yosys is not on the path, so no design can be read")
    arguments = [sys.executable, str(TOOL), "--top", top]
    for param in params:
        arguments += ["--param", param]
    if plain:
        arguments.append("--no-synthesis-define")
    for model in models:
        arguments += ["--model", str(model)]
    arguments += [str(path) for path in files]
    result = subprocess.run(arguments, cwd=REPO, env=env, capture_output=True, text=True, timeout=600)
    return read_output(result)


def small_case(top, models=(ARRAY,)):
    return reset_paths(top, [SYNC, CASES / f"{top}.sv"], models=models)


def assert_cannot_judge(run):
    assert run.code == 2, f"exit {run.code}\nstdout:\n{run.stdout}\nstderr:\n{run.stderr}"
    assert not SUMMARY.search(run.stdout), run.stdout
    assert run.stderr.strip(), "exit 2 without a message"


def in_order(names, nets):
    positions = [nets.index(name) for name in names if name in nets]
    return len(positions) == len(names) and positions == sorted(positions)


# SMALL CASES

def test_enable_gated_by_a_synchronized_reset_is_a_path():
    run = small_case("gated_enable")
    assert (run.code, run.top, run.sources, run.pins, run.count) == (1, "gated_enable", 3, 15, 1), run.stdout
    path = run.paths[0]
    assert (path["cell"], path["pin"]) == ("u_array", "ce_in")
    assert "u_reset_sync" in path["source"], path


def test_registered_enable_is_no_path():
    run = small_case("registered_enable")
    assert (run.code, run.sources, run.pins, run.count) == (0, 3, 15, 0), run.stdout
    assert len(run.stdout.splitlines()) == 1, run.stdout


def test_address_from_an_asynchronously_reset_register_is_a_path():
    run = reset_paths("reset_address", [CASES / "reset_address.sv"])
    assert run.code == 1 and run.count == 4, run.stdout
    assert run.sinks == {"u_array/addr_in"}
    assert all("addr_q" in path["source"] for path in run.paths), run.stdout


def test_levels_of_gates_and_a_mux_are_followed():
    run = small_case("mux_levels")
    assert run.code == 1 and run.count == 1, run.stdout
    path = run.paths[0]
    assert (path["cell"], path["pin"]) == ("u_array", "we_in")
    assert in_order(["open_port", "accepted", "kept", "write_enable"], path["nets"]), path["nets"]


def test_data_enable_and_synchronous_reset_pins_end_a_path():
    run = small_case("flop_pins")
    assert (run.code, run.sources, run.count) == (0, 3, 0), run.stdout


def test_asynchronous_memory_read_passes_the_address():
    run = small_case("memory_read")
    assert run.code == 1, run.stdout
    assert run.sinks == {"u_async_read/addr_in"}, run.stdout
    assert all("async_row" in path["nets"] for path in run.paths), run.stdout


def test_reset_port_with_an_asynchronous_clear_is_a_source():
    run = reset_paths("reset_port", [CASES / "reset_port.sv"])
    assert (run.code, run.sources, run.count) == (1, 2, 1), run.stdout
    path = run.paths[0]
    assert (path["cell"], path["pin"], path["nets"][0]) == ("u_array", "ce_in", "rst_n")


def test_bits_of_a_bitwise_operation_are_followed_one_by_one():
    # The flag reaches bit 7 of the exclusive-or only, which leaves the block and not the array.
    run = reset_paths("bitwise", [CASES / "bitwise.sv"])
    assert (run.code, run.count) == (0, 0), run.stdout


def test_reset_value_of_a_register_is_no_reset_source():
    # The strap input only gives the row register its value at reset, so the array's address,
    # which it drives directly, does not change when the reset asserts.
    run = reset_paths("reset_value", [CASES / "reset_value.sv"])
    assert (run.code, run.count) == (0, 0), run.stdout


def test_listing_stops_at_twenty_paths():
    run = reset_paths("many_paths", [CASES / "many_paths.sv"])
    assert run.code == 1 and run.count == 24, run.stdout
    assert len(run.paths) == LISTED
    assert run.sinks == {"u_low/addr_in", "u_low/wd_in", "u_high/addr_in", "u_high/wd_in"}


# DESIGNS THAT CANNOT BE JUDGED

def test_design_without_asynchronous_reset_cannot_be_judged():
    assert_cannot_judge(reset_paths("sync_reset_only", [CASES / "sync_reset_only.sv"]))


@pytest.mark.parametrize("models", [(), (ARRAY,)], ids=["no_model", "model_unused"])
def test_design_without_a_black_box_cannot_be_judged(models):
    assert_cannot_judge(small_case("no_array", models=models))


@pytest.mark.parametrize("missing", ["design", "model"])
def test_missing_file_cannot_be_read(tmp_path, missing):
    files = [SYNC, CASES / "gated_enable.sv"]
    models = [ARRAY]
    if missing == "design":
        files.append(tmp_path / "absent.sv")
    else:
        models.append(tmp_path / "absent_16x8.sv")
    assert_cannot_judge(reset_paths("gated_enable", files, models=models))


def test_yosys_error_cannot_be_read(tmp_path):
    broken = tmp_path / "gated_enable.sv"
    broken.write_text((CASES / "gated_enable.sv").read_text().replace("endmodule", ""))
    assert_cannot_judge(reset_paths("gated_enable", [SYNC, broken]))
    assert_cannot_judge(reset_paths("no_such_top", [SYNC, CASES / "gated_enable.sv"]))


def test_missing_yosys_cannot_be_read(tmp_path):
    empty = tmp_path / "bin"
    empty.mkdir()
    environment = dict(os.environ, PATH=str(empty))
    assert_cannot_judge(reset_paths("gated_enable", [SYNC, CASES / "gated_enable.sv"], env=environment))


# PROJECT DESIGNS

# BAD VARIANTS
# Each is the working-tree file with one change, so that it follows the design as it changes.
def variant(tmp_path, source, old, new):
    text = source.read_text()
    if text.count(old) != 1:
        pytest.fail(f"{source.name} no longer holds exactly one {old!r}, so its variant cannot be made")
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


def refill_enabled_by_ready(tmp_path):
    # the fill phase's buffer enable taken from the port ready, which the synchronized reset gates
    return variant(tmp_path, CORE / "rtl" / "core_refill.sv", "rb_ce  = mem_resp_valid && received != sent;",
                   "rb_ce  = mem_resp_valid && mem_resp_ready;")


def ihp_requests_reset_asynchronously(tmp_path):
    # the request registers cleared by rst_n itself, between clock edges
    return variant(tmp_path, IHP / "rtl" / "ihp_small.sv", "always_ff @(posedge clk) begin\n    if (!reset_n) begin",
                   "always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin")


def core_params(config):
    text = (CORE / "Makefile").read_text()
    match = re.search(rf"ifeq \(\$\(CONFIG\),{config}\)\s*\n\s*PARAMS \?=([^\n]+)", text)
    if match is None:
        pytest.fail(f"tests/cases/core/Makefile gives no PARAMS for CONFIG={config}")
    return match.group(1).split()


def core_run(config, refill=None):
    sources = sorted((CORE / "rtl").glob("*.sv"))
    package = CORE / "rtl" / "core_pkg.sv"
    files = [package] + [path for path in sources if path != package]
    if refill is not None:
        files = [refill if path.name == "core_refill.sv" else path for path in files]
    models = sorted((CORE / "models").glob("*.sv"))
    return reset_paths("core", files, models=models, params=core_params(config), plain=True)


def ihp_run(top_file=None):
    package = IHP / "rtl" / "ihp_small_code_pkg.sv"
    files = [package] + [path for path in sorted((IHP / "rtl").glob("*.sv")) if path != package]
    if top_file is not None:
        files = [top_file if path.name == "ihp_small.sv" else path for path in files]
    return reset_paths("ihp_small", files, models=sorted((IHP / "models").glob("*.sv")))


@pytest.mark.parametrize("config", ["full", "small"])
def test_core_has_no_reset_path(config):
    run = core_run(config)
    assert run.code == 0 and run.count == 0, run.stdout + run.stderr
    assert run.sources > 0 and run.pins > 0


@pytest.mark.parametrize("config, sink", [("full", "u_refill.u_buffer.g_128x64.u_macro/ce_in"),
                                          ("small", "u_refill.u_buffer.g_256x32.u_macro/ce_in")])
def test_core_refill_enable_from_the_port_ready_is_one_path(config, sink, tmp_path):
    run = core_run(config, refill=refill_enabled_by_ready(tmp_path))
    assert run.code == 1 and run.count == 1, run.stdout + run.stderr
    assert run.sinks == {sink}
    assert "mem_resp_ready" in run.paths[0]["nets"], run.paths[0]


def test_ihp_small_has_no_reset_path():
    run = ihp_run()
    assert run.code == 0 and run.count == 0, run.stdout + run.stderr
    assert run.sources > 0 and run.pins > 0


def test_ihp_small_with_asynchronous_request_reset_has_paths(tmp_path):
    run = ihp_run(ihp_requests_reset_asynchronously(tmp_path))
    assert run.code == 1, run.stdout + run.stderr
    pins = {path["pin"] for path in run.paths}
    assert {"A_MEN", "A_WEN"} <= pins, run.stdout
    assert all(path["cell"].endswith(".u_sram") for path in run.paths), run.stdout


def make_reset_paths(*overrides):
    return subprocess.run(["make", "-s", "--no-print-directory", "-C", str(REPO), "reset-paths", *overrides],
                          capture_output=True, text=True, timeout=600)


def test_make_target_judges_every_design():
    result = make_reset_paths()
    assert result.returncode == 0, result.stdout + result.stderr
    summaries = [SUMMARY.fullmatch(line) for line in result.stdout.splitlines() if line.startswith("reset_paths:")]
    assert [(match.group(1), match.group(4)) for match in summaries if match] == [
        ("core", "0"), ("core", "0"), ("ihp_small", "0")], result.stdout


def test_make_target_fails_on_a_reset_path(tmp_path):
    package = CORE / "rtl" / "core_pkg.sv"
    sources = [package] + [path for path in sorted((CORE / "rtl").glob("*.sv"))
                           if path not in (package, CORE / "rtl" / "core_refill.sv")]
    sources.append(refill_enabled_by_ready(tmp_path))
    result = make_reset_paths("RTL=" + " ".join(str(path) for path in sources))
    assert result.returncode != 0, result.stdout
    assert "reset_paths: core: " in result.stdout and ", 1 paths" in result.stdout, result.stdout + result.stderr
