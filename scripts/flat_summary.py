#!/usr/bin/env python3
"""Verdict of the flat timing runs: every mode and corner present, no negative slack.

tdo's slack stands on a line of its own; a negative one passes only as a miss listed in the
pending file, and a listed row with nothing negative under it fails.
"""
import argparse
import re
import sys

PENDING_KEY = "flat_timing_tdo"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        rows = [line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")]
    except OSError:
        rows = []
    tdo_listed = PENDING_KEY in rows

    failed = 0
    tdo_slacks = []
    for mode in args.modes:
        for corner in args.corners:
            path = f"{args.dir}/{mode}_{corner}.rpt"
            try:
                lines = open(path).read().strip().split("\n")
            except OSError:
                print(f"{mode} {corner}: no report ({path})")
                failed += 1
                continue
            line = lines[0]
            match = re.fullmatch(rf"{mode} {corner} setup (-?[\d.]+) ps hold (-?[\d.]+) ps", line)
            if not match:
                print(f"{mode} {corner}: unread report line: {line!r}")
                failed += 1
                continue
            setup, hold = float(match.group(1)), float(match.group(2))
            verdict = "pass" if setup >= 0 and hold >= 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{mode:8s} {corner:5s} setup {setup:9.1f} ps  hold {hold:9.1f} ps  {verdict}")
            for extra in lines[1:]:
                tdo = re.fullmatch(rf"{mode} {corner} tdo setup (-?[\d.]+) ps", extra)
                if not tdo:
                    print(f"{mode} {corner}: unread report line: {extra!r}")
                    failed += 1
                    continue
                tdo_slacks.append(float(tdo.group(1)))
                print(f"{mode:8s} {corner:5s} tdo setup {float(tdo.group(1)):9.1f} ps")
    missed = [slack for slack in tdo_slacks if slack < 0]
    if missed and tdo_listed:
        print(f"tdo: worst setup {min(missed):.1f} ps, a miss listed in {args.pending} as {PENDING_KEY}")
    elif missed:
        print(f"tdo: worst setup {min(missed):.1f} ps, FAIL: not listed in {args.pending} as {PENDING_KEY}")
        failed += 1
    elif tdo_listed:
        print(f"tdo: FAIL: {args.pending} lists {PENDING_KEY}, but no tdo setup slack is negative")
        failed += 1
    print(f"flat timing: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
