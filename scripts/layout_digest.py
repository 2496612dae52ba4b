#!/usr/bin/env python3
"""Digest of a level's cell places and GDS base layers, to hold a rebuilt start to the taped-out layout.

Run it with a Python that has the klayout module ($PYTHON_EXE on the build machine).
"""

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

# Base layers: everything under M1 that a metal-only change must leave alone, by their
# names in the kit's KLayout layer properties, which give the numbers. Every purpose of
# a name is taken (drawing, pin, label, blockage). The SRAM marker is taken too, to be
# safe. BOUNDARY, TEXT and the die area are no masks.
BASE_LAYERS = (
    "well", "P_SUB", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
    "SDT", "LVT", "SLVT", "SRAMVT", "SRAMDRC", "LIG", "LISD", "V0",
)
LAYER_PROPERTIES = "platforms/asap7/KLayout/asap7.lyp"

BANDS = 16


def fail(message):
    print(f"layout digest: {message}")
    sys.exit(1)


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def base_layers(every=False):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's layer properties cannot be read")
    path = os.path.join(flow_home, LAYER_PROPERTIES)
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        words = name.split()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if len(words) < 4 or not match:
            continue
        if every or words[3] in BASE_LAYERS:
            layers[(int(match.group(1)), int(match.group(2)))] = f"{words[3]}.{words[4] if len(words) > 4 else ''}"
    missing = set(BASE_LAYERS) - {label.split(".")[0] for label in layers.values()}
    if missing:
        fail(f"{path} names no layer {' '.join(sorted(missing))}")
    return layers


# DEF cell records
def def_records(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    records = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {' '.join(words[:6])}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if place:
            records.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
        elif "+ UNPLACED" in record or "+" not in record:
            records.append((words[1], words[2], None, None, "UNPLACED"))
        else:
            fail(f"{path}: unparsed place of {words[1]}")
    if len(records) != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)} cells, {len(records)} read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), records


