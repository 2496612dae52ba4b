"""Reader for the structural Verilog that the router writes."""

import re

MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")
DECLARATION = re.compile(
    r"(?m)^\s*(input|output|inout|wire|tri|reg)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]*);")
ASSIGN = re.compile(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;")
INSTANCE = re.compile(r"(?m)^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"^(\d*)\s*'\s*([sS]?[bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)$")
SELECT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "assign", "module", "endmodule"}

# Constant bits of a connection
ZERO = "1'b0"
ONE = "1'b1"
FLOATING = "1'bz"


class NetlistError(Exception):
    pass


def unescape(name):
    """Escaped identifiers lose the backslash and the closing blank."""
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        bounds = self.ranges.get(name)
        return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1

    def bit_names(self, name):
        """Bit names of a declared signal, most significant first."""
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self):
        """(bit name, direction) of every port, in declaration order."""
        result = []
        for name in self.port_order:
            direction = self.ports[name]
            for bit in self.bit_names(name):
                result.append((bit, direction))
        return result

    def expand(self, text):
        """Bits of a connection or assign expression, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"{self.name}: unbalanced concatenation {text[:60]!r}")
            inner = text[1:-1]
            if "{" in inner:
                raise NetlistError(f"{self.name}: replication or nested concatenation {text[:60]!r}")
            bits = []
            for part in inner.split(","):
                bits.extend(self.expand(part))
            return bits
        constant = CONSTANT.match(text)
        if constant:
            return constant_bits(constant)
        select = SELECT.match(text)
        if not select:
            raise NetlistError(f"{self.name}: unparsed expression {text[:60]!r}")
        name = unescape(select.group(1))
        if select.group(2) is None:
            return self.bit_names(name)
        high = int(select.group(2))
        if select.group(3) is None:
            return [f"{name}[{high}]"]
        low = int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def constant_bits(match):
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2)[-1].lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"decimal constant with x or z: {match.group(0)}")
        value = int(digits)
        bits = [ONE if (value >> i) & 1 else ZERO for i in range(width)]
    else:
        bits = []
        for digit in reversed(digits):
            if digit in "xz?":
                bits.extend([FLOATING] * per_digit)
            else:
                value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
                bits.extend(ONE if (value >> i) & 1 else ZERO for i in range(per_digit))
        bits = (bits + [ZERO] * width)[:width]
    return list(reversed(bits))


def parse_body(module, body):
    for match in DECLARATION.finditer(body):
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = unescape(name.strip())
            if not name:
                continue
            if msb is not None:
                module.ranges[name] = (int(msb), int(lsb))
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)

    for match in ASSIGN.finditer(body):
        module.assigns.append((module.expand(match.group(1)), module.expand(match.group(2))))

    for match in INSTANCE.finditer(body):
        cell, name, text = match.groups()
        if cell in KEYWORDS:
            continue
        text = text.strip()
        if not text:
            module.instances.append((cell, unescape(name), None))
            continue
        if not text.startswith("."):
            raise NetlistError(f"{module.name}: instance {name} connects by position")
        connections = {}
        for pin, expression in CONNECTION.findall(text):
            connections[unescape(pin)] = expression
        module.instances.append((cell, unescape(name), connections))


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as handle:
        text = handle.read()
    if "/*" in text:
        text = BLOCK_COMMENT.sub(" ", text)
    text = LINE_COMMENT.sub("", text)
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(unescape(match.group(1)))
        header = match.group(2) or ""
        parse_body(module, match.group(3))
        for name in header.split(","):
            name = unescape(name.strip())
            if name and name not in module.ports:
                raise NetlistError(f"{path}: port {name} of {module.name} has no direction")
        order = [unescape(n.strip()) for n in header.split(",") if n.strip()]
        if order:
            module.port_order = order
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
