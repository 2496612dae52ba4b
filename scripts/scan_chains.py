#!/usr/bin/env python3
"""List the scan chains of oce_top in shift order, traced through the routed DEFs of the top and the partition."""

import argparse
import re
import sys

# Roles on a chain, by master name
SCAN_FLOP = re.compile(r"SDF")
LOCKUP_LATCH = re.compile(r"DLL")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")

# The DEF carries no pin directions, so drivers are found by the kit's output pin names.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

# Clock trees by their root: a port of the level or the cell that drives the tree
TOP_TREES = {
    "clk": "core",
    "u_reg_port.u_reg_clock_mux.u_cell": "reg_port",
    "u_tap.u_data_clock_mux.u_cell": "tck_data",
}
PARTITION_TREES = {"clk": "partition"}

PORT_INDEX = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class TraceError(Exception):
    pass


class Layout:
    """Cells, ports and net connections of one DEF."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        self.drivers = {}
        self.read()

    def read(self):
        section = None
        words = []
        options = False
        with open(self.path) as handle:
            for line in handle:
                items = line.split()
                if not items:
                    continue
                if section is None:
                    if items[0] == "DESIGN":
                        self.design = items[1]
                    elif items[0] == "UNITS" and len(items) >= 4:
                        self.dbu = int(items[3])
                    elif items[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = items[0]
                    continue
                if items[0] == "END" and len(items) > 1 and items[1] == section:
                    section = None
                    continue
                if items[0] == "-":
                    words = []
                    options = False
                    items = items[1:]

                # Net records keep only their connections, which come before the first option.
                for item in items:
                    if item == "+" and section == "NETS":
                        options = True
                    if not options:
                        words.append(item)
                if items and items[-1] == ";":
                    self.add_record(section, words)
                    words = []
        if self.design is None or self.dbu is None:
            raise TraceError(f"{self.path}: no DESIGN or UNITS statement")
        if not self.cells or not self.nets:
            raise TraceError(f"{self.path}: no COMPONENTS or NETS section")

    def add_record(self, section, words):
        if not words:
            return
        name = unescape(words[0])
        if section == "COMPONENTS":
            master = words[1]
            if master.startswith(SKIPPED_CELLS):
                return
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(words):
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu, words[index + 5])
            self.cells[name] = (master, place)
        elif section == "PINS":
            net = name
            direction = None
            for index, word in enumerate(words[:-1]):
                if word == "NET":
                    net = unescape(words[index + 1])
                elif word == "DIRECTION":
                    direction = words[index + 1]
            self.ports[name] = (net, direction)
        elif section == "NETS":
            terms = []
            for index, word in enumerate(words):
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name

    def master(self, inst):
        if inst not in self.cells:
            raise TraceError(f"{self.path}: net connects {inst}, which is not among the components")
        return self.cells[inst][0]

    def driver(self, net):
        if net not in self.drivers:
            found = []
            for inst, pin in self.nets.get(net, ()):
                if inst == "PIN":
                    if self.ports.get(pin, (None, None))[1] == "INPUT":
                        found.append((inst, pin))
                elif pin in OUTPUT_PINS and STANDARD_CELL.search(self.cells.get(inst, ("",))[0]):
                    found.append((inst, pin))
            self.drivers[net] = found[0] if len(found) == 1 else None
        return self.drivers[net]

    def unused_spare(self, inst):
        """A spare flop that no metal change has used: clock on a tie cell, output unloaded."""
        if not inst.startswith("spare_"):
            return False
        clock = self.net_of.get((inst, "CLK"))
        if clock is None or not any(self.cells.get(cell, ("",))[0].startswith(("TIELO", "TIEHI"))
                                    for cell, _ in self.nets.get(clock, ())):
            return False
        output = self.net_of.get((inst, "QN"))
        return output is None or len(self.nets.get(output, ())) <= 1

    def scan_ports(self, kind):
        indices = {}
        for name in self.ports:
            match = PORT_INDEX.match(name)
            if match and match.group(1) == kind:
                indices[int(match.group(2))] = name
        if sorted(indices) != list(range(len(indices))) or not indices:
            raise TraceError(f"{self.path}: {kind} ports {sorted(indices)} are not numbered from 0 without gaps")
        return [indices[k] for k in range(len(indices))]


def unescape(name):
    return name.replace("\\", "")


def clock_tree(layout, inst, names):
    """Root of the tree that clocks a cell, traced back through buffers, inverters and clock gates."""
    net = layout.net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            raise TraceError(f"{layout.path}: the clock of {inst} is not connected")
        driver = layout.driver(net)
        if driver is None:
            raise TraceError(f"{layout.path}: clock net {net} of {inst} has no single driver")
        cell, pin = driver
        if cell == "PIN":
            return names.get(pin, pin)
        master = layout.master(cell)
        if BUFFER.match(master) or INVERTER.match(master):
            net = layout.net_of.get((cell, "A"))
        elif CLOCK_GATE.match(master):
            net = layout.net_of.get((cell, "CLK"))
        else:
            return names.get(cell, cell)
    raise TraceError(f"{layout.path}: the clock of {inst} was not traced to its root")


def next_links(layout, net, partition_master):
    """Scan inputs that a net reaches through buffers and inverters, each with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, ()):
            if inst == "PIN":
                if PORT_INDEX.match(pin) and pin.startswith("scan_out"):
                    found.append((("port", pin), inverted))
                continue
            master = layout.master(inst)
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((("flop", inst), inverted))
            elif pin == "D" and LOCKUP_LATCH.match(master):
                found.append((("latch", inst), inverted))
            elif master == partition_master and pin.startswith("scan_in["):
                found.append((("partition", inst, pin), inverted))
            elif pin == "A" and BUFFER.match(master):
                pending.append((layout.net_of.get((inst, "Y")), inverted))
            elif pin == "A" and INVERTER.match(master):
                pending.append((layout.net_of.get((inst, "Y")), inverted ^ 1))
    return found


