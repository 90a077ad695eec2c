import gzip
import hashlib
import re
from pathlib import Path

from brotula.errors import PlanError

# Parsed cells are kept per file content, so a second read of the same file
# costs one hash. Nothing is written to disk.
_PARSED = {}

_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_BRACE = re.compile(r"[{}]")
_SEPARATORS = re.compile(r"[\s;{}]+")
_ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"\n]*?)[ \t]*(?:;|\n|$)')
_NAMES = re.compile(r"[A-Za-z_][\w\[\]]*")

_SEQUENTIAL = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}


class Pin:
    __slots__ = ("name", "direction", "clock", "function", "bus", "width")

    def __init__(self, name, direction, clock=False, function=None, bus=None, width=1):
        self.name = name
        self.direction = direction  # input, output, inout, internal
        self.clock = clock
        self.function = function
        self.bus = bus  # the bus name for a bus bit
        self.width = width

    def __getitem__(self, key):
        return getattr(self, key)

    def __repr__(self):
        return f"Pin({self.name!r}, {self.direction!r})"


class Cell:
    __slots__ = ("name", "area", "sequential", "latch", "memory", "buffer", "inverter", "tie",
                 "function", "pins", "source")

    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.sequential = False
        self.latch = False
        self.memory = False
        self.buffer = False
        self.inverter = False
        self.tie = None  # "0" or "1" for a tie cell
        self.function = None
        self.pins = {}
        self.source = None

    def __getitem__(self, key):
        return getattr(self, key)

    def pin(self, name):
        found = self.pins.get(name)
        if found is None and name.endswith("]"):
            found = self.pins.get(name[:name.rfind("[")])
        return found

    def inputs(self):
        return [p for p in self.pins.values() if p.bus is None and p.direction == "input"]

    def outputs(self):
        return [p for p in self.pins.values() if p.bus is None and p.direction in ("output", "inout")]

    def __repr__(self):
        return f"Cell({self.name!r})"


class Library:
    def __init__(self):
        self.cells = {}
        self.files = []

    def __contains__(self, name):
        return name in self.cells

    def get(self, name):
        return self.cells.get(name)

    def same_function(self, first, second):
        a = self.cells.get(first)
        b = self.cells.get(second)
        if a is None or b is None:
            return False
        return _signature(a) == _signature(b)


def _signature(cell):
    pins = tuple(sorted((p.name, p.direction, _squash(p.function) if p.function else None)
                        for p in cell.pins.values() if p.bus is None))
    return pins, cell.sequential, cell.memory


def _squash(text):
    return re.sub(r"\s+", "", text.replace('"', ""))


# PARSER

def _parse(text, source):
    if "/*" in text:
        text = _COMMENT.sub(" ", text)

    # Group spans: [keyword, argument, body start, body end, children]. Only
    # the braces are scanned, and each header is read back from its brace,
    # because a full tokenizer spends seconds in the timing tables.
    root = ["library", "", 0, len(text), []]
    stack = [root]
    for match in _BRACE.finditer(text):
        position = match.start()
        if text[position] == "}":
            if len(stack) == 1:
                raise PlanError(f"{source}: unbalanced '}}' at offset {position}")
            group = stack.pop()
            group[3] = position
            stack[-1][4].append(group)
            continue
        close = text.rfind(")", 0, position)
        opening = text.rfind("(", 0, close)
        if close < 0 or opening < 0 or text[close + 1:position].strip():
            raise PlanError(f"{source}: group without a header at offset {position}")
        keyword = _SEPARATORS.split(text[max(0, opening - 120):opening].rstrip())[-1]
        stack.append([keyword, text[opening + 1:close].strip().strip('"'), position + 1, None, []])
    if len(stack) != 1:
        raise PlanError(f"{source}: unterminated group {stack[-1][0]} ({stack[-1][1]})")

    libraries = [g for g in root[4] if g[0] == "library"]
    if not libraries:
        raise PlanError(f"{source}: no library group")
    cells = {}
    for library in libraries:
        bus_types = {}
        for group in library[4]:
            if group[0] == "type":
                attributes = _attributes(text, group)
                bus_types[group[1]] = _bus_range(attributes)
        for group in library[4]:
            if group[0] == "cell":
                cell = _cell(text, group, bus_types, source)
                cells[cell.name] = cell
    return cells


