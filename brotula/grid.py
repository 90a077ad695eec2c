from pathlib import Path

from brotula.errors import PlanError, ToolError, ToolTimeout, move_log
from brotula.extract import (
    ERROR_LINE, finish_tool, limit_words, scratch_copy, scratch_folder, script_path, sha256_file, start_tool,
)

# grid.tcl markers in grid.log
GRID_START = "brotula: grid check started"
GRID_FAILED = "brotula: grid check failed: "
GRID_PASSED = "brotula: grid check passed"


def grid_verdict(text):
    """("pass" or "fail", the tool's message or None) from the log of grid.tcl, or None when the log
    holds no verdict. Only what follows the start marker belongs to the check."""
    lines = text.splitlines()
    started = next((index for index, line in enumerate(lines) if line.startswith(GRID_START)), None)
    if started is None:
        return None
    failed = None
    for line in lines[started + 1:]:
        if ERROR_LINE.match(line):
            return "fail", line.strip()
        if line.startswith(GRID_FAILED) and failed is None:
            failed = line[len(GRID_FAILED):].strip() or "a Tcl error without text"
    if failed is not None:
        return "fail", failed
    if any(line.startswith(GRID_PASSED) for line in lines[started + 1:]):
        return "pass", None
    return None


def run_grid(odb, plan_tcl, pdn, row_halo_um=0.0, workdir=None, timeout=600, runtime_limit_s=None):
    for label, path in (("floorplan database", odb), ("plan script", plan_tcl), ("PDN script", pdn)):
        if path is None or not Path(path).is_file():
            raise PlanError(f"the grid check needs the {label}, and {path} does not exist")
    if not row_halo_um >= 0:
        raise PlanError(f"the grid check's row halo {row_halo_um} is below 0")
    digest = sha256_file(odb)
    limit = limit_words("the grid check's", timeout, runtime_limit_s)

    with scratch_folder("brotula-grid-") as scratch:
        folder = Path(workdir).resolve() if workdir else Path(scratch)
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / "grid.log"
        env = {"BROTULA_ODB": scratch_copy(odb, scratch), "BROTULA_PLAN": Path(plan_tcl).resolve(),
               "BROTULA_PDN": Path(pdn).resolve(), "BROTULA_ROW_HALO": repr(float(row_halo_um))}
        try:
            process = start_tool("openroad", script_path("grid.tcl"), log, env=env, cwd=scratch)
        except ToolError:
            raise
        except PlanError as error:
            # A tool that cannot start gives no verdict either: the log keeps the reason.
            log.write_text(f"{error}\n", encoding="utf-8")
            raise ToolError(f"the grid check could not start: {error}", log) from None
        try:
            finish_tool(process, timeout)
        except ToolTimeout as error:
            raise ToolTimeout(f"the grid check was still running when {limit} ran out", error.log) from None
        except ToolError as error:
            # An error before the row cut is no verdict on the plan.
            verdict = grid_verdict(log.read_text(encoding="utf-8", errors="replace"))
            if verdict is None or verdict[0] != "fail":
                raise
        else:
            verdict = grid_verdict(log.read_text(encoding="utf-8", errors="replace"))
            if verdict is None:
                raise ToolError("the grid check gave no verdict", log)
        status, message = verdict
        if status == "pass":
            kept = log if workdir else None
        else:
            kept = log if workdir else move_log(log)

    if sha256_file(odb) != digest:
        raise PlanError(f"the database {odb} changed during the grid check")
    if status == "pass":
        return {"status": "pass", "message": None, "log": kept}
    return {"status": "fail", "message": f"the plan fails the grid check: {message} (log {kept})", "log": kept}
