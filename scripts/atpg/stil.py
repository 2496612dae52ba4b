#!/usr/bin/env python3
"""Write the STIL test program (IEEE 1450-1999) of a pattern set for its die."""

import argparse
import gzip
import re
import sys

import numpy as np

# The shift clock rises halfway through the cycle and falls as the next cycle starts, so it is
# high for half a period (the lockup latches' margin), scan_in changes 2.5 ns after a rising edge
# and scan_out is strobed 4 ns after it.
SHIFT_PERIOD_PS = 5000
SHIFT_RISE_PS = 2500
SHIFT_STROBE_PS = 1500
TAP_PERIOD_PS = 20000
TAP_RISE_PS = 5000
TAP_FALL_PS = 15000
TAP_STROBE_PS = 4000
CLOCK = "clk"
SCAN_ENABLE = "scan_en"
TAP_CLOCK = "tck"
TAP_OUTPUT = "tdo"
TAP_INPUTS = ("trst_n", "tms", "tdi")
CHAIN_TEST = "0011"
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def fail(message):
    raise SystemExit(f"stil: {message}")


def open_text(path, mode="rt"):
    return gzip.open(path, mode, compresslevel=6) if str(path).endswith(".gz") else open(path, mode[0])


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def quoted(name):
    if '"' in name:
        fail(f"name {name!r} holds a double quote")
    return f'"{name}"'


def time_text(ps):
    return f"'{ps / 1000:g}ns'"


# Chain listings

class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.plus = []
        self.cells = []

    @property
    def length(self):
        return len(self.flops)


def read_views_listing(path):
    chains = {}
    idcode = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                match = re.search(r"IDCODE (0x[0-9A-Fa-f]{8})", line)
                if match:
                    idcode = int(match.group(1), 16)
                continue
            words = line.split()
            if not words:
                continue
            if len(words) != 9 or words[7] not in "+-":
                fail(f"{path}:{number}: unparsed line: {line.strip()[:100]!r}")
            index = int(words[0])
            chain = chains.setdefault(index, Chain(index, f"scan_in[{index}]", f"scan_out[{index}]"))
            if words[1] == "-":
                continue
            if int(words[1]) != chain.length + 1:
                fail(f"{path}:{number}: position {words[1]} follows {chain.length} flops of chain {index}")
            chain.flops.append(words[2])
            chain.plus.append(words[7] == "+")
            chain.cells.append(words[3])
    return chains, idcode


def read_flow_listing(path):
    """A level's own list: each flop hands QN on to the next SI, so flop p (from 1) holds the entered bit when p is odd."""
    chains = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chain = Chain(int(words[1]), words[2], words[3])
                chain.listed = int(words[4])
                chains[chain.index] = chain
            elif line.startswith("  ") and chain is not None and len(words) == 6 and words[1:4] == ["SI", "QN", "1"]:
                chain.plus.append(chain.length % 2 == 0)
                chain.flops.append(plain(words[0]))
                chain.cells.append(None)
            elif line.startswith("  ") and chain is not None and len(words) == 6 and words[1:4] == ["D", "Q", "0"]:
                continue
            elif line.startswith("  ") and chain is not None and len(words) == 6:
                fail(f"{path}:{number}: {words[0]} is a segment of {words[3]} flops that this list does not expand;"
                     " give the flat listing of the hand-off views")
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:100]!r}")
    for chain in chains.values():
        if chain.length != chain.listed:
            fail(f"{path}: chain {chain.index} lists {chain.length} flops, its head says {chain.listed}")
    return chains, None


# Pattern files

