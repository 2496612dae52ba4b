#!/usr/bin/env python3
"""Generated include and data of the parallel pattern bench, and scratch pattern files."""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

MACRO_MODULES = ("fakeram_256x64", "fakeregfile_64x64")
PARTITION_INSTANCES = ("u_part_xi", "u_part_xq", "u_part_yi", "u_part_yq")
CLOCK = "clk"
SCAN_ENABLE = "scan_en"
TAP_PORTS = ("trst_n", "tms", "tdi", "tck")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")


def fail(message):
    raise SystemExit(f"pattern_bench: {message}")


def open_text(path):
    path = str(path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def glob_regex(pattern):
    # Only * is a wildcard: instance names hold brackets that must match as written
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def escaped(name):
    return "\\" + name + " "


# Pattern files

class PatternSet:
    def __init__(self):
        self.header = {}
        self.flops = []
        self.cells = []
        self.constraints = []
        self.loads = []
        self.expects = []


def read_patterns(path):
    patterns = PatternSet()
    count = None
    flops = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if key in ("format", "die", "idcode", "model", "period_ps") and len(words) >= 2:
                patterns.header[key] = " ".join(words[1:])
            elif key == "flops" and len(words) == 2:
                flops = int(words[1])
            elif key == "flop" and len(words) == 4:
                if int(words[1]) != len(patterns.flops):
                    fail(f"{where}: flop {words[1]} out of order")
                patterns.flops.append(words[2])
                patterns.cells.append(words[3])
            elif key == "constraint" and len(words) == 4:
                patterns.constraints.append((words[1], words[2], words[3]))
            elif key == "patterns" and len(words) == 2:
                count = int(words[1])
            elif key in ("load", "expect") and len(words) == 3:
                rows = patterns.loads if key == "load" else patterns.expects
                if int(words[1]) != len(rows):
                    fail(f"{where}: {key} {words[1]} out of order")
                if flops is None or len(words[2]) != flops:
                    fail(f"{where}: {key} {words[1]} has {len(words[2])} bits, not {flops}")
                allowed = "01X" if key == "expect" else "01"
                if words[2].strip(allowed):
                    fail(f"{where}: {key} {words[1]} holds characters other than {allowed}")
                rows.append(words[2])
            else:
                fail(f"{where}: unparsed line: {line.strip()[:120]!r}")
    for key in ("format", "die", "idcode", "model", "period_ps"):
        if key not in patterns.header:
            fail(f"{path}: no {key} line")
    if patterns.header["format"] != "oce-patterns 1":
        fail(f"{path}: format {patterns.header['format']!r}, not 'oce-patterns 1'")
    if patterns.header["model"] not in ("stuck", "transition"):
        fail(f"{path}: model {patterns.header['model']!r}")
    if flops is None or flops != len(patterns.flops):
        fail(f"{path}: flops line says {flops}, {len(patterns.flops)} flop lines")
    if count is None or count != len(patterns.loads) or count != len(patterns.expects):
        fail(f"{path}: patterns line says {count}, {len(patterns.loads)} loads and {len(patterns.expects)} expects")
    return patterns


def write_patterns(path, header, flops, cells, constraints, loads, expects):
    with gzip.open(path, "wt") as handle:
        handle.write("format oce-patterns 1\n")
        for key in ("die", "idcode", "model", "period_ps"):
            handle.write(f"{key} {header[key]}\n")
        handle.write(f"flops {len(flops)}\n")
        for index, (flop, cell) in enumerate(zip(flops, cells)):
            handle.write(f"flop {index} {flop} {cell}\n")
        for instance, pin, value in constraints:
            handle.write(f"constraint {instance} {pin} {value}\n")
        handle.write(f"patterns {len(loads)}\n")
        for index, (load, expect) in enumerate(zip(loads, expects)):
            handle.write(f"load {index} {load}\nexpect {index} {expect}\n")


# Netlists, constraints, set-up and chain listings

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.instances = {}
        with open(path) as handle:
            for line in handle:
                if self.module is None:
                    match = re.match(r"^\s*module\s+(\w+)", line)
                    if match:
                        self.module = match.group(1)
                    continue
                port = PORT.match(line)
                if port:
                    width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                    self.ports.append((port.group(1), port.group(4), width, port.group(2), port.group(3)))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    self.instances[name] = match.group(1)
        if self.module is None or not self.ports:
            fail(f"{path}: no module with ports")

    def port(self, name):
        for port in self.ports:
            if port[1] == name:
                return port
        return None


class Design:
    """The netlists under test: the top with its four partitions, or the partition alone."""

    def __init__(self, top_path, partition_path):
        self.partition = Netlist(partition_path)
        self.top = Netlist(top_path) if top_path else None
        self.root = self.top or self.partition
        self.flat = {}
        if self.top:
            for instance in PARTITION_INSTANCES:
                if self.top.instances.get(instance) != self.partition.module:
                    fail(f"{top_path}: no {self.partition.module} instance {instance}")
            for name, cell in self.top.instances.items():
                self.flat[name] = cell
            for prefix in PARTITION_INSTANCES:
                for name, cell in self.partition.instances.items():
                    self.flat[f"{prefix}/{name}"] = cell
        else:
            self.flat = dict(self.partition.instances)

    def path(self, flat):
        if "/" in flat:
            prefix, name = flat.split("/", 1)
            return f"dut.{prefix}.{escaped(name)}"
        return f"dut.{escaped(flat)}"


def read_constraints(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("load", "port", "setup") or len(words) != 4 or words[3] not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            rows.append((words[0], words[1], words[2], int(words[3]), f"{path}:{number}"))
    return rows


def read_setup(path):
    steps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or any(word not in ("0", "1") for word in words[:3]):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            tdo = words[3]
            if tdo == "-":
                expected = -1
            elif tdo in ("0", "1"):
                expected = 32 + int(tdo)
            else:
                match = re.fullmatch(r"idcode\[(\d+)\]", tdo)
                if not match or int(match.group(1)) > 31:
                    fail(f"{path}:{number}: tdo {tdo!r} is neither -, 0, 1 nor idcode[0..31]")
                expected = int(match.group(1))
            steps.append((int(words[0]), int(words[1]), int(words[2]), expected))
    if not steps:
        fail(f"{path}: no set-up steps")
    return steps


def read_chain_lengths(path):
    """Flops a chain from either listing: the hand-off views' flat one or a level's own."""
    lengths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if any(line.startswith("# chain position instance cell") for line in lines[:5]):
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 9:
                fail(f"{path}: unparsed line: {line!r}")
            if not words[3].startswith("DLL"):
                lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
    else:
        for line in lines:
            match = re.match(r"^chain (\d+) (\S+) (\S+) (\d+)$", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(4))
            elif not line.startswith("  "):
                fail(f"{path}: unparsed line: {line!r}")
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        fail(f"{path}: chains {sorted(lengths)[:5]}... are not numbered from 0")
    return [lengths[index] for index in range(len(lengths))]


def listed_flops(path):
    """Scan flops of a chain listing in shift order, flat names."""
    flops = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    flat = any(line.startswith("# chain position instance cell") for line in lines[:5])
    for line in lines:
        words = line.split()
        if flat and words and not line.startswith("#") and words[3].startswith("SDFH"):
            flops.append(words[2])
        elif not flat and line.startswith("  ") and words[1:3] == ["SI", "QN"]:
            flops.append(words[0].replace("\\", ""))
    if not flops:
        fail(f"{path}: no scan flops listed")
    return flops


# Bench data

def hex_word(bits):
    """Bit i of the word is character i; hex with the last flop first."""
    value = int(bits[::-1], 2)
    return format(value, "0{}x".format((len(bits) + 3) // 4))


def resolve(patterns, design, constraint_rows):
    flop_index = {name: index for index, name in enumerate(patterns.flops)}
    carriers = {}
    setup_pins = {}
    held = {}

    def add_pin(table, flat, pin, value, where):
        if table.get((flat, pin), value) != value:
            fail(f"{where}: {flat} {pin} is constrained to both values")
        table[(flat, pin)] = value

    for kind, name, pin, value, where in constraint_rows:
        if kind == "port":
            if design.root.port(name) is None:
                fail(f"{where}: no port {name} on {design.root.module}")
            held[name] = value
        elif kind == "load":
            regex = glob_regex(name)
            matched = [flop for flop in patterns.flops if regex.match(flop)]
            if not matched:
                fail(f"{where}: {name} matches no flop of the pattern set")
            for flop in matched:
                add_pin(carriers, flop, pin, value, where)
        else:
            regex = glob_regex(name)
            matched = [flat for flat in design.flat if regex.match(flat)]
            if not matched:
                fail(f"{where}: {name} matches no instance of the netlists")
            for flat in matched:
                add_pin(setup_pins, flat, pin, value, where)

    # The pattern file's own constraints must agree with the constraint file
    for instance, pin, value in patterns.constraints:
        where = f"constraint {instance} {pin} {value}"
        if value not in ("0", "1"):
            fail(f"{where}: value is not 0 or 1")
        if pin == "-":
            if design.root.port(instance) is None:
                fail(f"{where}: no such port")
            if held.get(instance, int(value)) != int(value):
                fail(f"{where}: the constraint file holds {instance} at {held[instance]}")
            held[instance] = int(value)
        elif instance in flop_index:
            add_pin(carriers, instance, pin, int(value), where)
        elif instance in design.flat:
            add_pin(setup_pins, instance, pin, int(value), where)
        else:
            fail(f"{where}: no such flop or instance")

    for (flat, pin), value in carriers.items():
        if pin == "QN":
            bits = {load[flop_index[flat]] for load in patterns.loads}
            if bits - {str(value)}:
                print(f"note: carrier {flat} is loaded with {'/'.join(sorted(bits))} in some patterns")
    return carriers, setup_pins, held


def write_include(path, patterns, design, carriers, setup_pins, held, setup_steps, lengths, data_name, names_name):
    flops = len(patterns.flops)
    root = design.root
    lines = [f"// Written by tests/patterns/pattern_bench.py for die {patterns.header['die']}", ""]
    add = lines.append

    add(f"localparam int FLOPS = {flops};")
    add(f"localparam int PATTERNS = {len(patterns.loads)};")
    add(f"localparam int WORD_CHARS = {(flops + 3) // 4};")
    add(f"localparam int PERIOD_PS = {int(patterns.header['period_ps'])};")
    add(f"localparam bit TRANSITION = {1 if patterns.header['model'] == 'transition' else 0};")
    add(f"localparam logic [31:0] IDCODE = 32'h{int(patterns.header['idcode'], 16):08x};")
    add(f"localparam string DIE = \"{patterns.header['die']}\";")
    add(f"localparam string DATA_FILE = \"{data_name}\";")
    add(f"localparam string NAMES_FILE = \"{names_name}\";")
    if design.top:
        add("`define OCE_PATTERN_TAP")
    add("")

    # Ports and the design
    add("// Ports")
    for direction, name, width, msb, lsb in root.ports:
        kind = "wire" if direction != "input" else "logic"
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        add(f"{kind}{vector} {name};")
    add("")
    add(f"{root.module} dut (.*);")
    add("")

    controlled = {CLOCK, SCAN_ENABLE} | set(held)
    if design.top:
        controlled |= set(TAP_PORTS) - {"tdi"}
    functional = [port for port in root.ports if port[0] == "input" and port[1] not in controlled]
    for name in (CLOCK, SCAN_ENABLE):
        if root.port(name) is None:
            fail(f"{root.path}: no {name} port")

    add("// Ports that capture holds at fixed values")
    add("task automatic hold_ports();")
    for name, value in sorted(held.items()):
        if name in (CLOCK, SCAN_ENABLE):
            continue
        add(f"  {name} = 1'b{value};")
    add("endtask")
    add("")
    add("// Functional inputs, random or unknown")
    add("task automatic drive_inputs(input bit unknown);")
    for direction, name, width, msb, lsb in functional:
        words = (width + 31) // 32
        draw = "{" + ", ".join("$urandom" for _ in range(words)) + "}" if words > 1 else "$urandom"
        add(f"  {name} = unknown ? 'x : {width}'({draw});")
    add("endtask")
    add("")

    # Flops
    add("// Scan flops in pattern order")
    add("logic [FLOPS-1:0] qn_now;")
    add("logic [FLOPS-1:0] si_word;")
    for index, flat in enumerate(patterns.flops):
        if flat not in design.flat:
            fail(f"flop {index} {flat} is not in the netlists")
        if design.flat[flat] != patterns.cells[index]:
            fail(f"flop {index} {flat} is a {design.flat[flat]} in the netlist, {patterns.cells[index]} in the patterns")
        add(f"assign qn_now[{index}] = {design.path(flat)}.QN;")
    add("")
    add("task automatic force_loads();")
    for index, flat in enumerate(patterns.flops):
        add(f"  force {design.path(flat)}.SI = si_word[{index}];")
    add("endtask")
    add("")
    add("task automatic release_loads();")
    for flat in patterns.flops:
        add(f"  release {design.path(flat)}.SI;")
    add("endtask")
    add("")

    # Constrained pins
    def pin_block(title, prefix, table):
        entries = sorted(table.items())
        count = len(entries)
        add(f"// {title}")
        add(f"localparam int {prefix}S = {count};")
        add(f"logic [{max(count, 1) - 1}:0] {prefix.lower()}_now;")
        if count == 0:
            add(f"assign {prefix.lower()}_now = '0;")
            add(f"localparam logic [0:0] {prefix}_VALUE = '0;")
            add(f"localparam string {prefix}_NAME [1] = '{{\"none\"}};")
            return
        for index, ((flat, pin), value) in enumerate(entries):
            if flat not in design.flat:
                fail(f"{flat} is not in the netlists")
            add(f"assign {prefix.lower()}_now[{index}] = {design.path(flat)}.{pin};")
        value_bits = "".join(str(value) for (_, value) in reversed(entries))
        add(f"localparam logic [{count - 1}:0] {prefix}_VALUE = {count}'b{value_bits};")
        names = ", ".join(f"\"{flat} {pin}\"" for (flat, pin), _ in entries)
        add(f"localparam string {prefix}_NAME [{count}] = '{{{names}}};")
        add("")

    pin_block("Carriers of held values, checked at their own pins", "CARRIER", carriers)
    pin_block("Pins that capture takes from the test set-up", "SETUP_PIN", setup_pins)

    # TAP set-up sequence
    add("// Test set-up, one tck cycle a step: trst_n, tms, tdi, and tdo (-1 none, 0..31 IDCODE bit, 32/33 a constant)")
    steps = setup_steps or [(1, 0, 0, -1)]
    add(f"localparam int SETUP_STEPS = {len(setup_steps)};")
    add(f"localparam bit SETUP_TRST_N [{len(steps)}] = '{{{', '.join(str(step[0]) for step in steps)}}};")
    add(f"localparam bit SETUP_TMS [{len(steps)}] = '{{{', '.join(str(step[1]) for step in steps)}}};")
    add(f"localparam bit SETUP_TDI [{len(steps)}] = '{{{', '.join(str(step[2]) for step in steps)}}};")
    add(f"localparam int SETUP_TDO [{len(steps)}] = '{{{', '.join(str(step[3]) for step in steps)}}};")
    add("")

    # Chains for the flush
    lengths = lengths or [0]
    scan_in = root.port("scan_in")
    scan_out = root.port("scan_out")
    if scan_in is None or scan_out is None or scan_in[2] != scan_out[2]:
        fail(f"{root.path}: scan_in and scan_out ports missing or unequal")
    add(f"localparam int CHAINS = {scan_in[2]};")
    if len(lengths) not in (1, scan_in[2]):
        fail(f"chain listing has {len(lengths)} chains, the design {scan_in[2]}")
    if len(lengths) == 1 and scan_in[2] > 1:
        lengths = [0] * scan_in[2]
    add(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    add(f"localparam int LONGEST = {max(lengths)};")
    add("")

    # Macro read data, unknown while scratch expects are recorded
    add("// Macros' read data, made unknown in record mode")
    add("task automatic hide_macros();")
    macros = 0
    for flat, cell in sorted(design.flat.items()):
        if cell in MACRO_MODULES:
            port = "rd_out" if cell == "fakeram_256x64" else "rdata_out"
            add(f"  force {design.path(flat)}.{port} = 'x;")
            macros += 1
    add("endtask")
    add(f"localparam int MACROS = {macros};")
    Path(path).write_text("\n".join(lines) + "\n")
    return macros


def command_bench(arguments):
    patterns = read_patterns(arguments.patterns)
    design = Design(arguments.top_netlist, arguments.partition_netlist)
    constraint_rows = read_constraints(arguments.constraints)
    setup_steps = read_setup(arguments.setup) if design.top else []
    if design.top and not arguments.setup:
        fail("the top needs --setup")
    lengths = read_chain_lengths(arguments.chains) if arguments.chains else []
    carriers, setup_pins, held = resolve(patterns, design, constraint_rows)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    data = out / "patterns.dat"
    names = out / "flops.txt"
    with open(data, "w") as handle:
        for load, expect in zip(patterns.loads, patterns.expects):
            handle.write(hex_word(load) + "\n")
            handle.write(hex_word(expect.replace("X", "0")) + "\n")
            handle.write(hex_word(expect.replace("0", "1").replace("X", "0")) + "\n")
    names.write_text("".join(flop + "\n" for flop in patterns.flops))
    macros = write_include(out / "oce_pattern_bench.svh", patterns, design, carriers, setup_pins, held,
                           setup_steps, lengths, str(data.resolve()), str(names.resolve()))
    masked = sum(expect.count("X") for expect in patterns.expects)
    total = len(patterns.expects) * len(patterns.flops)
    (out / "count.txt").write_text(f"{len(patterns.loads)}\n")
    print(f"die {patterns.header['die']}, {patterns.header['model']}, {patterns.header['period_ps']} ps: "
          f"{len(patterns.flops)} flops, {len(patterns.loads)} patterns, {len(carriers)} carriers, "
          f"{len(setup_pins)} set-up pins, {macros} macros, {masked / max(total, 1):.1%} of expected bits masked")


# Scratch sets: random loads, then expects recorded by the bench

def command_scratch(arguments):
    design = Design(arguments.top_netlist, arguments.partition_netlist)
    flops = []
    for name in listed_flops(arguments.chains):
        if name not in design.flat:
            fail(f"{arguments.chains}: {name} is not in the netlists")
        flops.append((name, design.flat[name]))
    carriers = {}
    for kind, name, pin, value, where in read_constraints(arguments.constraints):
        if kind == "load":
            regex = glob_regex(name)
            matched = [index for index, (flop, _) in enumerate(flops) if regex.match(flop)]
            if not matched:
                fail(f"{where}: {name} matches no listed flop")
            for index in matched:
                carriers[index] = str(value)
    generator = random.Random(arguments.seed)
    loads = []
    for _ in range(arguments.count):
        bits = [generator.choice("01") for _ in flops]
        for index, value in carriers.items():
            bits[index] = value
        loads.append("".join(bits))
    header = {"die": arguments.die, "idcode": arguments.idcode, "model": arguments.model,
              "period_ps": str(arguments.period_ps)}
    constraints = [(flops[index][0], "QN", value) for index, value in sorted(carriers.items())]
    write_patterns(arguments.out, header, [flop for flop, _ in flops], [cell for _, cell in flops], constraints,
                   loads, ["X" * len(flops)] * len(loads))
    print(f"{arguments.out}: {len(loads)} random loads of {len(flops)} flops, {len(carriers)} carriers")


def command_record(arguments):
    patterns = read_patterns(arguments.patterns)
    recorded = {}
    with open(arguments.record) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or words[0] != "captured":
                continue
            bits = words[2][::-1].upper().replace("Z", "X")
            if len(bits) != len(patterns.flops) or bits.strip("01X"):
                fail(f"{arguments.record}: pattern {words[1]} has a bad capture")
            recorded[int(words[1])] = bits
    missing = [index for index in range(len(patterns.loads)) if index not in recorded]
    if missing:
        fail(f"{arguments.record}: no capture of patterns {missing[:10]}")
    expects = [recorded[index] for index in range(len(patterns.loads))]
    write_patterns(arguments.out, patterns.header, patterns.flops, patterns.cells, patterns.constraints,
                   patterns.loads, expects)
    masked = sum(expect.count("X") for expect in expects) / (len(expects) * len(patterns.flops))
    print(f"{arguments.out}: {len(expects)} patterns, {masked:.1%} of expected bits masked")


# Failing copies

def command_spoil(arguments):
    patterns = read_patterns(arguments.patterns)
    index = arguments.pattern
    if arguments.what == "carrier":
        regex = glob_regex(arguments.flop)
        flop = next((position for position, name in enumerate(patterns.flops) if regex.match(name)), None)
        if flop is None:
            fail(f"no flop matches {arguments.flop}")
        load = patterns.loads[index]
        patterns.loads[index] = load[:flop] + ("1" if load[flop] == "0" else "0") + load[flop + 1:]
        print(f"pattern {index}: load bit of carrier {patterns.flops[flop]} made {patterns.loads[index][flop]}")
    else:
        expect = patterns.expects[index]
        flop = next((position for position, bit in enumerate(expect) if bit != "X"), None)
        if flop is None:
            fail(f"pattern {index} expects no bit")
        patterns.expects[index] = expect[:flop] + ("1" if expect[flop] == "0" else "0") + expect[flop + 1:]
        print(f"pattern {index}: expected bit of {patterns.flops[flop]} made {patterns.expects[index][flop]}")
    write_patterns(arguments.out, patterns.header, patterns.flops, patterns.cells, patterns.constraints,
                   patterns.loads, patterns.expects)


# Rows of a run and their verdict

def command_rows(arguments):
    rows = []
    for first in range(0, arguments.count, arguments.chunk):
        last = min(first + arguments.chunk, arguments.count) - 1
        row = f"+first={first} +last={last} +seed={arguments.seed}"
        if arguments.record:
            row += f" +record={arguments.record}_{first}.txt"
        rows.append(row)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(row + "\n" for row in rows))
    print(f"{arguments.out}: {len(rows)} rows of up to {arguments.chunk} patterns")


def command_verdict(arguments):
    rows = [line.split() for line in Path(arguments.rows).read_text().splitlines() if line.strip()]
    results = Path(arguments.results)
    status = {}
    status_file = results / "status.txt"
    if status_file.exists():
        for line in status_file.read_text().splitlines():
            words = line.split()
            status[int(words[0])] = int(words[1])
    covered = 0
    failures = []
    for row, words in enumerate(rows):
        ranges = dict(word[1:].split("=", 1) for word in words if word.startswith("+") and "=" in word)
        wanted = int(ranges["last"]) - int(ranges["first"]) + 1
        log = results / "logs" / f"{row}.log"
        text = log.read_text() if log.exists() else ""
        passed = re.search(rf"^PATTERNS PASS {wanted}$", text, re.M)
        if status.get(row) == 0 and passed:
            covered += wanted
            continue
        reason = next((line for line in text.splitlines() if line.startswith("MISMATCH")), None)
        if row not in status:
            reason = "no exit status (not run, or timed out)"
        failures.append(f"row {row} (patterns {ranges['first']} to {ranges['last']}): "
                        f"exit {status.get(row, '-')}, {reason or 'no PATTERNS PASS line'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or covered != arguments.count:
        print(f"PATTERNS FAIL: {len(failures)} of {len(rows)} rows failed, {covered} of {arguments.count} patterns passed")
        return 1
    print(f"PATTERNS PASS: {covered} patterns in {len(rows)} rows")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench", help="write the bench's include and data from a pattern file")
    bench.add_argument("--patterns", required=True)
    bench.add_argument("--top-netlist", help="the top's netlist; leave out for the partition alone")
    bench.add_argument("--partition-netlist", required=True)
    bench.add_argument("--constraints", required=True)
    bench.add_argument("--setup", help="the TAP set-up file (top only)")
    bench.add_argument("--chains", help="chain listing, for the flush")
    bench.add_argument("--out", required=True)
    bench.set_defaults(run=command_bench)

    scratch = commands.add_parser("scratch", help="random loads with unknown expects")
    scratch.add_argument("--chains", required=True)
    scratch.add_argument("--top-netlist")
    scratch.add_argument("--partition-netlist", required=True)
    scratch.add_argument("--constraints", required=True)
    scratch.add_argument("--count", type=int, required=True)
    scratch.add_argument("--seed", type=int, default=1)
    scratch.add_argument("--model", choices=("stuck", "transition"), default="stuck")
    scratch.add_argument("--period-ps", type=int, required=True)
    scratch.add_argument("--idcode", required=True)
    scratch.add_argument("--die", required=True)
    scratch.add_argument("--out", required=True)
    scratch.set_defaults(run=command_scratch)

    record = commands.add_parser("record", help="expects from a record-mode run")
    record.add_argument("--patterns", required=True)
    record.add_argument("--record", required=True)
    record.add_argument("--out", required=True)
    record.set_defaults(run=command_record)

    spoil = commands.add_parser("spoil", help="a copy with one carrier load bit or one expected bit inverted")
    spoil.add_argument("--patterns", required=True)
    spoil.add_argument("--what", choices=("carrier", "expect"), required=True)
    spoil.add_argument("--flop", default="*bist_mode*", help="carrier glob")
    spoil.add_argument("--pattern", type=int, default=0)
    spoil.add_argument("--out", required=True)
    spoil.set_defaults(run=command_spoil)

    rows = commands.add_parser("rows", help="rows of a batch run, split by pattern range")
    rows.add_argument("--count", type=int, required=True)
    rows.add_argument("--chunk", type=int, required=True)
    rows.add_argument("--seed", type=int, default=1)
    rows.add_argument("--record", help="record mode: capture files <prefix>_<first>.txt")
    rows.add_argument("--out", required=True)
    rows.set_defaults(run=command_rows)

    verdict = commands.add_parser("verdict", help="judge the rows of a batch run")
    verdict.add_argument("--rows", required=True)
    verdict.add_argument("--results", required=True)
    verdict.add_argument("--count", type=int, required=True)
    verdict.set_defaults(run=command_verdict)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
