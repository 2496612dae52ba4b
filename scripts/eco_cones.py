#!/usr/bin/env python3
"""Fan-in cones of a group of registers in a synthesized netlist, written as a Tcl plan for the ECO stage."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
# A gate's function without its drive strength and threshold voltage (INVx5_ASAP7_75t_L is INV)
FUNCTION = re.compile(r"x(p?\d+)+f?_ASAP7_75t_[A-Z]+$")


class PlanError(Exception):
    pass


def read_pin_directions(lefs):
    """{master: {pin: direction}} from the cell LEFs."""
    directions = {}
    for lef in lefs:
        master = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, module):
    """Instances of the module: {name: (master, {pin: net})}, and its port names."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise PlanError(f"{path}: no module {module}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(5)}[{bit}]")
        else:
            ports.add(match.group(5))
    instances = {}
    statements = body.split(";")
    for statement in statements:
        statement = " ".join(statement.split())
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            if statement.startswith("assign"):
                raise PlanError(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        master, name, rest = match.group(1), unescape(match.group(2)), match.group(3)
        # A bus joined at a block's pin is kept whole; a cone never passes through a block.
        pins = {}
        for pin, net in CONNECTION.findall(rest):
            if not net or "'" in net or "{" in net:
                if not _is_macro(master):
                    raise PlanError(f"{path}: {name}.{pin} is tied or joined ({net}); only plain nets are handled")
                continue
            pins[pin] = unescape(net)
        instances[name] = (master, pins)
    return instances, ports


def net_drivers(instances, directions):
    """{net: (instance, pin)} of every driven net."""
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise PlanError(f"{name}: master {master} is in none of the LEFs")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise PlanError(f"{name}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise PlanError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def cone_signature(instances, drivers, directions, net, memo):
    """The cone behind a net as a nested string of gate functions and pins, ending at registers, blocks and ports."""
    if net in memo:
        return memo[net]
    if net not in drivers:
        memo[net] = f"port:{net}"
        return memo[net]
    name, pin = drivers[net]
    master, pins = instances[name]
    if SEQUENTIAL.match(master) or _is_macro(master):
        memo[net] = f"{base_name(name)}/{pin}"
        return memo[net]
    inputs = ",".join(f"{input_pin}={cone_signature(instances, drivers, directions, input_net, memo)}"
                      for input_pin, input_net in sorted(pins.items()) if directions[master][input_pin] == "INPUT")
    memo[net] = f"{FUNCTION.sub('', master)}/{pin}({inputs})"
    return memo[net]


def read_components(path):
    """Names of the instances of a DEF, without the escapes of their brackets."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise PlanError(f"{path}: no COMPONENTS")
    return names


def base_name(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, nargs="+", help="patterns of the registers whose cones are copied")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs, for pin directions")
    parser.add_argument("--baseline", help="released synthesized netlist: registers whose cone is unchanged are left out")
    parser.add_argument("--layout-def", help="released routed DEF: only its cells are kept for the new cones")
    parser.add_argument("--prefix", required=True, help="prefix of the names of copied cells and nets")
    parser.add_argument("--out", required=True, help="Tcl plan to write")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)

    drivers = net_drivers(instances, directions)

    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(fnmatch.fnmatchcase(base_name(name), pattern)
                                                           for pattern in args.registers))
    if not registers:
        raise PlanError(f"no register matches {args.registers}")

    # Registers whose cone is the same gate for gate as in the released netlist keep theirs.
    unchanged = []
    released = {}
    if args.baseline:
        old_instances, _ = read_netlist(args.baseline, args.top)
        old_drivers = net_drivers(old_instances, directions)
        old_registers = {base_name(name): name for name, (master, _) in old_instances.items() if SEQUENTIAL.match(master)}
        for register in registers:
            old = old_registers.get(base_name(register))
            if old and cone_signature(old_instances, old_drivers, directions, old_instances[old][1]["D"], {}) == \
                    cone_signature(instances, drivers, directions, instances[register][1]["D"], {}):
                unchanged.append(register)
        registers = [register for register in registers if register not in unchanged]
        if not registers:
            raise PlanError("every register's cone is as released")

        # Gates of the released cones, by the logic that they drive, so that a part of a new
        # cone that is the same gate for gate keeps its released cells.
        layout_cells = read_components(args.layout_def) if args.layout_def else set()
        old_memo = {}
        pending = [old_instances[name][1]["D"] for name in old_registers.values()
                   if any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in args.registers)]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited or net not in old_drivers:
                continue
            visited.add(net)
            name, pin = old_drivers[net]
            master, pins = old_instances[name]
            if SEQUENTIAL.match(master) or _is_macro(master):
                continue
            # Repair may have replaced a released gate in the layout; such a gate is copied anew.
            signature = cone_signature(old_instances, old_drivers, directions, net, old_memo)
            if name in layout_cells:
                released[signature] = (name, pin)
            pending.extend(input_net for input_pin, input_net in pins.items()
                           if directions[master][input_pin] == "INPUT")

    # Cones: back from each register's data input through combinational cells, up to
    # registers, macros and ports
    cone = set()
    boundary = {}
    pending = []
    for register in registers:
        master, pins = instances[register]
        if "D" not in pins or "QN" not in pins:
            raise PlanError(f"register {register} ({master}) has no D or QN pin")
        pending.append(pins["D"])
    seen = set()
    new_memo = {}
    reused = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports and net not in drivers:
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            raise PlanError(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master) or _is_macro(master):
            boundary[net] = ("driver", name, pin)
            continue
        signature = cone_signature(instances, drivers, directions, net, new_memo)
        if signature in released:
            boundary[net] = ("driver", *released[signature])
            reused.add(released[signature][0])
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                pending.append(input_net)

    # Plan
    lines = [f"# ECO plan generated by scripts/eco_cones.py from {args.netlist}; do not edit", ""]
    lines.append("set eco_patterns {" + " ".join(args.registers) + "}")
    for variable, group in (("eco_registers", registers), ("eco_unchanged", unchanged)):
        lines.append(f"set {variable} {{")
        for register in group:
            master, pins = instances[register]
            lines.append(f"  {{{{{register}}} {master} {pins['D']} {pins['QN']}}}")
        lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cone):
        master, pins = instances[name]
        lines.append(f"  {{{{{args.prefix}{name}}} {master} {{" +
                     " ".join(f"{pin} {net}" for pin, net in sorted(pins.items())) + "}}")
    lines.append("}")
    lines.append("set eco_boundary {")
    for net, source in sorted(boundary.items()):
        lines.append(f"  {{{net} {source[0]} {{{' '.join(source[1:])}}}}}")
    lines.append("}")
    lines.append(f"set eco_prefix {args.prefix}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco plan: {len(unchanged)} registers with their released cone left alone")
    print(f"eco plan: {len(reused)} released cells kept where a new cone repeats them gate for gate")
    print(f"eco plan: {len(registers)} registers, {len(cone)} cone cells, {len(boundary)} boundary nets -> {args.out}")


def _is_macro(master):
    return master.startswith("fakeram") or master.startswith("oce_")


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        sys.exit(f"eco plan: {error}")
