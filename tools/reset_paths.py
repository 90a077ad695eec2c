#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
from collections import deque
from pathlib import Path

# A reset source is a net that drives an asynchronous reset or set pin, or the output of a flip-flop
# with one, since both change when the reset asserts and not at a clock edge. A flip-flop's data pin
# ends a path.

# Cells whose outputs change only at a clock edge, or at an asynchronous reset (their own sources).
SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
              "$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}
# Pins of those cells that assert asynchronously.
ASYNC_PINS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
              "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$adlatch": ["ARST"],
              "$dlatchsr": ["SET", "CLR"], "$sr": ["SET", "CLR"]}
LISTED = 20

# Cells whose output bit i depends only on bit i of each data input (and on every bit of S).
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}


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


def cell_arcs(kind, cell, directions, connections):
    """(input bit, output bits it reaches) of a combinational cell."""
    outputs = [bit for pin, bits in connections.items() if directions.get(pin) == "output" for bit in bits]
    wires = [bit for bit in outputs if isinstance(bit, int)]
    if kind not in BITWISE or list(connections.get("Y", [])) != outputs:
        return [(bit, wires) for pin, bits in connections.items() if directions.get(pin) == "input"
                for bit in bits if isinstance(bit, int)]
    width = len(outputs)
    arcs = []
    for pin, bits in connections.items():
        if directions.get(pin) != "input":
            continue
        if pin == "S" and kind != "$bwmux":
            arcs += [(bit, wires) for bit in bits if isinstance(bit, int)]
            continue
        signed = int(str(cell.get("parameters", {}).get(f"{pin}_SIGNED", "0")), 2)
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            position = index % width     # $pmux's B holds one word for each case
            reached = [outputs[position]]
            if signed and index == len(bits) - 1:
                reached = outputs[position:]     # the sign bit extends over the wider output
            arcs.append((bit, [out for out in reached if isinstance(out, int)]))
    return arcs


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
        if kind in ("$memrd", "$memrd_v2") and not int(str(cell.get("parameters", {}).get("CLK_ENABLE", "1")), 2):
            kind = "$memrd_async"     # an asynchronous read port passes its address through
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
        for bit, outputs in cell_arcs(kind, cell, directions, connections):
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
    parser = argparse.ArgumentParser(
        prog="reset_paths",
        description="List every combinational path from an asynchronously asserted reset into an input pin "
                    "of an array (a black box). Exit 0 with none, 1 with paths, 2 when the design cannot "
                    "be read or judged.")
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
