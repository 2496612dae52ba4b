#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import random
import re
import sys

# Targets of the specification
PARTITION_UTILIZATION = 52.0
UTILIZATION_SLACK_BELOW = 1.0
UTILIZATION_SLACK_ABOVE = 4.0
# The partition's outline steps by 2.16 um, and its width is the nearest step to the synthesized
# function's area at 52% (flops at their scan twin's area, macros included).
PARTITION_WIDTH_STEP = 2.16
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = {"M7", "M8", "M9"}
PARTITION_CHAINS = 8
TOP_CHAINS = 32
CHAIN_BALANCE = 0.02
CHANNEL_MAX = 10.0
STRIP_RATIO = (4.5, 5.5)
PLACEMENT_ORDER_RATIO = 0.35
LOCKUP_MASTER = "DLLx1"
PLAIN_FLOP = re.compile(r"(ASYNC_)?DFF")
SCAN_FLOP = re.compile(r"SDF")
TEST_CLOCK = "tck"

# Cells outside the function
SPARE_PREFIX = "spare_"
DECAP_PREFIX = "DECAP"
TIE_MASTERS = ("TIELO", "TIEHI")

# Blockage edges sit on the site grid, and the hold buffer strips start behind the endcaps.
GRID_ALLOWANCE = 0.06
STRIP_ALLOWANCE = 0.2

