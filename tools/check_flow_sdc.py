#!/usr/bin/env python3
import argparse
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# The flow's own SDC drives synthesis, the tree builder and every repair step,
# but signoff judges only the mode SDCs. This holds the flow SDC to the
# specification's clocks: each clock present with its period, and no register
# left without a clock.
SCRIPT = """
read_db {odb}
foreach library {{{liberty}}} {{ read_liberty $library }}
read_sdc {sdc}
foreach clock [all_clocks] {{ puts "clock [get_name $clock] [get_property $clock period]" }}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {{
  if {{[llength [get_property $pin clocks]] == 0}} {{ incr unclocked }}
}}
puts "unclocked $unclocked"
puts "registers [llength [all_registers -edge_triggered]]"
"""


def main():
    parser = argparse.ArgumentParser(prog="check_flow_sdc")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.limits).read_text())
    wanted = {clock["name"]: clock["period_ns"] * 1000.0 for clock in limits["timing"]["clock"]}
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "check.tcl"
        script.write_text(SCRIPT.format(odb=args.odb, sdc=Path(args.sdc).resolve(), liberty=" ".join(args.liberty)))
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], capture_output=True,
                                text=True, timeout=600)
    found = {}
    unclocked = registers = None
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            found[words[1]] = float(words[2])
        elif len(words) == 2 and words[0] == "unclocked":
            unclocked = int(words[1])
        elif len(words) == 2 and words[0] == "registers":
            registers = int(words[1])
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors or unclocked is None or not registers:
        print(f"check_flow_sdc: openroad did not finish the check: {(errors or ['no figures printed'])[0]}")
        return 1

    problems = []
    for name, period in sorted(wanted.items()):
        if name not in found:
            problems.append(f"clock {name} is missing")
        elif abs(found[name] - period) > 0.5:
            problems.append(f"clock {name} has period {found[name]:g} ps, the specification's is {period:g} ps")
    if unclocked:
        problems.append(f"{unclocked} of {registers} register clock pins have no clock")
    for problem in problems:
        print(f"check_flow_sdc: {problem}")
    print(f"check_flow_sdc: {len(wanted) - len([p for p in problems if p.startswith('clock')])} of {len(wanted)} "
          f"clocks as specified, {unclocked} of {registers} registers unclocked")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
