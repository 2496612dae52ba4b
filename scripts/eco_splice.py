#!/usr/bin/env python3
"""Puts the routed wiring of an ECO's changed nets, from the router's scratch DEF, into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path


def net_records(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no NETS section")
    records = {}
    for record in re.finditer(r"^    - (\S+) .*?;\n", match.group(2), re.M | re.S):
        records[record.group(1)] = record.group(0)
    return match, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with every net regular and the changed nets unrouted")
    parser.add_argument("routed", help="the router's DEF, in which only the changed nets are regular")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    patched = Path(args.patched).read_text()
    routed = Path(args.routed).read_text()
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    section, patched_records = net_records(patched, args.patched)
    _, routed_records = net_records(routed, args.routed)

    body = section.group(2)
    unrouted = []
    for name in names:
        if name not in patched_records or name not in routed_records:
            sys.exit(f"eco_splice.py: net {name} is missing from {args.patched if name not in patched_records else args.routed}")
        record = routed_records[name]
        if "+ ROUTED" not in record:
            unrouted.append(name)
        body = body.replace(patched_records[name], record, 1)
    text = patched[:section.start(2)] + body + patched[section.end(2):]
    Path(args.out).write_text(text)
    print(f"eco_splice: {len(names)} nets spliced, {len(unrouted)} without wiring ({', '.join(unrouted[:6])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
