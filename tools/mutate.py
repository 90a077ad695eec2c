#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import fnmatch
import os
import random
import re
import secrets
import shutil
import signal
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]
MARKER = "BROTULA_FAULT_RUN"  # inherited by every process of one check run
GRACE_S = 10  # time for a killed check's output to close

# OPERATORS
# Each takes a line and returns the faulty line, or None where it does not apply.
# The list and its order are fixed: a draw tries them in a seeded order and keeps the first that applies.


def swap_relational(line):
    pairs = [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), (" < ", " <= "), (" > ", " >= ")]
    for old, new in pairs:
        if old in line:
            return line.replace(old, new, 1)
    return None


def swap_arithmetic(line):
    for old, new in [(" + ", " - "), (" - ", " + "), (" * ", " / "), (" / ", " * ")]:
        if old in line:
            return line.replace(old, new, 1)
    return None


def change_number(line):
    match = re.search(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])", line)
    if not match:
        return None
    text = match.group(1)
    value = float(text) * 2 if "." in text else int(text) + 1
    return line[: match.start()] + str(value) + line[match.end():]


def swap_boolean(line):
    for old, new in [("True", "False"), ("False", "True"), (" and ", " or "), (" or ", " and "), ("not ", "")]:
        if old in line:
            return line.replace(old, new, 1)
    return None


def delete_line(line):
    indent = line[: len(line) - len(line.lstrip())]
    stripped = line.strip()
    if stripped.endswith(":") or stripped.startswith(("return", "def ", "class ", "else", "elif", "try", "except", "finally")):
        return None
    if stripped.startswith(("(", ")", "]", "}", "[", "{")) or stripped.endswith((",", "(", "[", "{", "\\")):
        return None
    return indent + "pass"


def scale_number(line):
    match = re.search(r"(?<![\w.\[])(\d+\.\d+|\d+)(?![\w.\]])", line)
    if not match:
        return None
    value = float(match.group(1)) * 2
    text = f"{value:g}"
    return line[: match.start()] + text + line[match.end():]


def comment_out(line):
    stripped = line.lstrip()
    if not stripped or stripped.startswith(("}", "{")) or stripped.rstrip().endswith(("{", "\\")):
        return None
    return line[: len(line) - len(stripped)] + "#" + stripped


OPERATORS = {
    "swap_relational": swap_relational,
    "swap_arithmetic": swap_arithmetic,
    "change_number": change_number,
    "swap_boolean": swap_boolean,
    "delete_line": delete_line,
}

# Constraints and flow settings have their own operators, since a relational or
# boolean swap means nothing in them.
SETTING_OPERATORS = {
    "scale_number": scale_number,
    "comment_out": comment_out,
}

# SOURCES
# Lines are drawn from the planner's sources and from the test block's constraints and flow settings.
# Each source names the check that must catch a fault in it.

SOURCES = [
    ("brotula/*.py", "python3 -m pytest -q -x -p no:cacheprovider tests/unit"),
    ("tests/cases/core/constraints/*.sdc", "make -s constraints-check"),
]


def candidate_lines(path):
    lines = path.read_text().splitlines()
    in_docstring = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith(('"""', "'''")):
            if not (len(stripped) > 3 and stripped.endswith(('"""', "'''"))):
                in_docstring = not in_docstring
            continue
        if in_docstring or not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith(("import ", "from ", "@", "def ", "class ")):
            continue
        yield number, line


def mutate(path, line, rng):
    table = SETTING_OPERATORS if path.suffix in (".sdc", ".mk", ".tcl") else OPERATORS
    names = sorted(table)
    rng.shuffle(names)
    for name in names:
        result = table[name](line)
        if result is not None and result != line:
            return name, result
    return None, None


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    taken = {(row["file"], row["line"]) for row in rows}
    for pattern, check in SOURCES:
        if args.source and not fnmatch.fnmatch(pattern, args.source):
            continue
        files = sorted(ROOT.glob(pattern))
        pool = [(f, n, text) for f in files for n, text in candidate_lines(f)]
        rng.shuffle(pool)
        added = 0
        for path, number, text in pool:
            if added == args.count:
                break
            relative = str(path.relative_to(ROOT))
            if (relative, str(number)) in taken:
                continue
            operator, faulty = mutate(path, text, rng)
            if operator is None:
                continue
            rows.append({"id": str(next_id), "file": relative, "line": str(number), "operator": operator,
                         "original": text, "mutated": faulty, "check": check, "status": "active", "note": ""})
            next_id += 1
            added += 1
    write_table(rows)
    print(f"{len(rows)} rows in {TABLE.relative_to(ROOT)}")