def cell_lines(units, die, records):
    lines = [f"die {' '.join(str(value) for value in die)} units {units}"]
    text = sorted(f"{name} {master} {x} {y} {orient}" for name, master, x, y, orient in records)
    lines.append(f"cells {len(records)} {sha(text)}")
    counts = {}
    for record in records:
        counts[record[1]] = counts.get(record[1], 0) + 1
    lines += [f"master {master} {count}" for master, count in sorted(counts.items())]

    # Bands across each axis by the cell's origin, so that a moved cell shows in one band of each
    for axis, low, high in (("x", die[0], die[2]), ("y", die[1], die[3])):
        bands = [[] for index in range(BANDS)]
        for name, master, x, y, orient in records:
            value = x if axis == "x" else y
            index = 0 if value is None else min(BANDS - 1, max(0, (value - low) * BANDS // (high - low)))
            bands[index].append(f"{name} {master} {x} {y} {orient}")
        for index, band in enumerate(bands):
            start = low + (high - low) * index / BANDS
            end = low + (high - low) * (index + 1) / BANDS
            lines.append(f"band {axis} {index} {start / units:.3f} {end / units:.3f} {len(band)} {sha(sorted(band))}")
    return lines


# GDS base layers
def shape_key(shape):
    polygon = shape.polygon
    return str(polygon) if polygon is not None else str(shape)


def placement_key(instance):
    key = str(instance.cplx_trans)
    if instance.is_regular_array():
        key += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def gds_lines(path, layers):
    if db is None:
        fail("this Python has no klayout module")
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in layers:
            indexes[(info.layer, info.datatype)] = index
    if not indexes:
        fail(f"{path} holds none of the base layers")

    # Each cell's hash on a layer covers its own shapes and, for every child cell with
    # shapes on that layer, the child's hash and the sorted placements. Shape and cell
    # order and the cell names drop out. A layout written with another hierarchy hashes
    # differently even where its flat shapes are the same.
    called = set(top.called_cells()) | {top.cell_index()}
    hashes = {}
    counts = {}
    placements = {cell_index: {} for cell_index in called}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in called:
            continue
        cell = layout.cell(cell_index)
        cell_hashes = {}
        cell_counts = {}
        for layer, index in indexes.items():
            own = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            children = []
            count = len(own)
            for child_index, instances in placements[cell_index].items():
                if layer not in hashes[child_index]:
                    continue
                children.append(hashes[child_index][layer] + " " + sha(sorted(key for key, size in instances)))
                count += counts[child_index][layer] * sum(size for key, size in instances)
            if own or children:
                cell_hashes[layer] = sha(own + ["children"] + sorted(children))
                cell_counts[layer] = count
        hashes[cell_index] = cell_hashes
        counts[cell_index] = cell_counts
        del placements[cell_index]

        # Only cells with base shapes pass their placements up, so that the many via
        # cells of the routing cost nothing here.
        if cell_hashes:
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() in placements:
                    instance = parent.child_inst()
                    placements[parent.parent_cell_index()].setdefault(cell_index, []).append(
                        (placement_key(instance), instance.size()))

    lines = [f"gds {top.name} dbu {layout.dbu:g}"]
    for layer in sorted(layers):
        name = layers[layer]
        number = f"{layer[0]}/{layer[1]}"
        if layer in hashes[top.cell_index()]:
            lines.append(f"layer {name} {number} {counts[top.cell_index()][layer]} {hashes[top.cell_index()][layer]}")
    if len(lines) == 1:
        fail(f"{path} has no shapes on any base layer")
    return lines


# Digest file
KEY_WORDS = {"level": 1, "die": 1, "cells": 1, "master": 2, "band": 3, "gds": 1, "layer": 3, "layers": 1}


def keyed(lines, source):
    entries = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        size = KEY_WORDS.get(words[0])
        if size is None or len(words) <= size:
            fail(f"{source}: unparsed line: {line}")
        entries[" ".join(words[:size])] = " ".join(words[size:])
    for kind in ("level", "die", "cells", "gds"):
        if kind not in entries:
            fail(f"{source}: no {kind} line")
    if not any(key.startswith("layer ") for key in entries):
        fail(f"{source}: no base layers")
    return entries


def describe(key, ours, theirs, kind="base layer"):
    words = key.split()
    if ours is not None and theirs is not None and words[0] == "cells":
        return f"sorted cell records differ ({ours.split()[0]} cells, the digest has {theirs.split()[0]})"
    if words[0] == "master":
        return f"count of {words[1]} is {ours or 0}, the digest has {theirs or 0}"
    if words[0] == "band":
        values = (ours or theirs).split()
        return f"cell records differ in {words[1]} band {words[2]} ({values[0]} to {values[1]} um)"
    if words[0] == "layer":
        if ours is None or theirs is None:
            return f"{kind} {words[1]} {words[2]} is {'missing' if ours is None else 'new'} against the digest"
        return f"{kind} {words[1]} {words[2]} differs ({ours.split()[0]} shapes, the digest has {theirs.split()[0]})"
    return f"{key} is '{ours}', the digest has '{theirs}'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True,
                        choices=["oce_part", "oce_top", "oce_part_1200", "oce_top_1200", "oce_top_eco2"])
    parser.add_argument("--all-layers", action="store_true",
                        help="every layer, metal included, for a layout that a later metal change starts from")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    args = parser.parse_args()

    if args.check and not os.path.isfile(args.check):
        fail(f"no digest at {args.check}")

    # A digest of every layer says so, and is checked on every layer
    every = args.all_layers
    if args.check:
        with open(args.check) as handle:
            every = every or any(line.strip() == "layers all" for line in handle)
    layers = base_layers(every)
    units, die, records = def_records(args.def_file)
    lines = [f"level {args.level}"] + (["layers all"] if every else []) + cell_lines(units, die, records) \
        + gds_lines(args.gds, layers)

    if args.write:
        command = " ".join(["scripts/layout_digest.py"] + sys.argv[1:])
        with open(args.write, "w") as handle:
            handle.write(f"# Generated by scripts/layout_digest.py, not to be edited: {command}\n")
            handle.write("\n".join(lines) + "\n")
        taken = [" ".join(line.split()[1:3]) for line in lines if line.startswith("layer ")]
        print(f"wrote {args.write}: {len(records)} cells, {'every layer' if every else 'base layers'} {', '.join(taken)}")
        return 0

    with open(args.check) as handle:
        theirs = keyed(handle.read().splitlines(), args.check)
    ours = keyed(lines, "this layout")
    differences = [describe(key, ours.get(key), theirs.get(key), "layer" if every else "base layer")
                   for key in sorted(set(ours) | set(theirs), key=lambda key: (key.split()[0], key))
                   if ours.get(key) != theirs.get(key)]
    if differences:
        for difference in differences:
            print(f"DIFFERS {difference}")
        print(f"layout digest: {args.level} differs from {args.check} in {len(differences)} entries")
        return 1
    layer_count = sum(1 for key in ours if key.startswith("layer "))
    print(f"layout digest: {args.level} matches {args.check} ({len(records)} cells, {layer_count} "
          f"{'layers' if every else 'base layers'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
