#!/usr/bin/env python3
"""Layer use of the south channel's link wires in a routed top DEF, with a picture of the channel."""

import argparse
import re
import sys
from collections import Counter, defaultdict

PARTITION_MASTER = "oce_part"
LINK_PREFIX = "u_link_"
LOCKUP_PREFIX = "scan_lockup_"
LINK_SKIPPED_PINS = {"CLK", "SE"}
PARTITION_SKIPPED_PINS = {"clk", "scan_en"}
REPEATER = re.compile(r"(BUF|INV|HB)")
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
FOLLOW_RULE = (
    "the net on every pin of a u_link_* cell but CLK and SE, and on every south pin of an "
    "oce_part component but clk and scan_en, followed through BUF*, INV* and HB* cells: "
    "upstream from an input pin to the first other driver, downstream from an output pin "
    "to every other load"
)

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_WORD_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "XTALK", "FREQUENCY",
                    "ORIGINAL", "PATTERN", "ESTCAP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Picture colours by layer
LAYER_COLOURS = {
    "M1": 0x7f7f7f, "M2": 0x2ca02c, "M3": 0x9467bd, "M4": 0x1f77b4, "M5": 0xff7f0e,
    "M6": 0xd62728, "M7": 0x8c564b, "M8": 0xbcbd22, "M9": 0xe377c2,
}


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    sizes = {}
    pins = defaultdict(dict)
    routing_layers = {}
    via_layers = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        macro = pin = layer = via = None
        layer_type = direction = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if macro:
                if key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif key == "SIZE" and len(words) >= 4 and not pin:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = {"direction": "INPUT", "rects": []}
                elif pin and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and key == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and key == "RECT":
                    try:
                        numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                        pins[macro][pin]["rects"].append(tuple(float(value) for value in numbers))
                    except (ValueError, IndexError):
                        raise InputError(f"{path}:{number}: unparsed pin shape: {line.strip()}")
            elif layer:
                if key == "END" and len(words) > 1 and words[1] == layer:
                    if layer_type == "ROUTING":
                        routing_layers[layer] = direction or "?"
                    layer = None
                elif key == "TYPE":
                    layer_type = words[1]
                elif key == "DIRECTION":
                    direction = words[1]
            elif via:
                if key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "LAYER":
                    via_layers[via].append(words[1])
            elif key == "MACRO":
                macro = words[1]
            elif key == "LAYER" and len(words) == 2:
                layer, layer_type, direction = words[1], None, None
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
    return sizes, pins, routing_layers, via_layers


# DEF

def statements(lines, start, end_keyword, path):
    tokens, first = [], None
    for number in range(start, len(lines)):
        words = lines[number].split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == end_keyword and not tokens:
            return
        if not tokens:
            first = number + 1
        tokens.extend(words)
        if tokens[-1] == ";":
            yield first, tokens
            tokens = []
    raise InputError(f"{path}: no END {end_keyword}")


def sections(lines):
    found = {}
    for number, line in enumerate(lines):
        words = line.split(None, 2)
        if words and words[0] in ("COMPONENTS", "NETS", "VIAS", "PINS", "SPECIALNETS") \
                and len(words) > 1 and words[1] != ";" and not line.startswith(" "):
            found[words[0]] = number + 1
    return found