class PatternReader:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.flops = []
        self.cells = []
        self.constraints = []
        self.count = None
        self.size = None
        self.handle = open_text(path)
        self.number = 0
        while True:
            words = self.next_words()
            if words is None:
                fail(f"{path}: ends before its patterns line")
            key = words[0]
            if key in ("format", "die", "idcode", "model", "period_ps") and len(words) >= 2:
                self.header[key] = " ".join(words[1:])
            elif key == "flops" and len(words) == 2:
                self.size = int(words[1])
            elif key == "flop" and len(words) == 4:
                if int(words[1]) != len(self.flops):
                    fail(f"{self.where()}: flop {words[1]} out of order")
                self.flops.append(plain(words[2]))
                self.cells.append(words[3])
            elif key == "constraint" and len(words) == 4:
                self.constraints.append(tuple(words[1:]))
            elif key == "patterns" and len(words) == 2:
                self.count = int(words[1])
                break
            else:
                fail(f"{self.where()}: unparsed line: {' '.join(words)[:100]!r}")
        for key in ("format", "die", "model", "period_ps"):
            if key not in self.header:
                fail(f"{path}: no {key} line")
        if self.header["format"] != "oce-patterns 1":
            fail(f"{path}: format {self.header['format']!r}, not 'oce-patterns 1'")
        if self.header["model"] not in ("stuck", "transition"):
            fail(f"{path}: model {self.header['model']!r} is neither stuck nor transition")
        if self.size != len(self.flops):
            fail(f"{path}: flops line says {self.size}, {len(self.flops)} flop lines")
        idcode = self.header.get("idcode", "-")
        self.idcode = None if idcode in ("-", "none") else int(idcode, 16)
        self.period_ps = int(self.header["period_ps"])

    def where(self):
        return f"{self.path}:{self.number}"

    def next_words(self):
        for line in self.handle:
            self.number += 1
            words = line.split()
            if words and not words[0].startswith("#"):
                return words
        return None

    def patterns(self):
        for index in range(self.count):
            rows = {}
            for key in ("load", "expect"):
                words = self.next_words()
                if words is None or len(words) != 3 or words[0] != key or int(words[1]) != index:
                    fail(f"{self.where()}: expected '{key} {index}', found {' '.join(words or ['the end'])[:60]!r}")
                bits = words[2]
                if len(bits) != len(self.flops):
                    fail(f"{self.where()}: {key} {index} has {len(bits)} bits, not {len(self.flops)}")
                if bits.strip("01X" if key == "expect" else "01"):
                    fail(f"{self.where()}: {key} {index} holds other characters than {'01X' if key == 'expect' else '01'}")
                rows[key] = bits
            yield index, rows["load"], rows["expect"]
        if self.next_words() is not None:
            fail(f"{self.where()}: more lines after {self.count} patterns")


# Ports

def read_ports(path, top):
    ports = []
    module = None
    with open(path) as handle:
        for line in handle:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+)\s*\(", line)
                if match and (top is None or match.group(1) == top):
                    module = match.group(1)
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = PORT.match(line)
            if match:
                for name in match.group(4).split(","):
                    name = name.strip()
                    if match.group(2) is None:
                        ports.append((match.group(1), name))
                        continue
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((match.group(1), f"{name}[{bit}]"))
            elif ports and re.match(r"^\s*(wire|assign|\S+\s+\S+\s*\()", line):
                break
    if module is None or not ports:
        fail(f"{path}: no module {top or ''} with ports")
    return module, ports


def read_holds(path):
    holds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] not in ("load", "port", "setup") or words[3] not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            if words[0] == "port":
                holds[words[1]] = words[3]
    return holds


def read_setup(path):
    """Steps of the set-up file in sections, each headed by the last comment line before it."""
    sections = []
    title = ""
    opened = True
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                title = line.strip().lstrip("#").strip()
                opened = True
                continue
            if len(words) != 4 or any(word not in ("0", "1") for word in words[:3]):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            match = re.fullmatch(r"idcode\[(\d+)\]", words[3])
            if words[3] in ("-", "0", "1"):
                tdo = words[3]
            elif match and int(match.group(1)) < 32:
                tdo = int(match.group(1))
            else:
                fail(f"{path}:{number}: tdo {words[3]!r} is neither -, 0, 1 nor idcode[0..31]")
            if opened:
                sections.append((title, []))
                opened = False
            sections[-1][1].append((words[0], words[1], words[2], tdo))
    if not sections:
        fail(f"{path}: no set-up steps")
    return sections


