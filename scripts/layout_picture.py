# Placement picture of a level from its DEF, with spare cells and decaps marked
# klayout -zz -r scripts/layout_picture.py -rd def_file=final.def -rd lefs="A.lef B.lef" -rd out=picture.png -rd width_px=2400
import re

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    # name, layer, fill colour, frame colour, stipple (0 solid, 1 hollow)
    ("die", 1, 0xffffff, 0x000000, 1),
    ("cells", 2, 0xb0b0b0, 0xb0b0b0, 0),
    ("decaps", 3, 0x9ec9e8, 0x9ec9e8, 0),
    ("macros", 4, 0x505050, 0x202020, 0),
    ("spares", 5, 0xe02020, 0xe02020, 0),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    sizes = read_sizes(lefs.split())
    text = open(def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                            text[start:end], re.M | re.S)
    if not components:
        raise SystemExit(f"{def_file}: no placed components")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    index = {name: layout.layer(number, 0) for name, number, *_ in LAYERS}
    top.shapes(index["die"]).insert(db.Box(*die))
    counts = {"cells": 0, "decaps": 0, "macros": 0, "spares": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"{def_file}: no size for master {master}")
        width, height = (round(v * dbu) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            kind = "spares"
        elif master.startswith("DECAP"):
            kind = "decaps"
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif width * height > 100 * dbu * dbu:
            kind = "macros"
        else:
            kind = "cells"
        counts[kind] += 1
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        top.shapes(index[kind]).insert(box)
        if kind == "spares":
            # A spare cell is a few pixels wide at the strip's scale, so a frame marks it too.
            top.shapes(index[kind]).insert(box.enlarged(round(0.4 * dbu), round(0.4 * dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for name, number, fill, frame, hollow in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu))
    picture_width = int(width_px)
    picture_height = max(1, round(picture_width * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(out, picture_width, picture_height)
    print(f"{out}: {counts['cells']} cells, {counts['spares']} spare cells, {counts['decaps']} decaps, {counts['macros']} macros")


main()
