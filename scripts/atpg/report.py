#!/usr/bin/env python3
"""Coverage report of a die's test program from the generator's summaries."""

import argparse
import json
import sys

CLASSES = ("detected", "chain", "possible", "untestable", "aborted", "not targeted", "tied", "unused", "redundant")
UNDETECTABLE = ("tied", "unused", "redundant")
CAUSES = ("macro", "constraint", "setup", "io", "combined", "launch", "clock", "other")
PARTITIONS = ("u_part_xi", "u_part_xq", "u_part_yi", "u_part_yq")


def coverage(classes):
    total = sum(classes.values())
    detected = classes.get("detected", 0) + classes.get("chain", 0)
    undetectable = sum(classes.get(name, 0) for name in UNDETECTABLE)
    test = detected / (total - undetectable) if total > undetectable else 0.0
    fault = detected / total if total else 0.0
    return total, detected, test, fault


def percent(value):
    return f"{100.0 * value:.2f}%"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def merged_units(units):
    """The four partition instances' units added up, beside the top's."""
    merged = {}
    for key, classes in units.items():
        level, unit = key.split(":", 1)
        name = f"partition {unit}" if level in PARTITIONS else f"top {unit}"
        target = merged.setdefault(name, {})
        for fault_class, count in classes.items():
            target[fault_class] = target.get(fault_class, 0) + count
    return merged


def levels(units):
    merged = {}
    for key, classes in units.items():
        level = key.split(":", 1)[0]
        target = merged.setdefault(level, {})
        for fault_class, count in classes.items():
            target[fault_class] = target.get(fault_class, 0) + count
    return merged


def test_time_us(patterns, chain_length, shift_ns, period_ps, model, setup_cycles, tck_ns):
    """Set-up, the chain test, each pattern's load and capture, and the last unload."""
    settle = 2 * shift_ns
    pulses = (2 if model == "transition" else 1) * period_ps / 1000.0
    load = chain_length * shift_ns
    flush = (chain_length + 4) * shift_ns
    total_ns = setup_cycles * tck_ns + flush + patterns * (load + settle + pulses) + load
    return total_ns / 1000.0


def section(summary, args):
    lines = []
    total, detected, test, fault = coverage(summary["classes"])
    assumption = "functional ports controllable and observed" if summary["io"] == "free" else \
        "functional inputs unknown, outputs unobserved"
    macros = "macro bypass (planning model)" if summary["macros"] == "bypass" else "macros as black boxes"
    lines.append(f"{summary['model']} faults, {assumption}, {macros}")
    lines.append("")
    lines.append(f"patterns          {summary['patterns']}")
    lines.append(f"faults            {total}")
    lines.append(f"test coverage     {percent(test)}  (detected and chain over faults less tied, unused, redundant)")
    lines.append(f"fault coverage    {percent(fault)}")
    lines.append(f"pattern digest    {summary['patterns_sha256']}")
    minutes = summary["total_seconds"] / 60.0
    lines.append(f"generator         {minutes:.1f} min at {summary['threads']} threads, "
                 f"{summary['peak_memory_mb']:.0f} MB peak, seed {summary['seed']}, "
                 f"backtrack limit {summary['backtrack_limit']} ({summary['proof_backtrack_limit']} in class proofs)")
    if summary.get("pattern_cap"):
        lines.append(f"pattern cap       {summary['pattern_cap']}")
    lines.append("")
    rows = []
    for name in CLASSES:
        count = summary["classes"].get(name, 0)
        rows.append((name, count, percent(count / total if total else 0.0)))
    for name in sorted(set(summary["classes"]) - set(CLASSES)):
        count = summary["classes"][name]
        rows.append((name, count, percent(count / total if total else 0.0)))
    lines += table(("class", "faults", "share"), rows)
    lines.append("")
    causes = summary.get("untestable_causes", {})
    rows = [(name, causes.get(name, 0)) for name in CAUSES if causes.get(name, 0)]
    rows.append(("aborted", summary["classes"].get("aborted", 0)))
    rows.append(("possibly detected (unknown at the observing flop)", summary["classes"].get("possible", 0)))
    lines += table(("cause of a fault left undetected", "faults"), rows)
    lines.append("")
    rows = []
    for name, classes in sorted(levels(summary["units"]).items()):
        count, found, unit_test, _ = coverage(classes)
        rows.append((name, count, found, percent(unit_test)))
    lines += table(("level", "faults", "detected", "test coverage"), rows)
    lines.append("")
    rows = []
    for name, classes in sorted(merged_units(summary["units"]).items()):
        count, found, unit_test, _ = coverage(classes)
        untestable = classes.get("untestable", 0) + classes.get("aborted", 0) + classes.get("possible", 0)
        rows.append((name, count, found, untestable, percent(unit_test)))
    lines += table(("unit", "faults", "detected", "undetected", "test coverage"), rows)
    lines.append("")
    time_us = test_time_us(summary["patterns"], args.chain_length, args.shift_ns, summary["period_ps"],
                           summary["model"], args.setup_cycles, args.tck_ns)
    lines.append(f"test time         {time_us / 1000.0:.2f} ms at a {args.shift_ns:g} ns shift over "
                 f"{args.chain_length} flops, {summary['period_ps']} ps capture")
    shift = summary.get("shift_toggle_rate")
    lines.append(f"toggle rates      capture {summary['capture_toggle_rate']:.3f}, shift "
                 + (f"{shift:.3f}" if shift is not None else "not measured (no chain order)")
                 + (f" a flop a cycle, against {args.workload_toggle:.3f} in the workload" if args.workload_toggle else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--chain-length", type=int, required=True)
    parser.add_argument("--shift-ns", type=float, default=5.0)
    parser.add_argument("--tck-ns", type=float, default=20.0)
    parser.add_argument("--setup-cycles", type=int, default=0)
    parser.add_argument("--workload-toggle", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for path in args.summaries:
        with open(path) as handle:
            summary = json.load(handle)
        if not lines:
            lines.append(f"Test program of {summary['die']} (IDCODE {summary['idcode']}), from {path}")
            lines.append("")
        lines += section(summary, args)
        lines += ["", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
