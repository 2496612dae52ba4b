#!/usr/bin/env python3
"""Print the top's [power] source points, one set for each bump, as TOML.

Bump sites stand on a square grid, centred on the die, and only sites whose pad
lies wholly over the die count. The rails alternate along each row and between
rows. A bump feeds each M9 strap of its own rail that lies wholly under its pad,
at points 3 um apart along the strap. The straps are read from the grid's DEF.
"""

import argparse
import re
import sys


def read_straps(path):
    """Centre lines of the M9 stripes of VDD and VSS, from the DEF's SPECIALNETS."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        stripe = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
        for match in stripe.finditer(block):
            x1, x2 = match.group(2), match.group(4)
            if x2 not in ("*", x1):
                continue
            straps.setdefault(net, set()).add((int(x1) / units, int(match.group(1)) / units))
    return width, height, {net: sorted(found) for net, found in straps.items()}


def sites(length, pitch, pad):
    count = int((length - pad) // pitch) + 1
    start = (length - pitch * (count - 1)) / 2.0
    return [start + pitch * k for k in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's grid DEF")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump site pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--step", type=float, default=3.0, help="distance of source points along a strap, um")
    args = parser.parse_args()

    width, height, straps = read_straps(args.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_sources.py: no M9 stripes of {net} in {args.def_file}")

    columns = sites(width, args.pitch, args.pad)
    rows = sites(height, args.pitch, args.pad)
    half = args.pad / 2.0
    steps = int(half // args.step)
    sources = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = [centre for centre, strap in straps[net] if abs(centre - x) + strap / 2.0 <= half]
            if not under:
                sys.exit(f"bump_sources.py: no {net} strap lies wholly under the pad at ({x:.2f}, {y:.2f})")
            points = [(centre, y + args.step * k) for centre in under for k in range(-steps, steps + 1)]
            sources[net].append((x, y, points))

    print(f"# {len(columns)} x {len(rows)} sites at ({columns[0]:.2f}, {rows[0]:.2f}) + {args.pitch:g} um steps")
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y, points in sources[net]:
            print(f"    # bump at ({x:.2f}, {y:.2f})")
            print("    " + ", ".join(f'["M9", {px:.3f}, {py:.2f}]' for px, py in points) + ",")
        print("]")


if __name__ == "__main__":
    main()