def copy_tree(target):
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, target, ignore=ignore, symlinks=True)
    build = ROOT / "build"
    if not build.exists():
        return

    # Checks run side by side, so a copy shares only the build folders that its checks read. The unit
    # tests run make on the mini block's floorplan, and signoff empties its own run folder first, so
    # each copy gets its own of both.
    (target / "build").mkdir()
    for entry in build.resolve().iterdir():
        if entry.name == "mini":
            shutil.copytree(entry, target / "build" / "mini", symlinks=True)
        elif entry.name != "signoff":
            os.symlink(entry, target / "build" / entry.name)


def first_tests(rows):
    """Test files that pytest runs first for faults in these rows: those named after the faulty file."""
    return " ".join(sorted({f"test_{Path(row['file']).stem}.py" for row in rows}))


def check_environment(first):
    # A pytest check loads tests/faults/first_tests.py, which moves these files to the front, so that
    # -x stops at the likely catch instead of after hundreds of tests. Every test still runs when none fails.
    environment = dict(os.environ, FIRST_TESTS=first)
    environment["PYTHONPATH"] = os.pathsep.join(filter(None, [str(ROOT / "tests" / "faults"),
                                                              environment.get("PYTHONPATH")]))
    environment["PYTEST_PLUGINS"] = ",".join(filter(None, ["first_tests", environment.get("PYTEST_PLUGINS")]))
    return environment


def marked_processes(token):
    found = []
    wanted = f"{MARKER}={token}".encode()
    for entry in Path("/proc").glob("[0-9]*"):
        try:
            environment = (entry / "environ").read_bytes()
        except OSError:
            continue
        if wanted in environment.split(b"\0") and int(entry.name) != os.getpid():
            found.append(int(entry.name))
    return found


def kill_marked(token):
    # Two sweeps catch a child forked while the first one ran.
    for _ in range(2):
        for pid in marked_processes(token):
            try:
                os.kill(pid, signal.SIGKILL)
            except (ProcessLookupError, PermissionError):
                pass


def end_check(process, token):
    # The check's own group goes first, then every process that left the group but kept the marker,
    # such as a server that a test started in a session of its own.
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except (ProcessLookupError, PermissionError):
        pass
    kill_marked(token)

    # A process that could not be killed may still hold the pipe, so the output is read for a bounded
    # time only and then dropped.
    try:
        process.communicate(timeout=GRACE_S)
    except subprocess.TimeoutExpired:
        process.stdout.close()
        try:
            process.wait(timeout=GRACE_S)
        except subprocess.TimeoutExpired:
            pass


def run_in_copy(check, timeout, scratch, fault=None, first=""):
    """(outcome, text) of a check run in a fresh copy of the tree, with the fault's line replaced. The
    outcome is "passes", "fails", "timed out" or "could not run", and the text is the last line of the
    check's output or the runner's own error."""
    try:
        return _run_in_copy(check, timeout, scratch, fault, first)
    except Exception as error:
        return "could not run", f"{type(error).__name__}: {error}"[:160]


