"""Structural Verilog and DEF readers for the project's netlist checks."""

import gzip
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: can't read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


def constant_bits(literal):
    """Literals such as 1'b0 as a list of const:0, const:1 or const:x, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        return ["const:" + str((value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for d in digits for b in (list("xxxx") if d in "xz?" else f"{int(d, 16):04b}")]
    elif base == "o":
        bits = [b for d in digits for b in (list("xxx") if d in "xz?" else f"{int(d, 8):03b}")]
    else:
        bits = list(f"{int(digits):b}")
    bits = ["x" if b in "xz?" else b for b in bits]
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["const:" + b for b in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in header order
        self.direction = {}       # port -> input, output, inout
        self.ranges = {}          # port or wire -> (msb, lsb)
        self.instances = []       # (master, name, {pin: [bits, msb first]})
        self.assigns = []         # (left bits, right bits)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits_of(port)


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {item[1]!r} near token {self.index}")
        self.index += 1
        return item[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A connection or assignment side as a list of bit names, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        name = self.take()
        if self.peek()[1] == "[" and self.peek(1)[0] == "number":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits_of(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name} has parameters; only flat netlists are read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    direction = word
                    width = None
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    if self.peek()[1] == "[":
                        width = self.range()
                    name = self.take()
                    module.ports.append(name)
                    module.direction[name] = direction
                    if width:
                        module.ranges[name] = width
                elif word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                width = None
                if self.peek()[1] in ("wire", "reg", "logic"):
                    self.take()
                if self.peek()[1] == "[":
                    width = self.range()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                        if name not in module.ports:
                            module.ports.append(name)
                    if width:
                        module.ranges[name] = width
                    if word in ("supply0", "supply1"):
                        module.assigns.append(([name], ["const:" + word[-1]]))
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator == "=":
                        raise NetlistError(f"net declaration with a value in {module.name}")
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                master = word
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameterized instance of {master} in {module.name}")
                name = self.take()
                if self.peek()[1] == "[":
                    raise NetlistError(f"instance array {name} in {module.name}")
                self.take("(")
                connections = {}
                position = 0
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    if self.peek()[1] == ".":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        bits = [] if self.peek()[1] == ")" else self.expression(module)
                        self.take(")")
                    else:
                        pin = position
                        bits = self.expression(module)
                    connections[pin] = bits
                    position += 1
                self.take(")")
                self.take(";")
                module.instances.append((master, name, connections))
            else:
                raise NetlistError(f"can't read {word!r} in module {module.name}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"expected a module, found {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_verilog(path):
    with open_text(path) as source:
        text = source.read()
    try:
        return Parser(tokens(text)).modules()
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None


def read_def_components(path):
    """Design name and {instance: master} from a DEF's COMPONENTS section."""
    design = None
    components = {}
    expected = None
    inside = False
    with open_text(path) as source:
        statement = ""
        for line in source:
            line = line.strip()
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    expected = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line
            if statement.rstrip().endswith(";"):
                words = statement.split()
                if words[0] != "-" or len(words) < 3:
                    raise NetlistError(f"{path}: can't read component {statement.strip()!r}")
                components[words[1]] = words[2]
                statement = ""
    if expected is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise NetlistError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    return design, components
