#!/usr/bin/env python3
"""Expand a STIL program into tester cycles and the include of the serial pattern bench."""

import argparse
import gzip
import hashlib
import re
import sys

SPACE = re.compile(r"\s*")
TOKEN = re.compile(r"""(?:(//.*)|("[^"]*")|('[^']*')|([{};:=!])|([^\s{};:="'!]+))""")
TIME = re.compile(r"^\s*(-?\d+(?:\.\d*)?|\.\d+)\s*(s|ms|us|ns|ps|fs)?\s*$")
SCALE = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3, None: 1e12}
INDEXED = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class StilError(Exception):
    pass


def open_text(path, mode="rt"):
    return gzip.open(path, mode) if str(path).endswith(".gz") else open(path, mode[0])


# Tokens and statements

class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def __repr__(self):
        return self.text


def tokens(handle):
    """Names ("..."), expressions ('...'), annotations ({* ... *}), punctuation and words."""
    annotation = None
    for number, line in enumerate(handle, 1):
        position = 0
        while position < len(line):
            if annotation is not None:
                end = line.find("*}", position)
                if end < 0:
                    annotation.append(line[position:])
                    break
                annotation.append(line[position:end])
                yield Token("ann", "".join(annotation), number)
                annotation = None
                position = end + 2
                continue
            position = SPACE.match(line, position).end()
            if position >= len(line):
                break
            if line.startswith("{*", position):
                annotation = []
                position += 2
                continue
            match = TOKEN.match(line, position)
            if not match:
                raise StilError(f"line {number}: cannot read {line[position:position + 40]!r}")
            position = match.end()
            comment, name, expression, punct, word = match.groups()
            if comment is not None:
                break
            if name is not None:
                yield Token("name", name[1:-1], number)
            elif expression is not None:
                yield Token("expr", expression[1:-1], number)
            elif punct is not None:
                yield Token("punct", punct, number)
            elif word is not None:
                yield Token("word", word, number)
    if annotation is not None:
        raise StilError("an annotation {* is never closed")


class Statement:
    __slots__ = ("words", "block", "line")

    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def keyword(self):
        return self.words[0].text if self.words and self.words[0].kind == "word" else None

    def where(self):
        return f"line {self.line}"


