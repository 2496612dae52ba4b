#!/usr/bin/env python3
"""Proofs that a sample of the faults classed tied, unused or redundant cannot be detected.

Each fault is cut out of the netlist as its fanout cone up to the observed pins of the fully
permissive model, plus the fanin of those pins back to free inputs. A miter of the good and the
faulty cone is then shown to be always 0, by exhaustive simulation for small supports and by ABC
otherwise. Transition faults take two frames: the launch frame feeds the scan flops' captured
values into the second. Nothing here uses the generator's own model.
"""

import argparse
import glob
import gzip
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import exhaustive  # noqa: E402

CLASSES = ("tied", "unused", "redundant")
EXHAUSTIVE_LIMIT = 20

CAPTURE_PINS = ("D", "SE", "SI")
ENABLE_PINS = ("ENA", "SE")
CLOCK_PINS = ("CLK",)


class Network:
    """Single-output logic of AND, OR, XOR, NOT, constants and named variables, hashed."""

    def __init__(self):
        self.nodes = [("const", 0), ("const", 1)]
        self.index = {}
        self.variables = {}

    def add(self, node):
        found = self.index.get(node)
        if found is None:
            self.nodes.append(node)
            found = self.index[node] = len(self.nodes) - 1
        return found

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = self.add(("var", name))
        return self.variables[name]

    def negate(self, a):
        if a < 2:
            return 1 - a
        node = self.nodes[a]
        if node[0] == "not":
            return node[1]
        return self.add(("not", a))

    def gate(self, op, terms):
        if op == "and":
            if 0 in terms:
                return 0
            terms = sorted(set(t for t in terms if t != 1))
            if not terms:
                return 1
        elif op == "or":
            if 1 in terms:
                return 1
            terms = sorted(set(t for t in terms if t != 0))
            if not terms:
                return 0
        elif op == "xor":
            flip = 0
            kept = []
            for t in terms:
                if t < 2:
                    flip ^= t
                else:
                    kept.append(t)
            if not kept:
                return flip
            result = kept[0]
            for t in kept[1:]:
                result = self.add(("xor",) + tuple(sorted((result, t))))
            return self.negate(result) if flip else result
        if len(terms) == 1:
            return terms[0]
        return self.add((op,) + tuple(terms))

    def tree(self, tree, values):
        """Nodes of a Liberty function tree, with pin values as nodes."""
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.tree(tree[1], values))
        return self.gate(kind, [self.tree(term, values) for term in tree[1]])

    def cone(self, output):
        """Nodes that the output depends on, in index order."""
        seen = {output}
        stack = [output]
        while stack:
            node = self.nodes[stack.pop()]
            if node[0] in ("and", "or", "xor", "not"):
                for term in node[1:]:
                    if term not in seen:
                        seen.add(term)
                        stack.append(term)
        return sorted(seen)

    def simulate(self, output):
        """True if the output is 0 for every value of its variables (at most EXHAUSTIVE_LIMIT)."""
        nodes = self.cone(output)
        names = [index for index in nodes if self.nodes[index][0] == "var"]
        width = 1 << len(names)
        mask = (1 << width) - 1
        values = {0: 0, 1: mask}
        for bit, index in enumerate(names):
            period = 1 << bit
            value = ((1 << period) - 1) << period
            length = 2 * period
            while length < width:
                value |= value << length
                length *= 2
            values[index] = value & mask
        for index in nodes:
            node = self.nodes[index]
            kind = node[0]
            if kind in ("const", "var"):
                continue
            terms = [values[t] for t in node[1:]]
            if kind == "not":
                values[index] = mask ^ terms[0]
            elif kind == "and":
                result = mask
                for term in terms:
                    result &= term
                values[index] = result
            elif kind == "or":
                result = 0
                for term in terms:
                    result |= term
                values[index] = result
            else:
                values[index] = terms[0] ^ terms[1]
        return values[output] == 0

    def write_blif(self, output, path):
        nodes = self.cone(output)
        inputs = [index for index in nodes if self.nodes[index][0] == "var"]
        lines = [".model miter", ".inputs " + " ".join(f"n{i}" for i in inputs), ".outputs m"]
        for index in nodes:
            node = self.nodes[index]
            kind = node[0]
            if kind == "var":
                continue
            if kind == "const":
                lines.append(f".names n{index}" + ("\n1" if node[1] else ""))
                continue
            terms = node[1:]
            lines.append(".names " + " ".join(f"n{t}" for t in terms) + f" n{index}")
            if kind == "not":
                lines.append("0 1")
            elif kind == "and":
                lines.append("1" * len(terms) + " 1")
            elif kind == "or":
                for k in range(len(terms)):
                    lines.append("-" * k + "1" + "-" * (len(terms) - k - 1) + " 1")
            else:
                lines += ["10 1", "01 1"]
        lines += [f".names n{output} m", "1 1", ".end", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        return len(inputs), len(nodes)


class Prover:
    def __init__(self, design):
        self.design = design
        self.by_name = {instance.name: instance for instance in design.instances}
        self.drivers = {}
        self.readers = {}
        for instance in design.instances:
            for pin, net in instance.pins.items():
                if instance.cell.pins.get(pin.split("[")[0]) == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.readers.setdefault(net, []).append((instance, pin))
        self.port_of_net = {net: port for port, net in design.inputs.items()}
        self.output_ports = {}
        for port, net in design.outputs.items():
            self.output_ports.setdefault(net, []).append(port)
        self.gates = {}
        self.gated = {}
        self.untraced = 0
        for instance in design.instances:
            if instance.cell.kind == "scan":
                gates = self.clock_gates(instance)
                self.gates[instance.name] = gates
                if gates is None:
                    self.untraced += 1
                elif gates != "tied":
                    for gate in gates:
                        self.gated.setdefault(gate.name, []).append(instance)

    def clock_gates(self, instance):
        """Clock gates between the clk port and a scan flop: a list, 'tied' for a constant clock,
        or None when the clock takes another path (then the flop's pins are observed one by one
        and its captured value is left free)."""
        net = instance.pins.get("CLK")
        gates = []
        seen = set()
        while True:
            if net is None or net in seen:
                return None
            seen.add(net)
            if net in (0, 1):
                return "tied"
            driver = self.drivers.get(net)
            if driver is None:
                return gates if self.port_of_net.get(net) == "clk" else None
            source, pin = driver
            kind = source.cell.kind
            if kind == "tie":
                return "tied"
            if kind == "icg":
                gates.append(source)
                net = source.pins.get("CLK")
            elif kind == "logic" and len(source.cell.inputs) == 1:
                net = source.pins.get(source.cell.inputs[0])
            else:
                return None

    def observation(self, instance, pin, flops, points, clocks):
        """Sort one input pin of a sequential cell or macro among the observed values."""
        kind = instance.cell.kind
        if pin in instance.cell.clocks or (pin in CLOCK_PINS and kind in ("scan", "icg", "flop", "latch")):
            clocks.add((instance.name, pin))
        elif kind == "scan" and pin in CAPTURE_PINS:
            gates = self.gates[instance.name]
            if gates is None:
                points.add((instance, pin))
            elif gates != "tied":
                flops.add(instance)
        elif kind == "icg" and pin in ENABLE_PINS:
            flops.update(self.gated.get(instance.name, []))
            if self.untraced:
                points.add((instance, pin))
        elif kind == "flop" and pin == "D":
            points.add((instance, pin))
        elif kind == "macro" and instance.cell.pins.get(pin.split("[")[0]) == "input":
            points.add((instance, pin))

    # the miter of one fault

    def prove(self, instance, pin, polarity, timeout, work, limit=EXHAUSTIVE_LIMIT):
        transition = polarity in ("str", "stf")
        stuck = 1 if polarity in ("sa1", "stf") else 0
        frame = 2 if transition else 1
        kind = instance.cell.kind
        direction = instance.cell.pins.get(pin)
        if pin not in instance.pins:
            return False, f"pin {pin} is not connected"
        site_net = instance.pins[pin]

        # fanout cone of the site in the fault frame, through logic cells and lockup latches
        cone = set()
        start = []
        if direction == "output":
            start = [site_net]
        elif kind in ("logic", "latch") and pin not in CLOCK_PINS:
            start = [instance.pins[out] for out in instance.cell.outputs if out in instance.pins]
        cone.update(start)
        stack = list(start)
        while stack:
            net = stack.pop()
            for reader, reader_pin in self.readers.get(net, []):
                if reader.cell.kind == "logic" or (reader.cell.kind == "latch" and reader_pin == "D"):
                    for out in reader.cell.outputs:
                        out_net = reader.pins.get(out)
                        if out_net is not None and out_net not in cone:
                            cone.add(out_net)
                            stack.append(out_net)

        flops = set()
        points = set()
        clocks = set()
        if direction == "input" and kind not in ("logic", "latch"):
            self.observation(instance, pin, flops, points, clocks)
        for net in cone:
            for reader, reader_pin in self.readers.get(net, []):
                if reader.cell.kind not in ("logic", "latch"):
                    self.observation(reader, reader_pin, flops, points, clocks)
        ports = []
        if not transition:
            ports = sorted(port for net in cone for port in self.output_ports.get(net, []))
        note = f"; the cone reaches {len(clocks)} clock pins, which are not observed" if clocks else ""
        if not flops and not points and not ports:
            return True, "no observed pin in the fanout cone" + note

        builder = Builder(self, instance, pin, direction, stuck, frame, cone)
        differences = []
        for flop in sorted(flops, key=lambda cell: cell.name):
            gates = self.gates[flop.name]
            differences.append(builder.network.gate("xor", [builder.capture(frame, flop, gates, False),
                                                            builder.capture(frame, flop, gates, True)]))
        for reader, reader_pin in sorted(points, key=lambda point: (point[0].name, point[1])):
            good = builder.pin_node(frame, reader, reader_pin, False)
            faulty = builder.pin_node(frame, reader, reader_pin, True)
            differences.append(builder.network.gate("xor", [good, faulty]))
        for port in ports:
            net = self.design.outputs[port]
            differences.append(builder.network.gate("xor", [builder.net_node(frame, net, False),
                                                            builder.net_node(frame, net, True)]))
        network = builder.network
        miter = network.gate("or", differences)
        if transition:
            initial = builder.net_node(1, site_net, False)
            active = network.negate(initial) if stuck == 0 else initial
            miter = network.gate("and", [active, miter])
        summary = ", ".join(f"{count} {what}" for count, what in ((len(flops), "captures"), (len(points), "pins"),
                                                                   (len(ports), "output ports")) if count)
        if miter == 0:
            return True, f"miter constant 0 ({summary}){note}"
        nodes = network.cone(miter)
        inputs = sum(1 for index in nodes if network.nodes[index][0] == "var")
        if inputs <= limit:
            if network.simulate(miter):
                return True, f"exhaustive over {inputs} inputs ({summary}, {len(nodes)} nodes){note}"
            return False, f"detectable: exhaustive simulation over {inputs} inputs finds a pattern ({summary})"
        path = os.path.join(work, "miter.blif")
        inputs, size = network.write_blif(miter, path)
        try:
            run = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; iprove"],
                                 capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"ABC ran out of its {timeout} s ({inputs} inputs, {size} nodes)"
        except OSError as error:
            return False, f"ABC did not start: {error}"
        verdicts = [line.split()[0] for line in run.stdout.splitlines()
                    if line.startswith(("UNSATISFIABLE", "SATISFIABLE", "UNDECIDED"))]
        if run.returncode != 0 or len(verdicts) != 1:
            return False, f"ABC gave no single verdict (exit {run.returncode}): {run.stdout.strip()[-200:]}"
        if verdicts[0] == "UNSATISFIABLE":
            return True, f"ABC iprove over {inputs} inputs ({summary}, {size} nodes){note}"
        return False, f"ABC: {verdicts[0].lower()} over {inputs} inputs ({summary})"


class Builder:
    """Nodes of net values by frame, for the good machine and the faulty one."""

    def __init__(self, prover, instance, pin, direction, stuck, frame, cone):
        self.prover = prover
        self.network = Network()
        self.site = (instance, pin)
        self.site_output = direction == "output"
        self.site_net = instance.pins[pin]
        self.stuck = stuck
        self.frame = frame
        self.cone = cone
        self.memo = {}

    def key(self, frame, net, faulty):
        return (frame, net, bool(faulty and frame == self.frame and net in self.cone))

    def pin_node(self, frame, instance, pin, faulty):
        if faulty and frame == self.frame and not self.site_output and (instance, pin) == self.site:
            return self.stuck
        return self.net_node(frame, instance.pins[pin], faulty)

    def net_node(self, frame, net, faulty):
        target = self.key(frame, net, faulty)
        stack = [target]
        busy = set()
        while stack:
            item = stack[-1]
            if item in self.memo:
                stack.pop()
                continue
            needed = [need for need in self.needs(item) if need not in self.memo]
            if needed:
                if item in busy:
                    raise SystemExit(f"combinational loop at net {item[1]}")
                busy.add(item)
                stack.extend(needed)
                continue
            self.memo[item] = self.combine(item)
            stack.pop()
        return self.memo[target]

    def source(self, frame, net):
        """How a net is made: ('const', v), ('port', name), ('free', label), ('logic', inst),
        ('capture', flop, gates) or ('held', label)."""
        prover = self.prover
        if net in (0, 1):
            return ("const", net)
        driver = prover.drivers.get(net)
        if driver is None:
            port = prover.port_of_net.get(net)
            if port is not None:
                return ("held", f"port {port}")
            return ("free", f"net {net} undriven")
        instance, pin = driver
        kind = instance.cell.kind
        if kind in ("logic", "latch"):
            return ("logic", instance)
        if kind == "tie":
            return ("const", instance.cell.functions[pin][1])
        if kind == "flop":
            return ("held", f"{instance.name}/{pin}")
        if kind == "scan":
            if frame == 1:
                return ("held", f"{instance.name}/{pin}")
            gates = prover.clock_gates(instance)
            if gates == "tied":
                return ("held", f"{instance.name}/{pin}")
            if gates is None:
                return ("free", f"{instance.name}/{pin}")
            return ("capture", instance, gates)
        return ("free", f"{instance.name}/{pin}")

    def needs(self, item):
        frame, net, faulty = item
        if faulty and self.site_output and net == self.site_net:
            return []
        made = self.source(frame, net)
        if made[0] == "logic":
            instance = made[1]
            inputs = ["D"] if instance.cell.kind == "latch" else instance.cell.inputs
            return [self.key(frame, instance.pins[pin], faulty) for pin in inputs if pin in instance.pins]
        if made[0] == "capture":
            flop, gates = made[1], made[2]
            wanted = [self.key(1, flop.pins[pin], False) for pin in ("D", "SE", "SI", "QN")]
            for gate in gates:
                wanted += [self.key(1, gate.pins[pin], False) for pin in ("ENA", "SE")]
            return wanted
        return []

    def value(self, frame, instance, pin, faulty):
        if faulty and frame == self.frame and not self.site_output and (instance, pin) == self.site:
            return self.stuck
        if pin not in instance.pins:
            return self.network.variable(f"{instance.name}/{pin} open")
        return self.memo[self.key(frame, instance.pins[pin], faulty)]

    def combine(self, item):
        frame, net, faulty = item
        network = self.network
        if faulty and self.site_output and net == self.site_net:
            return self.stuck
        made = self.source(frame, net)
        kind = made[0]
        if kind == "const":
            return made[1]
        if kind == "held":
            return network.variable(made[1])
        if kind == "free":
            return network.variable(f"{made[1]} in frame {frame}")
        if kind == "logic":
            instance = made[1]
            if instance.cell.kind == "latch":
                return self.value(frame, instance, "D", faulty)
            _, pin = self.prover.drivers[net]
            values = {name: self.value(frame, instance, name, faulty) for name in instance.cell.inputs}
            return network.tree(instance.cell.functions[pin], values)
        return self.capture(1, made[1], made[2], False)

    def capture(self, frame, flop, gates, faulty):
        """QN of a scan flop after a pulse at the end of the frame: !(SE ? SI : D), or held
        where its clock gates are all off."""
        network = self.network
        pins = {name: self.pin_node(frame, flop, name, faulty) for name in ("D", "SE", "SI", "QN")}
        selected = network.gate("or", [network.gate("and", [pins["SE"], pins["SI"]]),
                                       network.gate("and", [network.negate(pins["SE"]), pins["D"]])])
        captured = network.negate(selected)
        if not gates:
            return captured
        enable = network.gate("and", [network.gate("or", [self.pin_node(frame, gate, "ENA", faulty),
                                                          self.pin_node(frame, gate, "SE", faulty)])
                                      for gate in gates])
        return network.gate("or", [network.gate("and", [enable, captured]),
                                   network.gate("and", [network.negate(enable), pins["QN"]])])


def read_fault_table(path):
    opener = gzip.open if path.endswith(".gz") else open
    rows = []
    with opener(path, "rt") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("id", "instance", "pin", "model", "polarity", "class"):
            if column not in header:
                raise SystemExit(f"{path}: no column {column}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", help="partition netlist, if the top instantiates one")
    parser.add_argument("--faults", required=True, help="faults.tsv or faults.tsv.gz")
    parser.add_argument("--sample", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--classes", default=",".join(CLASSES))
    parser.add_argument("--ids", nargs="+", help="prove these fault ids instead of a sample")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for ABC on one fault")
    parser.add_argument("--exhaustive-limit", type=int, default=EXHAUSTIVE_LIMIT,
                        help="largest support simulated exhaustively; ABC takes the rest")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    rows = read_fault_table(arguments.faults)
    classes = arguments.classes.split(",")
    if arguments.ids:
        wanted = set(arguments.ids)
        sample = [row for row in rows if row["id"] in wanted]
        if len(sample) != len(wanted):
            raise SystemExit(f"ids not in {arguments.faults}: {sorted(wanted - {row['id'] for row in sample})}")
    else:
        candidates = [row for row in rows if row["class"] in classes]
        if not candidates:
            raise SystemExit(f"no fault of class {', '.join(classes)} in {arguments.faults}")
        sample = random.Random(arguments.seed).sample(candidates, min(arguments.sample, len(candidates)))
        sample.sort(key=lambda row: int(row["id"]))
    print(f"{len(sample)} faults of {len(rows)} from {arguments.faults} (classes {', '.join(classes)}, "
          f"seed {arguments.seed})", flush=True)

    netlists = [arguments.top] + ([arguments.partition] if arguments.partition else [])
    macros = sorted(glob.glob(os.path.join(exhaustive.LIBRARY_DIR, "fake*.lib")))
    design = exhaustive.read_design(netlists, extra_liberty=macros)
    prover = Prover(design)
    print(f"netlist: {len(design.instances)} cells, {design.net_count} nets ({time.time() - started:.0f} s)", flush=True)

    proven = 0
    report = []
    for row in sample:
        instance = prover.by_name.get(row["instance"])
        begin = time.time()
        if instance is None:
            ok, how = False, "instance not in the netlist"
        elif row["pin"] not in instance.cell.pins:
            ok, how = False, f"{instance.cell.name} has no pin {row['pin']}"
        elif row["polarity"] not in ("sa0", "sa1", "str", "stf"):
            ok, how = False, f"polarity {row['polarity']}"
        else:
            ok, how = prover.prove(instance, row["pin"], row["polarity"], arguments.timeout, arguments.out,
                                   arguments.exhaustive_limit)
        proven += ok
        line = (f"{'PROVEN' if ok else 'NOT PROVEN'} {row['id']} {row['instance']}/{row['pin']} {row['polarity']} "
                f"({row['class']}): {how} [{time.time() - begin:.1f} s]")
        print(line, flush=True)
        report.append(line)
    with open(os.path.join(arguments.out, "proofs.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"{proven} of {len(sample)} faults proven undetectable ({time.time() - started:.0f} s)")
    return 0 if sample and proven == len(sample) else 1


if __name__ == "__main__":
    sys.exit(main())
