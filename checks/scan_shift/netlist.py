import os
import re
import shutil

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
""", re.X | re.S)

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))


def expand(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, _, rest = text.partition("'")
    if not rest:
        return [str((int(text) >> bit) & 1) for bit in range(31, -1, -1)]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        raise NetlistError(f"decimal constant {text} is not expected in a netlist")
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"<{bit}>" for bit in bits]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:] if PLAIN.match(value[1:]) else value
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        if position != len(self.text):
            self.fail(position, "unreadable text")
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        text = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise NetlistError(f"{self.path}:{line}: {message}: {text[:120]}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(len(self.text) - 1, "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"expected '{expected}'")
        if kind is not None and token[0] != kind:
            self.fail(token[2], f"expected a {kind}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                self.fail(token[2], "statement outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word == "wire":
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                self.fail(token[2], "unparsed netlist statement")

    def span(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return (msb, lsb)

    def declaration(self, module):
        word = self.take()[1]
        span = self.span()
        while True:
            name = self.take(kind="name")[1]
            if word in DIRECTIONS:
                module.directions[name] = word
            if span is not None:
                module.ranges[name] = span
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(self.peek()[2], "assignment of unequal widths")
        module.assigns.append((left, right))

    def instance(self, module):
        master = self.take(kind="name")[1]
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameterized instance")
        name_token = self.take(kind="name")
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name_token[1], pins, name_token[2]))

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return expand(name, module.ranges.get(name))
        self.take("[")
        first = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take(kind="number")[1])
            self.take("]")
            return expand(name, (first, last))
        self.take("]")
        return [f"{name}[{first}]"]


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*((?:(?!\b(?:input|output|inout)\b)[^;)])*)")


def read_models(paths):
    """port directions and widths of every cell model"""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for port in MODEL_PORT.finditer(match.group(2)):
                span = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
                for name in re.split(r"[\s,]+", port.group(4)):
                    if not name or name in DIRECTIONS or not PLAIN.match(name):
                        break
                    ports[name] = (port.group(1), span)
            if match.group(1) in cells:
                raise NetlistError(f"cell model {match.group(1)} is defined twice")
            cells[match.group(1)] = ports
    return cells


class Design:
    """one flat design: cells with pins on nets joined across hierarchy and assignments"""

    def __init__(self, modules, cells, top):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.modules = modules
        self.models = cells
        self.flatten(self.top, "", {})
        self.build()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("<"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, outer):
        def net(bit):
            if bit.startswith("<"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module.assigns:
            for lhs, rhs in zip(left, right):
                self.join(net(lhs), net(rhs))
        for master, name, pins, _ in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                binding = {}
                for pin, bits in pins:
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {master} has no port {pin}")
                    ports = child.port_bits(pin)
                    if bits and len(bits) != len(ports):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a {len(ports)}-bit port")
                    for port, bit in zip(ports, bits):
                        binding[port] = net(bit)
                self.flatten(child, path + "/", binding)
                continue
            if master not in self.models:
                raise NetlistError(f"{path}: no model for cell {master}")
            model = self.models[master]
            connections = {}
            for pin, bits in pins:
                if pin not in model:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                direction, span = model[pin]
                names = expand(pin, span)
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a {len(names)}-bit pin")
                for pin_bit, bit in zip(names, bits):
                    connections[pin_bit] = (direction, net(bit))
            self.cells.append((master, path, connections))

    def build(self):
        self.driver = {}
        self.loads = {}
        self.conflicts = []
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            for bit in self.top.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for index, (master, path, connections) in enumerate(self.cells):
            for pin, (direction, net) in connections.items():
                net = self.find(net)
                connections[pin] = (direction, net)
                if direction == "output":
                    self.drive(net, (index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        if self.conflicts:
            listed = "; ".join(self.conflicts[:4])
            raise NetlistError(f"{len(self.conflicts)} nets have two drivers: {listed}")

    def drive(self, net, source):
        if net.startswith("<"):
            raise NetlistError(f"{source} drives a constant")
        if net in self.driver:
            names = [self.describe(driver) for driver in (self.driver[net], source)]
            self.conflicts.append(f"{net} from {names[0]} and {names[1]}")
            return
        self.driver[net] = source

    def describe(self, source):
        if source[0] == "port":
            return f"port {source[1]}"
        return f"{self.cells[source[0]][1]}/{source[1]}"

    def net(self, bit):
        return self.find(bit)


def copy_netlists(paths, folder):
    """copies to work on, since the flow may rewrite a netlist meanwhile"""
    copies = []
    for source in paths:
        if not os.path.isfile(source):
            raise NetlistError(f"{source} is missing")
        parent = os.path.basename(os.path.dirname(os.path.abspath(source)))
        copies.append(os.path.join(folder, f"{parent}_{os.path.basename(source)}"))
        shutil.copyfile(source, copies[-1])
    return copies
