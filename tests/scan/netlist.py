import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


def tokenize(text):
    # Compiler directives are blanked with spaces, so that token offsets still point into the text.
    text = re.sub(r"^[ \t]*`[^\n]*", lambda match: " " * len(match.group()), text, flags=re.M)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        position = match.end()
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").strip()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["<const%s>" % b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.declared = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.text = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.instance_tokens = set()

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r} at offset {token[2]}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_until(self, value):
        while self.take()[1] != value:
            pass

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] == "module":
                module = self.module()
                modules[module.name] = module
            elif token[1] in ("`timescale", "timescale"):
                continue
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.balanced(")")
        if self.peek()[1] == "(":
            self.take("(")
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                self.assignment(module)
            elif word in ("parameter", "localparam", "specify", "initial", "always", "function", "task"):
                raise NetlistError(f"module {module.name}: behavioral text ({word}) in a gate netlist")
            else:
                self.instance(module)

    def balanced(self, closing):
        depth = 1
        opening = {")": "(", "]": "[", "}": "{"}[closing]
        while depth:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def header(self, module):
        direction = None
        declared_range = None
        while True:
            token = self.take()
            if token[1] == ")":
                return
            if token[1] == ",":
                continue
            if token[1] in ("input", "output", "inout"):
                direction = token[1]
                declared_range = None
                continue
            if token[1] in ("wire", "reg", "logic"):
                continue
            if token[1] == "[":
                self.index -= 1
                declared_range = self.range()
                continue
            name = token[1]
            module.port_order.append(name)
            if direction:
                module.directions[name] = direction
                if declared_range:
                    module.ranges[name] = declared_range

    def declaration(self, module):
        kind = self.take()[1]
        declared_range = None
        if self.peek()[1] == "[":
            declared_range = self.range()
        while True:
            name = self.take()[1]
            module.declared.add(name)
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if declared_range:
                module.ranges[name] = declared_range
            separator = self.take()[1]
            if separator == ";":
                return
            if separator == "=":
                raise NetlistError(f"module {module.name}: net declaration assignment on {name}")

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"module {module.name}: bad concatenation near offset {token[2]}")
        if token[0] == "number":
            if "'" in token[1]:
                return constant_bits(token[1])
            return constant_bits(f"32'd{token[1]}")
        if token[0] not in ("name", "escaped"):
            raise NetlistError(f"module {module.name}: unexpected {token[1]!r} at offset {token[2]}")
        name = token[1]
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["<const0>"] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.balanced(")")
        self.instance_tokens.add(self.index)
        name = self.take()[1]
        instance = Instance(cell, name)
        self.take("(")
        while True:
            token = self.take()
            if token[1] == ")":
                break
            if token[1] == ",":
                continue
            if token[1] != ".":
                raise NetlistError(f"instance {name}: ordered connections are not read")
            pin = self.take()[1]
            self.take("(")
            start = self.index
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            instance.text[pin] = (self.tokens[start][2], self.tokens[self.index][2])
            self.take(")")
            instance.pins[pin] = bits
        self.take(";")
        module.instances.append(instance)


class Netlist:
    """Flat view of a gate netlist: cells, their pin nets, and the top's ports."""

    def __init__(self, path, top, lef_paths):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.tokens = tokenize(self.text)
        self.parser = Parser(self.tokens)
        self.modules = self.parser.parse()
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {path}")
        self.top = self.modules[top]
        self.directions = read_lef_directions(lef_paths)
        self.parent = {}
        self.cells = {}
        self.raw = {}
        self.flatten(self.top, "", {})
        self.build_graph()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("<const"):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, port_map):
        def net(bit):
            if bit.startswith("<const"):
                return bit
            local = prefix + bit
            return port_map.get(local, local)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for instance in module.instances:
            path = prefix + instance.name
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_map = {}
                for pin, bits in instance.pins.items():
                    child_bits = child.bits(pin)
                    for child_bit, bit in zip(child_bits, bits):
                        child_map[path + "/" + child_bit] = net(bit)
                self.flatten(child, path + "/", child_map)
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - position}]"] = net(bit)
            self.cells[path] = (instance.cell, pins)
            if not prefix:
                self.raw[path] = instance

    def renamed_clashes(self):
        """Text of the netlist with every net that shares its name with an instance renamed."""
        instances = {instance.name for module in self.modules.values() for instance in module.instances}
        clashes = set()
        for module in self.modules.values():
            clashes |= (module.declared - set(module.port_order)) & instances
        if not clashes:
            return self.text, 0
        pieces = []
        last = 0
        for index, (kind, value, start) in enumerate(self.tokens):
            if value in clashes and kind in ("name", "escaped") and index not in self.parser.instance_tokens:
                length = len(value) + (1 if kind == "escaped" else 0)
                pieces.append(self.text[last:start])
                pieces.append(("\\" if kind == "escaped" else "") + value + "_net")
                last = start + length
        pieces.append(self.text[last:])
        return "".join(pieces), len(clashes)

    def pin_direction(self, cell, pin):
        base = pin.split("[")[0]
        directions = self.directions.get(cell)
        if directions is None:
            raise NetlistError(f"cell {cell} is in no LEF given")
        if base not in directions:
            raise NetlistError(f"cell {cell} has no pin {base} in its LEF")
        return directions[base]

    def build_graph(self):
        self.driver = {}
        self.loads = {}
        for name in self.top.port_order:
            direction = self.top.directions.get(name)
            if direction is None:
                raise NetlistError(f"port {name} has no direction")
            for bit in self.top.bits(name):
                node = self.find(bit)
                if direction == "input":
                    self.driver[node] = ("port", bit)
                else:
                    self.loads.setdefault(node, []).append(("port", bit))
        for path, (cell, pins) in self.cells.items():
            resolved = {}
            for pin, bit in pins.items():
                node = self.find(bit)
                resolved[pin] = node
                if self.pin_direction(cell, pin) == "OUTPUT":
                    self.driver[node] = (path, pin)
                else:
                    self.loads.setdefault(node, []).append((path, pin))
            self.cells[path] = (cell, resolved)

    def port_bits(self, direction):
        bits = []
        for name in self.top.port_order:
            if self.top.directions.get(name) == direction:
                bits.extend(self.top.bits(name))
        return bits


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
                directions[macro][pin.split("[")[0]] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions
