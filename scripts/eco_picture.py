# Picture of the region that a metal-only ECO changed, with the used spare cells and the new wiring
# klayout -zz -r scripts/eco_picture.py -rd def_file=final.def -rd lefs="A.lef B.lef" -rd spares=spares.txt -rd nets=changed_nets.txt -rd out=region.png
#   optional: -rd margin_um=15 -rd closeup_um=1.5 -rd width_px=2400
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELL_LAYERS = [
    # name, layer, fill colour, frame colour, stipple (0 solid, 1 hollow)
    ("cells", 2, 0xd4d4d4, 0x9a9a9a, 0),
    ("decaps", 3, 0xb9dcf2, 0x7fb3d5, 0),
    ("macros", 4, 0x505050, 0x202020, 0),
    ("spares", 5, 0xf6b8b8, 0xe06060, 0),
    ("groups", 6, 0xc0392b, 0x7b241c, 0),
    ("used", 7, 0xffa500, 0x9c5700, 0),
]
WIRE_COLOURS = {
    "M1": 0x404040, "M2": 0x1f3fbf, "M3": 0x138a13, "M4": 0x8e24aa,
    "M5": 0x00838f, "M6": 0x8d5524, "M7": 0x000000, "M8": 0x000000, "M9": 0x000000,
}
VIA_COLOUR = 0x000000
LABEL_COLOUR = 0x000000
PLAQUE_FILL = 0xfffbe6
PLAQUE_FRAME = 0x9c5700
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
VIA_SIDE_UM = 0.036


def fail(message):
    # KLayout ends with status 0 on SystemExit, so the message is written here and the process ends at once.
    sys.stdout.flush()
    sys.stderr.write(f"eco_picture: {message}\n")
    sys.stderr.flush()
    os._exit(1)


def group_of(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"option {name} is missing (-rd {name}=...)")
    return value


