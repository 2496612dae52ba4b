#!/usr/bin/env python3
"""Hold buffers' share of the standard cell area in a placed or routed DEF."""
import argparse
import fnmatch
import re
import sys

SKIP_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SPARE_PREFIX = "spare_"


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEFs")
    parser.add_argument("--pattern", default="hold*", help="instance names of the hold buffers")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share in percent")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    text = open(args.def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        print(f"{args.def_file}: no COMPONENTS section")
        return 1

    # Standard cells of the function, without macros, partitions, taps, fill, decaps and spares
    total = 0.0
    hold = 0.0
    count = 0
    spares = 0
    decaps = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if not master.endswith(("_R", "_L", "_SL")):
            continue
        if master.startswith("DECAP"):
            decaps += 1
            continue
        if name.startswith(SPARE_PREFIX):
            spares += 1
            continue
        if master.startswith(SKIP_PREFIXES):
            continue
        if master not in sizes:
            print(f"{args.def_file}: no size for {master}")
            return 1
        total += sizes[master]
        if fnmatch.fnmatchcase(name, args.pattern):
            hold += sizes[master]
            count += 1
    print(f"{args.def_file}: left out {spares} spare cells and {decaps} decaps")
    if total == 0.0:
        print(f"{args.def_file}: no standard cells found")
        return 1

    share = 100.0 * hold / total
    verdict = "pass" if share < args.limit else "FAIL"
    print(f"{args.def_file}: {count} hold buffers, {hold:.1f} of {total:.1f} um2, {share:.2f}% "
          f"against under {args.limit:g}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
