#!/usr/bin/env python3
"""Gate-level patch of a metal-only ECO, put on the spare cells of a routed layout.

The patch names its join points by query on the released netlist, and its new gates by kind.
Each gate goes on a free spare of its kind in the nearest group by wire distance from its
loads, the flop on a spare flop beside two chain neighbours of one ungated core-tree leaf, and
the revision cells are re-strapped in the DEF's own wiring. The result is a list of pin moves for
the layout session, the nets that the router must route again, the chain listing with the flop
in its place and a report. Anything that metal alone cannot do is refused with its reason.
"""

import argparse
import itertools
import re
import sys
import tomllib
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
FLOP = re.compile(r"^(SDFH|DFFH|ASYNC_DFFH|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
MAX_CONE_DEPTH = 10
MAX_FUNCTION_BITS = 16


class Refused(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# LEF: cell sizes and output pins

def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


# DEF: cells and nets

class Layout:
    def __init__(self, path, sizes, outputs):
        self.text = Path(path).read_text()
        self.outputs = outputs
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise SystemExit(f"{path}: no UNITS")
        self.dbu = int(units.group(1))
        self.cells = {}
        components = self.section("COMPONENTS")
        for record in components.split(";"):
            words = record.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", record)
            if not place:
                continue
            master = words[2]
            width, height = sizes.get(master, (0.0, 0.0))
            x = int(place.group(2)) / self.dbu + width / 2
            y = int(place.group(3)) / self.dbu + height / 2
            self.cells[unescape(words[1])] = (master, x, y)
        self.nets = {}
        self.pins = {}
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for record in self.section("NETS").split(";\n"):
            head = re.match(r"\s*-\s+(\S+)(.*?)(\+|$)", record, re.S)
            if not head:
                continue
            net = unescape(head.group(1))
            terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
            self.nets[net] = terms
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                self.pins.setdefault(inst, {})[pin] = net
                master = self.cells.get(inst, ("",))[0]
                if inst != "PIN" and pin in outputs.get(master, ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def section(self, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", self.text, re.M | re.S)
        if not match:
            raise SystemExit(f"no {name} section")
        return match.group(2)

    def place(self, inst):
        return self.cells[inst][1:]

    def master(self, inst):
        return self.cells[inst][0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Logic of the released netlist

def kind_of(master):
    return re.sub(r"_ASAP7.*$", "", master)


def evaluate(master, inputs):
    base = re.sub(r"x[0-9p]+f?$", "", kind_of(master))
    groups = {}
    for pin in sorted(inputs):
        groups.setdefault(pin[0], []).append(inputs[pin])
    if base == "INV":
        return not inputs["A"]
    if BUFFER.match(base):
        return inputs["A"]
    match = re.match(r"^(N?)(AND|OR)\d$", base)
    if match:
        values = list(inputs.values())
        result = all(values) if match.group(2) == "AND" else any(values)
        return not result if match.group(1) else result
    match = re.match(r"^(AO|OA)(I?)\d+$", base)
    if match:
        terms = [groups[key] for key in sorted(groups)]
        result = any(all(t) for t in terms) if match.group(1) == "AO" else all(any(t) for t in terms)
        return not result if match.group(2) else result
    if base == "XOR2":
        return inputs["A"] != inputs["B"]
    if base == "XNOR2":
        return inputs["A"] == inputs["B"]
    raise KeyError(master)


class Logic:
    def __init__(self, layout):
        self.layout = layout

    def register(self, name):
        """Register instance of an RTL register name, such as u_mbist.running or a[3]."""
        found = [inst for inst in self.layout.cells if (inst == name or inst.startswith(name + "$"))
                 and FLOP.match(self.layout.master(inst))]
        if len(found) != 1:
            raise Refused(f"register {name}: {len(found)} cells match, expected one")
        return found[0]

    def support(self, net, stop, seen=None):
        seen = set() if seen is None else seen
        source = self.layout.driver.get(net)
        if source is None or net in stop:
            return {net}
        inst, pin = source
        master = self.layout.master(inst)
        if FLOP.match(master) or TIE.match(master) or inst not in self.layout.cells:
            return {net}
        found = set()
        for input_net in self.pins_of(inst).values():
            if input_net not in seen:
                seen.add(input_net)
                found |= self.support(input_net, stop, seen)
        return found

    def pins_of(self, inst):
        master = self.layout.master(inst) if inst in self.layout.cells else ""
        return {pin: net for pin, net in self.layout.pins.get(inst, {}).items()
                if pin not in self.layout.outputs.get(master, ())}

    def value(self, net, known, memo):
        if net in known:
            return known[net]
        if net in memo:
            return memo[net]
        inst, pin = self.layout.driver[net]
        inputs = {p: self.value(n, known, memo) for p, n in self.pins_of(inst).items()}
        memo[net] = evaluate(self.layout.master(inst), inputs)
        return memo[net]

    def tree(self, net):
        """Nets of a buffer and inverter tree from net, each with its polarity to net."""
        found = [(net, False)]
        for current, inverted in found:
            for inst, pin in self.layout.loads.get(current, []):
                master = self.layout.master(inst) if inst in self.layout.cells else ""
                output = self.layout.net_of.get((inst, "Y"))
                if output and (BUFFER.match(master) or INVERTER.match(master)):
                    found.append((output, inverted != bool(INVERTER.match(master))))
        return found

    def cone(self, net, depth):
        nets = [net]
        seen = {net}
        frontier = [net]
        for level in range(depth):
            more = []
            for current in frontier:
                source = self.layout.driver.get(current)
                if source is None or source[0] not in self.layout.cells or FLOP.match(self.layout.master(source[0])):
                    continue
                for input_net in self.pins_of(source[0]).values():
                    if input_net not in seen:
                        seen.add(input_net)
                        more.append(input_net)
            nets.extend(more)
            frontier = more
        return nets


# Queries

def bits(spec):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", spec)
    if not match:
        return [spec]
    low, high = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


def resolve(name, query, logic):
    """Candidate nets for one join point, each a (net, driver place)."""
    layout = logic.layout
    if "register" in query:
        register = logic.register(query["register"])
        net = layout.net_of.get((register, query.get("pin", "QN")))
        if net is None:
            raise Refused(f"join point {name}: {register} has no net on {query.get('pin', 'QN')}")
        inverted = query.get("polarity", "same") == "inverted"
        found = [n for n, polarity in logic.tree(net) if polarity == inverted]
        if not found:
            raise Refused(f"join point {name}: no net of {register}'s tree with polarity {query['polarity']}")
        return found
    if "inverter_input" in query:
        register = logic.register(query["inverter_input"])
        net = layout.net_of.get((register, query.get("pin", "D")))
        inst, pin = layout.driver[net]
        if not INVERTER.match(layout.master(inst)):
            raise Refused(f"join point {name}: {register}/{query.get('pin', 'D')} is driven by "
                          f"{layout.master(inst)}, not an inverter")
        return [logic.pins_of(inst)["A"]]
    if "function" in query:
        register = logic.register(query["cone"])
        variables = {}
        for variable, spec in query["variables"].items():
            variables[variable] = [logic.register(bit) for bit in bits(spec)]
        qn_nets = {}
        for variable, registers in variables.items():
            for index, register_name in enumerate(registers):
                qn_nets[layout.net_of[(register_name, "QN")]] = (variable, index)
        if len(qn_nets) > MAX_FUNCTION_BITS:
            raise Refused(f"join point {name}: {len(qn_nets)} inputs, over {MAX_FUNCTION_BITS}")
        start = layout.net_of[(register, query.get("pin", "D"))]
        matches = []
        for candidate in logic.cone(start, MAX_CONE_DEPTH):
            if candidate not in layout.driver:
                continue
            support = logic.support(candidate, set(qn_nets))
            if not support or not support <= set(qn_nets):
                continue
            good = True
            for values in itertools.product((False, True), repeat=len(qn_nets)):
                known = dict(zip(qn_nets, values))
                words = {variable: 0 for variable in variables}
                for qn, value in known.items():
                    variable, index = qn_nets[qn]
                    words[variable] |= (0 if value else 1) << index
                expected = bool(eval(query["function"], {}, words))
                if logic.value(candidate, known, {}) != expected:
                    good = False
                    break
            if good:
                matches.append(candidate)
        if not matches:
            raise Refused(f"join point {name}: no net in the cone of {register} computes {query['function']}")
        return matches
    raise Refused(f"join point {name}: the query names no register, inverter input or function")


# Spares

class Spares:
    def __init__(self, layout):
        self.layout = layout
        self.free = {}
        self.group_tie = {}
        for inst, (master, x, y) in layout.cells.items():
            match = SPARE.match(inst)
            if not match:
                continue
            if match.group(2) == "tie":
                self.group_tie[match.group(1)] = layout.net_of.get((inst, "L"))
                continue
            self.free.setdefault(kind_of(master), []).append(inst)

    def unused(self, inst):
        tie = self.group_tie.get(SPARE.match(inst).group(1))
        pins = list(self.layout.pins.get(inst, {}).items())
        return tie is not None and all(net == tie for pin, net in pins if pin not in OUTPUT_PINS) and \
            all(len(self.layout.nets.get(net, [])) <= 1 for pin, net in pins if pin in OUTPUT_PINS)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the released routed DEF")
    parser.add_argument("--chains", required=True, help="the released chain listing")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--reach", required=True, help="reach of each kind, as 'reach KIND UM' lines")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", required=True, help="folder for the edits, nets, chains, DEF and report")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        run(args, out, report)
    except Refused as refusal:
        (out / "eco_patch.rpt").write_text("\n".join(report + [f"REFUSED {refusal}"]) + "\n")
        print(f"eco_patch: REFUSED {refusal}", file=sys.stderr)
        return 1
    (out / "eco_patch.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def run(args, out, report):
    patch = tomllib.loads(Path(args.patch).read_text())

    # Only spares and revision cells may change
    for verb, what in (("add", "adds"), ("remove", "removes"), ("move", "moves"), ("resize", "resizes")):
        for entry in patch.get(verb, []):
            raise Refused(f"the patch {what} a placed cell ({entry.get('cell', '?')}): a metal-only change "
                          f"only joins spare and revision cells")
    known = {"nets", "gate", "flop", "join", "revision", "add", "remove", "move", "resize", "scan_enable"}
    unknown = set(patch) - known
    if unknown:
        raise Refused(f"the patch has entries that the stage does not know: {sorted(unknown)}")

    reach = {}
    for line in Path(args.reach).read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "reach":
            raise SystemExit(f"{args.reach}: unparsed line: {line}")
        reach[words[1]] = float(words[2])

    sizes, outputs = read_lef(args.lef)
    layout = Layout(args.def_file, sizes, outputs)
    logic = Logic(layout)
    spares = Spares(layout)
    report.append(f"start {args.def_file}: {len(layout.cells)} cells, {sum(len(v) for v in spares.free.values())} "
                  f"spare gates and flops in {len(spares.group_tie)} groups")

    joins = {name: resolve(name, query, logic) for name, query in patch.get("nets", {}).items()}
    for name, candidates in joins.items():
        report.append(f"join {name}: {len(candidates)} nets ({', '.join(candidates[:4])}{' ...' if len(candidates) > 4 else ''})")

    edits = []
    changed = set()
    used = {}
    placed = {}
    new_nets = set()

    def connect(inst, pin, net):
        old = layout.net_of.get((inst, pin))
        if old == net:
            return
        if old is not None:
            changed.add(old)
        changed.add(net)
        edits.append(("connect", inst, pin, net))

    def take(kind, near, what, cell=None):
        if cell is not None:
            match = SPARE.match(cell)
            if cell not in layout.cells or not match:
                raise Refused(f"{what}: {cell} is not a spare or a revision cell")
            if kind_of(layout.master(cell)) != kind:
                raise Refused(f"{what}: {cell} is a {kind_of(layout.master(cell))}, and a {kind} in its place "
                              f"resizes a placed cell")
            candidates = [cell]
        else:
            candidates = [inst for inst in spares.free.get(kind, []) if inst not in used.values()]
        if kind not in reach:
            raise Refused(f"{what}: no reach is known for {kind}, so no group holds it within reach")
        candidates = [inst for inst in candidates if spares.unused(inst)]
        if not candidates:
            raise Refused(f"{what}: no group holds a free {kind}")
        ranked = sorted(candidates, key=lambda inst: (max(distance(layout.place(inst), p) for p in near), inst))
        best = ranked[0]
        far = max(distance(layout.place(best), p) for p in near)
        if far > reach[kind]:
            raise Refused(f"{what}: the nearest free {kind} ({best}) is {far:.1f} um from its farthest load, "
                          f"beyond its reach of {reach[kind]:.1f} um")
        return best, far

    # Flop: an ungated leaf of the core tree that clocks both chain neighbours
    chains = read_chains(args.chains)
    flop = patch.get("flop")
    flop_inst = None
    if flop:
        near = [layout.place(logic.register(name)) for name in flop["near"]]
        centre = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        pairs = []
        for chain in chains:
            entries = chain["entries"]
            for before, after in zip(entries, entries[1:]):
                if before["flops"] != 1 or after["flops"] != 1:
                    continue
                if not all(FLOP.match(layout.master(e["name"])) and layout.master(e["name"]).startswith("SDFH")
                           for e in (before, after)):
                    continue
                leaf = layout.net_of.get((before["name"], "CLK"))
                if leaf is None or leaf != layout.net_of.get((after["name"], "CLK")):
                    continue
                if not ungated_core_leaf(layout, leaf, args.clock_port):
                    continue
                pairs.append((chain, before, after, leaf))
        kind = flop["kind"]
        within = reach.get(flop.get("within_kind", "NAND2x1"), 0.0)
        best = None
        for inst in spares.free.get(kind, []):
            if not spares.unused(inst):
                continue
            place = layout.place(inst)
            if distance(place, centre) > within:
                continue
            for chain, before, after, leaf in pairs:
                hop = max(distance(place, layout.place(before["name"])), distance(place, layout.place(after["name"])))
                if hop > reach.get(kind, 0.0):
                    continue
                score = (round(distance(place, centre), 3), round(hop, 3), inst)
                if best is None or score < best[0]:
                    best = (score, inst, chain, before, after, leaf, hop)
        if best is None:
            raise Refused(f"flop {flop['name']}: no free {kind} within {within:.1f} um of the registers it serves has two "
                          f"chain neighbours on one ungated leaf of the {args.clock_port} tree within its reach of "
                          f"{reach.get(kind, 0.0):.1f} um")
        score, flop_inst, chain, before, after, leaf, hop = best
        used[flop["name"]] = flop_inst
        placed[flop["name"]] = layout.place(flop_inst)
        output = f"eco_{flop['name']}"
        new_nets.add(output)
        enable = layout.net_of[(before["name"], "SE")]
        connect(flop_inst, "CLK", leaf)
        connect(flop_inst, "SI", layout.net_of[(before["name"], before["out"])])
        connect(flop_inst, "SE", enable)
        connect(flop_inst, "QN", output)
        connect(after["name"], after["in"], output)
        joins[flop["name"]] = [output]
        report.append(f"flop {flop['name']}: {flop_inst} ({kind}) on leaf {leaf}, chain {chain['index']} between "
                      f"{before['name']} and {after['name']}, {distance(placed[flop['name']], centre):.1f} um from the "
                      f"registers it serves, chain hops within {hop:.1f} um")
        report.append(f"scan_link {before['name']} {flop_inst}")
        report.append(f"scan_link {flop_inst} {after['name']}")
        chain["entries"].insert(chain["entries"].index(before) + 1, {
            "name": flop_inst, "in": "SI", "out": "QN", "flops": 1,
            "x": layout.place(flop_inst)[0], "y": layout.place(flop_inst)[1]})
        chain["length"] += 1

    # Pins of the released cells that move to a new net
    for join in patch.get("join", []):
        inst = logic.register(join["register"])
        placed.setdefault(join["net"], None)
        report.append(f"join {inst}/{join['pin']}: from {layout.net_of.get((inst, join['pin']))} to eco_{join['net']}")

    # Gates, each after the gates and pins that it drives
    gate_nets = {gate["name"]: f"eco_{gate['name']}" for gate in patch.get("gate", [])}
    for gate in patch.get("gate", []):
        loads = []
        for join in patch.get("join", []):
            if join["net"] == gate["name"]:
                loads.append(layout.place(logic.register(join["register"])))
        for other in patch.get("gate", []):
            if gate["name"] in other["inputs"].values():
                if other["name"] not in placed:
                    raise Refused(f"gate {gate['name']}: its load {other['name']} comes later in the patch")
                loads.append(placed[other["name"]])
        if flop and flop.get("D") == gate["name"]:
            loads.append(placed[flop["name"]])
        if not loads:
            raise Refused(f"gate {gate['name']}: it drives nothing")
        inst, far = take(gate["kind"], loads, f"gate {gate['name']}", gate.get("cell"))
        used[gate["name"]] = inst
        placed[gate["name"]] = layout.place(inst)
        report.append(f"gate {gate['name']}: {inst} ({gate['kind']}), {far:.1f} um from its farthest load "
                      f"(reach {reach[gate['kind']]:.1f} um)")

    # Connections, each input on the nearest net of its join point
    for gate in patch.get("gate", []):
        inst = used[gate["name"]]
        for pin, source in gate["inputs"].items():
            if source in gate_nets:
                net = gate_nets[source]
            elif source in joins:
                net = min(joins[source], key=lambda n: (distance(layout.place(layout.driver[n][0]), placed[gate["name"]])
                                                         if n in layout.driver else 0.0, n))
            else:
                raise Refused(f"gate {gate['name']}: input {pin} names {source}, which the patch does not define")
            connect(inst, pin, net)
        output = gate_nets[gate["name"]]
        new_nets.add(output)
        connect(inst, gate.get("output", "Y"), output)
    if flop:
        connect(flop_inst, "D", gate_nets[flop["D"]])
    for join in patch.get("join", []):
        connect(logic.register(join["register"]), join["pin"], gate_nets[join["net"]])

    # Revision cells
    revision = patch.get("revision")
    def_text = layout.text
    strapped = []
    rerouted = []
    if revision:
        def_text = restrap(layout, revision, report, changed, strapped, rerouted)

    # Group counts
    groups = sorted({SPARE.match(inst).group(1) for inst in used.values()})
    kinds = {}
    for inst in used.values():
        kinds[kind_of(layout.master(inst))] = kinds.get(kind_of(layout.master(inst)), 0) + 1
    for group in groups:
        changed.add(spares.group_tie[group])
    report.append(f"spares used: {len(used)} cells ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}) "
                  f"in {len(groups)} groups ({', '.join(groups)})")
    for name, inst in used.items():
        report.append(f"spare {name} {inst} {kind_of(layout.master(inst))}")

    routed = sorted(changed - set(strapped))
    changed_existing = sorted(n for n in routed if n not in new_nets)
    report.append(f"nets to route: {len(routed)} ({len(new_nets)} new, {len(changed_existing)} released nets whose pins "
                  f"change); nets strapped by hand: {len(strapped)}")

    # Outputs
    lines = []
    for net in sorted(new_nets):
        lines.append(f"eco_new_net {{{escape(net)}}}")
    for verb, inst, pin, net in edits:
        lines.append(f"eco_connect {{{escape(inst)}}} {pin} {{{escape(net)}}}")
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")
    (out / "route_nets.txt").write_text("\n".join(escape(n) for n in routed) + "\n")
    # A one-pin net that stays one pin carries no wiring before or after, so it is no change of wiring.
    pins_after = {net: len(layout.nets.get(net, [])) for net in changed}
    for verb, inst, pin, net in edits:
        old = layout.net_of.get((inst, pin))
        if old in pins_after:
            pins_after[old] -= 1
        pins_after[net] = pins_after.get(net, 0) + 1
    wired = sorted(net for net in changed if net in new_nets or len(layout.nets.get(net, [])) > 1 or pins_after[net] > 1)
    (out / "changed_nets.txt").write_text("\n".join(escape(n) for n in wired) + "\n")
    (out / "spares.txt").write_text("".join(f"{name} {{{escape(inst)}}}\n" for name, inst in used.items()))
    write_chains(out / "scan_chains.txt", chains)
    links = [line.split()[1:] for line in report if line.startswith("scan_link ")]
    (out / "scan_links.txt").write_text("".join(f"{{{escape(a)}}} {{{escape(b)}}}\n" for a, b in links))
    (out / "start.def").write_text(def_text)


def restrap(layout, revision, report, changed, strapped, rerouted):
    """Moves each changed revision bit's V1 via and M2 end to the other cell of its pair."""
    text = layout.text
    old_version = 0
    for index in range(4):
        high = layout.net_of.get((f"{revision['cells']}_{index}.u_high", "H"))
        if high and len(layout.nets[high]) > 1:
            old_version |= 1 << index
    if old_version != revision["from"]:
        raise Refused(f"revision: the layout reads version {old_version}, not {revision['from']}")
    for index in range(4):
        old_bit = (revision["from"] >> index) & 1
        new_bit = (revision["to"] >> index) & 1
        if old_bit == new_bit:
            continue
        cell = f"{revision['cells']}_{index}"
        old_term = (f"{cell}.u_high", "H") if old_bit else (f"{cell}.u_low", "L")
        new_term = (f"{cell}.u_low", "L") if old_bit else (f"{cell}.u_high", "H")
        used_net = layout.net_of[old_term]
        spare_net = layout.net_of.get(new_term)
        old_pin = pin_bar(layout, *old_term)
        new_pin = pin_bar(layout, *new_term)
        record = re.search(r"^    - " + re.escape(escape(used_net)) + r" .*?;\n", text, re.M | re.S)
        body = record.group(0)
        vias = [(int(x), int(y)) for x, y in re.findall(r"M1 \( (\d+) (\d+) \) VIA12", body)]
        on_pin = [(x, y) for x, y in vias if old_pin[0] <= x <= old_pin[2] and old_pin[1] <= y <= old_pin[3]]
        if len(on_pin) != 1:
            raise Refused(f"revision bit {28 + index}: {len(on_pin)} V1 vias on {old_term[0]}/{old_term[1]}, expected one")
        x_old, y_old = on_pin[0]
        x_new = (new_pin[0] + new_pin[2]) // 2
        margin = 11
        edited = body.replace(f"( {escape(old_term[0])} {old_term[1]} )", f"( {escape(new_term[0])} {new_term[1]} )")
        if not new_pin[1] + margin <= y_old <= new_pin[3] - margin:
            # M2 is right-way on its tracks alone, so a via that must change track cannot keep
            # its M2 piece: the router joins the other pin instead, with every other net held.
            text = text.replace(body, edited)
            text_holder = [text]
            swap_spare(text_holder, layout, spare_net, new_term, old_term)
            text = text_holder[0]
            changed.add(used_net)
            rerouted.append(used_net)
            if spare_net:
                changed.add(spare_net)
            report.append(f"revision bit {28 + index}: {used_net} from {old_term[0]}/{old_term[1]} to "
                          f"{new_term[0]}/{new_term[1]}, routed again: the V1 via at ({x_old} {y_old}) lies on an M2 "
                          f"track above the other pin, which ends at y {new_pin[3]}")
            continue
        y_new = y_old
        edited = re.sub(rf"M1 \( {x_old} {y_old} \) VIA12", f"M1 ( {x_new} {y_new} ) VIA12", edited)
        segment = re.search(rf"M2 \( {x_old} {y_old} \) \( (\d+|\*) (\d+|\*) \)", edited) or \
            re.search(rf"M2 \( (\d+) {y_old} \) \( {x_old} \* \)", edited)
        if not segment:
            raise Refused(f"revision bit {28 + index}: no M2 piece ends on the V1 via at ({x_old} {y_old})")
        moved = segment.group(0).replace(f"( {x_old} {y_old} )", f"( {x_new} {y_old} )").replace(f"( {x_old} * )", f"( {x_new} * )")
        edited = edited.replace(segment.group(0), moved)
        text = text.replace(body, edited)
        text_holder = [text]
        swap_spare(text_holder, layout, spare_net, new_term, old_term)
        text = text_holder[0]
        changed.add(used_net)
        strapped.append(used_net)
        if spare_net:
            changed.add(spare_net)
        report.append(f"revision bit {28 + index}: {used_net} from {old_term[0]}/{old_term[1]} to {new_term[0]}/{new_term[1]}, "
                      f"V1 from ({x_old} {y_old}) to ({x_new} {y_new}), M2 end moved by {abs(x_new - x_old)} nm")
    report.append(f"revision: version {revision['from']} to {revision['to']}")
    return text


PIN_BARS = {"TIEHIx1_ASAP7_75t_R": {"H": (126, 70, 144, 243)}, "TIELOx1_ASAP7_75t_R": {"L": (126, 27, 144, 200)}}


def swap_spare(text_holder, layout, spare_net, new_term, old_term):
    """The unused pin's own one-pin net takes the pin that the bit leaves."""
    if not spare_net:
        return
    text = text_holder[0]
    spare = re.search(r"^    - " + re.escape(escape(spare_net)) + r" .*?;\n", text, re.M | re.S).group(0)
    text_holder[0] = text.replace(spare, spare.replace(f"( {escape(new_term[0])} {new_term[1]} )",
                                                       f"( {escape(old_term[0])} {old_term[1]} )"))


def pin_bar(layout, inst, pin):
    record = re.search(r"^    - " + re.escape(escape(inst)) + r" (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+) ;", layout.text, re.M)
    master, x, y, orientation = record.group(1), int(record.group(2)), int(record.group(3)), record.group(4)
    if orientation != "N" or master not in PIN_BARS:
        raise Refused(f"revision cell {inst}: {master} placed {orientation}, expected a tie cell placed N")
    x1, y1, x2, y2 = PIN_BARS[master][pin]
    return (x + x1, y + y1, x + x2, y + y2)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "entries": []})
        elif len(words) == 6 and chains:
            chains[-1]["entries"].append({"name": unescape(words[0]), "raw": words[0], "in": words[1], "out": words[2],
                                          "flops": int(words[3]), "x": float(words[4]), "y": float(words[5])})
        else:
            raise SystemExit(f"{path}: unparsed line: {line}")
    return chains


def write_chains(path, chains):
    lines = []
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {chain['length']}")
        for entry in chain["entries"]:
            name = entry.get("raw", escape(entry["name"]))
            lines.append(f"  {name} {entry['in']} {entry['out']} {entry['flops']} {entry['x']:.2f} {entry['y']:.2f}")
    Path(path).write_text("\n".join(lines) + "\n")


def ungated_core_leaf(layout, net, port):
    for step in range(64):
        source = layout.driver.get(net)
        if source is None:
            terms = layout.nets.get(net, [])
            return ("PIN", port) in terms
        inst, pin = source
        master = layout.master(inst)
        if not (BUFFER.match(master) or INVERTER.match(master) or master.startswith("CKINV")):
            return False
        net = layout.net_of.get((inst, "A"))
    return False


if __name__ == "__main__":
    sys.exit(main())