def read_def(path, via_layers, routing_layers):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    header = "\n".join(lines[:200])
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    # Rows
    rows = []
    for line in lines:
        if line.startswith("ROW "):
            words = line.split()
            if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[9] != "1":
                raise InputError(f"{path}: unparsed row: {line.strip()}")
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif line.startswith("COMPONENTS"):
            break
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    design["rows"] = rows

    found = sections(lines)
    for section in ("COMPONENTS", "NETS"):
        if section not in found:
            raise InputError(f"{path}: no {section} section")

    # Generated vias
    vias = {name: list(layers) for name, layers in via_layers.items()}
    if "VIAS" in found:
        for number, tokens in statements(lines, found["VIAS"], "VIAS", path):
            name = tokens[1]
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.extend(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON"):
                    layers.append(tokens[index + 1])
            vias[name] = layers
    metal_vias = {}
    for name, layers in vias.items():
        metals = sorted({layer for layer in layers if layer in routing_layers})
        if len(metals) == 2:
            metal_vias[name] = metals

    # Components
    components = {}
    for number, tokens in statements(lines, found["COMPONENTS"], "COMPONENTS", path):
        if tokens[0] != "-" or len(tokens) < 3:
            raise InputError(f"{path}:{number}: unparsed component: {' '.join(tokens[:8])}")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                try:
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: unparsed placement: {' '.join(tokens)}")
                break
        components[unescape(tokens[1])] = (tokens[2], place)
    design["components"] = components

    # Nets
    nets = {}
    for number, tokens in statements(lines, found["NETS"], "NETS", path):
        nets[unescape(tokens[1])] = parse_net(path, number, tokens, metal_vias)
    design["nets"] = nets
    return design


def unescape(name):
    return name.replace("\\", "")


def parse_net(path, number, tokens, metal_vias):
    def fail(message):
        raise InputError(f"{path}: net {tokens[1]} (statement from line {number}): {message}")

    if tokens[0] != "-" or len(tokens) < 3:
        fail("unparsed statement")
    net = {"use": "SIGNAL", "pins": [], "segments": [], "vias": 0}
    index = 2
    count = len(tokens) - 1

    # Connections
    while index < count and tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            fail("unparsed connection")
        net["pins"].append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
        index = close + 1

    # Options and wiring
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            fail(f"unexpected '{tokens[index]}'")
        word = tokens[index + 1]
        if word in WIRING:
            try:
                index = parse_wiring(tokens, index + 2, count, net, metal_vias, fail)
            except IndexError:
                fail("routing ends in the middle of a point, RECT or VIRTUAL")
        elif word in NET_WORD_OPTIONS:
            if word == "USE":
                net["use"] = tokens[index + 2]
            index += 3
        elif word == "FIXEDBUMP":
            index += 2
        else:
            fail(f"unsupported option '+ {word}'")
    return net


def parse_wiring(tokens, index, count, net, metal_vias, fail):
    while True:
        layer = tokens[index]
        index += 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        last = None
        while index < count:
            token = tokens[index]
            if token == "(":
                close = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[close] != ")":
                    fail(f"unparsed point at '{' '.join(tokens[index:index + 5])}'")
                try:
                    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                except (TypeError, ValueError):
                    fail(f"unparsed point at '{' '.join(tokens[index:index + 5])}'")
                if last is not None:
                    if x != last[0] and y != last[1]:
                        fail(f"diagonal wire at ({x} {y})")
                    if (x, y) != last:
                        net["segments"].append((layer, last[0], last[1], x, y))
                last = (x, y)
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail("unparsed RECT")
                index += 7
            elif token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    fail("unparsed VIRTUAL")
                last = None
                index += 5
            elif token == "NEW":
                index += 1
                break
            elif token == "+":
                return index
            elif token in metal_vias:
                if last is None:
                    fail(f"via {token} without a point")
                net["vias"] += 1
                metals = metal_vias[token]
                if layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
                else:
                    fail(f"via {token} does not touch {layer}")
                index += 1
                if tokens[index] in ORIENTATIONS:
                    index += 1
            else:
                fail(f"unparsed routing word '{token}'")
        else:
            return index


# Placement geometry

def placed_box(point, size, dbu):
    x, y, orient = point
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_pin_box(rect, point, size, dbu):
    x, y, orient = point
    width, height = size
    corners = []
    for local_x, local_y in ((rect[0], rect[1]), (rect[2], rect[3])):
        mapped = {
            "N": (local_x, local_y), "S": (width - local_x, height - local_y),
            "FN": (width - local_x, local_y), "FS": (local_x, height - local_y),
            "W": (height - local_y, local_x), "E": (local_y, width - local_x),
            "FW": (local_y, local_x), "FE": (height - local_y, width - local_x),
        }[orient]
        corners.append((x + round(mapped[0] * dbu), y + round(mapped[1] * dbu)))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# Link nets

def find_links(design, pins_of):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for name, net in nets.items():
        if net["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        for component, pin in net["pins"]:
            pin_net[(component, pin)] = name

    def direction(component, pin):
        if component == "PIN":
            return "PORT"
        master = components[component][0]
        if pin not in pins_of.get(master, {}):
            raise InputError(f"no LEF pin {pin} on {master} (instance {component})")
        return pins_of[master][pin]["direction"]

    def is_repeater(component):
        if component == "PIN" or component not in components:
            return False
        master = components[component][0]
        return bool(REPEATER.match(master)) and set(pins_of.get(master, {})) >= {"A", "Y"}

    # Seeds
    seeds = []
    partitions = {name: value for name, value in components.items() if value[0] == PARTITION_MASTER}
    south_pins = {}
    for name, (master, place) in partitions.items():
        size = design["sizes"][master]
        box = placed_box(place, size, design["dbu"])
        for pin, shape in pins_of[master].items():
            if pin in PARTITION_SKIPPED_PINS or not shape["rects"]:
                continue
            pin_box = placed_pin_box(shape["rects"][0], place, size, design["dbu"])
            if pin_box[1] <= box[1] + 1:
                south_pins[(name, pin)] = pin_box
    for key, net in pin_net.items():
        component, pin = key
        if component.startswith(LINK_PREFIX) and pin not in LINK_SKIPPED_PINS or key in south_pins:
            seeds.append((net, direction(component, pin)))

    # Follow the repeaters
    link_nets, repeaters = set(), set()
    stack = [(net, "up" if pin_direction == "INPUT" else "down") for net, pin_direction in seeds]
    visited = set()
    while stack:
        net, way = stack.pop()
        if (net, way) in visited:
            continue
        visited.add((net, way))
        link_nets.add(net)
        for component, pin in nets[net]["pins"]:
            if not is_repeater(component):
                continue
            pin_direction = direction(component, pin)
            if way == "up" and pin_direction == "OUTPUT":
                following = pin_net.get((component, "A"))
            elif way == "down" and pin_direction == "INPUT":
                following = pin_net.get((component, "Y"))
            else:
                continue
            repeaters.add(component)
            if following:
                stack.append((following, way))
    return link_nets, repeaters, south_pins


def clip(segment, box):
    layer, x1, y1, x2, y2 = segment
    low_x, high_x = max(min(x1, x2), box[0]), min(max(x1, x2), box[2])
    low_y, high_y = max(min(y1, y2), box[1]), min(max(y1, y2), box[3])
    if low_x > high_x or low_y > high_y:
        return 0
    return (high_x - low_x) + (high_y - low_y)


# Report

def report(design, args):
    dbu = design["dbu"]
    components = design["components"]
    pins_of = design["pins"]

    partitions = [name for name, value in components.items() if value[0] == PARTITION_MASTER]
    if not partitions:
        raise InputError(f"{args.def_file}: no component of master {PARTITION_MASTER}")
    unplaced = [name for name in partitions if not components[name][1]]
    if unplaced:
        raise InputError(f"{args.def_file}: unplaced partitions {unplaced}")
    links = [name for name in components if name.startswith(LINK_PREFIX)]
    if not links:
        raise InputError(f"{args.def_file}: no {LINK_PREFIX}* instance")
    missing = {components[name][0] for name in components
               if name in partitions or name.startswith((LINK_PREFIX, LOCKUP_PREFIX))} - set(design["sizes"])
    if missing:
        raise InputError(f"masters without a LEF size: {sorted(missing)}")
    if PARTITION_MASTER not in pins_of:
        raise InputError(f"no LEF pins for {PARTITION_MASTER}")

    # South channel
    rows = design["rows"]
    partition_boxes = {name: placed_box(components[name][1], design["sizes"][PARTITION_MASTER], dbu)
                       for name in partitions}
    channel_top = min(box[1] for box in partition_boxes.values())
    channel = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), channel_top)
    channel_rows = len({row[1] for row in rows if row[1] < channel_top})
    if channel[3] <= channel[1]:
        raise InputError(f"{args.def_file}: no rows below the partitions")

    link_nets, repeaters, south_pins = find_links(design, pins_of)
    routed = [name for name in link_nets if design["nets"][name]["segments"]]
    if not routed:
        raise InputError(f"{args.def_file}: no routed wires on the {len(link_nets)} link nets")

    # Lengths by layer and direction
    totals = defaultdict(lambda: [0, 0, 0, 0, 0])
    offenders = []
    required = set(args.require_layers.split(",")) if args.require_layers else None
    for name in sorted(link_nets):
        for segment in design["nets"][name]["segments"]:
            layer, x1, y1, x2, y2 = segment
            inside = clip(segment, channel)
            if y1 == y2:
                totals[layer][0] += abs(x2 - x1)
                totals[layer][2] += inside
                totals[layer][4] = max(totals[layer][4], inside)
                if required is not None and layer not in required and inside > args.min_length * dbu:
                    offenders.append((inside, name, segment))
            else:
                totals[layer][1] += abs(y2 - y1)
                totals[layer][3] += inside

    def um(value):
        return value / dbu

    def share(part, whole):
        return f"{100.0 * part / whole:.1f}%" if whole else "-"

    print(f"{args.def_file}")
    print(f"rule for link nets: {FOLLOW_RULE}")
    print(f"south channel: x {um(channel[0]):.2f} to {um(channel[2]):.2f} um, "
          f"y {um(channel[1]):.2f} to {um(channel[3]):.2f} um ({channel_rows} rows), "
          f"under {', '.join(sorted(partitions, key=lambda name: partition_boxes[name][0]))}")
    print()

    layers = sorted(totals, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    all_values = [sum(values[column] for values in totals.values()) for column in range(4)]
    rows_out = [("layer", "preferred", "e-w um", "n-s um", "e-w share",
                 "channel e-w um", "channel n-s um", "channel e-w share", "longest channel e-w um")]
    for layer in layers:
        values = totals[layer]
        rows_out.append((layer, design["routing_layers"].get(layer, "?").lower(),
                         f"{um(values[0]):.1f}", f"{um(values[1]):.1f}", share(values[0], all_values[0]),
                         f"{um(values[2]):.1f}", f"{um(values[3]):.1f}", share(values[2], all_values[2]),
                         f"{um(values[4]):.2f}" if values[4] else "-"))
    rows_out.append(("all", "", f"{um(all_values[0]):.1f}", f"{um(all_values[1]):.1f}", "",
                     f"{um(all_values[2]):.1f}", f"{um(all_values[3]):.1f}", "", ""))
    widths = [max(len(row[column]) for row in rows_out) for column in range(len(rows_out[0]))]
    for row in rows_out:
        print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print()

    # Cells along the channel
    registers = [name for name in links if REGISTER.match(components[name][0])]
    lockups = [name for name in components if name.startswith(LOCKUP_PREFIX)]
    repeater_masters = Counter(re.sub(r"_ASAP7.*", "", components[name][0]) for name in repeaters)
    touched = set()
    for name in link_nets:
        touched.update(component for component, _ in design["nets"][name]["pins"])
    lockups_on_links = sum(1 for name in lockups if name in touched)
    print(f"link nets: {len(link_nets)} ({len(routed)} routed, {sum(design['nets'][n]['vias'] for n in link_nets)} vias); "
          f"partition south pins: {len(south_pins)}")
    print(f"repeaters on them: {len(repeaters)} ({', '.join(f'{master} {count}' for master, count in repeater_masters.most_common())})")
    print(f"link-stage registers: {len(registers)} of {len(links)} {LINK_PREFIX}* cells; "
          f"lockup latches: {len(lockups)} ({lockups_on_links} on link nets)")

    def spans(names):
        boxes = []
        for name in names:
            master, place = components[name]
            if master not in design["sizes"]:
                raise InputError(f"no LEF size for {master} (instance {name})")
            if place:
                boxes.append(placed_box(place, design["sizes"][master], dbu))
        return boxes

    groups = {"link-stage registers": spans(registers), "lockup latches": spans(lockups),
              "repeaters": spans(repeaters)}
    for label, boxes in groups.items():
        if boxes:
            in_channel = sum(1 for box in boxes if box[3] <= channel[3])
            print(f"{label}: x {um(min(box[0] for box in boxes)):.2f} to {um(max(box[2] for box in boxes)):.2f} um, "
                  f"{in_channel} of {len(boxes)} wholly in the channel")
    print()

    # Each link stage
    stages = defaultdict(list)
    for name in registers:
        stages[name.split(".")[0]].append(name)
    print("{:<10} {:>10} {:>18} {:>11}".format("stage", "registers", "x um", "in channel"))
    for stage in sorted(stages):
        boxes = spans(stages[stage])
        print("{:<10} {:>10} {:>18} {:>11}".format(
            stage, len(boxes), f"{um(min(box[0] for box in boxes)):.2f}-{um(max(box[2] for box in boxes)):.2f}",
            sum(1 for box in boxes if box[3] <= channel[3])))
    print()

    # Sections along the strip
    ordered = sorted(partitions, key=lambda name: partition_boxes[name][0])
    edges = [(channel[0], f"west of {ordered[0]}")]
    for position, name in enumerate(ordered):
        box = partition_boxes[name]
        edges.append((box[0], f"under {name}"))
        following = f"between {name} and {ordered[position + 1]}" if position + 1 < len(ordered) else f"east of {name}"
        edges.append((box[2], following))
    edges.append((channel[2], None))
    spans_of_sections = [(edges[i][1], edges[i][0], edges[i + 1][0]) for i in range(len(edges) - 1)
                         if edges[i + 1][0] > edges[i][0]]
    print("{:<32} {:>16} {:>10} {:>10} {:>10}".format("section", "x um", "registers", "lockups", "repeaters"))
    for label, low, high in spans_of_sections:
        counts = []
        for boxes in groups.values():
            counts.append(sum(1 for box in boxes if low <= (box[0] + box[2]) / 2 < high))
        print("{:<32} {:>16} {:>10} {:>10} {:>10}".format(
            label, f"{um(low):.2f}-{um(high):.2f}", *counts))

    return {"channel": channel, "links": link_nets, "registers": registers, "lockups": lockups,
            "partitions": partition_boxes, "south_pins": south_pins, "offenders": offenders,
            "required": required}


def check_layers(result, args, dbu):
    if result["required"] is None:
        return 0
    offenders = sorted(result["offenders"], reverse=True)
    allowed = ",".join(sorted(result["required"]))
    print()
    if not offenders:
        print(f"layers: PASS, no east-west link wire in the channel longer than {args.min_length} um "
              f"lies outside {allowed}")
        return 0
    plural = len(offenders) > 1
    print(f"layers: FAIL, {len(offenders)} east-west link wire{'s' if plural else ''} in the channel longer than "
          f"{args.min_length} um {'lie' if plural else 'lies'} outside {allowed}")
    by_layer = Counter(segment[0] for _, _, segment in offenders)
    print("  by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    for inside, name, (layer, x1, y1, x2, y2) in offenders[:10]:
        print(f"  {name}: {layer} ({x1 / dbu:.3f} {y1 / dbu:.3f}) to ({x2 / dbu:.3f} {y2 / dbu:.3f}), "
              f"{inside / dbu:.2f} um in the channel")
    return 1


# Picture

def draw(design, result, args):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        raise InputError(f"no klayout module for the picture: {error}")

    dbu = design["dbu"]
    components = design["components"]
    channel = result["channel"]
    margin = round(args.above_um * dbu)
    window_low, window_high = 0, channel[3] + margin
    width = design["die"][2] - design["die"][0]
    panel_width = -(-width // args.panels)
    gap = round(3.5 * dbu)
    panel_height = window_high - window_low

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("links")
    styles = []

    def layer(name, fill, frame, hollow, line_width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, name, fill, frame, hollow, line_width))
        return index

    frame_layer = layer("outline", 0xffffff, 0x000000, True)
    channel_layer = layer("channel", 0xf2f2f2, 0xf2f2f2, False)
    partition_layer = layer("partitions", 0xffffff, 0x000000, True, 2)
    pin_layer = layer("south pins", 0x000000, 0x000000, False)
    metal_layers = {}
    used = sorted({segment[0] for name in result["links"] for segment in design["nets"][name]["segments"]},
                  key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for name in used:
        colour = LAYER_COLOURS.get(name, 0x000000)
        metal_layers[name] = layer(name, colour, colour, False)
    register_layer = layer("link-stage registers", 0x17becf, 0x0b6f7a, False)
    lockup_layer = layer("lockup latches", 0xff00ff, 0x800080, False, 2)
    text_layer = layer("labels", 0x000000, 0x000000, True)

    # Every shape is cut into panels, stacked from west (top panel) to east.
    def put(index, box):
        for panel in range(args.panels):
            low, high = panel * panel_width, (panel + 1) * panel_width
            left, bottom = max(box[0], low), max(box[1], window_low)
            right, top_edge = min(box[2], high), min(box[3], window_high)
            if left > right or bottom > top_edge:
                continue
            shift = (args.panels - 1 - panel) * (panel_height + gap)
            top.shapes(index).insert(db.Box(left - low, bottom + shift - window_low, right - low, top_edge + shift - window_low))

    for panel in range(args.panels):
        shift = (args.panels - 1 - panel) * (panel_height + gap)
        top.shapes(frame_layer).insert(db.Box(0, shift, panel_width, shift + panel_height))
        low = panel * panel_width
        label = f"x {low / dbu:.1f} to {min(low + panel_width, width) / dbu:.1f} um"
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(0, shift + panel_height + round(0.4 * dbu)))))
    put(channel_layer, channel)
    for name, box in result["partitions"].items():
        put(partition_layer, box)
        centre = ((box[0] + box[2]) // 2, channel[3] + margin // 2)
        panel = min(centre[0] // panel_width, args.panels - 1)
        shift = (args.panels - 1 - panel) * (panel_height + gap)
        top.shapes(text_layer).insert(db.Text(name, db.Trans(db.Vector(centre[0] - panel * panel_width, shift + centre[1] - window_low))))
    for box in result["south_pins"].values():
        put(pin_layer, (box[0] - round(0.02 * dbu), box[1], box[2] + round(0.02 * dbu), box[3] + round(0.3 * dbu)))

    # Wires are widened to --wire-um, or most would be under a pixel wide.
    half = round(args.wire_um * dbu / 2)
    for name in result["links"]:
        for layer_name, x1, y1, x2, y2 in design["nets"][name]["segments"]:
            put(metal_layers[layer_name], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    for names, index in ((result["registers"], register_layer), (result["lockups"], lockup_layer)):
        for name in names:
            master, place = components[name]
            if place:
                box = placed_box(place, design["sizes"][master], dbu)
                grow = round((0.3 if index == lockup_layer else 0.15) * dbu)
                put(index, (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

    # Legend under the panels
    legend_y = -round(2.5 * dbu)
    step = round(18 * dbu)
    for position, (number, name, fill, frame, hollow, line_width) in enumerate(
            entry for entry in styles if entry[1] not in ("outline", "labels", "channel")):
        x = position * step
        index = layout.layer(number, 0)
        top.shapes(index).insert(db.Box(x, legend_y, x + round(2 * dbu), legend_y + round(1.2 * dbu)))
        top.shapes(text_layer).insert(db.Text(name, db.Trans(db.Vector(x + round(2.5 * dbu), legend_y))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, name, fill, frame, hollow, line_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line_width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    total_height = args.panels * panel_height + (args.panels - 1) * gap
    box = db.DBox(-1, legend_y / dbu - 1, panel_width / dbu + 1, total_height / dbu + 3)
    view.zoom_box(box)
    picture_height = max(1, round(args.width_px * box.height() / box.width()))
    view.save_image(args.png, args.width_px, picture_height)
    print(f"\npicture: {args.png} ({args.width_px} x {picture_height} px, {args.panels} panels, "
          f"y {window_low / dbu:.2f} to {window_high / dbu:.2f} um, wires drawn {args.wire_um} um wide)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed top DEF")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF first, then the cells', the macros' and the partition's")
    parser.add_argument("--png", help="picture of the south channel")
    parser.add_argument("--require-layers", help="comma-separated layers allowed for east-west link wires in the channel")
    parser.add_argument("--min-length", type=float, default=1.0,
                        help="east-west wires in the channel up to this length (um) are jogs and may use any layer")
    parser.add_argument("--panels", type=int, default=3)
    parser.add_argument("--above-um", type=float, default=8.0, help="height of the partitions shown above the channel")
    parser.add_argument("--wire-um", type=float, default=0.12, help="drawn width of the wires in the picture")
    parser.add_argument("--width-px", type=int, default=3000)
    args = parser.parse_args()

    try:
        sizes, pins_of, routing_layers, via_layers = read_lefs(args.lef)
        if not routing_layers:
            raise InputError("no routing layers in the LEFs (the technology LEF is missing)")
        if args.require_layers:
            unknown = set(args.require_layers.split(",")) - set(routing_layers)
            if unknown:
                raise InputError(f"--require-layers names no routing layer: {sorted(unknown)}")
        design = read_def(args.def_file, via_layers, routing_layers)
        design.update(sizes=sizes, pins=pins_of, routing_layers=routing_layers)
        result = report(design, args)
        status = check_layers(result, args, design["dbu"])
        if args.png:
            draw(design, result, args)
    except InputError as error:
        print(f"link_layers.py: {error}", file=sys.stderr)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