def must_exist(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    return path


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(must_exist(path, "LEF")):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        routing = False
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, routing = words[1], False
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and layer not in widths and len(words) >= 3 and words[0] == "WIDTH" and words[2] == ";":
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return widths


def read_spares(path):
    used = {}
    for number, line in enumerate(open(must_exist(path, "spare list")), 1):
        words = line.replace("{", " ").replace("}", " ").split()
        if not words:
            continue
        if len(words) != 2 or not SPARE_NAME.match(words[1]):
            fail(f"{path}:{number}: expected 'NAME spare_GGG_KIND_N', got: {line.strip()}")
        used[words[1]] = words[0]
    if not used:
        fail(f"{path} names no spare cell")
    return used


def read_net_names(path):
    names = [line.strip() for line in open(must_exist(path, "net list")) if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return names


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;", text, re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return text[match.end():text.index(f"\nEND {name}", match.end())]


def parse_net(name, record):
    # Returns the net's instance pins and its route shapes as (kind, layer, numbers).
    tokens = record.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[:2] != ["-", name] or tokens[-1] != ";":
        fail(f"net {name}: record not understood")
    tokens = tokens[2:-1]
    pins = []
    shapes = []
    position = 0

    def broken(message):
        fail(f"net {name}: {message} near '{' '.join(tokens[position:position + 8])}'")

    while position < len(tokens) and tokens[position] == "(":
        if position + 3 >= len(tokens) or tokens[position + 3] != ")":
            broken("pin not understood")
        pins.append((tokens[position + 1], tokens[position + 2]))
        position += 4

    while position < len(tokens):
        if tokens[position] != "+":
            broken("expected '+'")
        keyword = tokens[position + 1]
        position += 2
        if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            while position < len(tokens) and tokens[position] != "+":
                position += 1
            continue

        layer = None
        point = None
        after_via = False
        while position < len(tokens) and tokens[position] != "+":
            word = tokens[position]
            if layer is None:
                layer = word
                point = None
                after_via = False
                position += 1
            elif word == "NEW":
                layer = None
                position += 1
            elif word == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    broken("point not understood")
                if after_via:
                    broken("wire continues after a via")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    shapes.append(("wire", layer, (point[0], point[1], x, y)))
                point = (x, y)
                position = end + 1
            elif word == "RECT":
                values = tokens[position + 2:position + 6]
                if point is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    broken("RECT not understood")
                dx1, dy1, dx2, dy2 = (int(v) for v in values)
                shapes.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                position += 7
            elif word == "MASK":
                position += 2
            elif word in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE") or not re.match(r"[A-Za-z_]\w*$", word):
                broken(f"'{word}' not handled")
            else:
                if point is None:
                    broken("via without a point")
                shapes.append(("via", layer, point))
                after_via = True
                position += 1
    return pins, shapes


def main():
    lef_paths = option("lefs").split()
    sizes = read_sizes(lef_paths)
    widths = read_widths(lef_paths)
    used = read_spares(option("spares"))
    net_names = read_net_names(option("nets"))
    margin = float(option("margin_um", "15"))
    def_file = option("def_file")
    text = open(must_exist(def_file, "DEF")).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # placed cells
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                            section(text, "COMPONENTS", def_file), re.M | re.S)
    if not components:
        fail(f"{def_file}: no placed components")
    boxes = {}
    masters = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"{def_file}: no size for master {master}")
        width, height = (round(v * dbu) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        masters[name] = master

    missing = sorted(name for name in used if name not in boxes)
    if missing:
        fail(f"used spare cells not in {def_file}: {' '.join(missing)}")
    groups = {group_of(name) for name in used}

    # changed nets
    nets_text = section(text, "NETS", def_file)
    starts = {match.group(1): match.start() for match in re.finditer(r"^\s*-\s+(\S+)", nets_text, re.M)}
    missing = [name for name in net_names if name not in starts]
    if missing:
        fail(f"changed nets not in {def_file}: {' '.join(missing)}")
    nets = {}
    for name in net_names:
        start = starts[name]
        nets[name] = parse_net(name, nets_text[start:nets_text.index(";", start) + 1].strip())

    # window
    used_boxes = [boxes[name] for name in used]
    window = db.Box()
    for name, box in boxes.items():
        if group_of(name) in groups:
            window += box
    reach = round(margin * dbu)
    near_pins = 0
    for pins, shapes in nets.values():
        for instance, pin in pins:
            # Top-level pins sit on the die edge, far from any spare group, so they never set the window.
            if instance == "PIN":
                continue
            if instance not in boxes:
                fail(f"{def_file}: net pin on unknown instance {instance}")
            box = boxes[instance]
            if any(box.enlarged(reach, reach).overlaps(spare) for spare in used_boxes):
                window += box
                near_pins += 1
    window = window.enlarged(round(dbu), round(dbu))

    # shapes
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    index = {name: layout.layer(number, 0) for name, number, *_ in CELL_LAYERS}
    counts = {name: 0 for name, *_ in CELL_LAYERS}
    closeup = round(float(option("closeup_um", "1.5")) * dbu)
    drawn = window.enlarged(closeup, closeup)
    for name, box in boxes.items():
        if not box.overlaps(drawn):
            continue
        master = masters[name]
        group = group_of(name)
        if name in used:
            kind = "used"
        elif group in groups:
            kind = "groups"
        elif group:
            kind = "spares"
        elif master.startswith("DECAP"):
            kind = "decaps"
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif box.area() > 100 * dbu * dbu:
            kind = "macros"
        else:
            kind = "cells"
        if box.overlaps(window):
            counts[kind] += 1
        top.shapes(index[kind]).insert(box)

    group_boxes = {group: db.Box() for group in groups}
    for name, box in boxes.items():
        if group_of(name) in groups:
            group_boxes[group_of(name)] += box

    wire_layers = {}
    via_layer = layout.layer(29, 0)
    via_half = round(VIA_SIDE_UM * dbu / 2)
    segments = 0
    for name, (pins, shapes) in nets.items():
        for kind, layer, values in shapes:
            if layer not in widths:
                fail(f"net {name}: layer {layer} is not a routing layer of the tech LEF")
            if layer not in wire_layers:
                wire_layers[layer] = layout.layer(30 + list(widths).index(layer), 0)
            shapes_out = top.shapes(wire_layers[layer])
            half = round(widths[layer] * dbu / 2)
            if kind == "wire":
                x1, y1, x2, y2 = values
                shapes_out.insert(db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                segments += 1
            elif kind == "rect":
                shapes_out.insert(db.Box(*values))
            else:
                x, y = values
                top.shapes(via_layer).insert(db.Box(x - via_half, y - via_half, x + via_half, y + via_half))

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    order = [(name, number, fill, frame, hollow, 1) for name, number, fill, frame, hollow in CELL_LAYERS]
    # Wires are drawn with a 2-pixel frame, because at this scale an 18 nm wire is under one pixel wide.
    for layer in sorted(wire_layers, key=list(widths).index):
        colour = WIRE_COLOURS.get(layer, 0x000000)
        order.append((layer, 30 + list(widths).index(layer), colour, colour, 0, 2))
    order.append(("vias", 29, VIA_COLOUR, VIA_COLOUR, 0, 2))
    order.append(("plaques", 20, PLAQUE_FILL, PLAQUE_FRAME, 0, 1))
    order.append(("labels", 21, LABEL_COLOUR, LABEL_COLOUR, 0, 1))
    for name, number, fill, frame, hollow, line in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    # Labels are filled polygons on a pale plaque, because plain texts drown among the wires.
    plaque_layer = layout.layer(20, 0)
    label_layer = layout.layer(21, 0)
    glyphs = db.TextGenerator.default_generator()

    def label(string, x, y, height):
        region = glyphs.text(string, layout.dbu, height / glyphs.dheight())
        centre = region.bbox().center()
        region.move(x - centre.x, y - centre.y)
        top.shapes(label_layer).insert(region)
        pad = round(0.25 * height * dbu)
        top.shapes(plaque_layer).insert(region.bbox().enlarged(pad, pad))

    def save(path, box):
        view.zoom_box(db.DBox(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu))
        view.save_image(path, picture_width, max(1, round(picture_width * box.height() / box.width())))

    picture_width = int(option("width_px", "2400"))
    out = option("out")
    for group, box in group_boxes.items():
        label(f"group {group}", box.center().x, box.top + round(0.8 * dbu), 0.6)
    save(out, window)

    # Used cells are a few hundred nanometres wide, so each used group also gets a close-up where their labels can be read.
    layout.clear_layer(plaque_layer)
    layout.clear_layer(label_layer)
    for name, function in used.items():
        centre = boxes[name].center()
        label(function, centre.x, centre.y, 0.07)
    closeups = []
    for group in sorted(groups):
        path = f"{os.path.splitext(out)[0]}_{group}.png"
        box = group_boxes[group].enlarged(closeup, closeup)
        save(path, box)
        closeups.append(f"{path} ({box.left / dbu:.2f} {box.bottom / dbu:.2f}) ({box.right / dbu:.2f} {box.top / dbu:.2f}) um")

    print(f"{out}: window ({window.left / dbu:.2f} {window.bottom / dbu:.2f}) ({window.right / dbu:.2f} {window.top / dbu:.2f}) um, "
          f"groups {' '.join(sorted(groups))}, {len(used)} used spares, {near_pins} net pins within {margin:g} um, "
          f"{len(nets)} nets with {segments} wire segments")
    print(f"{out}: {counts['cells']} cells, {counts['decaps']} decaps, {counts['spares']} other spares, "
          f"{counts['groups']} cells of the used groups, {counts['macros']} macros")
    for line in closeups:
        print(f"close-up {line}")
    wires = ", ".join(f"{layer} #{WIRE_COLOURS.get(layer, 0):06x}" for layer in sorted(wire_layers, key=list(widths).index))
    print(f"colours: cells grey fill, decaps light blue, other spare cells light red, cells of the used groups dark red, "
          f"used spare cells orange with their name from the spare list as a label, wires by layer ({wires}), vias black")


main()
