#!/usr/bin/env python3
"""Worst endpoints of the statistics loop under two delay models, side by side."""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?[\d.]+)$")


def endpoints(path):
    """{endpoint pin: (slack in ps, startpoint pin)} of one flat session's setup listing."""
    found = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("Startpoint"):
        raise SystemExit(f"loop_paths.py: {path}: no endpoint listing")
    for line in lines[2:]:
        if not line.strip() or "(input)" in line or "(output)" in line:
            continue
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"loop_paths.py: {path}: unparsed line: {line}")
        start, _, end, _, slack = match.groups()
        found[end] = (float(slack), start)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-model", required=True, help="setup endpoints with one input switching at a time")
    parser.add_argument("--router-model", required=True, help="setup endpoints with the router's own delay model")
    parser.add_argument("--pattern", action="append", required=True, help="regular expression of loop endpoints")
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()

    signoff = endpoints(args.signoff_model)
    router = endpoints(args.router_model)
    patterns = [re.compile(pattern) for pattern in args.pattern]
    loop = [end for end in router if any(pattern.search(end) for pattern in patterns)]
    if not loop:
        raise SystemExit("loop_paths.py: no endpoint matches the patterns")
    missing = [end for end in loop if end not in signoff]
    if missing:
        raise SystemExit(f"loop_paths.py: {len(missing)} loop endpoints only under the router's model, such as {missing[0]}")

    print(f"{'router (ps)':>11} {'sign-off (ps)':>13} {'difference':>10}  endpoint, from")
    for end in sorted(loop, key=lambda end: router[end][0])[:args.count]:
        print(f"{router[end][0]:11.1f} {signoff[end][0]:13.1f} {router[end][0] - signoff[end][0]:10.1f}  {end}, from {router[end][1]}")
    worst_router = min(router[end][0] for end in loop)
    worst_signoff = min(signoff[end][0] for end in loop)
    print(f"worst loop endpoint: {worst_router:.1f} ps under the router's model, {worst_signoff:.1f} ps under sign-off's, "
          f"of {len(loop)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
