#!/usr/bin/env python3
"""Design file of a patched copy: the level's design file with its RTL and bench paths moved into the copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE",
                        help="a bench define that the change sets, such as the IDCODE version")
    parser.add_argument("--plusargs", action="append", default=[], help="a bench run that the change adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copied = ("rtl/", "tb/")

    def moved(path):
        if path == "tb" or path.startswith(copied):
            target = f"{args.source}/{path}"
            if not Path(target).exists():
                sys.exit(f"eco_design.py: {target} is not in the copy")
            return target
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]

    defines = bench.setdefault("defines", {})
    for setting in args.bench_define:
        name, _, value = setting.partition("=")
        if name not in defines or not value:
            sys.exit(f"eco_design.py: {setting} does not name a bench define of {args.design} with a value")
        defines[name] = value
    for plusargs in args.plusargs:
        if plusargs in bench["plusargs"]:
            sys.exit(f"eco_design.py: {plusargs} is already a bench run")
        bench["plusargs"].append(plusargs)

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