def _attributes(text, group):
    start = group[2]
    values = {}
    for child in group[4] + [[None, None, group[3], None, None]]:
        end = child[2]
        # A child's span starts at its body, so back off to its header.
        segment = text[start:end]
        if child[0] is not None:
            cut = segment.rfind(child[0])
            if cut >= 0:
                segment = segment[:cut]
        for match in _ATTRIBUTE.finditer(segment):
            value = match.group(2)
            if value.startswith('"'):
                value = value[1:-1]
            values[match.group(1)] = value.strip()
        if child[3] is not None:
            start = child[3] + 1
    return values


def _bus_range(attributes):
    try:
        first = int(attributes.get("bit_from", 0))
        last = int(attributes.get("bit_to", 0))
    except ValueError:
        return None
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def _cell(text, group, bus_types, source):
    cell = Cell(group[1])
    cell.source = source
    attributes = _attributes(text, group)
    try:
        cell.area = float(attributes.get("area", 0.0))
    except ValueError:
        raise PlanError(f"{source}: cell {cell.name} has area {attributes['area']!r}") from None

    clock_names = set()
    for child in group[4]:
        kind = child[0]
        if kind in ("pin", "bus", "bundle"):
            _pins(text, child, cell, bus_types)
        elif kind in _SEQUENTIAL:
            cell.sequential = True
            if kind == "memory":
                cell.memory = True
            if kind.startswith("latch"):
                cell.latch = True
            state = _attributes(text, child)
            for key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                if key in state:
                    clock_names.update(_NAMES.findall(state[key]))
    if "clock_gating_integrated_cell" in attributes:
        cell.sequential = True

    for name in clock_names:
        pin = cell.pins.get(name)
        if pin is not None:
            pin.clock = True
    _classify(cell)
    return cell


def _pins(text, group, cell, bus_types):
    attributes = _attributes(text, group)
    direction = attributes.get("direction", "input")
    clock = attributes.get("clock", "false") == "true"
    function = attributes.get("function")
    names = [n.strip().strip('"') for n in group[1].split(",") if n.strip()]
    for name in names:
        if group[0] == "bus":
            bits = bus_types.get(attributes.get("bus_type"))
            width = len(bits) if bits else 1
            cell.pins[name] = Pin(name, direction, clock, function, None, width)
            for bit in bits or []:
                bit_name = f"{name}[{bit}]"
                cell.pins[bit_name] = Pin(bit_name, direction, clock, None, name)
            for child in group[4]:
                if child[0] == "pin":
                    inner = _attributes(text, child)
                    for bit_name in child[1].split(","):
                        bit_name = bit_name.strip()
                        cell.pins[bit_name] = Pin(bit_name, inner.get("direction", direction),
                                                  inner.get("clock", "false") == "true"
                                                  or clock, inner.get("function"), name)
        elif group[0] == "bundle":
            cell.pins[name] = Pin(name, direction, clock, function)
        else:
            cell.pins[name] = Pin(name, direction, clock, function)


def _classify(cell):
    inputs = [p for p in cell.inputs() if not p.clock]
    outputs = cell.outputs()
    functions = [p.function for p in outputs if p.function]
    if len(outputs) == 1 and functions:
        cell.function = functions[0]
    if cell.sequential or cell.memory:
        return
    if not inputs and outputs and len(functions) == len(outputs):
        values = {_squash(f) for f in functions}
        if values <= {"0", "1"} and len(values) == 1:
            cell.tie = values.pop()
        return
    if len(inputs) == 1 and len(outputs) == 1 and cell.function:
        name = inputs[0].name
        body = _squash(cell.function)
        while body.startswith("(") and body.endswith(")"):
            body = body[1:-1]
        if body == name:
            cell.buffer = True
        elif body in (f"!{name}", f"{name}'", f"!({name})", f"({name})'"):
            cell.inverter = True


# READER

def read_liberty(paths):
    if isinstance(paths, (str, Path)):
        paths = [paths]
    library = Library()
    for path in paths:
        try:
            data = Path(path).read_bytes()
        except FileNotFoundError:
            raise PlanError(f"Liberty file {path} not found") from None
        except OSError as error:
            raise PlanError(f"cannot read Liberty file {path}: {error.strerror}") from None
        digest = hashlib.sha256(data).hexdigest()
        cells = _PARSED.get(digest)
        if cells is None:
            if data[:2] == b"\x1f\x8b":
                try:
                    data = gzip.decompress(data)
                except (OSError, EOFError) as error:
                    raise PlanError(f"cannot read Liberty file {path}: {error}") from None
            cells = _parse(data.decode("latin-1"), str(path))
            _PARSED[digest] = cells
        library.files.append((str(path), digest))
        for name, cell in cells.items():
            # The first file that defines a cell wins, as in OpenSTA's link order.
            library.cells.setdefault(name, cell)
    return library
