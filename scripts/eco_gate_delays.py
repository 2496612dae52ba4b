#!/usr/bin/env python3
"""Each used spare's delay on sign-off's parasitics beside the Liberty and wire model for its own
kind, load and routed length (the model of the specification's spare pitch)."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_pitch  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_length(def_text, net, units):
    record = re.search(r"^    - " + re.escape(net) + r" .*?;\n", def_text, re.M | re.S)
    if not record:
        raise SystemExit(f"eco_gate_delays.py: net {net} is not in the DEF")
    length = 0
    for segment in re.finditer(r"(?:ROUTED|NEW) (M\d) ((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*){2})", record.group(0)):
        points = POINT.findall(segment.group(2))
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return length / units


def path_lines(report, inst, pin):
    """Input pin, output pin and first load lines of the worst path through inst/pin."""
    lines = report.splitlines()
    for index, line in enumerate(lines):
        if re.search(rf"\s{re.escape(inst)}/{pin} \(", line):
            before = next(l for l in reversed(lines[:index]) if re.search(rf"\s{re.escape(inst)}/\w+ \(", l))
            after = lines[index + 1]
            return before, line, after
    raise SystemExit(f"eco_gate_delays.py: no path through {inst}/{pin} in the report")


def numbers(line):
    return [float(value) for value in re.findall(r"-?\d+\.\d+", line.split("^")[0].split("v ")[0])]


def pin_nets(text):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    found = {}
    for record in re.finditer(r"^    - (\S+) (.*?);\n", section.group(1), re.M | re.S):
        head = record.group(2).split(" + ")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            found[(inst, pin)] = record.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the layout session's eco_gate_delays.rpt")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    nets = pin_nets(text)
    report = Path(args.report).read_text()
    sections = re.split(r"^spare ", report, flags=re.M)[1:]
    if not sections:
        raise SystemExit(f"eco_gate_delays.py: {args.report} holds no spare")
    kit = spare_pitch.Kit(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    resistance, capacitance = kit.wire_rc()

    print(f"{'spare':20} {'kind':8} {'output net':18} {'routed um':>9} {'load fF':>8} {'slew in ps':>10} "
          f"{'sign-off ps':>11} {'model ps':>8} {'difference ps':>13}")
    for section in sections:
        head, body = section.split("\n", 1)
        name, inst, pin = head.split()
        master = re.search(rf"\s{re.escape(inst)}/{pin} \((\S+)\)", body)
        if not master:
            raise SystemExit(f"eco_gate_delays.py: no path through {inst}/{pin} in {args.report}")
        kind = re.sub(r"_ASAP7.*$", "", master.group(1))
        before, line, after = path_lines(body, inst, pin)
        cap, slew_out, delay_cell = numbers(line)[:3]
        slew_in = numbers(before)[0]
        wire = numbers(after)[1]
        net = nets.get((inst, pin))
        if net is None:
            raise SystemExit(f"eco_gate_delays.py: {inst}/{pin} is on no net of {args.def_file}")
        length = routed_length(text, net, units)
        pins = max(0.0, cap - capacitance * length)
        model = kit.cell(kind).delay(slew_in, cap) + resistance * length * (capacitance * length / 2 + pins)
        measured = delay_cell + wire
        print(f"{inst:20} {kind:8} {net:18} {length:9.2f} {cap:8.2f} {slew_in:10.1f} {measured:11.1f} {model:8.1f} "
              f"{measured - model:13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