def _run_in_copy(check, timeout, scratch, fault, first):
    token = secrets.token_hex(8)
    with tempfile.TemporaryDirectory(prefix="fault-" if fault else "clean-", dir=scratch,
                                     ignore_cleanup_errors=True) as folder:
        copy = Path(folder) / "tree"
        copy_tree(copy)
        if fault:
            faulty = copy / fault["file"]
            lines = faulty.read_text().splitlines(keepends=True)
            lines[int(fault["line"]) - 1] = fault["mutated"] + "\n"
            faulty.write_text("".join(lines))

        # The check runs in its own session, so that a time-out ends make's and pytest's children too
        # and none of them is left writing into the copy as it is removed.
        environment = dict(check_environment(first), **{MARKER: token})
        process = subprocess.Popen(check, shell=True, cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True, env=environment)
        try:
            output, _ = process.communicate(timeout=timeout)
        except subprocess.TimeoutExpired:
            end_check(process, token)
            return "timed out", f"timed out after {timeout} s"
        kill_marked(token)
    tail = output.strip().splitlines()[-1:] or [""]
    return ("fails" if process.returncode != 0 else "passes"), tail[0][:160]


def outcome_of(future):
    try:
        return future.result()
    except Exception as error:
        return "could not run", f"{type(error).__name__}: {error}"[:160]


def run(args):
    rows = [row for row in read_table()
            if (args.check is None or row["check"] == args.check)
            and (args.except_check is None or row["check"] != args.except_check)]
    if not rows:
        print("no planted faults in the table" + (" for that check" if args.check or args.except_check else ""),
              file=sys.stderr)
        return 1
    active = [row for row in rows if row["status"] == "active" and (not args.only or row["id"] in args.only)]
    checks = sorted({row["check"] for row in active})

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # A catch means nothing if the check fails on the tree as it is, ordered as for its faults.
        clean = {check: pool.submit(run_in_copy, check, args.timeout, args.scratch,
                                    first=first_tests(row for row in active if row["check"] == check))
                 for check in checks}
        planted = {row["id"]: pool.submit(run_in_copy, row["check"], args.timeout, args.scratch, fault=row,
                                          first=first_tests([row]))
                   for row in active if line_is_current(row)}

        usable = set()
        for check in checks:
            outcome, text = outcome_of(clean[check])
            if outcome == "passes":
                usable.add(check)
                print(f"check '{check}' passes on the unchanged tree")
            elif outcome == "fails":
                print(f"check '{check}' fails on the unchanged tree: {text}")
            elif outcome == "timed out":
                print(f"check '{check}' timed out after {args.timeout} s on the unchanged tree")
            else:
                print(f"check '{check}' could not run on the unchanged tree: {text}")
        for row in active:
            if row["check"] not in usable and row["id"] in planted:
                planted[row["id"]].cancel()

        caught = missed = 0
        for row in rows:
            if args.only and row["id"] not in args.only:
                continue
            if row["status"] != "active":
                print(f"fault {row['id']}: {row['status']} ({row['note']})")
                continue
            where = f"{row['file']}:{row['line']} {row['operator']}"
            if row["id"] not in planted:
                print(f"fault {row['id']}: line {row['file']}:{row['line']} has changed; the row must leave the table")
                missed += 1
                continue
            if row["check"] not in usable:
                print(f"fault {row['id']}: not judged, since check '{row['check']}' did not pass on the unchanged tree")
                missed += 1
                continue
            outcome, text = outcome_of(planted[row["id"]])
            if outcome == "fails":
                caught += 1
                print(f"fault {row['id']}: caught by '{row['check']}': {text}")
            elif outcome == "passes":
                missed += 1
                print(f"fault {row['id']}: MISSED ({where}): {text}")
            elif outcome == "timed out":
                missed += 1
                print(f"fault {row['id']}: TIMED OUT after {args.timeout} s ({where})")
            else:
                missed += 1
                print(f"fault {row['id']}: could not run ({where}): {text}")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or caught == 0 else 0


def line_is_current(row):
    path = ROOT / row["file"]
    lines = path.read_text().splitlines(keepends=True) if path.exists() else []
    number = int(row["line"])
    return number <= len(lines) and lines[number - 1].rstrip("\n") == row["original"]


def main():
    parser = argparse.ArgumentParser(prog="mutate")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--source")
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    selection = running.add_mutually_exclusive_group()
    selection.add_argument("--check", help="only the rows of this check")
    selection.add_argument("--except-check", help="every row but those of this check")
    running.add_argument("--jobs", type=int, default=1, help="checks run side by side")
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--scratch", default=None)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
