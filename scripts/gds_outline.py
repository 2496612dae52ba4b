#!/usr/bin/env python3
"""Fails where a shape of a GDS's top cell, at any depth of its hierarchy, lies outside the outline."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

EDGES = ("west", "south", "east", "north")


class OutlineError(Exception):
    pass


def lef_outline(path, cell):
    """Outline of a LEF macro in um, as (left, bottom, right, top) about its origin."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if not match:
        raise OutlineError(f"{path}: no macro {cell}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise OutlineError(f"{path}: macro {cell} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return -x, -y, float(size.group(1)) - x, float(size.group(2)) - y


def def_outline(path):
    """Die area of a DEF in um; it must be a rectangle."""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                while ";" not in line:
                    line += next(handle)
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise OutlineError(f"{path}: no DIEAREA")
    if units is None:
        raise OutlineError(f"{path}: no UNITS DISTANCE MICRONS before DIEAREA")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    # Two corners give a rectangle, and so do four that take two values of x and two of y.
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise OutlineError(f"{path}: DIEAREA {points} is no rectangle")
    return xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units


def layer_names(tech):
    """GDS layer and datatype to name, from the layer map of a KLayout technology file."""
    names = {}
    for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", Path(tech).read_text()):
        names.setdefault((int(entry[1]), int(entry[2])), entry[0])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="LEF whose macro of the top cell's name gives the outline")
    source.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--cell", help="top cell; by default the layout's only top cell")
    parser.add_argument("--tech", help="KLayout technology file, for the layers' names")
    parser.add_argument("--worst", type=int, default=5, help="offending shapes listed for each layer")
    args = parser.parse_args()

    try:
        if not Path(args.gds).is_file():
            raise OutlineError(f"{args.gds} does not exist")
        layout = kdb.Layout()
        layout.read(args.gds)
        if args.cell:
            top = layout.cell(args.cell)
            if top is None:
                raise OutlineError(f"{args.gds} holds no cell {args.cell}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise OutlineError(f"{args.gds} has {len(tops)} top cells; name one with --cell")
            top = tops[0]
        if top.is_empty():
            raise OutlineError(f"{top.name} in {args.gds} is empty")
        outline = lef_outline(args.lef, top.name) if args.lef else def_outline(args.def_file)
        names = layer_names(args.tech) if args.tech else {}
    except (OutlineError, OSError, RuntimeError, StopIteration) as error:
        print(f"gds_outline.py: {error}", file=sys.stderr)
        return 1

    dbu = layout.dbu
    left, bottom, right, top_edge = (round(value / dbu) for value in outline)
    inside = kdb.Box(left, bottom, right, top_edge)
    print(f"{top.name}: outline ({left * dbu:.3f}, {bottom * dbu:.3f}) to ({right * dbu:.3f}, {top_edge * dbu:.3f}) um, "
          f"from {args.lef or args.def_file}")

    faults = 0
    checked = 0
    for index in layout.layer_indexes():
        extent = top.bbox(index)
        if extent.empty():
            continue
        checked += 1
        if inside.contains(extent.p1) and inside.contains(extent.p2):
            continue

        # Only the strips beyond each edge are searched, starting one grid step out, so that a
        # shape that merely reaches the edge from inside is not taken.
        far = extent + inside
        strips = []
        if extent.left < left:
            strips.append(kdb.Box(far.left, far.bottom, left - 1, far.top))
        if extent.bottom < bottom:
            strips.append(kdb.Box(far.left, far.bottom, far.right, bottom - 1))
        if extent.right > right:
            strips.append(kdb.Box(right + 1, far.bottom, far.right, far.top))
        if extent.top > top_edge:
            strips.append(kdb.Box(far.left, top_edge + 1, far.right, far.top))
        found = {}
        for strip in strips:
            shapes = top.begin_shapes_rec_touching(index, strip)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                past = (left - box.left, bottom - box.bottom, box.right - right, box.top - top_edge)
                if max(past) > 0:
                    found[(box.left, box.bottom, box.right, box.top, shapes.cell().name)] = past
                shapes.next()

        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        label = f"{name} ({info.layer}/{info.datatype})" if name else f"{info.layer}/{info.datatype}"
        reach = [max((past[edge] for past in found.values()), default=0) for edge in range(4)]
        summary = ", ".join(f"{reach[edge] * dbu:.3f} um past the {EDGES[edge]} edge" for edge in range(4) if reach[edge] > 0)
        print(f"FAIL layer {label}: {len(found)} shapes outside the outline, up to {summary}")
        for key, past in sorted(found.items(), key=lambda item: -max(item[1]))[:args.worst]:
            x0, y0, x1, y1, cell = key
            edge = max(range(4), key=lambda number: past[number])
            print(f"  ({x0 * dbu:.3f}, {y0 * dbu:.3f}) to ({x1 * dbu:.3f}, {y1 * dbu:.3f}) in {cell}, "
                  f"{past[edge] * dbu:.3f} um past the {EDGES[edge]} edge")
        faults += 1

    if not checked:
        print(f"gds_outline.py: {top.name} has no shapes on any layer", file=sys.stderr)
        return 1
    if faults:
        print(f"gds_outline.py: {faults} of {checked} layers of {top.name} reach past its outline", file=sys.stderr)
        return 1
    print(f"gds_outline.py: every shape of the {checked} layers of {top.name} lies inside its outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
