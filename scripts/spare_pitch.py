#!/usr/bin/env python3
"""Spare-group pitch from the kit's slow-corner Liberty and signal-wire RC.

A metal fix puts one x1 spare gate into a net whose x1 driver used to drive
one x1 input. We add up the driver's extra delay, the wire to the spare, the
spare gate and the wire back, find the wire length at which the sum reaches
the fix budget, and round that length down to the outline grid.
"""
import argparse
import gzip
import math
import os
import re
import sys

LIBRARY_FILES = (
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
)
CELL_SUFFIX = "_ASAP7_75t_R"
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
EDGE_TYPES = ("rising_edge", "falling_edge")
DATA_PIN = "D"
SLEW_VARIABLE = "input_net_transition"
LOAD_VARIABLE = "total_output_net_capacitance"

TOKEN = re.compile(r"""
    (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<continued>\\[ \t\r]*\n)
  | (?P<newline>\n)
  | (?P<space>[ \t\r\f\v]+)
  | (?P<mark>[{}();:,])
  | (?P<word>[^\s{}();:,"\\]+)
""", re.X | re.S)
GROUP_KINDS = ("INVx2", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "AO22x1", "BUFx2", "XOR2x1", "SDFHx1")


class KitError(Exception):
    pass


# Liberty reading