class Parser:
    def __init__(self, handle):
        self.stream = tokens(handle)
        self.pending = None

    def next(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        return next(self.stream, None)

    def push(self, token):
        self.pending = token

    def statement(self):
        """One statement: words up to ';', or words and a block; None at a closing brace or the end."""
        words = []
        while True:
            token = self.next()
            if token is None:
                if words:
                    raise StilError(f"line {words[0].line}: the file ends inside a statement")
                return None
            if token.kind == "punct" and token.text == "}":
                if words:
                    raise StilError(f"line {token.line}: '}}' ends a statement without ';'")
                self.push(token)
                return None
            if token.kind == "punct" and token.text == ";":
                return Statement(words, None, words[0].line if words else token.line)
            if token.kind == "ann":
                words.append(token)
                if len(words) == 2 and words[0].text == "Ann":
                    return Statement(words, None, token.line)
                raise StilError(f"line {token.line}: annotation outside an Ann statement")
            if token.kind == "punct" and token.text == "{":
                if not words:
                    raise StilError(f"line {token.line}: a block with no statement")
                return Statement(words, self.block_body(), words[0].line)
            words.append(token)

    def open_block(self, head):
        token = self.next()
        if token is None or token.text != "{":
            raise StilError(f"line {head[0].line}: '{{' expected after {head}")

    def block_body(self):
        body = []
        while True:
            statement = self.statement()
            if statement is None:
                token = self.next()
                if token is None:
                    raise StilError("the file ends inside a block")
                return body
            body.append(statement)

    def close_block(self):
        token = self.next()
        if token is None or token.text != "}":
            raise StilError("'}' expected")


def parse_time(text, where):
    match = TIME.match(text)
    if not match:
        raise StilError(f"{where}: time '{text}' is not a number with a unit")
    return int(round(float(match.group(1)) * SCALE[match.group(2)]))


# The program

class Waveform:
    """A waveform table reduced to what the bench drives: one drive time, one pulse and one strobe time."""

    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.period = None
        self.shapes = {}
        self.drive = None
        self.strobe = None
        self.pulse = None

    def settle(self, signals):
        for (signal, character), events in self.shapes.items():
            kind = signals[signal]
            where = f"waveform table {self.name}, {signal} {character}"
            if any(time >= self.period or time < 0 for time, _ in events):
                raise StilError(f"{where}: an event outside the period")
            if kind == "In":
                letters = "".join(event for _, event in events)
                if letters in ("D", "U"):
                    self.take("drive", events[0][0], where)
                    value = "0" if letters == "D" else "1"
                elif letters in ("DU", "DUD") and events[0][0] == 0:
                    pulse = (events[1][0], events[2][0] if len(events) == 3 else -1)
                    if self.pulse not in (None, pulse):
                        raise StilError(f"{where}: a second pulse shape in the table")
                    self.pulse = pulse
                    value = "P"
                else:
                    raise StilError(f"{where}: events {letters} are not a drive or a pulse from 0")
            else:
                strobes = [(time, event) for time, event in events if event in "LH"]
                rest = [event for _, event in events if event not in "LH"]
                if rest and set(rest) != {"X"} or len(strobes) > 1:
                    raise StilError(f"{where}: events {events} are not one strobe")
                if strobes:
                    self.take("strobe", strobes[0][0], where)
                    value = "0" if strobes[0][1] == "L" else "1"
                else:
                    value = "X"
            self.shapes[(signal, character)] = value

    def take(self, what, time, where):
        if getattr(self, what) not in (None, time):
            raise StilError(f"{where}: a second {what} time, {time} ps against {getattr(self, what)} ps")
        setattr(self, what, time)


class Program:
    def __init__(self, handle, out, limit_captures=None, procedure_names=("load_unload", "capture")):
        self.parser = Parser(handle)
        self.out = out
        self.signals = {}
        self.order = []
        self.groups = {}
        self.waveforms = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.bursts = {}
        self.executed = None
        self.state = {}
        self.waveform = None
        self.cycles = 0
        self.limit = limit_captures
        self.load_name, self.capture_name = procedure_names
        self.captures = 0
        self.stopping = False
        self.done = False

    # Definitions
    def signal_list(self, token, where):
        if token.kind == "name":
            if token.text in self.groups:
                return self.groups[token.text]
            if token.text in self.signals:
                return [token.text]
            raise StilError(f"{where}: no signal or group {token.text}")
        if token.kind == "expr":
            names = []
            parts = [part.strip() for part in token.text.split("+")]
            for part in parts:
                if not (part.startswith('"') and part.endswith('"')):
                    raise StilError(f"{where}: signal expression {token.text!r} is not a sum of names")
                names.extend(self.signal_list(Token("name", part[1:-1], token.line), where))
            return names
        raise StilError(f"{where}: {token.text} is not a signal reference")

    def define_signals(self, body):
        for statement in body:
            words = statement.words
            if len(words) != 2 or words[0].kind != "name" or words[1].text not in ("In", "Out"):
                raise StilError(f"{statement.where()}: unread signal {words}")
            self.signals[words[0].text] = words[1].text
            self.order.append(words[0].text)

    def define_groups(self, body):
        for statement in body:
            words = statement.words
            if len(words) != 3 or words[0].kind != "name" or words[1].text != "=":
                raise StilError(f"{statement.where()}: unread signal group {words}")
            self.groups[words[0].text] = self.signal_list(words[2], statement.where())

    def define_timing(self, body):
        for table in body:
            if table.keyword() != "WaveformTable" or len(table.words) != 2 or table.block is None:
                raise StilError(f"{table.where()}: only WaveformTable blocks are read in Timing")
            waveform = Waveform(table.words[1].text, len(self.waveforms))
            for item in table.block:
                if item.keyword() == "Period":
                    waveform.period = parse_time(item.words[1].text, item.where())
                elif item.keyword() == "Waveforms":
                    for entry in item.block:
                        self.define_waveforms(waveform, entry)
                else:
                    raise StilError(f"{item.where()}: unread {item.words}")
            if waveform.period is None:
                raise StilError(f"{table.where()}: waveform table {waveform.name} has no period")
            waveform.settle(self.signals)
            self.waveforms[waveform.name] = waveform

    def define_waveforms(self, waveform, entry):
        if entry.block is None or len(entry.words) != 1:
            raise StilError(f"{entry.where()}: unread waveform entry {entry.words}")
        signals = self.signal_list(entry.words[0], entry.where())
        for shape in entry.block:
            characters = shape.words[0].text
            if len(shape.words) != 1 or shape.block is None:
                raise StilError(f"{shape.where()}: unread waveform {shape.words}")
            events = [[] for _ in characters]
            for event in shape.block:
                if len(event.words) != 2 or event.words[0].kind != "expr":
                    raise StilError(f"{event.where()}: unread event {event.words}")
                time = parse_time(event.words[0].text, event.where())
                letters = event.words[1].text.split("/")
                if len(letters) == 1:
                    letters = letters * len(characters)
                if len(letters) != len(characters) or any(letter not in "DUXLH" for letter in letters):
                    raise StilError(f"{event.where()}: events {event.words[1].text} for {characters}")
                for slot, letter in zip(events, letters):
                    slot.append((time, letter))
            for character, slot in zip(characters, events):
                for signal in signals:
                    waveform.shapes[(signal, character)] = sorted(slot, key=lambda item: item[0])

    def define_scan(self, body):
        for chain in body:
            if chain.keyword() != "ScanChain" or chain.block is None:
                raise StilError(f"{chain.where()}: only ScanChain blocks are read in ScanStructures")
            fields = {}
            for item in chain.block:
                key = item.keyword()
                if key == "ScanCells":
                    fields[key] = len([word for word in item.words[1:] if word.kind == "name"])
                elif key in ("ScanLength", "ScanInversion") and len(item.words) == 2:
                    fields[key] = int(item.words[1].text)
                elif key in ("ScanIn", "ScanOut") and len(item.words) == 2:
                    fields[key] = item.words[1].text
                else:
                    raise StilError(f"{item.where()}: unread {item.words}")
            if "ScanCells" in fields and fields["ScanCells"] != fields.get("ScanLength"):
                raise StilError(f"{chain.where()}: {fields['ScanCells']} scan cells against ScanLength {fields.get('ScanLength')}")
            self.chains[chain.words[1].text] = fields

    def define_named(self, body, table, what):
        for statement in body:
            if len(statement.words) != 1 or statement.words[0].kind != "name" or statement.block is None:
                raise StilError(f"{statement.where()}: unread {what} {statement.words}")
            table[statement.words[0].text] = statement.block

    # Top level
    def run(self):
        parser = self.parser
        first = parser.statement()
        if first is None or first.keyword() != "STIL":
            raise StilError("the file does not start with a STIL statement")
        while True:
            token = parser.next()
            if token is None:
                break
            if token.kind != "word":
                raise StilError(f"line {token.line}: block name expected, found {token.text!r}")
            keyword = token.text
            if keyword == "Pattern":
                name = parser.next()
                parser.open_block([token, name])
                self.run_pattern(name.text)
                if self.done:
                    return
                continue
            parser.push(token)
            statement = parser.statement()
            if statement.block is None and keyword != "Ann":
                raise StilError(f"{statement.where()}: {keyword} without a block")
            if keyword == "Header" or keyword == "Ann":
                continue
            elif keyword == "Signals":
                self.define_signals(statement.block)
            elif keyword == "SignalGroups":
                self.define_groups(statement.block)
            elif keyword == "Timing":
                self.define_timing(statement.block)
            elif keyword == "ScanStructures":
                self.define_scan(statement.block)
            elif keyword == "PatternBurst":
                lists = [item for item in statement.block if item.keyword() == "PatList"]
                self.bursts[statement.words[1].text] = [item.words[0].text for item in lists[0].block] if lists else []
            elif keyword == "PatternExec":
                for item in statement.block:
                    if item.keyword() == "PatternBurst":
                        self.executed = self.bursts.get(item.words[1].text)
                        if self.executed is None:
                            raise StilError(f"{item.where()}: no PatternBurst {item.words[1].text}")
            elif keyword == "Procedures":
                self.define_named(statement.block, self.procedures, "procedure")
            elif keyword == "MacroDefs":
                self.define_named(statement.block, self.macros, "macro")
            else:
                raise StilError(f"{statement.where()}: block {keyword} is not read")
        if not self.done:
            raise StilError("no Pattern block was run")

    def run_pattern(self, name):
        if self.executed is None or name not in self.executed:
            raise StilError(f"pattern {name} is not in the executed burst")
        self.write_header()
        while True:
            statement = self.parser.statement()
            if statement is None:
                self.parser.close_block()
                break
            self.execute([statement], {})
            if self.done:
                return
        self.finish()

    def finish(self):
        self.out(f"end {self.cycles}")
        self.done = True

    # Output
    def write_header(self):
        self.inputs = [name for name in self.order if self.signals[name] == "In"]
        self.outputs = [name for name in self.order if self.signals[name] == "Out"]
        self.signature = signature(self.inputs, self.outputs)
        self.out(f"signature {self.signature}")
        self.out(f"inputs {len(self.inputs)}")
        self.out(f"outputs {len(self.outputs)}")
        for waveform in self.waveforms.values():
            rise, fall = waveform.pulse or (-1, -1)
            self.out(f"wft {waveform.index} {waveform.name} {waveform.period} {waveform.drive if waveform.drive is not None else -1}"
                     f" {waveform.strobe if waveform.strobe is not None else -1} {rise} {fall}")
        for index, name in enumerate(self.inputs):
            self.out(f"input {index} {name}")
        for index, name in enumerate(self.outputs):
            self.out(f"output {index} {name}")

    def emit(self, where):
        waveform = self.waveform
        if waveform is None:
            raise StilError(f"{where}: a vector before any W statement")
        row = []
        for names in (self.inputs, self.outputs):
            text = []
            for name in names:
                character = self.state.get(name)
                value = waveform.shapes.get((name, character))
                if value is None:
                    raise StilError(f"{where}: {name} is {character or 'unset'}, which table {waveform.name} does not define")
                text.append(value)
            row.append("".join(text))
        self.out(f"v {waveform.index} {row[0]} {row[1]}")
        self.cycles += 1

    # Statements
    def assign(self, body, parameters, where):
        for item in body:
            words = item.words
            if len(words) != 3 or words[1].text != "=":
                raise StilError(f"{item.where()}: unread assignment {words}")
            signals = self.signal_list(words[0], item.where())
            data = words[2].text
            if len(data) != len(signals):
                raise StilError(f"{item.where()}: {len(data)} characters for {len(signals)} signals")
            for signal, character in zip(signals, data):
                if character == "#":
                    stream = parameters.get(signal)
                    if stream is None or stream[1] >= len(stream[0]):
                        raise StilError(f"{item.where()}: no data left for {signal}")
                    character = stream[0][stream[1]]
                    stream[1] += 1
                self.state[signal] = character

    def parameters(self, body, where):
        streams = {}
        for item in body or []:
            words = item.words
            if len(words) != 3 or words[1].text != "=":
                raise StilError(f"{item.where()}: unread procedure data {words}")
            signals = self.signal_list(words[0], item.where())
            data = words[2].text
            if len(data) % len(signals):
                raise StilError(f"{item.where()}: {len(data)} characters do not fill {len(signals)} signals evenly")
            for offset, signal in enumerate(signals):
                streams[signal] = [data[offset::len(signals)], 0]
        return streams

    def execute(self, body, parameters):
        for statement in body:
            if self.done:
                return
            words = statement.words
            if len(words) >= 2 and words[0].kind == "name" and words[1].text == ":":
                self.out(f"mark label {words[0].text.replace(' ', '_')}")
                words = words[2:]
            keyword = words[0].text if words and words[0].kind == "word" else None
            where = statement.where()
            if keyword == "V":
                self.assign(statement.block or [], parameters, where)
                self.emit(where)
            elif keyword == "C":
                self.assign(statement.block or [], parameters, where)
            elif keyword == "W":
                name = words[1].text
                if name not in self.waveforms:
                    raise StilError(f"{where}: no waveform table {name}")
                self.waveform = self.waveforms[name]
            elif keyword == "Loop":
                for _ in range(int(words[1].text)):
                    self.execute(statement.block, parameters)
            elif keyword == "Shift":
                self.shift(statement, parameters)
            elif keyword in ("Call", "Macro"):
                table = self.procedures if keyword == "Call" else self.macros
                name = words[1].text
                if name not in table:
                    raise StilError(f"{where}: no {'procedure' if keyword == 'Call' else 'macro'} {name}")
                streams = self.parameters(statement.block, where)
                self.out(f"mark begin {name}")
                # A procedure's W statements hold inside it alone, a macro's carry on in the caller
                caller = self.waveform
                self.execute(table[name], streams)
                if keyword == "Call":
                    self.waveform = caller
                left = [signal for signal, stream in streams.items() if stream[1] != len(stream[0])]
                if left:
                    raise StilError(f"{where}: {name} left data of {left[0]} unused")
                self.out(f"mark end {name}")
                if name == self.capture_name:
                    self.captures += 1
                    if self.limit is not None and self.captures >= self.limit:
                        self.stopping = True
                elif name == self.load_name and self.stopping:
                    self.finish()
            elif keyword == "Ann":
                continue
            else:
                raise StilError(f"{where}: statement {words[:2]} is not read")

    def shift(self, statement, parameters):
        used = set()
        for item in statement.block:
            for assignment in item.block or []:
                if len(assignment.words) == 3:
                    signals = self.signal_list(assignment.words[0], assignment.where())
                    used.update(signal for signal, character in zip(signals, assignment.words[2].text) if character == "#")
        lengths = {len(parameters[signal][0]) - parameters[signal][1] for signal in used if signal in parameters}
        if len(lengths) > 1:
            raise StilError(f"{statement.where()}: scan data of unequal lengths {sorted(lengths)}")
        for _ in range(lengths.pop() if lengths else 0):
            self.execute(statement.block, parameters)


def signature(inputs, outputs):
    text = "\n".join(["in"] + inputs + ["out"] + outputs)
    return hashlib.sha1(text.encode()).hexdigest()[:16]


# Bench include

def verilog_name(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def ports_of(names):
    """Ports in first-seen order, with the bits each one carries."""
    ports = {}
    for name in names:
        match = INDEXED.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, []).append(bit)
    for base, bits in ports.items():
        if None in bits and len(bits) > 1:
            raise StilError(f"{base} is both a scalar and a bus")
    return ports


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def listed_flops(path, form):
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if form == "views":
                if len(words) != 9:
                    raise StilError(f"{path}: unparsed listing line {line.strip()[:80]!r}")
                if words[1] != "-":
                    flops.append(words[2])
            elif line.startswith("  ") and words[1:4] == ["SI", "QN", "1"]:
                flops.append(re.sub(r"\\(.)", r"\1", words[0]))
    if not flops:
        raise StilError(f"{path}: no scan flops listed")
    return flops


def carriers_of(constraints, listing, form):
    flops = listed_flops(listing, form)
    carriers = []
    with open(constraints) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] not in ("load", "port", "setup") or words[3] not in ("0", "1"):
                raise StilError(f"{constraints}:{number}: unparsed line {line.strip()!r}")
            if words[0] != "load":
                continue
            regex = glob_regex(words[1])
            matched = [flop for flop in flops if regex.match(flop)]
            if not matched:
                raise StilError(f"{constraints}:{number}: {words[1]} matches no listed flop")
            carriers.extend((flop, words[2], words[3]) for flop in matched)
    return carriers


