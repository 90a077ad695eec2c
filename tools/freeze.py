#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = "flow/core/freeze.json"
FOLDERS = ["tests/cases/core/rtl", "tests/cases/core/constraints", "tests/cases/core/floorplan", "flow/core"]
FILES = ["flow/Makefile", "flow/stage.sh"]
PERIOD_SDC = "tests/cases/core/constraints/core_common.sdc"
PERIODS = ["clk_period", "dbg_clk_period"]
SETTINGS = "flow/core/brotula.toml"

# brotula.toml holds the planner's settings, which are tuned on the frozen core,
# so only its seed is frozen.
EXCLUDED = {MANIFEST, SETTINGS}


class FreezeError(Exception):
    pass


def present_files(root):
    names = set()
    for folder in FOLDERS:
        if (root / folder).is_dir():
            names.update(path.relative_to(root).as_posix() for path in (root / folder).rglob("*") if path.is_file())
    names.update(name for name in FILES if (root / name).is_file())
    # the reduced configuration's own files, which no full-size run reads
    return sorted(name for name in names - EXCLUDED if "core_small" not in Path(name).name)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_periods(root):
    path = root / PERIOD_SDC
    if not path.is_file():
        raise FreezeError(f"{PERIOD_SDC} is missing")
    text = path.read_text()
    periods = {}
    for name in PERIODS:
        values = [(match.group(1) or "").split(";")[0].strip()
                  for match in re.finditer(rf"^[ \t]*set[ \t]+{name}(?:[ \t]+(.*))?$", text, re.MULTILINE)]
        if not values:
            raise FreezeError(f"{PERIOD_SDC} does not set {name}")
        if len(values) > 1:
            raise FreezeError(f"{PERIOD_SDC} sets {name} {len(values)} times")
        if not re.fullmatch(r"\d+(\.\d+)?", values[0]) or float(values[0]) == 0:
            raise FreezeError(f"{PERIOD_SDC}: {name} is '{values[0]}', not a period in ps")
        value = float(values[0])
        periods[name] = int(value) if value.is_integer() else value
    return periods


def read_seed(root):
    path = root / SETTINGS
    if not path.is_file():
        raise FreezeError(f"{SETTINGS} is missing")
    values = re.findall(r"^[ \t]*seed[ \t]*=[ \t]*(\S+)", path.read_text(), re.MULTILINE)
    if len(values) != 1 or not re.fullmatch(r"\d+", values[0]):
        raise FreezeError(f"{SETTINGS} must set seed once, as a whole number")
    return int(values[0])


def write(root):
    for folder in FOLDERS:
        if not (root / folder).is_dir():
            raise FreezeError(f"{folder} is missing")
    for name in FILES:
        if not (root / name).is_file():
            raise FreezeError(f"{name} is missing")
    periods = read_periods(root)
    files = present_files(root)

    manifest = {
        "generated_by": "tools/freeze.py write",
        "periods_ps": periods,
        "brotula_seed": read_seed(root),
        "files": {name: digest(root / name) for name in files},
    }
    (root / MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"freeze: wrote {MANIFEST} with {len(files)} files, "
          + ", ".join(f"{name} {value} ps" for name, value in periods.items()))
    return 0


def check(root):
    path = root / MANIFEST
    if not path.is_file():
        raise FreezeError(f"{MANIFEST} is missing, so nothing can be checked")
    try:
        manifest = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FreezeError(f"{MANIFEST} is not valid JSON ({error})") from None
    frozen_files = manifest.get("files")
    frozen_periods = manifest.get("periods_ps")
    if not isinstance(frozen_files, dict) or not frozen_files:
        raise FreezeError(f"{MANIFEST} lists no files")
    if not isinstance(frozen_periods, dict) or sorted(frozen_periods) != sorted(PERIODS):
        raise FreezeError(f"{MANIFEST} does not hold both periods")
    if not isinstance(manifest.get("brotula_seed"), int):
        raise FreezeError(f"{MANIFEST} holds no brotula seed")
    periods = read_periods(root)
    seed = read_seed(root)
    present = set(present_files(root))

    # COMPARE
    differences = []
    for name in sorted(present | set(frozen_files)):
        if name not in present:
            differences.append(f"missing {name}")
        elif name not in frozen_files:
            differences.append(f"added {name}")
        elif digest(root / name) != frozen_files[name]:
            differences.append(f"changed {name}")
    for name in PERIODS:
        if periods[name] != frozen_periods[name]:
            differences.append(f"changed {name} from {frozen_periods[name]} to {periods[name]} ps")
    if seed != manifest["brotula_seed"]:
        differences.append(f"changed the brotula seed from {manifest['brotula_seed']} to {seed}")

    for difference in differences:
        print(f"freeze: {difference}")
    if differences:
        print(f"freeze: {MANIFEST} does not match, {len(differences)} {'item differs' if len(differences) == 1 else 'items differ'}")
        return 1
    print(f"freeze: {len(present)} files, {len(PERIODS)} periods and the brotula seed match {MANIFEST}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="freeze")
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout to hash (default: this one)")
    args = parser.parse_args()
    try:
        return write(args.root) if args.command == "write" else check(args.root)
    except FreezeError as error:
        print(f"freeze: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
