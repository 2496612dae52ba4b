#!/usr/bin/env python3
"""Exhaustive fault simulation of small scan circuits, written apart from the pattern generator.

We read the gate-level netlist and the kit's Liberty function strings with our own code, build the
scan test model (load, one or two capture pulses, observe every scan flop) and decide for every pin
fault, by trying every load state, whether any pattern detects it. Values are Python integers used
as bit vectors, one bit per combination of load state, free input and unknown (X) source.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import re

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VT_FILES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_PORTS = ("clk",)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.clocks = set()
        self.macro = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.macro:
            return "macro"
        base = self.name.split("_ASAP7")[0]
        for prefix, kind in (("SDF", "scan"), ("ICG", "icg"), ("DLL", "latch"), ("DHL", "latch"),
                             ("DFF", "flop"), ("TIEHI", "tie"), ("TIELO", "tie")):
            if base.startswith(prefix):
                return kind
        if not self.pins:
            return "physical"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "macro"


LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|bus|type)\s*\(\s*\"?([^)\"]+?)\"?\s*\)"
    r"|^\s*(direction|function|bus_type|bit_from|bit_to|clock)\s*:\s*\"?([^;\"]*)\"?\s*;", re.M)


def read_liberty(paths, macro=False, cells=None):
    """Cells of Liberty files: pin directions, output functions and bus ranges."""
    cells = {} if cells is None else cells
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        cell = pin = current_type = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = Cell(name)
                cell.macro = macro
                cells[name] = cell
                pin = current_type = None
            elif group == "type":
                current_type = types.setdefault(name, {})
            elif group in ("pin", "bus"):
                current_type = None
                if cell is None:
                    continue
                pin = name
                if group == "pin" and "[" in name:
                    pin = None
                    continue
                cell.pins[pin] = None
            elif attribute in ("bit_from", "bit_to") and current_type is not None:
                current_type[attribute] = int(value)
            elif attribute == "bus_type" and pin is not None:
                bus = types.get(value.strip())
                if bus is None:
                    raise SystemExit(f"{path}: bus {pin} of {cell.name} has unknown type {value}")
                cell.buses[pin] = (bus["bit_from"], bus["bit_to"])
            elif attribute == "clock" and pin is not None and value.strip() == "true":
                cell.clocks.add(pin)
            elif attribute == "direction" and pin is not None:
                cell.pins[pin] = value.strip()
            elif attribute == "function" and pin is not None and "VDD" not in value and "VSS" not in value:
                cell.functions[pin] = parse_function(value)
    return cells


def standard_libraries(vts=("R",), corner="SS"):
    paths = []
    for vt in vts:
        name = VT_FILES[vt]
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{group}_{name}_{corner}_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"no Liberty file for {group} {name} {corner} in {LIBRARY_DIR}")
            paths.append(found[-1] if group != "SIMPLE" else found[0])
    return paths


# Liberty function strings: ! and ' invert, * & and juxtaposition are AND, ^ is XOR, + | are OR

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_not()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_not())
            elif kind in ("var", "const") or (kind, value) in (("op", "("), ("op", "!")):
                terms.append(parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", parse_not())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ValueError(f"unexpected {value!r} in {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_variables(term, found)
    return found


def python_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_expression(tree[1], names)})"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(python_expression(term, names) for term in tree[1]) + ")"


_COMPILED = {}


def compile_function(tree, pins):
    """A Python function (mask, *pin values) evaluating the tree bitwise."""
    key = (repr(tree), tuple(pins))
    if key not in _COMPILED:
        names = {pin: f"v{index}" for index, pin in enumerate(pins)}
        arguments = ", ".join(["mask"] + [names[pin] for pin in pins])
        _COMPILED[key] = eval(f"lambda {arguments}: {python_expression(tree, names)}")
    return _COMPILED[key]


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return ["1'b1" if (number >> index) & 1 else "1'b0" for index in reversed(range(width))]


def read_verilog(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif name is not None:
                tokens.append(("id", name))
            elif number is not None:
                tokens.append(("num", number))
            elif symbol is not None:
                tokens.append(("sym", symbol))
        _parse_modules(tokens, modules, path)
    return modules


def _parse_modules(tokens, modules, path):
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise SystemExit(f"{path}: expected {value!r}, found {tokens[position][1]!r}")
        position += 1

    def expression(module):
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "num":
            position += 1
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if kind != "id":
            raise SystemExit(f"{path}: unexpected {value!r} in an expression")
        position += 1
        if tokens[position][1] == "[":
            position += 1
            high = int(tokens[position][1])
            position += 1
            if tokens[position][1] == ":":
                low = int(tokens[position + 1][1])
                position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(tokens):
        if tokens[position] != ("id", "module"):
            raise SystemExit(f"{path}: expected a module, found {tokens[position][1]!r}")
        module = Module(tokens[position + 1][1])
        position += 2
        if tokens[position][1] == "(":
            position += 1
            while tokens[position][1] != ")":
                if tokens[position][0] == "id":
                    module.ports.append(tokens[position][1])
                position += 1
            position += 1
        expect(";")
        while tokens[position] != ("id", "endmodule"):
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                width = None
                if tokens[position][1] == "[":
                    width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if width:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise SystemExit(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif tokens[position][0] == "id":
                cell = keyword
                position += 1
                if tokens[position][1] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position][1], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position][1]
                position += 1
                expect("(")
                connections = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] != ".":
                        raise SystemExit(f"{path}: instance {name}: only named connections are read")
                    pin = tokens[position + 1][1]
                    position += 2
                    expect("(")
                    connections[pin] = [] if tokens[position][1] == ")" else expression(module)
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, connections))
            else:
                raise SystemExit(f"{path}: unexpected {keyword!r} in module {module.name}")
        position += 1
        modules[module.name] = module


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Design:
    """A flat netlist: instances of library cells on numbered nets; nets 0 and 1 are the constants."""

    def __init__(self):
        self.instances = []
        self.inputs = {}
        self.outputs = {}
        self.net_count = 2


def flatten(modules, top, cells, separator="/"):
    if top not in modules:
        raise SystemExit(f"no module {top}")
    parent = [0, 1]

    def new_net():
        parent.append(len(parent))
        return len(parent) - 1

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def union(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        if first in (0, 1) and second in (0, 1):
            raise SystemExit("an assign joins the two constants")
        if second in (0, 1):
            first, second = second, first
        parent[second] = first

    design = Design()
    raw = []

    def expand(module, prefix, binding):
        local = dict(binding)

        def net(bit):
            if bit == "1'b0":
                return 0
            if bit == "1'b1":
                return 1
            found = local.get(bit)
            if found is None:
                found = local[bit] = new_net()
            return found

        for left, right in module.assigns:
            union(net(left), net(right))
        for cell_name, name, connections in module.instances:
            full = prefix + name
            if cell_name in modules:
                sub = modules[cell_name]
                inner = {}
                for port, bits in connections.items():
                    port_bits = sub.bits(port)
                    if bits and len(bits) != len(port_bits):
                        raise SystemExit(f"{full}: port {port} has {len(port_bits)} bits, {len(bits)} connected")
                    for port_bit, bit in zip(port_bits, bits):
                        inner[port_bit] = net(bit)
                expand(sub, full + separator, inner)
                continue
            cell = cells.get(cell_name)
            if cell is None:
                if any(connections.values()):
                    raise SystemExit(f"{full}: cell {cell_name} is in no Liberty file read")
                continue
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.buses:
                    high, low = cell.buses[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                    if len(names) != len(bits):
                        raise SystemExit(f"{full}: bus {pin} has {len(names)} bits, {len(bits)} connected")
                    for bit_name, bit in zip(names, bits):
                        pins[bit_name] = net(bit)
                elif pin in cell.pins:
                    if len(bits) != 1:
                        raise SystemExit(f"{full}: pin {pin} connected to {len(bits)} bits")
                    pins[pin] = net(bits[0])
                else:
                    raise SystemExit(f"{full}: {cell_name} has no pin {pin}")
            raw.append((full, cell, pins))
        return local

    top_module = modules[top]
    binding = {}
    for port in top_module.ports:
        for bit in top_module.bits(port):
            binding[bit] = new_net()
    expand(top_module, "", binding)
    renumber = {0: 0, 1: 1}
    for net in range(len(parent)):
        root = find(net)
        if root not in renumber:
            renumber[root] = len(renumber)
    design.net_count = len(renumber)
    for full, cell, pins in raw:
        design.instances.append(Instance(full, cell, {pin: renumber[find(net)] for pin, net in pins.items()}))
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction not in ("input", "output"):
            raise SystemExit(f"port {port} of {top} has direction {direction}")
        target = design.inputs if direction == "input" else design.outputs
        for bit in top_module.bits(port):
            target[bit] = renumber[find(binding[bit])]
    return design


def read_design(netlists, top=None, vts=None, extra_liberty=()):
    modules = read_verilog(netlists)
    if top is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise SystemExit(f"cannot tell the top module among {sorted(modules)}")
        top = roots[0]
    if vts is None:
        text = "".join(open(path).read() for path in netlists)
        vts = [vt for vt in VT_FILES if re.search(rf"_ASAP7_75t_{vt}\b", text)] or ["R"]
    cells = read_liberty(standard_libraries(vts))
    read_liberty(list(extra_liberty), macro=True, cells=cells)
    return flatten(modules, top, cells)


# Constraint files: load/setup <instance glob> <pin> <value> and port <name> - <value>

def read_constraints(paths):
    entries = []
    for path in paths:
        if not path:
            continue
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                text = raw.split("#", 1)[0].strip()
                if not text:
                    continue
                fields = text.split()
                if len(fields) != 4 or fields[0] not in ("load", "port", "setup") or fields[3] not in ("0", "1"):
                    raise SystemExit(f"{path}:{number}: unparsed constraint line {raw.rstrip()!r}")
                entries.append((fields[0], fields[1], fields[2], int(fields[3])))
    return entries


# Test model

class TestModel:
    """Scan test model of a small flat design, evaluated on bit vectors."""

    def __init__(self, design, constraints, io="x"):
        self.design = design
        self.io = io
        self.by_name = {instance.name: instance for instance in design.instances}
        self.drivers = {}
        self.readers = {}
        for instance in design.instances:
            for pin, net in instance.pins.items():
                direction = instance.cell.pins.get(pin.split("[")[0])
                if direction == "output":
                    if net in self.drivers or net in (0, 1):
                        raise SystemExit(f"net of {instance.name}/{pin} has a second driver")
                    self.drivers[net] = (instance, pin)
                else:
                    self.readers.setdefault(net, []).append((instance, pin))
        self.scan = [instance for instance in design.instances if instance.cell.kind == "scan"]
        self.flop_index = {instance.name: index for index, instance in enumerate(self.scan)}
        self.fixed_nets = {}
        self.fixed_load = {}
        used = set()
        for kind, pattern, pin, value in constraints:
            if kind == "port":
                if pattern not in design.inputs:
                    raise SystemExit(f"constraint on unknown port {pattern}")
                self.fixed_nets[design.inputs[pattern]] = value
                used.add((kind, pattern, pin))
            else:
                for instance in design.instances:
                    if fnmatch.fnmatchcase(instance.name, pattern) and pin in instance.pins:
                        used.add((kind, pattern, pin))
                        if kind == "load":
                            if instance.cell.kind != "scan" or pin != "QN":
                                raise SystemExit(f"load constraint on {instance.name}/{pin}: not a scan flop output")
                            self.fixed_load[instance.name] = value
                        else:
                            self.fixed_nets[instance.pins[pin]] = value
        for kind, pattern, pin, value in constraints:
            if (kind, pattern, pin) not in used:
                raise SystemExit(f"constraint {kind} {pattern} {pin} matches nothing")
        self._clock_network()
        self._order()
        self.free_flops = [instance for instance in self.scan if instance.name not in self.fixed_load]
        sources = []
        for port, net in design.inputs.items():
            if net in self.fixed_nets or net in self.clock_nets:
                continue
            if net not in self.readers:
                continue
            sources.append(("port", port, net))
        for instance in design.instances:
            if instance.cell.kind in ("macro", "flop"):
                for bit, net in instance.pins.items():
                    if instance.cell.pins.get(bit.split("[")[0]) == "output" and net in self.readers:
                        sources.append(("x", f"{instance.name}/{bit}", net))
        ports = set(design.inputs.values())
        for net in sorted(self.readers):
            if net not in self.drivers and net not in ports and net not in (0, 1) and net not in self.fixed_nets:
                sources.append(("x", f"undriven net {net}", net))
        self.port_sources = [source for source in sources if source[0] == "port"] if io == "free" else []
        self.x_sources = [source for source in sources if source not in self.port_sources]
        self.observed_ports = sorted(design.outputs.items()) if io == "free" else []

    def _clock_network(self):
        """Nets and pins of the clock network, and the clock gates of each scan flop."""
        nets = {self.design.inputs[port] for port in CLOCK_PORTS if port in self.design.inputs}
        gates_of_net = {net: [] for net in nets}
        # Inversions from the clock port, for the edge that clocks the flops at each net
        self.clock_parity = {net: 0 for net in nets}
        pins = set()
        work = list(nets)
        while work:
            net = work.pop()
            for instance, pin in self.readers.get(net, []):
                kind = instance.cell.kind
                pins.add((instance.name, pin))
                if kind == "icg" and pin == "CLK":
                    out = instance.pins["GCLK"]
                    gates_of_net[out] = gates_of_net[net] + [instance]
                    self.clock_parity[out] = self.clock_parity[net]
                elif kind == "logic" and len(instance.cell.inputs) == 1:
                    out = instance.pins[instance.cell.outputs[0]]
                    gates_of_net[out] = gates_of_net[net]
                    tree = instance.cell.functions[instance.cell.outputs[0]]
                    inverting = compile_function(tree, instance.cell.inputs)(1, 0) == 1
                    self.clock_parity[out] = self.clock_parity[net] ^ int(inverting)
                else:
                    continue
                pins.update((instance.name, other) for other in instance.cell.outputs)
                if out not in nets:
                    nets.add(out)
                    work.append(out)
        self.clock_nets = nets
        self.clock_pins = pins
        self.gate = {}
        for instance in self.scan:
            net = instance.pins.get("CLK")
            if net not in nets:
                raise SystemExit(f"{instance.name}: clock pin not on the clock network")
            self.gate[instance.name] = gates_of_net[net]

    def _order(self):
        """Topological order of the cells evaluated within a frame."""
        evaluated = [instance for instance in self.design.instances
                     if instance.cell.kind in ("logic", "tie", "latch") and (instance.name, instance.cell.outputs[0]) not in self.clock_pins]
        producer = {}
        for instance in evaluated:
            for pin in instance.cell.outputs:
                producer[instance.pins.get(pin)] = instance
        order, state = [], {}

        def visit(instance):
            stack = [(instance, iter(self._data_inputs(instance)))]
            state[instance.name] = 1
            while stack:
                current, inputs = stack[-1]
                advanced = False
                for pin in inputs:
                    source = producer.get(current.pins.get(pin))
                    if source is None:
                        continue
                    mark = state.get(source.name)
                    if mark == 1:
                        raise SystemExit(f"combinational loop through {source.name}")
                    if mark is None:
                        state[source.name] = 1
                        stack.append((source, iter(self._data_inputs(source))))
                        advanced = True
                        break
                if not advanced:
                    state[current.name] = 2
                    order.append(current)
                    stack.pop()

        for instance in evaluated:
            if instance.name not in state:
                visit(instance)
        self.order = order
        self.position = {instance.name: index for index, instance in enumerate(order)}

    @staticmethod
    def _data_inputs(instance):
        if instance.cell.kind == "latch":
            return ["D"]
        if instance.cell.kind == "tie":
            return []
        return instance.cell.inputs

    # evaluation

    def evaluate(self, instance, values, mask, fault=None):
        """Output values of one cell, with an input pin fault applied if it is on this cell."""
        kind = instance.cell.kind
        inputs = self._data_inputs(instance)
        arguments = []
        for pin in inputs:
            net = instance.pins.get(pin)
            if net is None:
                raise SystemExit(f"{instance.name}/{pin} is unconnected")
            value = values[net]
            if fault and fault[0] is instance and fault[1] == pin:
                value = mask if fault[2] else 0
            arguments.append(value)
        results = {}
        for pin in instance.cell.outputs:
            if kind == "latch":
                results[pin] = arguments[0]
            elif kind == "tie":
                results[pin] = mask if instance.cell.functions[pin][1] else 0
            else:
                tree = instance.cell.functions[pin]
                function = compile_function(tree, inputs)
                results[pin] = function(mask, *arguments)
        return results

    def frame(self, values, mask, fault=None, cone=None):
        """Evaluate one frame in place; with a fault, only the cells listed in cone are re-evaluated."""
        cells = self.order if cone is None else cone
        for instance in cells:
            for pin, value in self.evaluate(instance, values, mask, fault).items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if net in self.fixed_nets:
                    value = mask if self.fixed_nets[net] else 0
                if fault and fault[0] is instance and fault[1] == pin:
                    value = mask if fault[2] else 0
                values[net] = value
        return values

    def capture(self, values, mask, fault=None):
        """QN of every scan flop after one capture pulse."""

        def pin_value(instance, pin):
            if fault and fault[0] is instance and fault[1] == pin:
                return mask if fault[2] else 0
            return values[instance.pins[pin]]

        states = []
        for flop in self.scan:
            scan_enable = pin_value(flop, "SE")
            selected = (scan_enable & pin_value(flop, "SI")) | ((mask ^ scan_enable) & pin_value(flop, "D"))
            after = mask ^ selected
            gates = self.gate[flop.name]
            if gates:
                enable = mask
                for gate in gates:
                    enable &= pin_value(gate, "ENA") | pin_value(gate, "SE")
                after = (enable & after) | ((mask ^ enable) & pin_value(flop, "QN"))
            states.append(after)
        return states

    def cone(self, fault):
        """Cells in the fanout of a fault site, in evaluation order."""
        instance, pin = fault[0], fault[1]
        if instance.cell.pins.get(pin) == "output":
            start = [instance.pins.get(pin)]
        elif instance.name in self.position:
            start = [instance.pins.get(out) for out in instance.cell.outputs]
        else:
            return []
        found = {instance.name} if instance.name in self.position else set()
        work = [net for net in start if net is not None]
        seen = set(work)
        while work:
            net = work.pop()
            for reader, reader_pin in self.readers.get(net, []):
                if reader.name in self.position and reader_pin in self._data_inputs(reader) and reader.name not in found:
                    found.add(reader.name)
                    for out in reader.cell.outputs:
                        out_net = reader.pins.get(out)
                        if out_net is not None and out_net not in seen:
                            seen.add(out_net)
                            work.append(out_net)
        return sorted((self.by_name[name] for name in found), key=lambda cell: self.position[cell.name])

    # faults

    def faults(self):
        """Every pin fault: (instance, pin) for logic cells, flops, latches, clock gates and ties."""
        listed = []
        for instance in self.design.instances:
            if instance.cell.kind in ("logic", "scan", "flop", "latch", "icg", "tie"):
                for pin in instance.cell.pins:
                    if pin in instance.pins:
                        listed.append((instance, pin))
        return listed


def block_and(value, block_bits, starts):
    """For each block of 2**block_bits bits, the AND of the block placed at its first bit."""
    for step in range(block_bits):
        value &= value >> (1 << step)
    return value & starts


class Exhaustive:
    """Every load state, free input value and X combination at once."""

    def __init__(self, model, transition):
        self.model = model
        self.transition = transition
        # functional outputs are strobed in the single-pulse test only
        self.observed_ports = [] if transition else model.observed_ports
        frames = 2 if transition else 1
        self.pattern_bits = len(model.free_flops) + len(model.port_sources)
        self.x_bits = len(model.x_sources) * frames
        total = self.pattern_bits + self.x_bits
        if total > 24:
            raise SystemExit(f"{total} enumerated bits: too many for exhaustive simulation")
        self.width = 1 << total
        self.mask = (1 << self.width) - 1
        self.starts = 1
        length = 1 << self.x_bits
        while length < self.width:
            self.starts |= self.starts << length
            length *= 2
        self.variables = [self._variable(bit) for bit in range(total)]

    def _variable(self, bit):
        """Bit vector of enumerated variable number bit (X variables are the low bits)."""
        period = 1 << bit
        value = ((1 << period) - 1) << period
        length = 2 * period
        while length < self.width:
            value |= value << length
            length *= 2
        return value & self.mask

    def initial(self, frame):
        """Net values at the start of a frame: constants, ports, X sources and (frame 1) load state."""
        model = self.model
        mask = self.mask
        values = [0] * model.design.net_count
        values[1] = mask
        x_base = 0 if frame == 1 else len(model.x_sources)
        for index, (_, _, net) in enumerate(model.x_sources):
            values[net] = self.variables[x_base + index]
        pattern_variables = self.variables[self.x_bits:]
        for index, (_, _, net) in enumerate(model.port_sources):
            values[net] = pattern_variables[len(model.free_flops) + index]
        for net, value in model.fixed_nets.items():
            values[net] = mask if value else 0
        return values

    def load(self, values, states=None):
        model = self.model
        pattern_variables = self.variables[self.x_bits:]
        free = 0
        for flop in model.scan:
            net = flop.pins["QN"]
            if states is not None:
                value = states[model.flop_index[flop.name]]
            elif flop.name in model.fixed_load:
                value = self.mask if model.fixed_load[flop.name] else 0
            else:
                value = pattern_variables[free]
                free += 1
            if net in model.fixed_nets:
                value = self.mask if model.fixed_nets[net] else 0
            values[net] = value

    def good(self):
        """Good-machine nets of each frame and the observed values after the last pulse."""
        model = self.model
        values = self.initial(1)
        self.load(values)
        model.frame(values, self.mask)
        frames = [values]
        states = model.capture(values, self.mask)
        if self.transition:
            second = self.initial(2)
            self.load(second, states=states)
            model.frame(second, self.mask)
            frames.append(second)
            observed = model.capture(second, self.mask)
        else:
            observed = states
        ports = [frames[-1][net] for _, net in self.observed_ports]
        return frames, observed + ports

    def detecting(self, good_frames, good_observed, fault, polarity):
        """Bit vector (set at block starts) of the patterns that detect the fault. A pattern detects
        it when some observed value is the same for every X combination in the good machine and in
        the faulty one, and the two differ."""
        model = self.model
        instance, pin = fault
        if self.transition:
            stuck = 0 if polarity == "str" else 1
            net = instance.pins[pin]
            frame_one = good_frames[0][net]
            initial = (self.mask ^ frame_one) if stuck == 0 else frame_one
            active = block_and(initial, self.x_bits, self.starts)
            if not active:
                return 0
            values = list(good_frames[1])
        else:
            stuck = 1 if polarity == "sa1" else 0
            active = self.starts
            values = list(good_frames[0])
        injected = (instance, pin, stuck)
        if instance.cell.kind == "scan" and pin == "QN":
            values[instance.pins["QN"]] = self.mask if stuck else 0
        elif instance.cell.pins.get(pin) == "output" and instance.name not in model.position:
            values[instance.pins[pin]] = self.mask if stuck else 0
        model.frame(values, self.mask, injected, model.cone(injected))
        observed = model.capture(values, self.mask, injected)
        if instance.cell.kind == "scan" and pin == "QN" and not self.transition:
            observed[model.flop_index[instance.name]] = self.mask if stuck else 0
        observed = observed + [values[net] for _, net in self.observed_ports]
        found = 0
        for good, faulty in zip(good_observed, observed):
            difference = good ^ faulty
            if not difference:
                continue
            found |= block_and(good & difference, self.x_bits, self.starts)
            found |= block_and((self.mask ^ good) & difference, self.x_bits, self.starts)
        return found & active


POLARITIES = {"stuck": ("sa0", "sa1"), "transition": ("str", "stf")}


def run(model, fault_model):
    """Simulator, good observed values, and per pin fault its status (detectable, undetectable,
    or clock, which is not simulated) with the bit vector of its detecting patterns."""
    simulator = Exhaustive(model, fault_model == "transition")
    good_frames, good_observed = simulator.good()
    results = {}
    for instance, pin in model.faults():
        for polarity in POLARITIES[fault_model]:
            if (instance.name, pin) in model.clock_pins:
                status, found = "clock", 0
            else:
                found = simulator.detecting(good_frames, good_observed, (instance, pin), polarity)
                status = "detectable" if found else "undetectable"
            results[(instance.name, pin, polarity)] = (status, found)
    return simulator, good_observed, results


def pattern_bit(simulator, load_bits, port_bits=None):
    """Bit position of one pattern (load values by flop name, port values by port name)."""
    model = simulator.model
    pattern = 0
    free = 0
    for flop in model.free_flops:
        if load_bits[flop.name]:
            pattern |= 1 << free
        free += 1
    for _, port, _ in model.port_sources:
        if port_bits[port]:
            pattern |= 1 << free
        free += 1
    return pattern << simulator.x_bits


def response(simulator, observed, load_bits, port_bits=None):
    """Good QN of every scan flop after the last pulse for one pattern, as 0, 1 or X."""
    base = pattern_bit(simulator, load_bits, port_bits)
    block = (1 << (1 << simulator.x_bits)) - 1
    values = {}
    for flop, value in zip(simulator.model.scan, observed):
        bits = (value >> base) & block
        values[flop.name] = "1" if bits == block else "0" if bits == 0 else "X"
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--setup")
    parser.add_argument("--model", choices=POLARITIES, required=True)
    parser.add_argument("--io", choices=("x", "free"), default="x")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = read_design(arguments.netlist, arguments.top)
    constraints = read_constraints([arguments.constraints, arguments.setup])
    model = TestModel(design, constraints, arguments.io)
    _, _, results = run(model, arguments.model)
    counts = {}
    with open(arguments.out, "w") as handle:
        handle.write("instance\tpin\tpolarity\tstatus\tpatterns\n")
        for (name, pin, polarity), (status, found) in results.items():
            handle.write(f"{name}\t{pin}\t{polarity}\t{status}\t{bin(found).count('1')}\n")
            counts[status] = counts.get(status, 0) + 1
    print(f"{arguments.model}: {len(results)} faults, " + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
