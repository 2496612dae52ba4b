#!/usr/bin/env python3
"""Copy of a DEF with one spare flop put to use as a metal fix would, but left off the chains."""

import argparse
import re
import sys

SPARE_PREFIX = "spare_"
FLOP = re.compile(r"(ASYNC_)?DFF|SDF")
TIE = re.compile(r"TIE(LO|HI)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match


def connections(record):
    head = re.split(r"\s\+\s", record, maxsplit=1)[0]
    return TERM.findall(head)


def remove_term(record, inst, pin):
    pattern = r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?"
    edited, count = re.subn(pattern, "", record, count=1)
    if count != 1:
        sys.exit(f"no ( {inst} {pin} ) to remove")
    return edited


def add_term(record, inst, pin):
    match = re.match(r"(\s*-\s+\S+)", record)
    return f"{match.group(1)} ( {inst} {pin} ){record[match.end():]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--flop", help="spare flop to use; the first unused one by name if not given")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"{args.def_file}: no UNITS")

    # Cells and their places
    components = {}
    for record in section(text, "COMPONENTS").group(2).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)

    # Nets, kept as raw records so that the copy differs only where we edit
    nets_match = section(text, "NETS")
    records = nets_match.group(2).split(";")
    net_index = {}
    net_of = {}
    for index, record in enumerate(records):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net_index[words[1]] = index
        for inst, pin in connections(record):
            net_of[(inst, pin)] = words[1]

    def tie_driven(net):
        return any(inst in components and TIE.match(components[inst][0])
                   for inst, pin in connections(records[net_index[net]]))

    # An unused spare flop: clock on a tie net, no load on QN
    candidates = []
    for name, (master, place) in sorted(components.items()):
        if not name.startswith(SPARE_PREFIX) or not FLOP.match(master) or place is None:
            continue
        clock_net = net_of.get((name, "CLK"))
        output_net = net_of.get((name, "QN"))
        if clock_net is None or not tie_driven(clock_net):
            continue
        if output_net is not None and len(connections(records[net_index[output_net]])) > 1:
            continue
        if args.flop in (None, name):
            candidates.append(name)
    if not candidates:
        sys.exit(f"{args.def_file}: no unused spare flop" + (f" named {args.flop}" if args.flop else ""))
    flop = candidates[0]
    flop_place = components[flop][1]
    tie_net = net_of[(flop, "CLK")]

    # A gate input of the same group, that is on the same tie net
    gate_inputs = sorted((inst, pin) for inst, pin in connections(records[net_index[tie_net]])
                         if inst.startswith(SPARE_PREFIX) and inst != flop
                         and not FLOP.match(components[inst][0]) and not TIE.match(components[inst][0]))
    if not gate_inputs:
        sys.exit(f"no spare gate input on {tie_net}")
    gate, gate_pin = gate_inputs[0]

    # Clock leaf net of the nearest functional flop
    nearest = None
    for name, (master, place) in components.items():
        if name.startswith(SPARE_PREFIX) or not FLOP.match(master) or place is None or (name, "CLK") not in net_of:
            continue
        distance = abs(place[0] - flop_place[0]) + abs(place[1] - flop_place[1])
        if nearest is None or distance < nearest[0]:
            nearest = (distance, name)
    if nearest is None:
        sys.exit("no functional flop with a clock net")
    clock_net = net_of[(nearest[1], "CLK")]

    # Edits: CLK from the tie to the leaf net, the gate input from the tie to QN
    records[net_index[tie_net]] = remove_term(remove_term(records[net_index[tie_net]], flop, "CLK"), gate, gate_pin)
    records[net_index[clock_net]] = add_term(records[net_index[clock_net]], flop, "CLK")
    output_net = net_of.get((flop, "QN"))
    count = int(nets_match.group(1))
    if output_net is None:
        output_net = f"{flop}_qn"
        records.insert(-1, f"\n- {output_net} ( {flop} QN ) ( {gate} {gate_pin} ) + USE SIGNAL ")
        count += 1
    else:
        records[net_index[output_net]] = add_term(records[net_index[output_net]], gate, gate_pin)

    body = ";".join(records)
    copy = text[:nets_match.start()] + f"NETS {count} ;\n" + body + text[nets_match.end(2):]
    with open(args.out, "w") as handle:
        handle.write(copy)
    print(f"{flop} CLK from {tie_net} to {clock_net} (the clock of {nearest[1]}, {nearest[0] / int(units.group(1)):.2f} um away), "
          f"QN to {gate} {gate_pin} ({output_net})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