def hierarchical(flat, pin):
    if "/" in flat:
        prefix, name = flat.split("/", 1)
        return f"dut.{verilog_name(prefix)}.\\{name} .{pin}"
    return f"dut.\\{flat} .{pin}"


def write_include(path, program, dut, carriers):
    lines = [f"// Written by tests/patterns/stil_vectors.py: ports of the STIL program and {len(carriers)} constrained pins", ""]
    add = lines.append
    inputs, outputs = program.inputs, program.outputs
    add(f"localparam int INPUTS = {len(inputs)};")
    add(f"localparam int OUTPUTS = {len(outputs)};")
    add(f"localparam string SIGNATURE = \"{program.signature}\";")
    pulses = sorted({index for index, name in enumerate(inputs)
                     for waveform in program.waveforms.values()
                     for (signal, _), value in waveform.shapes.items() if signal == name and value == "P"})
    add(f"localparam int PULSE_COUNT = {len(pulses)};")
    add(f"localparam int PULSE_INPUTS [{max(len(pulses), 1)}] = '{{{', '.join(str(index) for index in pulses) or '0'}}};")
    add(f"localparam int TDO_INDEX = {outputs.index('tdo') if 'tdo' in outputs else -1};")
    add("")
    add("// Character i of a vector's input field drives applied[INPUTS-1-i]")
    add("logic [INPUTS-1:0] applied;")
    add("wire [OUTPUTS-1:0] observed;")
    add(f"string OUTPUT_NAMES [OUTPUTS] = '{{{', '.join(chr(34) + name + chr(34) for name in outputs)}}};")
    add("")
    connections = []
    for names, kind in ((inputs, "input"), (outputs, "output")):
        ports = ports_of(names)
        position = {name: index for index, name in enumerate(names)}
        width = len(names)
        for base, bits in ports.items():
            signal = verilog_name(base)
            if bits == [None]:
                add(f"wire {signal};")
                pairs = [(signal, base)]
            else:
                add(f"wire [{max(bits)}:{min(bits)}] {signal};")
                pairs = [(f"{signal}[{bit}]", f"{base}[{bit}]") for bit in bits]
            for target, name in pairs:
                slot = width - 1 - position[name]
                if kind == "input":
                    add(f"assign {target} = applied[{slot}];")
                else:
                    add(f"assign observed[{slot}] = {target};")
            connections.append(f"  .{signal}({signal})")
    add("")
    add(f"{dut} dut (")
    add(",\n".join(connections))
    add(");")
    add("")
    add("// Pins that the capture constraints hold, checked after every load and capture")
    add(f"localparam int CARRIERS = {len(carriers)};")
    size = max(len(carriers), 1)
    add(f"wire [{size - 1}:0] carrier_pins;")
    add(f"logic [{size - 1}:0] carrier_values;")
    add(f"string CARRIER_NAMES [{size}];")
    add("initial begin")
    if not carriers:
        add("  carrier_values = '0;")
        add("  CARRIER_NAMES[0] = \"\";")
    for index, (flat, pin, value) in enumerate(carriers):
        add(f"  carrier_values[{index}] = 1'b{value};")
        add(f"  CARRIER_NAMES[{index}] = \"{flat} {pin}\";")
    add("end")
    if not carriers:
        add("assign carrier_pins = '0;")
    for index, (flat, pin, value) in enumerate(carriers):
        add(f"assign carrier_pins[{index}] = {hierarchical(flat, pin)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stil", required=True)
    parser.add_argument("--out", required=True, help="vector file")
    parser.add_argument("--include", help="bench include to write")
    parser.add_argument("--dut", default="oce_top", help="module that the include instantiates")
    parser.add_argument("--captures", type=int, help="stop after this many captures and the unload that follows")
    parser.add_argument("--constraints", help="capture constraint file: its load lines become checked pins")
    parser.add_argument("--chains", help="chain listing that resolves the constraint globs")
    parser.add_argument("--chain-format", choices=("views", "flow"), default="views")
    args = parser.parse_args()
    if bool(args.constraints) != bool(args.chains):
        parser.error("--constraints and --chains go together")

    try:
        carriers = carriers_of(args.constraints, args.chains, args.chain_format) if args.constraints else []
        with open_text(args.stil) as handle, open(args.out, "w") as target:
            program = Program(handle, lambda text: target.write(text + "\n"), args.captures)
            program.run()
        if args.include:
            write_include(args.include, program, args.dut, carriers)
    except StilError as error:
        raise SystemExit(f"stil_vectors: {args.stil}: {error}")
    print(f"stil_vectors: {args.out}: {program.cycles} cycles, {program.captures} captures,"
          f" {len(program.inputs)} inputs, {len(program.outputs)} outputs, {len(carriers)} constrained pins")


if __name__ == "__main__":
    sys.exit(main())
