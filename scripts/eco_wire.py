#!/usr/bin/env python3
"""Wire of an ECO's changed nets by layer, in the released layout and after the change."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)){2})")
VIA = re.compile(r"(?:ROUTED|NEW) M\d\s*\(\s*-?\d+\s+-?\d+(?:\s+-?\d+)?\s*\)\s*(VIA\d+)")


def records(path, names):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_wire.py: {path} has no NETS section")
    found = {}
    for record in re.finditer(r"^    - (\S+) .*?;\n", section.group(1), re.M | re.S):
        if record.group(1) in names:
            found[record.group(1)] = record.group(0)
    return units, found


def by_layer(record, units):
    wire = {}
    vias = {}
    for segment in SEGMENT.finditer(record):
        (x1, y1), (x2, y2) = POINT.findall(segment.group(2))
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        layer = segment.group(1)
        wire[layer] = wire.get(layer, 0.0) + (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
    for via in VIA.finditer(record):
        vias[via.group(1)] = vias.get(via.group(1), 0) + 1
    return wire, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the released DEF")
    parser.add_argument("--final", required=True, help="the ECO's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    args = parser.parse_args()

    names = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
    units, before = records(args.start, names)
    _, after = records(args.final, names)
    missing = sorted(names - set(after))
    if missing:
        sys.exit(f"eco_wire.py: changed nets missing from {args.final}: {', '.join(missing)}")
    totals = {"before": ({}, {}), "after": ({}, {})}
    for side, found in (("before", before), ("after", after)):
        for record in found.values():
            wire, vias = by_layer(record, units)
            for layer, length in wire.items():
                totals[side][0][layer] = totals[side][0].get(layer, 0.0) + length
            for via, count in vias.items():
                totals[side][1][via] = totals[side][1].get(via, 0) + count
    layers = sorted(set(totals["before"][0]) | set(totals["after"][0]), key=lambda name: int(name[1:]))
    print(f"{len(names)} changed nets, {len(before)} of them in the released layout")
    print(f"{'layer':6} {'released um':>12} {'changed um':>11} {'added um':>9}")
    for layer in layers:
        old = totals["before"][0].get(layer, 0.0)
        new = totals["after"][0].get(layer, 0.0)
        print(f"{layer:6} {old:12.2f} {new:11.2f} {new - old:9.2f}")
    old = sum(totals["before"][0].values())
    new = sum(totals["after"][0].values())
    print(f"{'all':6} {old:12.2f} {new:11.2f} {new - old:9.2f}")
    vias = sorted(set(totals["before"][1]) | set(totals["after"][1]))
    print("vias " + ", ".join(f"{via} {totals['before'][1].get(via, 0)} to {totals['after'][1].get(via, 0)}" for via in vias))
    return 0


if __name__ == "__main__":
    sys.exit(main())