def trace_chain(layout, scan_in, scan_out, partition_master=None):
    """Elements from a scan_in port to its scan_out port: (kind, name, inversions before it)."""
    port_net = layout.ports[scan_in][0]
    net = port_net
    inverted = 0
    elements = []
    visited = set()
    last = f"port {scan_in}"
    while True:
        links = next_links(layout, net, partition_master)
        if not links:
            raise TraceError(f"{layout.path}: the chain from {scan_in} breaks after {last}, "
                             f"whose output reaches no scan input, lockup latch or scan_out port")
        if len(links) > 1:
            names = ", ".join(" ".join(link[0][1:]) for link in links[:4])
            raise TraceError(f"{layout.path}: the chain from {scan_in} forks after {last} into {names}")
        (kind, *names), passed = links[0]
        inverted += passed
        if kind == "port":
            if names[0] != scan_out:
                raise TraceError(f"{layout.path}: the chain from {scan_in} ends on {names[0]}, not {scan_out}")
            return elements, inverted
        key = tuple(names)
        if key in visited:
            raise TraceError(f"{layout.path}: the chain from {scan_in} reaches {' '.join(names)} twice")
        visited.add(key)
        elements.append((kind, names, inverted))
        if kind == "flop":
            net = layout.net_of.get((names[0], "QN"))
            inverted += 1
        elif kind == "latch":
            net = layout.net_of.get((names[0], "Q"))
        else:
            net = layout.net_of.get((names[0], names[1].replace("scan_in", "scan_out")))
        last = " ".join(names)


def place_of(layout, inst, offset=(0.0, 0.0)):
    place = layout.cells[inst][1]
    if place is None:
        raise TraceError(f"{layout.path}: {inst} is not placed")
    return place[0] + offset[0], place[1] + offset[1]


