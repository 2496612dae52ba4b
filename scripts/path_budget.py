#!/usr/bin/env python3
"""Where the time of a setup path goes, from a timing report with its input pins shown."""

import argparse
import re
import sys

# A point of the path: optional fanout, cap and slew, then delay, time, edge, pin and its cell
POINT = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
# A line of figures and a label, such as the clock network delay or the setup time
LABELLED = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([a-z][a-z ]*[a-z])\b")


class ReportError(Exception):
    pass


def paths(text):
    """Each path of the report between two clocked cells as (startpoint, endpoint, lines); port paths and
    max-delay paths are left out."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        clocked = not re.search(r"\((input|output) port", block) and "Path Group: path delay" not in block
        if start and end and "data arrival time" in block and clocked:
            found.append((start.group(1), end.group(1), block.splitlines()))
    return found


def budget(start, lines):
    """The arrival split into launch clock, clock-to-output, gates and wires, and the required time
    into period, capture clock, uncertainty, pessimism removal and setup. A wire is the delay into an
    input pin, and a gate the delay from a cell's input to its output."""
    figures = {"gates": 0.0, "wires": 0.0, "gate count": 0}
    side = "launch"
    launch = []
    capture_times = []
    for line in lines:
        if "data arrival time" in line and side == "launch":
            side = "capture"
            continue
        if "data required time" in line:
            side = "done"
            continue
        point = POINT.match(line)
        labelled = LABELLED.match(line)
        if side == "launch" and point:
            launch.append((float(point.group(1)), float(point.group(2)), point.group(4)))
        elif side == "capture":
            if point:
                capture_times.append(float(point.group(2)))
            elif labelled:
                label = labelled.group(3)
                delay, time = float(labelled.group(1)), float(labelled.group(2))
                if label.startswith("clock clk") or label == "clock":
                    figures["period"] = time
                elif label.startswith("clock network delay") or label.startswith("clock source latency"):
                    capture_times.append(time)
                elif label.startswith("clock uncertainty"):
                    figures["uncertainty"] = delay
                elif label.startswith("clock reconvergence pessimism"):
                    figures["pessimism"] = delay
                elif label.startswith("library setup time"):
                    figures["setup"] = delay
        elif side == "done" and line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            figures["slack"] = float(line.split()[0])
    for name in ("period", "setup", "slack"):
        if name not in figures:
            raise ReportError(f"{start}: the path has no {name}")

    clock_pin = next((index for index, (_, _, pin) in enumerate(launch) if pin.startswith(start + "/")), None)
    if clock_pin is None or clock_pin + 1 >= len(launch):
        raise ReportError(f"{start}: the startpoint's pins were not found")
    figures["launch clock"] = launch[clock_pin][1]
    figures["clock to output"] = launch[clock_pin + 1][0]
    previous = start
    for delay, _, pin in launch[clock_pin + 2:]:
        instance = pin.rsplit("/", 1)[0]
        if instance == previous:
            figures["gates"] += delay
            figures["gate count"] += 1
        else:
            figures["wires"] += delay
        previous = instance
    if not capture_times:
        raise ReportError(f"{start}: the capture clock's arrival was not found")
    figures["capture clock"] = capture_times[-1] - figures["period"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="timing report of setup paths with their input pins, delays in ps or ns")
    parser.add_argument("--scale", type=float, default=1.0, help="factor to ps (1000 for a report in ns)")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
        found = paths(text)
        if not found:
            raise ReportError("no path in the report")
        for start, end, lines in found:
            figures = budget(start, lines)
            print(f"{start} -> {end}")
            for name in ("period", "launch clock", "clock to output", "gates", "wires", "capture clock", "uncertainty",
                         "pessimism", "setup", "slack"):
                if name in figures:
                    value = figures[name] * args.scale
                    extra = f" in {figures['gate count']} gates" if name == "gates" else ""
                    print(f"  {name:16s} {value:8.1f} ps{extra}")
    except (ReportError, OSError) as error:
        print(f"path_budget.py: {args.report}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
