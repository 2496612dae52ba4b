#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""
import argparse
import re
import sys

SKIP_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "FILL")
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        print(f"{args.def_file}: no COMPONENTS section")
        return 1
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)

    # Standard cells of the function by threshold flavour, without taps, fill, decaps and spares
    cells = []
    spares = 0
    decaps = 0
    for name, master in components:
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            continue
        if master.startswith("DECAP"):
            decaps += 1
        elif name.startswith(SPARE_PREFIX):
            spares += 1
        elif not master.startswith(SKIP_PREFIXES):
            cells.append(master)
    print(f"{args.def_file}: left out {spares} spare cells and {decaps} decaps")
    if not cells:
        print(f"{args.def_file}: no standard cells found")
        return 1
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{args.def_file}: {slvt} SLVT of {len(cells)} standard cells, {share:.1f}% (limit {args.limit:.0f}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