DIRECTIONS = {}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Failures:
    def __init__(self):
        self.items = []
        self.notes = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.items.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if "=" not in line:
                raise SystemExit(f"{path}: unparsed line: {line}")
            key, value = line.split("=", 1)
            settings[key.strip()] = value.strip()
    return settings


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def def_sections(path):
    """Split a DEF into its header statements and the records of each section."""
    with open(path) as handle:
        text = handle.read()
    header = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    header["dbu"] = dbu
    header["die"] = tuple(int(value) / dbu for value in die.groups())
    header["rows"] = [
        (int(x) / dbu, int(y) / dbu, int(count), int(step) / dbu)
        for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        records = []
        if match:
            for record in match.group(1).split(";"):
                record = " ".join(record.split())
                if record.startswith("- "):
                    records.append(record[2:])
        sections[name] = records
    return header, sections


def parse_components(records, dbu):
    components = {}
    for record in records:
        words = record.split()
        name, master = unescape(words[0]), words[1]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        place = None
        if match:
            place = (int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
        components[name] = (master, place)
    return components


def parse_pins(records, dbu):
    pins = {}
    for record in records:
        words = record.split()
        name = unescape(words[0])
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        use = re.search(r"\+ USE (\S+)", record)
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return pins


def parse_blockages(records, dbu):
    boxes = []
    for record in records:
        if not record.startswith("PLACEMENT"):
            continue
        density = re.search(r"\+ PARTIAL (\S+)", record)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
            values = [int(value) / dbu for value in box]
            boxes.append((values, float(density.group(1)) if density else 100.0))
    return boxes


def parse_special_layers(records):
    layers = set()
    for record in records:
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d|Pad) ", record))
    return layers


def parse_nets(records):
    nets = {}
    for record in records:
        connections = record.split(" + ", 1)[0]
        name = unescape(connections.split()[0])
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        nets[name] = terms
    return nets


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def by_kind(masters):
    counts = {}
    for master in masters:
        counts[kind(master)] = counts.get(kind(master), 0) + 1
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def note_spares_and_decaps(result, components, sizes):
    spares = [master for name, (master, place) in components.items() if name.startswith(SPARE_PREFIX)]
    groups = sum(1 for master in spares if master.startswith(TIE_MASTERS))
    result.notes.append(f"spares: {len(spares)} cells in {groups} groups" + (f" ({by_kind(spares)})" if spares else ""))
    decaps = [master for master, place in components.values() if master.startswith(DECAP_PREFIX)]
    area = sum(sizes[master][0] * sizes[master][1] for master in decaps)
    result.notes.append(f"decaps: {len(decaps)} cells, {area:.1f} um2" + (f" ({by_kind(decaps)})" if decaps else ""))


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise SystemExit(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def inside(point, box, margin=0.0):
    x, y = point
    return box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin


def check_macros_partition(result, components, sizes, settings, die):
    width = die[2] - die[0]
    macros = {name: value for name, value in components.items()
              if value[0] in settings["MACRO_MASTERS"].split()}
    result.check(len(macros) == 5, f"expected five macros, found {len(macros)}")
    west = []
    east = []
    for name, (master, place) in macros.items():
        if place is None:
            result.items.append(f"macro {name} is not placed")
            continue
        x, y, orient = place
        macro_width = sizes[master][0]
        if abs(x - die[0]) < 1e-3:
            west.append(name)
            result.check(DEF_ORIENT.get(orient) == "MY",
                         f"west macro {name} is {DEF_ORIENT.get(orient, orient)}, not MY (pins must face inwards)")
        elif abs(x + macro_width - die[2]) < 1e-3:
            east.append(name)
            result.check(DEF_ORIENT.get(orient) == "R0",
                         f"east macro {name} is {DEF_ORIENT.get(orient, orient)}, not R0 (pins must face inwards)")
        else:
            result.items.append(f"macro {name} at x {x:.2f} is flush with neither the west nor the east edge of {width:.2f}")
    history = [name for name in macros if re.search(settings["HISTORY_MACRO_REGEXP"], name)]
    result.check(len(history) == 1 and history[0] in west,
                 f"the history macro must stand on the west edge, found {history}")
    if history and history[0] in west:
        north = max(components[name][1][1] for name in west)
        result.check(components[history[0]][1][1] == north, "the history macro is not the northmost on the west edge")
    return macros


def check_keepouts(result, components, macros, sizes, blockages, settings, die):
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    limit = float(settings["MACRO_PIN_STRIP_DENSITY"])
    boxes = {}
    for name in macros:
        master, (x, y, orient) = components[name]
        boxes[name] = (x, y, x + sizes[master][0], y + sizes[master][1], orient)
    hard = [box for box, density in blockages if density >= 100.0]
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        want = (max(die[0], x0 - halo_x), y0, min(die[2], x1 + halo_x), y1)
        covered = any(box[0] <= want[0] + GRID_ALLOWANCE and box[1] <= want[1] + 1e-3
                      and box[2] >= want[2] - GRID_ALLOWANCE and box[3] >= want[3] - 1e-3 for box in hard)
        result.check(covered, f"macro {name} has no keep-out of {halo_x:g} um round it")
        pin_edge = x1 if DEF_ORIENT.get(orient) == "MY" else x0
        strip = [box for box, density in blockages
                 if density <= limit and box[1] <= y0 + 1e-3 and box[3] >= y1 - 1e-3
                 and min(abs(box[0] - pin_edge), abs(box[2] - pin_edge)) <= halo_x + STRIP_ALLOWANCE]
        result.check(bool(strip), f"macro {name} has no low-density strip in front of its pins")
    intruders = []
    for name, (master, place) in components.items():
        if name in macros or place is None or master.startswith("TAPCELL"):
            continue
        centre = (place[0] + sizes[master][0] / 2, place[1] + sizes[master][1] / 2)
        for box in boxes.values():
            if inside(centre, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                intruders.append(name)
                break
    result.check(not intruders, f"{len(intruders)} cells stand inside a macro or its keep-out, such as {intruders[:3]}")


def check_pin_sides(result, pins, die, rules):
    for pattern, side in rules:
        matched = [name for name in pins if re.fullmatch(pattern, name)]
        result.check(bool(matched), f"no port matches {pattern}")
        for name in matched:
            pin = pins[name]
            if pin["x"] is None:
                result.items.append(f"port {name} is not placed")
                continue
            edge = {"north": abs(pin["y"] - die[3]) < 0.5, "south": abs(pin["y"] - die[1]) < 0.5,
                    "west": abs(pin["x"] - die[0]) < 0.5, "east": abs(pin["x"] - die[2]) < 0.5}
            result.check(edge[side], f"port {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {side} edge")


def check_layers(result, pins, special_layers, settings, top_layer, supply_layers, supply_pin_layer):
    result.check(settings["MAX_ROUTING_LAYER"] == top_layer,
                 f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the level routes up to {top_layer}")
    for name, pin in pins.items():
        if pin["layer"] is None:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            result.check(pin["layer"] == supply_pin_layer,
                         f"supply pin {name} is on {pin['layer']}, not {supply_pin_layer}")
        else:
            result.check(layer_index(pin["layer"]) <= layer_index(top_layer),
                         f"port {name} is on {pin['layer']}, above {top_layer}")
    above = {layer for layer in special_layers if layer_index(layer) > layer_index(max(supply_layers, key=layer_index))}
    result.check(not above, f"supply wires on {sorted(above)}, above {max(supply_layers, key=layer_index)}")
    missing = supply_layers - special_layers
    result.check(not missing, f"no supply wires on {sorted(missing)}")


def check_utilization(result, header, components, sizes, settings, macros):
    rows = header["rows"]
    if not rows:
        result.items.append("no rows in the DEF")
        return None
    row_height = sizes[next(master for master, place in components.values() if master.startswith("TAPCELL"))][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, place) in components.items()
                    if name not in macros and not name.startswith(SPARE_PREFIX)
                    and not master.startswith(("TAPCELL", "FILLER", DECAP_PREFIX)))
    macro_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    result.check(float(settings["CORE_UTILIZATION"]) == PARTITION_UTILIZATION,
                 f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, the specification's is {PARTITION_UTILIZATION:g}")
    result.check(PARTITION_UTILIZATION - UTILIZATION_SLACK_BELOW <= utilization
                 <= PARTITION_UTILIZATION + UTILIZATION_SLACK_ABOVE,
                 f"utilization {utilization:.1f}% is outside {PARTITION_UTILIZATION - UTILIZATION_SLACK_BELOW:g} "
                 f"to {PARTITION_UTILIZATION + UTILIZATION_SLACK_ABOVE:g}%")
    return utilization


def read_outline(path):
    """Figures that the floorplan wrote: the synthesized cell area among them."""
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            try:
                figures[words[0]] = [float(word) for word in words[1:]]
            except ValueError:
                raise SystemExit(f"{path}: unparsed line {line.strip()!r}")
    for key in ("die_um", "core_um", "synthesized_cell_area_um2", "macro_area_um2"):
        if key not in figures:
            raise SystemExit(f"{path}: no {key}")
    return figures


def check_area_budget(result, outline, die, settings):
    """The synthesized area against what the outline allows under the 52% rule."""
    width, height = die[2] - die[0], die[3] - die[1]
    result.check(abs(outline["die_um"][0] - width) < 1e-3 and abs(outline["die_um"][1] - height) < 1e-3,
                 f"floorplan report's die {outline['die_um']} is not the DEF's {width:.2f} x {height:.2f} um")
    fixed = settings.get("FIXED_DIE_SIZE", "").split()
    if fixed:
        result.check(abs(float(fixed[0]) - width) < 1e-3 and abs(float(fixed[1]) - height) < 1e-3,
                     f"die {width:.2f} x {height:.2f} um is not the fixed outline {fixed[0]} x {fixed[1]} um")
    core_width, core_height = outline["core_um"]
    cells = outline["synthesized_cell_area_um2"][0]
    macros = outline["macro_area_um2"][0]
    budget = PARTITION_UTILIZATION / 100.0 * (core_width + PARTITION_WIDTH_STEP / 2) * core_height - macros
    result.check(cells <= budget, f"synthesized cell area {cells:.1f} um2 is over the outline's budget of {budget:.1f} um2")
    result.notes.append(f"synthesized cell area {cells:.1f} um2 against a budget of {budget:.1f} um2, "
                        f"{100.0 * (cells + macros) / (core_width * core_height):.1f}% of the core")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                               "length": int(words[4]), "entries": []})
            elif len(words) == 6 and chains:
                chains[-1]["entries"].append({"name": unescape(words[0]), "in": words[1], "out": words[2],
                                              "flops": int(words[3]), "x": float(words[4]), "y": float(words[5])})
            else:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
    return chains


def check_chains(result, chains, components, nets, pins, expected, partitions=()):
    result.check(len(chains) == expected, f"{len(chains)} chains, expected {expected}")
    if not chains:
        return
    lengths = [chain["length"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    for chain in chains:
        result.check(sum(entry["flops"] for entry in chain["entries"]) == chain["length"],
                     f"chain {chain['index']} lists a wrong length")
        result.check(abs(chain["length"] - mean) <= CHAIN_BALANCE * mean,
                     f"chain {chain['index']} has {chain['length']} flops, over 2% from the mean {mean:.1f}")
    on_chains = [entry["name"] for chain in chains for entry in chain["entries"] if entry["name"] not in partitions]
    result.check(len(on_chains) == len(set(on_chains)), "a flop stands on two chains")
    on_chain_set = set(on_chains)
    spare_flops = sorted(name for name, (master, place) in components.items()
                         if name.startswith(SPARE_PREFIX) and (PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)))
    scan_flops = {name for name, (master, place) in components.items()
                  if SCAN_FLOP.match(master) and not name.startswith(SPARE_PREFIX)}
    missing = scan_flops - on_chain_set
    result.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    # Connections in the DEF, through any buffers that repair put on a link
    net_of = {}
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
            else:
                master = components.get(inst, ("",))[0]
                if DIRECTIONS.get(master, {}).get(pin) == "OUTPUT":
                    driver[net] = (inst, pin)

    def source_of(load):
        term = load
        for step in range(64):
            term = driver.get(net_of.get(term))
            if term is None or term[0] == "PIN":
                return term
            master = components[term[0]][0]
            if not re.match(r"(BUF|HB|INV)", master):
                return term
            term = (term[0], "A")
        return None

    def clock_root(inst):
        term = (inst, "CLK")
        for step in range(64):
            term = driver.get(net_of.get(term))
            if term is None or term[0] == "PIN":
                return term
            master = components[term[0]][0]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                term = (term[0], "A")
            elif master.startswith("ICG"):
                term = (term[0], "CLK")
            else:
                return term
        return None

    # Full scan: a flop left plain is an X source in capture, so only the TAP's raw tck
    # tree, which holds the test set-up, may keep plain flops.
    plain = sorted(name for name, (master, place) in components.items()
                   if PLAIN_FLOP.match(master) and not name.startswith(SPARE_PREFIX)
                   and clock_root(name) != ("PIN", TEST_CLOCK))
    result.check(not plain, f"{len(plain)} plain flops off the {TEST_CLOCK} tree, such as {plain[:3]}")

    # Spare flops off the chains must be unused: clock pin on a tie net and no load on
    # any output. A metal fix that uses one must stitch it into a chain in the same change.
    unused = 0
    stitched = 0
    in_use = []
    for name in spare_flops:
        if name in on_chain_set:
            stitched += 1
            continue
        master = components[name][0]
        reasons = []
        clock_net = net_of.get((name, "CLK"))
        source = driver.get(clock_net)
        if clock_net is None:
            reasons.append("its clock pin is on no net")
        elif source is None or source[0] == "PIN" or not components[source[0]][0].startswith(TIE_MASTERS):
            what = "no driver" if source is None else f"driven by {' '.join(source)}"
            reasons.append(f"its clock pin is on {clock_net} ({what}), not on a tie net")
        for pin, direction in sorted(DIRECTIONS.get(master, {}).items()):
            if direction != "OUTPUT" or (name, pin) not in net_of:
                continue
            loads = [term for term in nets[net_of[(name, pin)]] if term != (name, pin)]
            if loads:
                more = f" and {len(loads) - 1} more pins" if len(loads) > 1 else ""
                reasons.append(f"its {pin} drives {' '.join(loads[0])}{more}")
        if reasons:
            in_use.append(f"spare flop {name} is in use but on no chain: {' and '.join(reasons)}")
        else:
            unused += 1
    result.items.extend(in_use)
    if not in_use:
        result.passed += 1
    masters = [components[name][0] for name in spare_flops]
    result.notes.append(f"spare flops: {len(spare_flops)}" + (f" ({by_kind(masters)})" if masters else "")
                        + f", {unused} unused off the chains, {stitched} on chains, {len(in_use)} in use off the chains")

    for chain in chains:
        previous = ("PIN", chain["in"])
        broken = 0
        tree = None
        unlatched = 0
        latched = False
        for entry in chain["entries"]:
            if source_of((entry["name"], entry["in"])) != previous:
                broken += 1
            previous = (entry["name"], entry["out"])
            master = components.get(entry["name"], ("",))[0]
            if master.startswith(LOCKUP_MASTER):
                latched = True
                continue
            here = "partition" if entry["name"] in partitions else clock_root(entry["name"])
            if tree is not None and (here != tree or tree == "partition") and not latched:
                unlatched += 1
            tree = here
            latched = False
        result.check(broken == 0, f"chain {chain['index']} has {broken} links missing in the DEF")
        result.check(unlatched == 0, f"chain {chain['index']} changes clock tree {unlatched} times without a lockup latch")
        result.check(source_of(("PIN", chain["out"])) == previous,
                     f"chain {chain['index']} does not end on {chain['out']}")
        last = chain["entries"][-1]["name"] if chain["entries"] else ""
        result.check(not components.get(last, ("",))[0].startswith(LOCKUP_MASTER),
                     f"chain {chain['index']} has a lockup latch before its output pin")

        # Placement order: hops far shorter than between random flops of the chain
        points = [(entry["x"], entry["y"]) for entry in chain["entries"] if entry["name"] not in partitions]
        if len(points) > 2:
            hops = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            shuffled = points[:]
            random.Random(chain["index"]).shuffle(shuffled)
            reference = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(shuffled, shuffled[1:]))
            result.check(hops <= PLACEMENT_ORDER_RATIO * reference,
                         f"chain {chain['index']} is not ordered by placement: {hops:.0f} um against "
                         f"{reference:.0f} um in random order")


def check_partition(args, result, settings, header, sections, sizes):
    die = header["die"]
    components = parse_components(sections["COMPONENTS"], header["dbu"])
    pins = parse_pins(sections["PINS"], header["dbu"])
    macros = check_macros_partition(result, components, sizes, settings, die)
    check_keepouts(result, components, macros, sizes, parse_blockages(sections["BLOCKAGES"], header["dbu"]),
                   settings, die)
    check_pin_sides(result, pins, die, [
        (r"smp_.*", "north"), (r"dec_.*", "north"), (r"ref_.*", "north"),
        (r"clk", "south"), (r"rst_n", "south"), (r"epoch_start", "south"), (r"fit_up_.*", "south"),
        (r"fit_dn_.*", "south"), (r"bist_.*", "south"), (r"scan_.*", "south")])
    if "clk" in pins and pins["clk"]["x"] is not None:
        centre = (die[0] + die[2]) / 2
        result.check(abs(pins["clk"]["x"] - centre) <= 1.0,
                     f"clk at x {pins['clk']['x']:.2f}, not at the centre {centre:.2f} of the south edge")
    check_layers(result, pins, parse_special_layers(sections["SPECIALNETS"]), settings,
                 PARTITION_TOP_LAYER, {"M1", "M2", "M5", "M6"}, "M6")
    result.check(settings["SCAN_CHAINS"] == str(PARTITION_CHAINS),
                 f"SCAN_CHAINS is {settings['SCAN_CHAINS']}, expected {PARTITION_CHAINS}")
    utilization = check_utilization(result, header, components, sizes, settings, macros)
    if not args.outline:
        raise SystemExit("no floorplan report given for the partition's area budget")
    check_area_budget(result, read_outline(args.outline), die, settings)
    note_spares_and_decaps(result, components, sizes)
    check_chains(result, read_chains(args.scan), components, parse_nets(sections["NETS"]), pins, PARTITION_CHAINS)
    width, height = die[2] - die[0], die[3] - die[1]
    return f"partition {width:.2f} x {height:.2f} um, utilization {utilization or 0:.1f}%"


def check_top(args, result, settings, header, sections, sizes):
    die = header["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = parse_components(sections["COMPONENTS"], header["dbu"])
    pins = parse_pins(sections["PINS"], header["dbu"])
    result.check(STRIP_RATIO[0] <= width / height <= STRIP_RATIO[1],
                 f"die {width:.1f} x {height:.1f} um is not a 5:1 strip")

    # Partitions in a row under the north strip: XI, XQ, top logic, YI, YQ
    names = settings["PARTITION_INSTANCES"].split()
    spans = {}
    for name in names:
        master, place = components.get(name, (None, None))
        if place is None:
            result.items.append(f"partition {name} is missing or not placed")
            continue
        result.check(DEF_ORIENT.get(place[2]) == "R0", f"partition {name} is {place[2]}, not R0")
        part_width, part_height = sizes[master]
        strip = float(settings["NORTH_STRIP"])
        result.check(abs(place[1] + part_height + strip - die[3]) < 1e-3,
                     f"partition {name} does not stand {strip:.2f} um below the north edge")
        spans[name] = (place[0], place[0] + part_width, place[1])
    if len(spans) == 4:
        order = sorted(names, key=lambda name: spans[name][0])
        result.check(order == names, f"partitions run {order} from west to east, expected {names}")
        for west, east in ((names[0], names[1]), (names[2], names[3])):
            channel = spans[east][0] - spans[west][1]
            result.check(0 <= channel <= CHANNEL_MAX, f"channel between {west} and {east} is {channel:.2f} um")
        logic = (spans[names[1]][1], spans[names[2]][0])
        for name, (master, place) in components.items():
            if master in settings["MACRO_MASTERS"].split():
                if place is None:
                    result.items.append(f"macro {name} is not placed")
                    continue
                result.check(logic[0] <= place[0] and place[0] + sizes[master][0] <= logic[1],
                             f"macro {name} stands outside the top logic region")
                west_half = place[0] + sizes[master][0] / 2 < (logic[0] + logic[1]) / 2
                want = "MY" if west_half else "R0"
                result.check(DEF_ORIENT.get(place[2]) == want,
                             f"macro {name} is {DEF_ORIENT.get(place[2], place[2])}, not {want} (pins towards the solver)")
        if pins.get("clk", {}).get("x") is not None:
            result.check(logic[0] <= pins["clk"]["x"] <= logic[1], "clk is not over the top logic region")
        south = min(span[2] for span in spans.values()) - die[1]
        result.check(south >= float(settings["SOUTH_CHANNEL_MIN"]),
                     f"south channel of {south:.2f} um is below {settings['SOUTH_CHANNEL_MIN']} um")
        for tributary, name in zip(("xi", "xq", "yi", "yq"), names):
            for port, pin in pins.items():
                if re.match(rf"{tributary}_(smp|dec|ref)_", port) and pin["x"] is not None:
                    result.check(spans[name][0] <= pin["x"] <= spans[name][1] and abs(pin["y"] - die[3]) < 0.5,
                                 f"port {port} is not on the north edge within {name}")
    check_pin_sides(result, pins, die, [
        (r"reg_.*", "west"), (r"scan_.*", "west"), (r"tck|tms|tdi|tdo|trst_n", "west"),
        (r"clk", "north"), (r"rst_n", "north")])
    for port, pin in pins.items():
        if re.match(r"(reg_|scan_|tck|tms|tdi|tdo|trst_n)", port) and pin["layer"]:
            result.check(pin["layer"] in ("M4", "M6"), f"west port {port} is on {pin['layer']}, not M4 or M6")
    check_layers(result, pins, parse_special_layers(sections["SPECIALNETS"]), settings,
                 TOP_TOP_LAYER, {"M1", "M2"} | TOP_SUPPLY_LAYERS, "M9")
    note_spares_and_decaps(result, components, sizes)
    chains = read_chains(args.scan) if args.scan else []
    check_chains(result, chains, components, parse_nets(sections["NETS"]), pins, TOP_CHAINS, set(names))
    return f"top {width:.2f} x {height:.2f} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["oce_part", "oce_top"], help="the design's module")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's resolved flow settings, NAME = value")
    parser.add_argument("--scan", help="chain listing written by the stitch")
    parser.add_argument("--outline", help="the partition's floorplan report, with its synthesized cell area")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, directions = read_lef(args.lef)
    DIRECTIONS.update(directions)
    header, sections = def_sections(args.def_file)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if not sections[section]:
            raise SystemExit(f"{args.def_file}: no {section} section")
    components = parse_components(sections["COMPONENTS"], header["dbu"])
    unknown = {master for master, place in components.values() if master not in sizes}
    if unknown:
        raise SystemExit(f"masters without a LEF size: {sorted(unknown)[:5]}")
    if not args.scan:
        raise SystemExit("no chain listing given")

    result = Failures()
    if args.level == "oce_part":
        summary = check_partition(args, result, settings, header, sections, sizes)
    else:
        summary = check_top(args, result, settings, header, sections, sizes)
    for item in result.items:
        print(f"FAIL {item}")
    for note in result.notes:
        print(note)
    print(summary)
    print(f"floorplan check: {result.passed} passed, {len(result.items)} failed")
    return 1 if result.items else 0


if __name__ == "__main__":
    sys.exit(main())
