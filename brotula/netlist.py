import re
from pathlib import Path

from brotula.errors import PlanError

_STRIP = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|^[ \t]*`[^\n]*", re.S | re.M)
_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
_SIZED = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")

CONSTANTS = ("0", "1", "x", "z")
_NET_KINDS = {"wire", "reg", "tri", "logic", "wand", "wor", "tri0", "tri1", "uwire"}
_DIRECTIONS = {"input", "output", "inout"}
_SKIPPED = {"parameter", "localparam", "defparam", "genvar", "specparam"}
_UNSUPPORTED = {"always", "initial", "function", "task", "generate", "specify", "always_ff",
                "always_comb", "always_latch", "for", "if", "case"}


class Module:
    __slots__ = ("name", "ports", "directions", "ranges", "instances", "assigns", "plan")

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}  # wire name: (msb, lsb), or None for a scalar
        self.instances = []  # (type, name, connections) with a dict or a list of bit lists
        self.assigns = []
        self.plan = None

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


# TOKENS AND EXPRESSIONS

class _Parser:
    def __init__(self, text, source):
        self.tokens = _TOKEN.findall(_STRIP.sub(" ", text))
        self.position = 0
        self.source = source
        self.module = None

    def fail(self, message):
        around = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        where = f"module {self.module.name}" if self.module else "top level"
        raise PlanError(f"{self.source}: {where}: {message} near '{around}'")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.position -= 1
            self.fail(f"expected '{wanted}', found '{token}'")

    def name(self):
        token = self.take()
        if token[0] == "\\":
            return token[1:]
        if token[0].isalpha() or token[0] == "_":
            return token
        self.position -= 1
        self.fail(f"expected a name, found '{token}'")

    def number(self):
        token = self.take()
        sign = 1
        if token == "-":
            sign = -1
            token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail(f"expected a number, found '{token}'")
        return sign * int(token)

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def skip_parenthesized(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1

    def constant(self, token):
        match = _SIZED.fullmatch(token)
        if match is None:
            return _decimal_bits(int(token), 32)
        size, base, digits = match.groups()
        width = int(size) if size else 32
        digits = digits.replace("_", "").lower()
        if base in "bB":
            bits = list(digits)
        elif base in "oO":
            bits = []
            for digit in digits:
                bits += [digit] * 3 if digit in "xz?" else list(format(int(digit, 8), "03b"))
        elif base in "hH":
            bits = []
            for digit in digits:
                bits += [digit] * 4 if digit in "xz?" else list(format(int(digit, 16), "04b"))
        else:
            if any(c in "xz?" for c in digits):
                bits = [digits[0]] * width
            else:
                return _decimal_bits(int(digits), width)
        bits = ["z" if b == "?" else b for b in bits]
        if len(bits) < width:
            fill = bits[0] if bits and bits[0] in "xz" else "0"
            bits = [fill] * (width - len(bits)) + bits
        return bits[len(bits) - width:]

    def expression(self):
        """Bits of one connection expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek() and self.peek()[0].isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take()
                inner = self.expression()
                while self.peek() == ",":
                    self.take()
                    inner += self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.expect("}")
            return bits
        if token is None:
            self.fail("unexpected end of file")
        if token[0].isdigit() or token[0] == "'":
            self.take()
            if token.isdigit() and self.peek() and self.peek()[0] == "'":
                token += self.take()
            return self.constant(token)
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(f"unsupported expression at '{token}'")
        name = self.name()
        module = self.module
        if self.peek() != "[":
            if name not in module.ranges:
                module.ranges[name] = None
            return module.bits(name)
        self.take()
        first = self.number()
        if self.peek() == ":":
            self.take()
            last = self.number()
            self.expect("]")
            step = -1 if first >= last else 1
            return [self._bit(name, i) for i in range(first, last + step, step)]
        if self.peek() in ("+", "-") and self.tokens[self.position + 1] == ":":
            direction = self.take()
            self.take()
            width = self.number()
            self.expect("]")
            if direction == "+":
                indices = range(first + width - 1, first - 1, -1)
            else:
                indices = range(first, first - width, -1)
            return [self._bit(name, i) for i in indices]
        self.expect("]")
        return [self._bit(name, first)]

    def _bit(self, name, index):
        ranges = self.module.ranges
        if name not in ranges:
            self.fail(f"select of undeclared wire {name}")
        span = ranges[name]
        if span is None:
            if index == 0:
                return (name, None)
            self.fail(f"bit {index} of scalar wire {name}")
        if not min(span) <= index <= max(span):
            self.fail(f"bit {index} outside {name}[{span[0]}:{span[1]}]")
        return (name, index)

    # MODULES

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token not in ("module", "macromodule"):
                self.position -= 1
                self.fail(f"expected 'module', found '{token}'")
            module = self.module_body()
            if module.name in found:
                self.fail(f"module {module.name} defined twice")
            found[module.name] = module
            self.module = None
        return found

    def module_body(self):
        module = Module(self.name())
        self.module = module
        if self.peek() == "#":
            self.take()
            self.skip_parenthesized()
        if self.peek() == "(":
            self.take()
            if self.peek() == ")":
                self.take()
            elif self.peek() in _DIRECTIONS:
                self.ansi_ports()
            else:
                while True:
                    module.ports.append(self.name())
                    token = self.take()
                    if token == ")":
                        break
                    if token != ",":
                        self.position -= 1
                        self.fail(f"expected ',' or ')', found '{token}'")
        self.expect(";")

        while True:
            token = self.peek()
            if token is None:
                self.fail("missing endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in _DIRECTIONS:
                self.take()
                self.declaration(token)
            elif token in _NET_KINDS:
                self.take()
                self.declaration(None)
            elif token in ("supply0", "supply1"):
                self.take()
                value = token[-1]
                for name in self.name_list():
                    module.ranges.setdefault(name, None)
                    module.assigns.append(([(name, None)], [value]))
            elif token == "assign":
                self.take()
                self.assignments()
            elif token in _SKIPPED:
                self.skip_statement()
            elif token in _UNSUPPORTED:
                self.fail(f"'{token}' is not structural Verilog")
            elif token == ";":
                self.take()
            else:
                self.instance()
        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} has no direction")
        return module

    def ansi_ports(self):
        module = self.module
        direction = None
        span = None
        while True:
            token = self.peek()
            if token in _DIRECTIONS:
                direction = self.take()
                span = None
                while self.peek() in _NET_KINDS or self.peek() == "signed":
                    self.take()
                if self.peek() == "[":
                    span = self.range()
            elif direction is None:
                self.fail("port list mixes declared and undeclared ports")
            name = self.name()
            module.ports.append(name)
            module.directions[name] = direction
            module.ranges[name] = span
            token = self.take()
            if token == ")":
                return
            if token != ",":
                self.position -= 1
                self.fail(f"expected ',' or ')', found '{token}'")

    def range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    def name_list(self):
        names = [self.name()]
        while self.peek() == ",":
            self.take()
            names.append(self.name())
        self.expect(";")
        return names

    def declaration(self, direction):
        module = self.module
        span = None
        while self.peek() in _NET_KINDS or self.peek() == "signed":
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.name()
            if direction is not None:
                module.directions[name] = direction
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if self.peek() == "=":
                self.take()
                module.assigns.append((module.bits(name), self.expression()))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.fail(f"expected ',' or ';', found '{token}'")

    def assignments(self):
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            self.module.assigns.append((left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.fail(f"unsupported expression at '{token}' in an assign")

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_parenthesized()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.fail(f"instance array {name} is not supported")
            self.expect("(")
            connections = self.connections()
            self.module.instances.append((cell, name, connections))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.fail(f"expected ',' or ';' after instance {name}, found '{token}'")

    def connections(self):
        if self.peek() == ")":
            self.take()
            return {}
        if self.peek() == ".":
            named = {}
            while True:
                self.expect(".")
                pin = self.name()
                self.expect("(")
                if self.peek() == ")":
                    bits = []
                else:
                    bits = self.expression()
                self.expect(")")
                if pin in named:
                    self.fail(f"pin {pin} connected twice")
                named[pin] = bits
                token = self.take()
                if token == ")":
                    return named
                if token != ",":
                    self.position -= 1
                    self.fail(f"unsupported expression at '{token}' in a connection")
        ordered = []
        while True:
            if self.peek() in (",", ")"):
                ordered.append([])
            else:
                ordered.append(self.expression())
            token = self.take()
            if token == ")":
                return ordered
            if token != ",":
                self.position -= 1
                self.fail(f"unsupported expression at '{token}' in a connection")


def _decimal_bits(value, width):
    return list(format(value & ((1 << width) - 1), f"0{width}b"))


# FLAT NETLIST

class Netlist:
    """A module tree and a flat leaf graph; nets are integer ids."""

    def __init__(self, top):
        self.top = top
        self.modules = {}
        self.leaf_path = []
        self.leaf_cell = []
        self.leaf_node = []
        self.leaf_pins = []  # per leaf: {pin: net}
        self.net_name = []
        self.net_pins = []  # per net: [(leaf, pin)]
        self.net_ports = []  # per net: [port index]
        self.net_constant = []  # per net: None or "0", "1", "x", "z"
        self.ports = []  # {"name", "direction", "net"} for every bit of the top ports
        self.nodes = []  # module instances, the top first
        self.leaf_index = {}
        self.node_index = {}
        self.net_driver = None
        self.net_sinks = None
        self.library = None

    def __len__(self):
        return len(self.leaf_path)

    @property
    def leaves(self):
        return [{"path": p, "cell": c, "module": self.nodes[n]["path"], "pins": pins}
                for p, c, n, pins in zip(self.leaf_path, self.leaf_cell, self.leaf_node,
                                         self.leaf_pins)]

    def module_of(self, leaf):
        return self.nodes[self.leaf_node[leaf]]["path"]

    def bind(self, library):
        """Sets the driver and sinks of every net from the Liberty pin directions."""
        if self.library is library and self.net_driver is not None:
            return
        missing = sorted({c for c in self.leaf_cell if c not in library.cells})
        if missing:
            shown = ", ".join(missing[:10])
            raise PlanError(f"netlist cells with no Liberty cell: {shown}"
                            + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
        driver = [None] * len(self.net_name)
        sinks = [[] for _ in self.net_name]
        for port in self.ports:
            net = port["net"]
            if port["direction"] in ("input", "inout"):
                driver[net] = (None, port["name"])
            if port["direction"] in ("output", "inout"):
                sinks[net].append((None, port["name"]))
        unknown = []
        for leaf, (cell_name, pins) in enumerate(zip(self.leaf_cell, self.leaf_pins)):
            cell = library.cells[cell_name]
            for pin_name, net in pins.items():
                pin = cell.pin(pin_name)
                if pin is None:
                    unknown.append(f"{self.leaf_path[leaf]}/{pin_name}")
                    continue
                if pin.direction in ("output", "inout"):
                    if driver[net] is None or driver[net][0] is None and pin.direction == "output":
                        driver[net] = (leaf, pin_name)
                    if pin.direction == "inout":
                        sinks[net].append((leaf, pin_name))
                elif pin.direction == "input":
                    sinks[net].append((leaf, pin_name))
        if unknown:
            raise PlanError("netlist pins missing from their Liberty cells: "
                            + ", ".join(unknown[:10]))
        self.net_driver = driver
        self.net_sinks = sinks
        self.library = library

    def boundary_bits(self):
        """Bits crossing each module instance boundary, by node path."""
        return {node["path"]: {"input": sum(1 for p in node["ports"] if p["direction"] == "input"),
                               "output": sum(1 for p in node["ports"] if p["direction"] == "output"),
                               "inout": sum(1 for p in node["ports"] if p["direction"] == "inout")}
                for node in self.nodes}


class _Flattener:
    def __init__(self, modules, top, source):
        self.modules = modules
        self.source = source
        self.parent = []
        self.names = []
        self.netlist = Netlist(top)
        self.netlist.modules = modules
        for value in CONSTANTS:
            self.new_net(value)

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        parent = self.parent
        root = net
        while parent[root] != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay roots, and otherwise the older (higher level) name wins.
        if second < first:
            first, second = second, first
        self.parent[second] = first

    def plan(self, module):
        """Classes of a module's local bits, joined by its assigns; computed once."""
        if module.plan is not None:
            return module.plan
        slots = {}
        order = []
        for name in module.ranges:
            for bit in module.bits(name):
                slots[bit] = len(order)
                order.append(bit)
        for value in CONSTANTS:
            slots[value] = len(order)
            order.append(value)
        parent = list(range(len(order)))

        def find(slot):
            while parent[slot] != slot:
                parent[slot] = parent[parent[slot]]
                slot = parent[slot]
            return slot

        for left, right in module.assigns:
            if len(right) < len(left):
                right = ["0"] * (len(left) - len(right)) + right
            right = right[len(right) - len(left):]
            for target, source in zip(left, right):
                if target in CONSTANTS:
                    raise PlanError(f"{self.source}: module {module.name}: assign to a constant")
                a = find(slots[target])
                b = find(slots[source])
                if a != b:
                    # A constant slot always stays the root of its class.
                    if isinstance(order[b], str):
                        a, b = b, a
                    parent[b] = a
        roots = [find(s) for s in range(len(order))]
        module.plan = (slots, order, roots)
        return module.plan

    def run(self, top):
        netlist = self.netlist
        module = self.modules[top]
        binding = {}
        for port in module.ports:
            direction = module.directions[port]
            for bit in module.bits(port):
                name = _bit_name(bit)
                net = self.new_net(name)
                binding[bit] = net
                netlist.ports.append({"name": name, "direction": direction, "net": net})
        self.instantiate(module, "", None, binding, [])
        return self.finish()

    def instantiate(self, module, path, parent_node, binding, stack):
        if module.name in stack:
            raise PlanError(f"{self.source}: module {module.name} instantiates itself")
        netlist = self.netlist
        node = len(netlist.nodes)
        netlist.nodes.append({"path": path, "module": module.name, "parent": parent_node,
                              "children": [], "leaves": [], "ports": []})
        if parent_node is not None:
            netlist.nodes[parent_node]["children"].append(node)
        for port in module.ports:
            direction = module.directions[port]
            for bit in module.bits(port):
                net = binding.get(bit)
                if net is not None:
                    netlist.nodes[node]["ports"].append(
                        {"name": _bit_name(bit), "direction": direction, "net": net})

        slots, order, roots = self.plan(module)
        prefix = f"{path}/" if path else ""
        nets = {}
        for bit, net in binding.items():
            root = roots[slots[bit]]
            if root in nets:
                self.union(nets[root], net)
            else:
                nets[root] = net
        for value in CONSTANTS:
            root = roots[slots[value]]
            constant = CONSTANTS.index(value)
            if root in nets:
                self.union(nets[root], constant)
            else:
                nets[root] = constant

        def net_of(bit):
            if isinstance(bit, str):
                return CONSTANTS.index(bit)
            slot = slots.get(bit)
            if slot is None:
                raise PlanError(f"{self.source}: module {module.name}: unknown wire {bit[0]}")
            root = roots[slot]
            net = nets.get(root)
            if net is None:
                net = self.new_net(prefix + _bit_name(order[root]))
                nets[root] = net
            return net

        for cell, name, connections in module.instances:
            child_path = prefix + name
            child = self.modules.get(cell)
            if child is not None:
                if isinstance(connections, list):
                    if len(connections) > len(child.ports):
                        raise PlanError(f"{self.source}: {child_path}: {len(connections)} "
                                        f"connections to module {cell} with {len(child.ports)} ports")
                    connections = dict(zip(child.ports, connections))
                child_binding = {}
                for port, bits in connections.items():
                    if port not in child.directions:
                        raise PlanError(f"{self.source}: {child_path}: module {cell} has no port {port}")
                    formal = child.bits(port)
                    actual = bits[-len(formal):] if len(bits) > len(formal) else bits
                    for bit, source in zip(formal[len(formal) - len(actual):], actual):
                        child_binding[bit] = net_of(source)
                self.instantiate(child, child_path, node, child_binding, stack + [module.name])
                continue
            if isinstance(connections, list):
                if any(connections):
                    raise PlanError(f"{self.source}: {child_path}: ordered connections to "
                                    f"leaf cell {cell} cannot be resolved; use named connections")
                connections = {}
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net_of(bits[0])
                else:
                    last = len(bits) - 1
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{last - offset}]"] = net_of(bit)
            leaf = len(netlist.leaf_path)
            netlist.leaf_path.append(child_path)
            netlist.leaf_cell.append(cell)
            netlist.leaf_node.append(node)
            netlist.leaf_pins.append(pins)
            netlist.nodes[node]["leaves"].append(leaf)

    def finish(self):
        netlist = self.netlist
        find = self.find
        renumber = {}
        names = []
        constants = []

        def compact(net):
            root = find(net)
            index = renumber.get(root)
            if index is None:
                index = len(names)
                renumber[root] = index
                names.append(self.names[root])
                constants.append(CONSTANTS[root] if root < len(CONSTANTS) else None)
            return index

        for value in range(len(CONSTANTS)):
            compact(value)
        for port in netlist.ports:
            port["net"] = compact(port["net"])
        for pins in netlist.leaf_pins:
            for pin in pins:
                pins[pin] = compact(pins[pin])
        for node in netlist.nodes:
            for port in node["ports"]:
                port["net"] = compact(port["net"])

        netlist.net_name = names
        netlist.net_constant = constants
        netlist.net_pins = [[] for _ in names]
        netlist.net_ports = [[] for _ in names]
        for leaf, pins in enumerate(netlist.leaf_pins):
            for pin, net in pins.items():
                netlist.net_pins[net].append((leaf, pin))
        for index, port in enumerate(netlist.ports):
            netlist.net_ports[port["net"]].append(index)
        netlist.leaf_index = {path: leaf for leaf, path in enumerate(netlist.leaf_path)}
        netlist.node_index = {node["path"]: index for index, node in enumerate(netlist.nodes)}
        return netlist


def _bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def parse_verilog(text, source="<text>"):
    return _Parser(text, source).modules()


def read_verilog(path, top, library=None):
    path = Path(path)
    try:
        text = path.read_text(encoding="latin-1")
    except FileNotFoundError:
        raise PlanError(f"netlist {path} not found") from None
    except OSError as error:
        raise PlanError(f"cannot read netlist {path}: {error.strerror}") from None
    return netlist_from_text(text, top, library, str(path))


def netlist_from_text(text, top, library=None, source="<text>"):
    modules = parse_verilog(text, source)
    if top is None:
        instantiated = {cell for m in modules.values() for cell, _, _ in m.instances}
        candidates = [name for name in modules if name not in instantiated]
        if len(candidates) != 1:
            raise PlanError(f"{source}: cannot tell the top module among {', '.join(sorted(candidates))}")
        top = candidates[0]
    if top not in modules:
        raise PlanError(f"{source}: top module {top} not found")
    netlist = _Flattener(modules, top, source).run(top)
    if library is not None:
        netlist.bind(library)
    return netlist


# DATABASE MATCH

def database_path(name):
    """The netlist form of a database name: escapes removed, '/' between levels."""
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


def _dotted(path):
    return path.replace(".", "/")


def _physical(cell):
    if cell is None:
        return True
    return not any(p.direction in ("input", "output", "inout") and not p.clock
                   for p in cell.pins.values())


def dead_leaves(netlist, library, keep=()):
    """Leaves whose outputs reach no output port, macro or kept cell."""
    netlist.bind(library)
    live = [False] * len(netlist)
    queue = []
    keep = set(keep)
    for leaf, cell_name in enumerate(netlist.leaf_cell):
        cell = library.cells[cell_name]
        if cell_name in keep or cell.memory or not cell.outputs():
            live[leaf] = True
            queue.append(leaf)
    for port in netlist.ports:
        if port["direction"] in ("output", "inout"):
            driver = netlist.net_driver[port["net"]]
            if driver is not None and driver[0] is not None and not live[driver[0]]:
                live[driver[0]] = True
                queue.append(driver[0])
    while queue:
        leaf = queue.pop()
        for net in netlist.leaf_pins[leaf].values():
            driver = netlist.net_driver[net]
            if driver is not None and driver[0] is not None and not live[driver[0]]:
                live[driver[0]] = True
                queue.append(driver[0])
    return {leaf for leaf, alive in enumerate(live) if not alive}


def match_leaves(netlist, snapshot, library):
    """Pairs database instances with netlist leaves; returns (twins, modules)."""
    masters = set(snapshot.get("masters", {}))
    macro_masters = masters | {m["master"] for m in snapshot.get("macros", [])}
    netlist.bind(library)
    node_paths = set(netlist.node_index)
    dotted_leaves = None
    dotted_nodes = None

    def module_from_path(path):
        parts = path.split("/")
        for cut in range(len(parts) - 1, 0, -1):
            prefix = "/".join(parts[:cut])
            if prefix in node_paths:
                return prefix
        return ""

    twins = {}
    matched = set()
    modules = {}
    problems = []
    database = [(m, True) for m in snapshot.get("macros", [])]
    database += [(i, False) for i in snapshot.get("instances", [])]
    for instance, is_macro in database:
        name = instance["name"]
        path = database_path(name)
        leaf = netlist.leaf_index.get(path)
        if leaf is None:
            if dotted_leaves is None:
                dotted_leaves = {_dotted(p): i for i, p in enumerate(netlist.leaf_path)}
                dotted_nodes = {_dotted(p): p for p in node_paths}
            leaf = dotted_leaves.get(_dotted(path))
        master = instance["master"]
        if leaf is not None:
            if leaf in matched:
                problems.append(f"{name} (two database instances for one netlist leaf)")
                continue
            matched.add(leaf)
            twins[name] = leaf
            modules[name] = netlist.module_of(leaf)
            cell = netlist.leaf_cell[leaf]
            if cell != master:
                if is_macro or cell in macro_masters:
                    problems.append(f"{name} (macro {cell} in the netlist, {master} in the database)")
                elif not library.same_function(cell, master):
                    problems.append(f"{name} ({cell} in the netlist, {master} in the database)")
            continue
        cell = library.cells.get(master)
        if is_macro:
            problems.append(f"{name} (macro {master} only in the database)")
        elif cell is not None and (cell.buffer or cell.tie) or _physical(cell):
            module = module_from_path(path)
            if not module and dotted_nodes:
                parts = _dotted(path).split("/")
                for cut in range(len(parts) - 1, 0, -1):
                    found = dotted_nodes.get("/".join(parts[:cut]))
                    if found is not None:
                        module = found
                        break
            modules[name] = module
        else:
            problems.append(f"{name} ({master} only in the database)")

    dead = None
    for leaf, cell_name in enumerate(netlist.leaf_cell):
        if leaf in matched:
            continue
        cell = library.cells[cell_name]
        if cell_name in macro_masters or cell.memory:
            problems.append(f"{netlist.leaf_path[leaf]} (macro {cell_name} only in the netlist)")
        elif cell.buffer or cell.tie:
            continue
        else:
            if dead is None:
                dead = dead_leaves(netlist, library, macro_masters)
            if leaf not in dead:
                problems.append(f"{netlist.leaf_path[leaf]} ({cell_name} only in the netlist)")

    netlist_ports = {p["name"] for p in netlist.ports}
    database_ports = {p["name"] for p in snapshot.get("ports", [])}
    for name in sorted(netlist_ports - database_ports):
        if not (name.endswith("[0]") and name[:-3] in database_ports):
            problems.append(f"port {name} only in the netlist")
    for name in sorted(database_ports - netlist_ports):
        if not f"{name}[0]" in netlist_ports:
            problems.append(f"port {name} only in the database")

    if problems:
        shown = "; ".join(problems[:10])
        more = f" and {len(problems) - 10} more" if len(problems) > 10 else ""
        raise PlanError(f"the netlist does not match the database: {shown}{more}")
    return twins, modules


def match_database(netlist, snapshot, library):
    return match_leaves(netlist, snapshot, library)[1]