def build(top, part):
    """Rows of every chain and a summary of each."""
    partition_master = part.design
    partitions = sorted((name for name, (master, place) in top.cells.items() if master == partition_master),
                        key=lambda name: place_of(top, name)[0])
    if not partitions:
        raise TraceError(f"{top.path}: no instance of {partition_master}")
    for name in partitions:
        orient = top.cells[name][1][2]
        if orient != "N":
            raise TraceError(f"{top.path}: {name} is placed {orient}; only R0 (N) partitions are mapped")

    # The partition's own chains, traced once for every instance
    part_in = part.scan_ports("scan_in")
    part_out = part.scan_ports("scan_out")
    if len(part_in) != len(part_out):
        raise TraceError(f"{part.path}: {len(part_in)} scan_in and {len(part_out)} scan_out ports")
    part_chains = {}
    part_flops = set()
    for scan_in, scan_out in zip(part_in, part_out):
        elements, inverted = trace_chain(part, scan_in, scan_out)
        part_chains[scan_in] = (elements, inverted)
        part_flops.update(names[0] for kind, names, _ in elements if kind == "flop")
    missing = sorted(name for name, (master, place) in part.cells.items()
                     if SCAN_FLOP.match(master) and name not in part_flops and not part.unused_spare(name))
    if missing:
        raise TraceError(f"{part.path}: {len(missing)} scan flops are on no chain, such as {missing[:3]}")

    top_in = top.scan_ports("scan_in")
    top_out = top.scan_ports("scan_out")
    if len(top_in) != len(top_out):
        raise TraceError(f"{top.path}: {len(top_in)} scan_in and {len(top_out)} scan_out ports")
    rows = []
    summaries = []
    top_flops = set()
    for k, (scan_in, scan_out) in enumerate(zip(top_in, top_out)):
        elements, inverted = trace_chain(top, scan_in, scan_out, partition_master)
        position = 0
        trees = []
        latches = 0
        segment = ""
        own = 0
        # Inversions inside a partition segment, which the top's own trace does not see
        carried = 0
        for kind, names, before in elements:
            before += carried
            if kind == "partition":
                instance, pin = names
                inner, inner_inverted = part_chains[pin]
                offset = place_of(top, instance)
                for inner_kind, inner_names, inner_before in inner:
                    x, y = place_of(part, inner_names[0], offset)
                    master = part.master(inner_names[0])
                    tree = clock_tree(part, inner_names[0], PARTITION_TREES)
                    sense = (before + inner_before) % 2
                    if inner_kind == "flop":
                        position += 1
                    rows.append((k, position if inner_kind == "flop" else "-", f"{instance}/{inner_names[0]}", master,
                                 x, y, tree, sense, "lockup" if inner_kind == "latch" else "-"))
                    if inner_kind == "latch":
                        latches += 1
                    elif not trees or trees[-1] != tree:
                        trees.append(tree)
                carried += inner_inverted
                count = sum(1 for inner_kind, _, _ in inner if inner_kind == "flop")
                segment = f"{instance.removeprefix('u_part_').upper()} {pin[len('scan_in['):-1]}, {count}"
                continue
            inst = names[0]
            x, y = place_of(top, inst)
            tree = clock_tree(top, inst, TOP_TREES)
            if kind == "flop":
                position += 1
                own += 1
                top_flops.add(inst)
                if not trees or trees[-1] != tree:
                    trees.append(tree)
            else:
                latches += 1
            rows.append((k, position if kind == "flop" else "-", inst, top.master(inst), x, y, tree, before % 2,
                         "lockup" if kind == "latch" else "-"))
        summaries.append((k, scan_in, scan_out, position, segment or "none", own, ", ".join(trees), latches,
                          "inverted" if (inverted + carried) % 2 else "true"))
    missing = sorted(name for name, (master, place) in top.cells.items()
                     if SCAN_FLOP.match(master) and name not in top_flops and not top.unused_spare(name))
    if missing:
        raise TraceError(f"{top.path}: {len(missing)} scan flops are on no chain, such as {missing[:3]}")
    return rows, summaries


