# ==============================================================================
# measure_netlist.py : structural Verilog reader for the measurements
# ==============================================================================
"""Reads a flat structural netlist (one or more modules, instances with named
pins) into modules of ports, instances and pin connections.

Bus connections are split into bits, so every pin bit maps to one net bit.
Anything the reader does not understand raises NetlistError: a measurement
that cannot read its netlist fails."""

import re

# ------------------------------------------------------------------------------
# Kit cell pins
# ------------------------------------------------------------------------------
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KIT_CELL     = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL     = ("FILLER", "TAPCELL", "DECAP")

KEYWORDS     = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.instances = {}


# ------------------------------------------------------------------------------
# Lexing
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},;:.#=]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Parsing
# ------------------------------------------------------------------------------
class Parser:
    def __init__(self, text):
        self.tok = tokens(text)
        self.pos = 0

    def peek(self):
        return self.tok[self.pos] if self.pos < len(self.tok) else None

    def take(self, want=None):
        token = self.peek()
        if token is None or (want is not None and token != want):
            raise NetlistError(f"expected {want!r} at token {self.pos}, found {token!r}")
        self.pos += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # A net bit list, most significant first, as a connection expression gives it
    def expression(self, widths):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        match = re.match(r"(\d+)'[bB]([01]+)$", token)
        if match:
            width = int(match.group(1))
            return ["1'b" + bit for bit in match.group(2).zfill(width)[-width:]]
        if re.match(r"\d+'", token):
            raise NetlistError(f"constant {token} is not binary")
        name = clean(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def module(self, port_widths):
        self.take("module")
        module = Module(clean(self.take()))
        self.skip_to(";")
        widths = {}
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = clean(self.take())
                    if bounds:
                        widths[name] = bounds
                    if token != "wire":
                        module.ports[name] = (token, bounds)
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                raise NetlistError("assign statements are not read")
            if token in KEYWORDS:
                self.skip_to(";")
                continue
            cell = clean(token)
            name = clean(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = clean(self.take())
                self.take("(")
                bits = self.expression(widths) if self.peek() != ")" else []
                self.take(")")
                bounds = port_widths.get(cell, {}).get(pin)
                if bounds is None and len(bits) == 1:
                    pins[pin] = bits[0]
                elif bounds is not None and len(bits) == abs(bounds[0] - bounds[1]) + 1:
                    high, low = bounds
                    step = -1 if high >= low else 1
                    for index, bit in zip(range(high, low + step, step), bits):
                        pins[f"{pin}[{index}]"] = bit
                elif bits:
                    # A bus of a cell that the files do not declare counts from 0
                    for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                        pins[f"{pin}[{index}]"] = bit
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in module.instances:
                raise NetlistError(f"instance {name} twice")
            module.instances[name] = (cell, pins)


# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------
def read(paths, port_widths=None):
    """Modules of the files, in order; port_widths gives other modules' buses."""
    widths = dict(port_widths or {})
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{path}: unexpected {parser.peek()!r} outside a module")
            module = parser.module(widths)
            modules[module.name] = module
            widths[module.name] = {p: b for p, (d, b) in module.ports.items() if b}
    if not modules:
        raise NetlistError("no module read")
    return modules


def port_bits(module, direction):
    bits = []
    for name, (kind, bounds) in module.ports.items():
        if kind != direction:
            continue
        if bounds is None:
            bits.append(name)
        else:
            high, low = bounds
            bits += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
    return bits


def kit_cell(cell):
    """(base, vt) of an ASAP7 standard cell, or None."""
    match = KIT_CELL.match(cell)
    return (match.group(1), match.group(2)) if match else None


def is_physical(cell):
    kit = kit_cell(cell)
    return kit is not None and kit[0].startswith(PHYSICAL)
