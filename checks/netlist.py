# ----------------------------------------------------------------------------
# netlist.py  structural Verilog reader for the check scripts
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        if text.startswith("`", position):
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' (token {self.position})")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word == "primitive":
                while self.take() != "endprimitive":
                    pass
            else:
                raise NetlistError(f"{self.path}: unexpected '{word}' outside a module")
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters of {module.name} are not read")
        self.take("(")
        while self.peek() != ")":
            if self.peek() in ("input", "output", "inout"):
                raise NetlistError(f"{self.path}: ANSI ports of {module.name} are not read")
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        """A net reference as a list of ('net', name, index) and ('const', bit)."""
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        value = self.take()
        if value[0].isdigit():
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("net", value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [("net", value, high)]
        return [("net", value, None)]


def constant_bits(text):
    if "'" not in text:
        raise NetlistError(f"unsized constant {text} in a connection")
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    digits = digits.zfill(int(size))[-int(size):]
    return [("const", digit) for digit in digits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


class Design:
    """The flattened connectivity of one top module."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.flatten(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second

    def resolve(self, module, prefix, expression):
        bits = []
        for part in expression or []:
            if part[0] == "const":
                bits.append(f"const:{part[1]}")
            elif part[2] is None:
                bits.extend(prefix + bit for bit in module.bits(part[1]))
            else:
                bits.append(f"{prefix}{part[1]}[{part[2]}]")
        return bits

    def flatten(self, module, prefix, binding):
        for port, net in binding.items():
            self.union(prefix + port, net)
        for left, right in module.assigns:
            left_bits = self.resolve(module, prefix, left)
            right_bits = self.resolve(module, prefix, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for first, second in zip(left_bits, right_bits):
                self.union(first, second)
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, expression in pins.items():
                    outer = self.resolve(module, prefix, expression)
                    if not outer:
                        continue
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(outer):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(outer)} bits for {len(port_bits)}")
                    inner.update(zip(port_bits, outer))
                self.flatten(child, f"{prefix}{name}/", inner)
            else:
                resolved = {}
                for pin, expression in pins.items():
                    bits = self.resolve(module, prefix, expression)
                    if len(bits) > 1:
                        resolved.update((f"{pin}[{index}]", bit) for index, bit in zip(range(len(bits) - 1, -1, -1), bits))
                    elif bits:
                        resolved[pin] = bits[0]
                self.cells.append((cell, prefix + name, resolved))

    def port_bits(self, direction, pattern):
        found = []
        for port in self.top.ports:
            if self.top.direction.get(port) == direction and re.fullmatch(pattern, port):
                found.extend(self.top.bits(port))
        return found
