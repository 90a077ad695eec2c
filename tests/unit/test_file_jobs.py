import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

from spec.test_fault_timeout import tagged as processes_with

HERE = Path(__file__).resolve().parent
RUN_TIMEOUT_S = 120

MIXED = """import pytest


def test_passes():
    pass


def test_fails():
    assert 2 + 2 == 5, "planted failure"


def test_skipped():
    pytest.skip("planted skip")


@pytest.mark.xfail(reason="planted expected failure", strict=True)
def test_expected_failure():
    assert False
"""

# Both tests count the fixture's setups in a file beside the tests.
SHARED = """from pathlib import Path

import pytest

COUNT = Path(__file__).with_name("setups.txt")


@pytest.fixture(scope="module")
def shared():
    with COUNT.open("a") as handle:
        handle.write("setup\\n")
    return 7


def test_first(shared):
    assert shared == 7


def test_second(shared):
    assert shared == 7
"""

PASSING = """def test_passes():
    assert True
"""

DIES = """import os
import signal


def test_before():
    pass


def test_dies():
    os.kill(os.getpid(), signal.SIGKILL)


def test_after():
    pass
"""

SLOW = """import time


def test_sleeps():
    time.sleep(300)
"""

FAILS_AT_ONCE = """def test_fails():
    assert False, "planted failure"
"""

# A worker that ends with a bad status after every test has passed.
BAD_EXIT = """import os


def pytest_sessionfinish(session):
    if session.config.getoption("job_reports"):
        os._exit(3)
"""


def make_tree(folder, files, conftest=""):
    folder.mkdir()
    (folder / "pytest.ini").write_text("[pytest]\n")
    (folder / "conftest.py").write_text("from file_jobs import pytest_addoption, pytest_configure\n" + conftest)
    for name, text in files.items():
        (folder / name).write_text(text)
    return folder


def run_pytest(tree, jobs, *options):
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("PYTEST_ADDOPTS", "PYTEST_PLUGINS", "FIRST_TESTS")}
    environment["PYTHONPATH"] = str(HERE)
    environment["BROTULA_TEST_JOBS"] = str(jobs)
    started = time.monotonic()
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", *options, str(tree)],
                            cwd=tree, env=environment, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    return result, time.monotonic() - started


def counts(output):
    """Outcome counts of the summary line, such as {"passed": 5, "failed": 1}."""
    summary = output.strip().splitlines()[-1]
    return {word: int(number) for number, word in re.findall(r"(\d+) (\w+)", re.sub(r" in [\d.]+s.*", "", summary))}


@pytest.fixture(autouse=True)
def no_leftovers(tmp_path):
    # A worker of a nested run that failed can outlive it, so any process still naming this test's
    # folder is ended by its own id.
    yield
    for pid in processes_with(str(tmp_path)):
        try:
            os.kill(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass


def test_parallel_run_reports_every_outcome_as_a_serial_run_does(tmp_path):
    files = {"test_mixed.py": MIXED, "test_shared.py": SHARED, "test_passing.py": PASSING}
    serial, _ = run_pytest(make_tree(tmp_path / "serial", files), 1)
    tree = make_tree(tmp_path / "parallel", files)
    parallel, _ = run_pytest(tree, 3)

    assert serial.returncode == parallel.returncode == 1, parallel.stdout + parallel.stderr
    assert counts(serial.stdout) == {"failed": 1, "passed": 4, "skipped": 1, "xfailed": 1}, serial.stdout
    assert counts(parallel.stdout) == counts(serial.stdout), parallel.stdout
    assert "planted failure" in parallel.stdout
    assert "FAILED test_mixed.py::test_fails" in parallel.stdout
    assert (tree / "setups.txt").read_text() == "setup\n", "the module fixture was made more than once"


def test_worker_that_dies_fails_every_test_it_left(tmp_path):
    tree = make_tree(tmp_path / "tree", {"test_dies.py": DIES, "test_passing.py": PASSING})
    result, _ = run_pytest(tree, 2)

    assert result.returncode == 1, result.stdout + result.stderr
    assert counts(result.stdout) == {"failed": 2, "passed": 2}, result.stdout
    assert "FAILED test_dies.py::test_dies" in result.stdout
    assert "FAILED test_dies.py::test_after" in result.stdout
    assert "exited with code -9 before this test had finished" in result.stdout


def test_worker_that_exits_badly_after_passing_tests_fails_the_run(tmp_path):
    tree = make_tree(tmp_path / "tree", {"test_passing.py": PASSING, "test_shared.py": SHARED}, BAD_EXIT)
    result, _ = run_pytest(tree, 2)

    assert result.returncode == 1, result.stdout + result.stderr
    assert counts(result.stdout) == {"failed": 2, "passed": 3}, result.stdout
    assert "exited with code 3. The end of its output" in result.stdout


def test_first_failure_with_x_stops_the_other_files(tmp_path):
    tree = make_tree(tmp_path / "tree", {"test_a_fails.py": FAILS_AT_ONCE, "test_b_slow.py": SLOW,
                                         "test_c_passing.py": PASSING})
    result, elapsed = run_pytest(tree, 2, "-x")

    assert result.returncode == 1, result.stdout + result.stderr
    assert "stopping after 1 failures" in result.stdout
    assert counts(result.stdout) == {"failed": 1}, result.stdout
    assert elapsed < 60, f"the run took {elapsed:.0f} s"
    assert processes_with(str(tree / "test_b_slow.py")) == [], "the slow file's process outlived the run"


def test_collection_error_fails_the_run(tmp_path):
    tree = make_tree(tmp_path / "tree", {"test_broken.py": "def test_broken(:\n", "test_passing.py": PASSING})
    result, _ = run_pytest(tree, 2)

    assert result.returncode == 2, result.stdout + result.stderr
    assert "1 error during collection" in result.stdout