def top_listing(top, part):
    """The chains as the floorplan check reads them: the top's own elements, each partition segment as one."""
    partition_master = part.design
    part_lengths = {}
    for scan_in, scan_out in zip(part.scan_ports("scan_in"), part.scan_ports("scan_out")):
        elements, _ = trace_chain(part, scan_in, scan_out)
        part_lengths[scan_in] = sum(1 for kind, _, _ in elements if kind == "flop")
    lines = []
    for scan_in, scan_out in zip(top.scan_ports("scan_in"), top.scan_ports("scan_out")):
        elements, _ = trace_chain(top, scan_in, scan_out, partition_master)
        entries = []
        for kind, names, _ in elements:
            x, y = place_of(top, names[0])
            if kind == "partition":
                pin = names[1]
                entries.append((names[0], pin, pin.replace("scan_in", "scan_out"), part_lengths[pin], x, y))
            elif kind == "latch":
                entries.append((names[0], "D", "Q", 0, x, y))
            else:
                entries.append((names[0], "SI", "QN", 1, x, y))
        index = PORT_INDEX.match(scan_in).group(2)
        lines.append(f"chain {index} {scan_in} {scan_out} {sum(entry[3] for entry in entries)}")
        lines.extend(f"  {name} {pin_in} {pin_out} {count} {x:.2f} {y:.2f}" for name, pin_in, pin_out, count, x, y in entries)
    return lines


def write_listing(path, source, rows, idcode):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/scan_chains.py from {source}\n")
        if idcode:
            handle.write(f"# For the die that reads IDCODE {idcode}, and no other\n")
        handle.write("# chain position instance cell x_um y_um tree sense mark\n")
        for k, position, inst, master, x, y, tree, sense, mark in rows:
            handle.write(f"{k} {position} {inst} {master} {x:.3f} {y:.3f} {tree} {'-' if sense else '+'} {mark}\n")


def summary_rst(source, summaries):
    header = ("chain", "scan-in pin", "scan-out pin", "length", "partition chain", "top flops", "clock trees",
              "lockup latches", "scan_out")
    cells = [header] + [tuple(str(value) for value in summary) for summary in summaries]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/scan_chains.py --summary-rst from {source}", "", rule,
             "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="routed DEF of oce_top")
    parser.add_argument("--partition-def", required=True, help="routed DEF of oce_part")
    parser.add_argument("--out", help="listing of every chain element, one a line")
    parser.add_argument("--summary-rst", action="store_true", help="print a table of the chains in reStructuredText")
    parser.add_argument("--check-listing", help="the top's chains in the floorplan check's form, partition segments whole")
    parser.add_argument("--idcode", help="IDCODE of the die whose layouts these are, as 0x and eight hex digits")
    args = parser.parse_args()
    if args.idcode and not re.fullmatch(r"0x[0-9A-F]{8}", args.idcode):
        parser.error(f"--idcode {args.idcode}: give 0x and eight upper-case hex digits")
    if not args.out and not args.summary_rst and not args.check_listing:
        parser.error("give --out, --summary-rst, --check-listing or a mix")

    source = f"{args.top_def} and {args.partition_def}"
    try:
        top = Layout(args.top_def)
        part = Layout(args.partition_def)
        rows, summaries = build(top, part)
    except (TraceError, OSError) as error:
        print(f"scan_chains.py: {error}", file=sys.stderr)
        return 1

    if args.out:
        write_listing(args.out, source, rows, args.idcode)
        lengths = [summary[3] for summary in summaries]
        print(f"{len(summaries)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(summary[7] for summary in summaries)} lockup latches, listed in {args.out}", file=sys.stderr)
    if args.summary_rst:
        print(summary_rst(source, summaries))
    if args.check_listing:
        lines = top_listing(top, part)
        with open(args.check_listing, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
