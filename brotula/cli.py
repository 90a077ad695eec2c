import argparse
import re
import sys
import time
from pathlib import Path

from brotula import __version__
from brotula.errors import FolderClash, PlanError, keep_log
from brotula.writers import PLAN_OUTPUTS, remove_outputs, warning_lines

CHECK_OUTPUTS = ("check.json", "check.md")
EXTRACT_OUTPUTS = ("snapshot.json", "extract.log")


class Parser(argparse.ArgumentParser):
    # argparse prints usage and exits on its own, and every error must be one line and exit 2
    def error(self, message):
        raise PlanError(message)


def _mode(text):
    name, equals, sdc = text.partition("=")
    if not equals or not sdc or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.-]*", name):
        raise argparse.ArgumentTypeError(f"expected NAME=SDC, not {text!r}")
    return name, sdc


def _seed(text):
    try:
        value = int(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected an integer, not {text!r}") from None
    if value < 0:
        raise argparse.ArgumentTypeError(f"must be at least 0, not {value}")
    return value


def build_parser():
    parser = Parser(prog="brotula", description="Floorplan-stage macro planner.")
    parser.add_argument("--version", action="version", version=f"brotula {__version__}")
    commands = parser.add_subparsers(dest="command", metavar="command", parser_class=Parser)

    plan = commands.add_parser("plan", help="place the macros and write plan.tcl, plan.json and the report")
    plan.add_argument("--odb", metavar="FILE", help="floorplan database, read only")
    plan.add_argument("--snapshot", metavar="FILE", help="snapshot.json in place of --odb (no refinement)")
    plan.add_argument("--netlist", metavar="FILE", required=True, help="hierarchical structural Verilog")
    plan.add_argument("--top", metavar="NAME", help="top module (default: the block name)")
    plan.add_argument("--liberty", metavar="FILE", action="append", default=[], help="slow-corner Liberty, repeated")
    plan.add_argument("--mode", metavar="NAME=SDC", type=_mode, action="append", default=[],
                      help="timing mode and its SDC, repeated")
    plan.add_argument("--slacks", metavar="FILE", help="pin slacks as JSON in place of running OpenSTA")
    plan.add_argument("--pdn", metavar="FILE", help="the flow's PDN script")
    plan.add_argument("--rc", metavar="FILE", help="the flow's RC script, read by the trial placement")
    plan.add_argument("--tree", metavar="FILE",
                      help="the flow's clock tree script, sourced by the trial placement")
    plan.add_argument("--min-layer", metavar="NAME", help="lowest routing layer")
    plan.add_argument("--max-layer", metavar="NAME", help="highest routing layer")
    plan.add_argument("--settings", metavar="FILE", help="settings (TOML)")
    plan.add_argument("--out", metavar="DIR", required=True, help="output folder")
    plan.add_argument("--previous", metavar="DIR", help="earlier output folder (incremental run)")
    plan.add_argument("--seed", metavar="N", type=_seed, help="overrides the settings' seed")

    check = commands.add_parser("check", help="judge the macro rules on a placed or routed database")
    check.add_argument("--odb", metavar="FILE", required=True, help="placed or routed database, read only")
    check.add_argument("--congestion", metavar="FILE", action="append",
                       help="global router congestion report; once for each route whose result the flow keeps")
    check.add_argument("--placed", metavar="FILE", help="placed database that the global routes started from, "
                                                        "by which the reports are dated")
    check.add_argument("--plan", metavar="FILE", help="plan.json or plan.tcl of the plan, which gives the halo")
    check.add_argument("--settings", metavar="FILE", help="settings (TOML) of the plan, which give the halo")
    check.add_argument("--out", metavar="DIR", required=True, help="output folder")

    extract = commands.add_parser("extract", help="write snapshot.json from a database")
    extract.add_argument("--odb", metavar="FILE", required=True, help="floorplan database, read only")
    extract.add_argument("--pdn", metavar="FILE", required=True, help="the flow's PDN script")
    extract.add_argument("--min-layer", metavar="NAME", help="lowest routing layer")
    extract.add_argument("--max-layer", metavar="NAME", help="highest routing layer")
    extract.add_argument("--out", metavar="DIR", required=True, help="output folder")
    return parser


# COMMANDS

def run_plan_command(args, started):
    from brotula.planner import PlanOptions, check_folders, run_plan

    check_folders(args.out, args.previous)
    modes = {}
    for name, sdc in args.mode:
        if name in modes:
            raise PlanError(f"mode {name} is given twice")
        modes[name] = sdc
    options = PlanOptions(out=args.out, netlist=args.netlist, liberty=args.liberty, odb=args.odb,
                          snapshot=args.snapshot, top=args.top, modes=modes, slacks=args.slacks,
                          pdn=args.pdn, rc=args.rc, tree=args.tree, min_layer=args.min_layer,
                          max_layer=args.max_layer,
                          settings=args.settings, previous=args.previous, seed=args.seed)
    document = run_plan(options, started)
    for line in warning_lines(document):
        print(f"brotula: warning: {line}", file=sys.stderr)
    return 0


def run_check_command(args, started):
    from brotula.check import run_check

    Path(args.out).mkdir(parents=True, exist_ok=True)
    remove_outputs(args.out, CHECK_OUTPUTS)
    passed = run_check(odb=args.odb, congestion=args.congestion, placed=args.placed, settings=args.settings,
                       plan=args.plan, out=args.out)
    return 0 if passed else 1


def run_extract_command(args, started):
    from brotula.extract import extract

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    remove_outputs(out, EXTRACT_OUTPUTS)
    extract(args.odb, args.pdn, out / "snapshot.json", min_layer=args.min_layer, max_layer=args.max_layer)
    return 0


COMMANDS = {
    "plan": (run_plan_command, PLAN_OUTPUTS),
    "check": (run_check_command, CHECK_OUTPUTS),
    "extract": (run_extract_command, EXTRACT_OUTPUTS),
}


def fail(message):
    text = " ".join(str(message).split())
    print(f"brotula: error: {text}", file=sys.stderr)
    return 2


def main(argv=None):
    started = time.monotonic()
    parser = build_parser()
    try:
        args = parser.parse_args(argv)
    except PlanError as error:
        return fail(error)
    except SystemExit as stop:
        return stop.code if isinstance(stop.code, int) else 0
    if args.command is None:
        parser.print_usage(sys.stderr)
        return fail("give a command: plan, check or extract")

    command, outputs = COMMANDS[args.command]
    try:
        return command(args, started)
    except FolderClash as error:
        return fail(error)
    except BaseException as error:
        keep_log(error, args.out)
        if isinstance(error, PlanError):
            message = str(error)
        elif isinstance(error, KeyboardInterrupt):
            message = "interrupted"
        elif isinstance(error, SystemExit):
            message = f"stopped with status {error.code}"
        else:
            message = f"{type(error).__name__}: {error}"
        try:
            remove_outputs(args.out, outputs)
        except (OSError, PlanError) as cleanup:
            message += f" (and the output folder could not be cleaned: {cleanup})"
        return fail(message)