# Scan data

class ScanData:
    """Index arrays that take a pattern's QN string to each chain's shift data."""

    def __init__(self, chains, pattern_flops, pattern_cells):
        position = {}
        for chain in chains:
            for p, name in enumerate(chain.flops):
                if name in position:
                    fail(f"{name} is listed twice")
                position[name] = (chain, p)
        index = {name: i for i, name in enumerate(pattern_flops)}
        missing = [name for name in position if name not in index]
        extra = [name for name in index if name not in position]
        if missing or extra:
            fail(f"the pattern file and the listing disagree: {len(extra)} pattern flops not listed"
                 f" (first {extra[:1]}), {len(missing)} listed flops without patterns (first {missing[:1]})")
        for name, cell in zip(pattern_flops, pattern_cells):
            chain, p = position[name]
            if chain.cells[p] is not None and chain.cells[p] != cell:
                fail(f"{name} is a {chain.cells[p]} in the listing, a {cell} in the pattern file")
        self.chains = chains
        self.longest = max(chain.length for chain in chains)
        self.order = []
        self.load_flip = []
        self.unload_flip = []
        for chain in chains:
            # Shift order: the flop nearest scan_out takes the first bit that is not padding
            order = np.array([index[name] for name in reversed(chain.flops)], dtype=np.int64)
            plus = np.array(list(reversed(chain.plus)), dtype=np.uint8)
            self.order.append(order)
            self.load_flip.append(plus)
            self.unload_flip.append(plus ^ np.uint8(chain.plus[-1]))

    @staticmethod
    def codes(bits):
        array = np.frombuffer(bits.encode(), dtype=np.uint8)
        return np.where(array == ord("X"), 2, array - ord("0")).astype(np.uint8)

    def loads(self, qn):
        """Bits at scan_in in shift order, padded at the front: a stored QN of q takes q xor plus."""
        values = self.codes(qn)
        rows = []
        for chain, order, flip in zip(self.chains, self.order, self.load_flip):
            data = (values[order] ^ flip) + ord("0")
            rows.append("0" * (self.longest - chain.length) + data.tobytes().decode())
        return rows

    def unloads(self, qn):
        """Strobes of scan_out in shift order: QN q of flop p leaves as q xor plus(p) xor plus(last)."""
        if qn is None:
            return ["X" * self.longest for _ in self.chains]
        values = self.codes(qn)
        symbols = np.array([ord("L"), ord("H"), ord("X")], dtype=np.uint8)
        rows = []
        for chain, order, flip in zip(self.chains, self.order, self.unload_flip):
            picked = values[order]
            data = symbols[np.where(picked == 2, 2, picked ^ flip)]
            rows.append(data.tobytes().decode() + "X" * (self.longest - chain.length))
        return rows

    def chain_test(self):
        """Two loads of 0011, each chain at its own phase; returns the stream and the QN it leaves."""
        streams = []
        for chain in self.chains:
            phase = chain.index % len(CHAIN_TEST)
            streams.append("".join(CHAIN_TEST[(phase + c) % len(CHAIN_TEST)] for c in range(self.longest)))
        size = sum(chain.length for chain in self.chains)
        qn = np.zeros(size, dtype=np.uint8)
        expect = []
        for chain, stream, order, flip in zip(self.chains, streams, self.order, self.load_flip):
            entered = np.frombuffer(stream[self.longest - chain.length:].encode(), dtype=np.uint8) - ord("0")
            qn[order] = entered ^ flip
            # Second load: the first stream leaves after the chain's length, then the second one follows it
            passed = (stream + stream)[self.longest - chain.length:][:self.longest]
            last = chain.plus[-1]
            expect.append("".join("H" if int(bit) ^ last else "L" for bit in passed))
        return streams, expect, (qn + ord("0")).tobytes().decode()


# Writer

class Writer:
    def __init__(self, handle):
        self.handle = handle

    def __call__(self, text=""):
        self.handle.write(text + "\n")


