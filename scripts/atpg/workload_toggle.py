#!/usr/bin/env python3
"""Flop toggle rate of the sustained workload, from the sign-off's activity of each level."""

import argparse
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ENTRY.match(line)
            if not match:
                continue
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        raise SystemExit(f"FAIL: {path} has no activity for clk")
    return rates


def flop_toggles(rates):
    """Mean toggles per clk cycle over the QN pins of the level's flops."""
    frequency = rates["clk"] / 2.0
    values = [rate / frequency for name, rate in rates.items() if name.endswith(".QN")]
    if not values:
        raise SystemExit("FAIL: no flop output in the activity")
    return sum(values) / len(values), len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="activity of the partition")
    parser.add_argument("--top", required=True, help="activity of the top")
    parser.add_argument("--instances", type=int, default=4)
    args = parser.parse_args()

    part_rate, part_flops = flop_toggles(read_activity(args.partition))
    top_rate, top_flops = flop_toggles(read_activity(args.top))
    flops = args.instances * part_flops + top_flops
    die_rate = (args.instances * part_flops * part_rate + top_flops * top_rate) / flops
    print(f"partition  {part_flops} flops  {part_rate:.4f} toggles a cycle")
    print(f"top        {top_flops} flops  {top_rate:.4f} toggles a cycle")
    print(f"die        {flops} flops  {die_rate:.4f} toggles a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
