#!/usr/bin/env python3
"""Verdict of the flat timing runs: every mode and corner present, no negative slack."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            path = f"{args.dir}/{mode}_{corner}.rpt"
            try:
                line = open(path).read().strip()
            except OSError:
                print(f"{mode} {corner}: no report ({path})")
                failed += 1
                continue
            match = re.fullmatch(rf"{mode} {corner} setup (-?[\d.]+) ps hold (-?[\d.]+) ps", line)
            if not match:
                print(f"{mode} {corner}: unread report line: {line!r}")
                failed += 1
                continue
            setup, hold = float(match.group(1)), float(match.group(2))
            verdict = "pass" if setup >= 0 and hold >= 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{mode:8s} {corner:5s} setup {setup:9.1f} ps  hold {hold:9.1f} ps  {verdict}")
    print(f"flat timing: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