def group_text(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def waveform_block(out, table, clocks, strobe_ps, period_ps):
    out(f"  WaveformTable {quoted(table)} {{")
    out(f"    Period {time_text(period_ps)};")
    out("    Waveforms {")
    out("      \"pi\" { 0 { '0ns' D; } 1 { '0ns' U; } }")
    for name, pulse in clocks:
        if pulse is None:
            out(f"      {quoted(name)} {{ 0 {{ '0ns' D; }} }}")
        else:
            events = f"'0ns' D; {time_text(pulse[0])} U;"
            if pulse[1] is not None:
                events += f" {time_text(pulse[1])} D;"
            out(f"      {quoted(name)} {{ 0 {{ '0ns' D; }} P {{ {events} }} }}")
    if strobe_ps is None:
        out("      \"po\" { X { '0ns' X; } }")
    else:
        at = time_text(strobe_ps)
        out(f"      \"po\" {{ X {{ '0ns' X; }} L {{ '0ns' X; {at} L; }} H {{ '0ns' X; {at} H; }} }}")
    out("    }")
    out("  }")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patterns", required=True, help="pattern file (gzip or plain)")
    parser.add_argument("--chains", required=True, help="chain listing")
    parser.add_argument("--chain-format", choices=("views", "flow"), default="views")
    parser.add_argument("--setup", help="TAP set-up file; none for the partition alone")
    parser.add_argument("--constraints", help="capture constraint file, for the ports it holds")
    parser.add_argument("--ports", help="netlist whose top module's inputs are all declared and held")
    parser.add_argument("--top", help="module of --ports, by default the first")
    parser.add_argument("--first", type=int, help="write only the first N patterns")
    parser.add_argument("--out", required=True, help="STIL file, gzip when it ends in .gz")
    args = parser.parse_args()

    if args.chain_format == "views":
        chain_map, listed_idcode = read_views_listing(args.chains)
    else:
        chain_map, listed_idcode = read_flow_listing(args.chains)
    if not chain_map or sorted(chain_map) != list(range(len(chain_map))):
        fail(f"{args.chains}: chains are not numbered 0 to {len(chain_map) - 1}")
    chains = [chain_map[k] for k in range(len(chain_map))]

    reader = PatternReader(args.patterns)
    die = reader.header["die"]
    if listed_idcode is not None and reader.idcode != listed_idcode:
        fail(f"the listing holds for IDCODE 0x{listed_idcode:08X}, the patterns for "
             f"{'no IDCODE' if reader.idcode is None else f'0x{reader.idcode:08X}'}")
    if args.setup and reader.idcode is None:
        fail("a set-up with an IDCODE read needs the die's IDCODE in the pattern file")
    scan = ScanData(chains, reader.flops, reader.cells)

    # Signals and held values
    holds = read_holds(args.constraints) if args.constraints else {}
    for instance, pin, value in reader.constraints:
        if pin == "-":
            holds[instance] = value
    setup = read_setup(args.setup) if args.setup else None
    scan_ins = [chain.scan_in for chain in chains]
    scan_outs = [chain.scan_out for chain in chains]
    needed = [CLOCK, SCAN_ENABLE] + scan_ins + sorted(holds)
    if setup:
        needed += list(TAP_INPUTS) + [TAP_CLOCK]
    if args.ports:
        module, ports = read_ports(args.ports, args.top)
        inputs = [name for direction, name in ports if direction == "input"]
        declared = set(name for _, name in ports)
        absent = [name for name in needed + scan_outs + ([TAP_OUTPUT] if setup else []) if name not in declared]
        if absent:
            fail(f"{args.ports}: module {module} has no port {absent[0]}")
    else:
        inputs = []
    for name in needed:
        if name not in inputs:
            inputs.append(name)
    outputs = scan_outs + ([TAP_OUTPUT] if setup else [])
    clocks = [name for name in (CLOCK, TAP_CLOCK) if name in inputs]
    data_inputs = [name for name in inputs if name not in clocks]

    def held_value(name):
        if name in TAP_INPUTS:
            return "1" if name == "trst_n" else "0"
        return holds.get(name, "0")

    model = reader.header["model"]
    capture_period = reader.period_ps
    pulses = 1 if model == "stuck" else 2
    idcode_text = "none" if reader.idcode is None else f"0x{reader.idcode:08X}"
    fault_model = "stuck-at" if model == "stuck" else "transition"
    planned = reader.count if args.first is None else min(args.first, reader.count)

    with open_text(args.out, "wt") as handle:
        out = Writer(handle)
        out("STIL 1.0;")
        out()
        out("Header {")
        out(f"  Title \"Ontario-CE {die}, IDCODE {idcode_text}, {fault_model} patterns\";")
        out(f"  Source \"{reader.path}\";")
        out(f"  Ann {{* die {die}; idcode {idcode_text}; model {model}; capture period {capture_period} ps;"
            f" {planned} of {reader.count} patterns; {len(chains)} chains of up to {scan.longest} flops *}}")
        out("}")
        out()

        out("Signals {")
        for name in inputs:
            if name in scan_ins:
                out(f"  {quoted(name)} In {{ ScanIn; }}")
            else:
                out(f"  {quoted(name)} In;")
        for name in outputs:
            if name in scan_outs:
                out(f"  {quoted(name)} Out {{ ScanOut; }}")
            else:
                out(f"  {quoted(name)} Out;")
        out("}")
        out()

        out("SignalGroups {")
        out(f"  \"pi\" = {group_text(data_inputs)};")
        out(f"  \"po\" = {group_text(outputs)};")
        out(f"  \"si\" = {group_text(scan_ins)} {{ ScanIn; }}")
        out(f"  \"so\" = {group_text(scan_outs)} {{ ScanOut; }}")
        out("}")
        out()

        out("ScanStructures {")
        for chain in chains:
            out(f"  ScanChain \"chain{chain.index}\" {{")
            out(f"    ScanLength {chain.length};")
            out(f"    ScanIn {quoted(chain.scan_in)};")
            out(f"    ScanOut {quoted(chain.scan_out)};")
            out(f"    ScanInversion {1 if chain.plus[-1] else 0};")
            cells = []
            for p, name in enumerate(chain.flops):
                inverted = chain.plus[p] != (chain.plus[p - 1] if p else True)
                cells.append(("! " if inverted else "") + quoted(name))
            out("    ScanCells")
            for start in range(0, len(cells), 8):
                out("      " + " ".join(cells[start:start + 8]))
            out("    ;")
            out("  }")
        out("}")
        out()

        # Timing
        shift_clocks = [(CLOCK, (SHIFT_RISE_PS, None))] + [(TAP_CLOCK, None)] * (TAP_CLOCK in clocks)
        capture_clocks = [(CLOCK, (capture_period // 4, 3 * capture_period // 4))] + [(TAP_CLOCK, None)] * (TAP_CLOCK in clocks)
        out("Timing {")
        if setup:
            waveform_block(out, "tap", [(CLOCK, None), (TAP_CLOCK, (TAP_RISE_PS, TAP_FALL_PS))],
                           TAP_STROBE_PS, TAP_PERIOD_PS)
        waveform_block(out, "shift", shift_clocks, SHIFT_STROBE_PS, SHIFT_PERIOD_PS)
        waveform_block(out, "capture", capture_clocks, None, capture_period)
        out("}")
        out()

        out("PatternBurst \"burst\" {")
        out("  PatList { \"scan\"; }")
        out("}")
        out()
        out("PatternExec {")
        out("  PatternBurst \"burst\";")
        out("}")
        out()

        # Procedures. Every change of scan_en is followed by one whole shift period
        # without a clock edge, and the last capture pulse by another before scan_en rises.
        width = len(chains)
        quiet = "X" * len(outputs)
        out("Procedures {")
        out("  \"load_unload\" {")
        out("    W \"shift\";")
        out(f"    V {{ \"{SCAN_ENABLE}\" = 1; \"{CLOCK}\" = 0; \"po\" = {quiet}; }}")
        out(f"    Shift {{ V {{ \"si\" = {'#' * width}; \"so\" = {'#' * width}; \"{CLOCK}\" = P; }} }}")
        out("  }")
        out("  \"capture\" {")
        out("    W \"shift\";")
        out(f"    V {{ \"{SCAN_ENABLE}\" = 0; \"{CLOCK}\" = 0; \"po\" = {quiet}; }}")
        out("    W \"capture\";")
        for _ in range(pulses):
            out(f"    V {{ \"{CLOCK}\" = P; }}")
        out("    W \"shift\";")
        out(f"    V {{ \"{CLOCK}\" = 0; }}")
        out("  }")
        out("}")
        out()

        # Set-up through the TAP, one tck cycle a line
        if setup:
            initial = "".join(held_value(name) for name in data_inputs)
            out("MacroDefs {")
            out("  \"test_setup\" {")
            out("    W \"tap\";")
            out(f"    C {{ \"pi\" = {initial}; \"{CLOCK}\" = 0; \"{TAP_CLOCK}\" = 0; \"po\" = {quiet}; }}")
            for title, steps in setup:
                if "*}" in title:
                    fail(f"{args.setup}: comment {title!r} holds '*}}'")
                out(f"    Ann {{* {title} *}}")
                lines = []
                for trst, tms, tdi, tdo in steps:
                    if isinstance(tdo, int):
                        tdo = "H" if (reader.idcode >> tdo) & 1 else "L"
                    elif tdo in ("0", "1"):
                        tdo = "H" if tdo == "1" else "L"
                    else:
                        tdo = "X"
                    lines.append(f"V {{ \"trst_n\" = {trst}; \"tms\" = {tms}; \"tdi\" = {tdi}; \"{TAP_CLOCK}\" = P;"
                                 f" \"{TAP_OUTPUT}\" = {tdo}; }}")
                strobed = any(step[3] != "-" for step in steps)
                start = 0
                while start < len(lines):
                    end = start + 1
                    while not strobed and end < len(lines) and lines[end] == lines[start]:
                        end += 1
                    if end - start > 1:
                        out(f"    Loop {end - start} {{ {lines[start]} }}")
                    else:
                        out(f"    {lines[start]}")
                    start = end
            out(f"    V {{ \"{TAP_CLOCK}\" = 0; \"{TAP_OUTPUT}\" = X; }}")
            out("  }")
            out("}")
            out()

        def load_unload(label, loads, unloads):
            out(f"  {quoted(label)}: Call \"load_unload\" {{")
            for chain, data in zip(chains, loads):
                out(f"    {quoted(chain.scan_in)} = {data};")
            for chain, data in zip(chains, unloads):
                out(f"    {quoted(chain.scan_out)} = {data};")
            out("  }")

        out("Pattern \"scan\" {")
        if setup:
            out("  \"setup\": Macro \"test_setup\";")
        else:
            initial = "".join(held_value(name) for name in data_inputs)
            out("  W \"shift\";")
            out(f"  \"setup\": C {{ \"pi\" = {initial}; \"{CLOCK}\" = 0; \"po\" = {quiet}; }}")
        streams, flushed, state = scan.chain_test()
        load_unload("chain_test_0", streams, scan.unloads(None))
        load_unload("chain_test_1", streams, flushed)
        previous = state
        written = 0
        for index, load, expect in reader.patterns():
            if args.first is not None and index >= args.first:
                break
            written += 1
            load_unload(f"pattern_{index}", scan.loads(load), scan.unloads(previous))
            out("  Call \"capture\";")
            previous = expect
        load_unload("unload", ["0" * scan.longest for _ in chains], scan.unloads(previous))
        out("  W \"shift\";")
        out(f"  \"end\": V {{ \"{CLOCK}\" = 0; \"po\" = {quiet}; }}")
        out("}")
    print(f"stil: {args.out}: die {die}, IDCODE {idcode_text}, {fault_model}, {written} of {reader.count} patterns,"
          f" {len(chains)} chains of up to {scan.longest} flops, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    sys.exit(main())
