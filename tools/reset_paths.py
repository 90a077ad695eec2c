#!/usr/bin/env python3
"""Paths from an asynchronously asserted reset into an array's pins.

An array's enable, write enable, address and data are synchronous pins with setup and hold to its
clock, so none of them may change between clock edges because a reset was asserted. The design is
read with yosys (read_slang), the arrays are kept as black boxes and the hierarchy is flattened.
A reset source is a net that drives the asynchronous reset or set pin of a flip-flop, or the output
of such a flip-flop, since both change at the reset's assertion and not at a clock edge (a reset
synchronizer's output is one). Every combinational path from a source to an input pin of a black box
is listed, with the nets along it, and the check fails if there is one. A flip-flop's data pin ends a
path, since what it samples changes only at its clock's edge.

    tools/reset_paths.py --top core [--no-synthesis-define] [--param XLEN=64 ...] [--model FILE ...] FILE.sv ...

Exit 0: no path. Exit 1: paths, listed. Exit 2: the design could not be read.
"""
import argparse
import json
import subprocess
import sys
import tempfile
from collections import deque
from pathlib import Path

# Cells whose outputs change only at a clock edge, or at an asynchronous reset (their own sources).
SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
              "$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}
# Pins of those cells that assert asynchronously.
ASYNC_PINS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["AD", "ALOAD"], "$aldffe": ["AD", "ALOAD"],
              "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$adlatch": ["ARST"],
              "$dlatchsr": ["SET", "CLR"], "$sr": ["SET", "CLR"]}
LISTED = 20


class ReadError(Exception):
    pass


def run_yosys(top, params, plain, files, models, workdir):
    netlist = Path(workdir) / "design.json"
    slang = ["read_slang", "--top", top] + [f"-G{param}" for param in params]
    if plain:
        slang.append("--no-synthesis-define")
    slang += [f"--blackboxed-module {name}" for name in sorted({model_name(f) for f in models})]
    slang += [str(f) for f in files] + [str(f) for f in models]
    script = [" ".join(slang), f"hierarchy -top {top}", "proc", "flatten", "opt_clean", f"write_json {netlist}"]
    log = Path(workdir) / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise ReadError("yosys is not on PATH") from None
    except subprocess.TimeoutExpired:
        raise ReadError("yosys did not end within 1800 s") from None
    if result.returncode != 0 or not netlist.is_file():
        text = log.read_text(encoding="utf-8", errors="replace") if log.is_file() else result.stderr
        errors = [line for line in text.splitlines() if "error" in line.lower()][:10]
        raise ReadError("yosys failed:\n" + "\n".join(errors or text.strip().splitlines()[-10:]))
    return json.loads(netlist.read_text(encoding="utf-8"))


def model_name(path):
    # A model file holds one module, named as the file.
    return Path(path).stem


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or (names[bit][1] and not hidden)):
                names[bit] = (name, hidden)
    return {bit: name for bit, (name, _) in names.items()}


def find_paths(design, top):
    modules = design["modules"]
    if top not in modules:
        raise ReadError(f"the netlist has no module {top}")
    boxes = {name for name, module in modules.items() if module.get("attributes", {}).get("blackbox")}
    module = modules[top]
    names = net_names(module)
    drives = {}      # bit -> [(cell, output bits)] for combinational cells reading the bit
    sinks = {}       # bit -> [(cell, pin)] for black-box input pins
    sources = {}     # bit -> why it is a source
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        if kind in boxes:
            for pin, bits in connections.items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            sinks.setdefault(bit, []).append((cell_name, pin))
            continue
        if kind in SEQUENTIAL:
            pins = ASYNC_PINS.get(kind, [])
            for pin in pins:
                for bit in connections.get(pin, []):
                    if isinstance(bit, int):
                        sources.setdefault(bit, f"drives the asynchronous {pin} pin of {cell_name}")
            if pins:
                for bit in connections.get("Q", []):
                    if isinstance(bit, int):
                        sources.setdefault(bit, f"output of {cell_name}, reset asynchronously")
            continue
        if not kind.startswith("$"):
            raise ReadError(f"cell {cell_name} is of module {kind}, which is neither a black box nor flattened")
        outputs = [bit for pin, bits in connections.items() if directions.get(pin) == "output"
                   for bit in bits if isinstance(bit, int)]
        for pin, bits in connections.items():
            if directions.get(pin) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        drives.setdefault(bit, []).append((cell_name, outputs))
    parent = {bit: None for bit in sources}
    queue = deque(sources)
    while queue:
        bit = queue.popleft()
        for _, outputs in drives.get(bit, []):
            for out in outputs:
                if out not in parent:
                    parent[out] = bit
                    queue.append(out)
    paths = []
    for bit, pins in sinks.items():
        if bit not in parent:
            continue
        chain, step = [], bit
        while step is not None:
            chain.append(step)
            step = parent[step]
        chain.reverse()
        for cell_name, pin in pins:
            paths.append({"sink": f"{cell_name}/{pin}", "source": sources[chain[0]],
                          "nets": [names.get(step, f"bit {step}") for step in chain]})
    paths.sort(key=lambda path: (path["sink"], path["nets"]))
    return paths, len(sources), sum(len(pins) for pins in sinks.values())


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--no-synthesis-define", action="store_true",
                        help="leave SYNTHESIS undefined, where it selects kit cells that yosys cannot read")
    parser.add_argument("--model", action="append", default=[], metavar="FILE",
                        help="a module kept as a black box (one module a file, named as the file)")
    parser.add_argument("files", nargs="+", metavar="FILE.sv")
    args = parser.parse_args(argv)
    try:
        for path in list(args.files) + list(args.model):
            if not Path(path).is_file():
                raise ReadError(f"{path} does not exist")
        with tempfile.TemporaryDirectory(prefix="reset_paths.") as workdir:
            design = run_yosys(args.top, args.param, args.no_synthesis_define, args.files, args.model, workdir)
        paths, source_count, pin_count = find_paths(design, args.top)
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"reset_paths: error: {error}", file=sys.stderr)
        return 2
    if source_count == 0:
        print("reset_paths: error: the design has no asynchronously reset flip-flop, so no reset was judged",
              file=sys.stderr)
        return 2
    if pin_count == 0:
        print("reset_paths: error: no black-box input pin was found, so no array pin was judged", file=sys.stderr)
        return 2
    print(f"reset_paths: {args.top}: {source_count} reset source bits, {pin_count} array input pin bits, "
          f"{len(paths)} paths")
    for path in paths[:LISTED]:
        print(f"  {path['sink']} from {path['source']}: " + " -> ".join(path["nets"]))
    if len(paths) > LISTED:
        print(f"  and {len(paths) - LISTED} more")
    return 1 if paths else 0


if __name__ == "__main__":
    sys.exit(main())