def read_text(path):
    if not os.path.isfile(path):
        raise KitError(f"Liberty file missing: {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)


def check_header(text, path):
    header = text[:text.find("\n  cell (")]
    expected = {
        "time_unit": r'time_unit\s*:\s*"1ps"',
        "capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)",
        "pulling_resistance_unit": r'pulling_resistance_unit\s*:\s*"1kohm"',
    }
    for name, pattern in expected.items():
        if not re.search(pattern, header):
            raise KitError(f"{path}: {name} is not 1ps, 1 fF and 1 kOhm as assumed")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {key: [float(x) for x in value.split(",")]
                   for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        templates[match.group(1)] = (variables, indices)
    corner = {}
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{name}\s*:\s*([-\d.]+)", header)
        corner[name] = float(match.group(1)) if match else None
    return templates, corner


def cell_block(text, name):
    match = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth:
        if index >= len(text):
            raise KitError(f"cell {name}: group is not closed")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[match.end():index - 1]


def tokenize(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise KitError(f"{where}: cannot read {text[position]!r} on line {line} of the group")
        if match.lastgroup == "newline":
            tokens.append("\n")
        elif match.lastgroup not in ("space", "continued"):
            tokens.append(match.group())
        position = match.end()
    return tokens


def parse_group(text, where):
    """Nested (name, value) items, where a group's value is (args, items).

    A simple attribute ends at its ';' or, as the INVBUF file writes some
    areas, at the end of its line. A backslash at the end of a line carries
    the statement on to the next one.
    """
    tokens = tokenize(text, where)
    position = 0

    def fail(message):
        shown = [token for token in tokens[max(0, position - 8):position + 8] if token != "\n"]
        raise KitError(f"{where}: {message} near '{' '.join(shown)}'")

    def skip_lines(start):
        while start < len(tokens) and tokens[start] == "\n":
            start += 1
        return start

    def items():
        nonlocal position
        result = []
        while True:
            position = skip_lines(position)
            if position >= len(tokens) or tokens[position] == "}":
                return result
            name = tokens[position]
            if name in "{}();:," or name.startswith('"'):
                fail(f"cannot read statement {name}")
            position += 1
            if position >= len(tokens) or tokens[position] == "\n":
                fail(f"statement {name} cut off")

            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n"):
                    if tokens[position] in ("{", "}"):
                        fail(f"attribute {name} has no ';' and no line end")
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position >= len(tokens):
                    fail(f"attribute {name} has no ';' and no line end")
                if not value:
                    fail(f"attribute {name} has no value")
                position += 1
                result.append((name, " ".join(value)))
                continue

            if tokens[position] != "(":
                fail(f"cannot read statement {name}")
            position += 1
            args = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] in ("(", "{", "}", ";", ":"):
                    fail(f"statement {name} has no ')'")
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            if position >= len(tokens):
                fail(f"statement {name} has no ')'")
            position += 1

            opening = skip_lines(position)
            if opening < len(tokens) and tokens[opening] == "{":
                position = opening + 1
                body = items()
                if position >= len(tokens):
                    fail(f"group {name} is not closed")
                position += 1
                result.append((name, (args, body)))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                result.append((name, args))

    parsed = items()
    if position != len(tokens):
        fail("unmatched '}'")
    return parsed


def subgroups(items, kind):
    return [value for key, value in items if key == kind and isinstance(value, tuple)]


def attribute(items, name):
    for key, value in items:
        if key == name and isinstance(value, str):
            return value
    return None


def numbers(strings, where):
    try:
        return [float(x) for text in strings for x in text.split(",") if x.strip()]
    except ValueError:
        raise KitError(f"{where}: non-numeric table entry")


class Table:
    def __init__(self, args, items, templates, where):
        template = args[0] if args else None
        if template not in templates:
            raise KitError(f"{where}: table template {template} not in the library header")
        variables, indices = templates[template]
        if variables.get("variable_1") != SLEW_VARIABLE or variables.get("variable_2") != LOAD_VARIABLE:
            raise KitError(f"{where}: template {template} is not indexed by "
                           f"{SLEW_VARIABLE} and {LOAD_VARIABLE}")
        own = {key: value for key, value in items if isinstance(value, list)}
        self.slews = numbers(own["index_1"], where) if "index_1" in own else indices.get("index_1")
        self.loads = numbers(own["index_2"], where) if "index_2" in own else indices.get("index_2")
        if not self.slews or not self.loads or "values" not in own:
            raise KitError(f"{where}: table has no index or values")
        rows = [numbers([row], where) for row in own["values"]]
        if len(rows) != len(self.slews) or any(len(row) != len(self.loads) for row in rows):
            raise KitError(f"{where}: table is not {len(self.slews)} x {len(self.loads)}")
        self.values = rows

    def __call__(self, slew, load):
        # Bilinear, and linear past the table's edges as timers do
        i = segment(self.slews, slew)
        j = segment(self.loads, load)
        u = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        v = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        corners = self.values
        return ((1 - u) * (1 - v) * corners[i][j] + u * (1 - v) * corners[i + 1][j]
                + (1 - u) * v * corners[i][j + 1] + u * v * corners[i + 1][j + 1])


def segment(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            return index
    return len(axis) - 2


class Cell:
    def __init__(self, name, text, templates, path):
        block = cell_block(text, name)
        items = parse_group(block, f"{path}: cell {name}")
        self.name = name
        self.input_caps = {}
        self.max_load = math.inf
        combinational = []
        clocked = []
        for args, pin_items in subgroups(items, "pin"):
            pin = args[0] if args else "?"
            direction = attribute(pin_items, "direction")
            if direction == "input":
                caps = [float(attribute(pin_items, key)) for key in
                        ("capacitance", "rise_capacitance", "fall_capacitance")
                        if attribute(pin_items, key) is not None]
                if not caps:
                    raise KitError(f"{path}: cell {name} pin {pin} has no capacitance")
                self.input_caps[pin] = max(caps)
            elif direction == "output":
                limit = attribute(pin_items, "max_capacitance")
                if limit is not None:
                    self.max_load = min(self.max_load, float(limit))
                for _, timing in subgroups(pin_items, "timing"):
                    kind = attribute(timing, "timing_type") or "combinational"
                    if kind == "combinational":
                        found = combinational
                    elif kind in EDGE_TYPES:
                        found = clocked
                    else:
                        continue
                    source = attribute(timing, "related_pin")
                    where = f"{path}: cell {name} arc {source} -> {pin}"
                    arc = {"from": source}
                    for table in DELAY_TABLES + TRANSITION_TABLES:
                        tables = subgroups(timing, table)
                        if not tables:
                            raise KitError(f"{where}: no {table} table")
                        arc[table] = Table(*tables[0], templates, f"{where} {table}")
                    found.append(arc)
        if not self.input_caps:
            raise KitError(f"{path}: cell {name} has no input pins")

        # A flop's "gate" is its clock-to-output arc, and the net goes to its D
        self.sequential = not combinational and bool(clocked) and bool(subgroups(items, "ff"))
        self.arcs = clocked if self.sequential else combinational
        if not self.arcs:
            raise KitError(f"{path}: cell {name} has no combinational timing arcs")
        for arc in self.arcs:
            for table in DELAY_TABLES + TRANSITION_TABLES:
                self.max_load = min(self.max_load, arc[table].loads[-1])
        sources = {arc["from"] for arc in self.arcs}
        strangers = sorted(sources - set(self.input_caps), key=str)
        if strangers:
            raise KitError(f"{path}: cell {name} has arcs from {', '.join(map(str, strangers))}, "
                           f"which are no input pins")
        if self.sequential:
            if DATA_PIN not in self.input_caps:
                raise KitError(f"{path}: flop {name} has no {DATA_PIN} pin")
            return
        untimed = sorted(set(self.input_caps) - sources)
        if untimed:
            raise KitError(f"{path}: cell {name} has no timing arc from input pin {', '.join(untimed)}")

    @property
    def largest_input(self):
        return max(self.input_caps.values())

    @property
    def spare_input(self):
        return self.input_caps[DATA_PIN] if self.sequential else self.largest_input

    def delay(self, slew, load):
        return max(arc[table](slew, load) for arc in self.arcs for table in DELAY_TABLES)

    def transition(self, slew, load):
        return max(arc[table](slew, load) for arc in self.arcs for table in TRANSITION_TABLES)


class Kit:
    def __init__(self, platform_dir):
        self.platform_dir = platform_dir
        self.library_dir = os.path.join(platform_dir, "lib", "NLDM")
        self.paths = [os.path.join(self.library_dir, name) for name in LIBRARY_FILES]
        for path in self.paths:
            if not os.path.isfile(path):
                raise KitError(f"Liberty file missing: {path}")
        self.loaded = {}
        self.corner = None

    def library(self, path):
        if path not in self.loaded:
            text = read_text(path)
            templates, corner = check_header(text, path)
            self.loaded[path] = (text, templates)
            self.corner = self.corner or corner
        return self.loaded[path]

    def cell(self, base):
        name = base if base.endswith(CELL_SUFFIX) else base + CELL_SUFFIX
        for path in self.paths:
            text, templates = self.library(path)
            if cell_block(text, name) is not None:
                return Cell(name, text, templates, os.path.basename(path))
        raise KitError(f"cell {name} is in none of the SS RVT Liberty files under {self.library_dir}")

    def wire_rc(self):
        path = os.path.join(self.platform_dir, "setRC.tcl")
        if not os.path.isfile(path):
            raise KitError(f"wire RC file missing: {path}")
        for line in open(path):
            if re.match(r"\s*set_wire_rc\b.*-signal\b", line):
                resistance = re.search(r"-resistance\s+(\S+)", line)
                capacitance = re.search(r"-capacitance\s+(\S+)", line)
                if resistance and capacitance:
                    return float(resistance.group(1)), float(capacitance.group(1))
        raise KitError(f"{path}: no set_wire_rc -signal line with -resistance and -capacitance")


# Fix delay

def fix_parts(driver, spare, old_load, length, rc, input_slew):
    """Delays in ps of the four parts of a fix with wires of the given length."""
    resistance = rc[0] * length
    capacitance = rc[1] * length
    spare_pin = spare.spare_input

    # The spare's input slew is the driver's worst output transition at its new
    # load. We leave out the wire's own slew degradation, which adds only about
    # 0.1 ps of slew at these lengths.
    driver_added = driver.delay(input_slew, capacitance + spare_pin) - driver.delay(input_slew, old_load)
    spare_slew = driver.transition(input_slew, capacitance + spare_pin)
    wire_out = resistance * (capacitance / 2 + spare_pin)

    # A spare flop takes the net on D, and its clock-to-QN arc stands in for the
    # gate at the same slew and load. That sum is no path delay, because the
    # flop ends the old path at D and starts a new one at its clock.
    spare_delay = spare.delay(spare_slew, capacitance + old_load)
    wire_back = resistance * (capacitance / 2 + old_load)
    return [driver_added, wire_out, spare_delay, wire_back]


def solve_length(driver, spare, old_load, rc, input_slew, budget):
    def total(length):
        return sum(fix_parts(driver, spare, old_load, length, rc, input_slew))

    # Stay within both cells' max_capacitance and their tables' last load
    longest = (min(driver.max_load, spare.max_load) - max(spare.spare_input, old_load)) / rc[1]
    low, high = 0.0, longest
    if total(low) >= budget:
        raise KitError(f"{spare.name}: the fix takes {total(low):.1f} ps with no wire, "
                       f"over the {budget:g} ps budget")
    if total(high) < budget:
        raise KitError(f"{spare.name}: the fix stays under {budget:g} ps up to "
                       f"{high:.1f} um, where the tables end")
    for _ in range(100):
        middle = (low + high) / 2
        if total(middle) < budget:
            low = middle
        else:
            high = middle
    return (low + high) / 2


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ps", type=float, default=943.0)
    parser.add_argument("--fraction", type=float, default=0.1, help="share of the period for a fix")
    parser.add_argument("--length-um", type=float, help="wire length for the table (default: the pitch)")
    parser.add_argument("--grid-um", type=float, default=2.16, help="outline grid")
    parser.add_argument("--input-slew-ps", type=float, default=20.0, help="slew at the driver's input")
    parser.add_argument("--driver", default="NAND2x1", help="x1 gate that drives the net")
    parser.add_argument("--load", default="NAND2x1", help="x1 gate whose input is the old load")
    parser.add_argument("--spares", nargs="+",
                        help="spare gates, one column each (default: AOI22x1 NAND2x1, "
                             "or with --reach every kind of a group)")
    parser.add_argument("--reach", action="store_true",
                        help="print only 'reach KIND UM' for each spare, UM the L at which it reaches the budget")
    parser.add_argument("--platform-dir", help="ASAP7 platform (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--digits", type=int, default=1)
    args = parser.parse_args()

    platform_dir = args.platform_dir
    if not platform_dir:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise KitError("FLOW_HOME is not set and no --platform-dir was given")
        platform_dir = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(platform_dir):
        raise KitError(f"platform folder missing: {platform_dir}")

    kit = Kit(platform_dir)
    rc = kit.wire_rc()
    driver = kit.cell(args.driver)
    if driver.sequential:
        raise KitError(f"driver {driver.name} is a flop, not a gate")
    load_cell = kit.cell(args.load)
    names = args.spares or (list(GROUP_KINDS) if args.reach else ["AOI22x1", "NAND2x1"])
    spares = [kit.cell(name) for name in names]
    old_load = load_cell.largest_input

    # The budget is rounded down to a whole ps (94 ps at 943 ps)
    budget = math.floor(args.fraction * args.period_ps + 1e-9)
    lengths = [solve_length(driver, spare, old_load, rc, args.input_slew_ps, budget) for spare in spares]

    # A layout script reads these lines, so nothing else goes to stdout
    if args.reach:
        for spare, solved in zip(spares, lengths):
            print(f"reach {spare.name[:-len(CELL_SUFFIX)]} {solved:.2f}")
        return 0

    shortest = min(lengths)
    pitch = math.floor(shortest / args.grid_um + 1e-9) * args.grid_um
    if pitch <= 0:
        raise KitError(f"L = {shortest:.2f} um is shorter than one grid step of {args.grid_um} um")
    length = args.length_um if args.length_um is not None else pitch

    corner = kit.corner
    print(f"slow corner: SS, RVT, {corner['nom_voltage']:g} V, {corner['nom_temperature']:g} C")
    print(f"period {args.period_ps:g} ps, fix budget {budget:g} ps "
          f"({args.fraction:g} of the period, rounded down to a whole ps)")
    print(f"driver {driver.name} with {args.input_slew_ps:g} ps at its input, "
          f"old load one {load_cell.name} input ({old_load:.3f} fF)")
    print(f"signal wire {rc[0]:g} kOhm/um and {rc[1]:g} fF/um")
    print()

    labels = [
        "driver, added delay for the wire and the spare input",
        "wire to the spare gate (Elmore)",
        "spare gate, into the wire back and one x1 input",
        "wire back (Elmore)",
        "total",
        f"L at which the total reaches {budget:g} ps",
    ]
    columns = []
    for spare, solved in zip(spares, lengths):
        parts = fix_parts(driver, spare, old_load, length, rc, args.input_slew_ps)
        cells = [f"{value:.{args.digits}f} ps" for value in parts + [sum(parts)]]
        cells.append(f"{solved:.{args.digits}f} um")
        columns.append(cells)
    heads = [spare.name[:-len(CELL_SUFFIX)] for spare in spares]
    first = f"part of the fix, at L = {length:.2f} um"
    width = max(len(label) for label in labels + [first])
    widths = [max(len(head), *(len(cell) for cell in column)) for head, column in zip(heads, columns)]
    print("  ".join([first.ljust(width)] + [head.rjust(w) for head, w in zip(heads, widths)]))
    for row, label in enumerate(labels):
        print("  ".join([label.ljust(width)] + [column[row].rjust(w) for column, w in zip(columns, widths)]))
    print()
    print(f"pitch {pitch:.2f} um (shortest L {shortest:.2f} um, rounded down to {args.grid_um:g} um)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"spare_pitch: error: {error}", file=sys.stderr)
        sys.exit(1)
