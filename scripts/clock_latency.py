#!/usr/bin/env python3
"""Clock latency at each partition's port registers against the top's registers, from flat timing."""
import argparse
import re
import sys

LINE = re.compile(r"(\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)")


def read_report(path):
    groups = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = LINE.fullmatch(line)
        if not match:
            raise ValueError(f"unread line {line!r}")
        name, count = match.group(1), int(match.group(2))
        if count == 0:
            raise ValueError(f"{name}: no registers found")
        groups[name] = tuple(float(match.group(k)) for k in (3, 4, 5))
    if "top" not in groups or len(groups) < 2:
        raise ValueError("the top's registers or the partitions are missing")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="flat timing folder with latency_CORNER.rpt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True,
                        help="largest offset of a partition's mean from the top's mean, ps")
    args = parser.parse_args()

    failed = 0
    print(f"{'corner':6s} {'group':10s} {'min':>7s} {'mean':>7s} {'max':>7s} {'offset':>7s}  verdict")
    for corner in args.corners:
        path = f"{args.dir}/latency_{corner}.rpt"
        try:
            groups = read_report(path)
        except (OSError, ValueError) as error:
            print(f"{corner}: {path}: {error}")
            failed += 1
            continue
        top_mean = groups["top"][1]
        means = []
        for name, (low, mean, high) in groups.items():
            offset = mean - top_mean
            verdict = ""
            if name.startswith("register:"):
                # A register that a metal change added must lie among the top's own
                inside = groups["top"][0] <= mean <= groups["top"][2]
                verdict = "among the top's registers" if inside else "FAIL, outside the top's registers"
                failed += not inside
            elif name != "top":
                means.append(mean)
                verdict = "pass" if abs(offset) <= args.bound else "FAIL"
                failed += verdict == "FAIL"
            print(f"{corner:6s} {name:10s} {low:7.1f} {mean:7.1f} {high:7.1f} {offset:+7.1f}  {verdict}")
        means = means or [top_mean]
        print(f"{corner:6s} skew between the partitions' means {max(means) - min(means):.1f} ps, "
              f"largest offset from the top {max(abs(m - top_mean) for m in means):.1f} ps")
    print(f"clock latency at the partitions: {'FAIL' if failed else 'pass'} (bound {args.bound:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
