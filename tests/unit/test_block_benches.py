import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PASS_LINE = re.compile(r"^(\d+) passed, 0 failed$", re.MULTILINE)


# A missing simulator fails the test, because a bench that cannot run has shown nothing
@pytest.mark.parametrize("block", ["ihp_small", "mini"])
def test_block_bench_passes(block, tmp_path):
    assert shutil.which("verilator"), "verilator is not on the path"
    assert shutil.which("make"), "make is not on the path"

    command = ["make", "-C", str(ROOT / "tests" / "cases" / block), "test", f"BUILD={tmp_path}", "JOBS=1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr

    assert result.returncode == 0, output[-4000:]
    passed = PASS_LINE.search(result.stdout)
    assert passed and int(passed.group(1)) > 0, output[-4000:]
    assert "FAIL" not in result.stdout
