#!/usr/bin/env python3
"""Every partition endpoint's worst setup and hold slack, alone against each instance in flat timing.

A register-to-register endpoint, whose worst path starts at a register of the same partition both
alone and in place, shares the partition's clock pin with its launch, so the context should not
move it: it fails when flat timing reads it more than the limit worse. Endpoints whose worst path
starts or ends at a partition port are listed, not judged, since the clock latency check bounds them.
"""
import argparse
import statistics
import sys

CHECKS = ("setup", "hold")


def read_summary(path):
    """{endpoint: (startpoint, slack ps)} from a summary of worst paths, one per endpoint and group."""
    paths = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("Startpoint") or not lines[1].startswith("---"):
        raise ValueError(f"{path}: no summary header")
    for line in lines[2:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[1].startswith("(") or not fields[3].startswith("("):
            raise ValueError(f"{path}: unread line {line!r}")
        start, end = fields[0], fields[2]
        try:
            slack = float(fields[4])
        except ValueError:
            raise ValueError(f"{path}: unread slack in {line!r}") from None
        if end not in paths or slack < paths[end][1]:
            paths[end] = (start, slack)
    if not paths:
        raise ValueError(f"{path}: no endpoints")
    return paths


def compare(alone, flat, instance, limit):
    """Rows of (endpoint, difference, judged, slacks and startpoints) for one instance, and the
    register endpoints missing in flat."""
    prefix = instance + "/"
    rows, missing = [], []
    for end, (start, slack) in alone.items():
        flat_path = flat.get(prefix + end)
        # A partition output port is no endpoint in place: its path goes on into the top.
        if "/" not in end:
            continue
        if flat_path is None:
            # A register's path that is timed alone must be timed in place too.
            if "/" in start:
                missing.append(end)
            continue
        flat_start, flat_slack = flat_path
        judged = "/" in start and flat_start.startswith(prefix)
        rows.append((end, flat_slack - slack, judged, slack, flat_slack, start, flat_start))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--alone", required=True, help="folder with alone_MODE_CORNER.{setup,hold}_endpoints")
    parser.add_argument("--flat", required=True, help="folder with MODE_CORNER.rpt.{setup,hold}_endpoints")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest loss in place, ps")
    parser.add_argument("--listing", help="file for the port endpoints, which are listed and not judged")
    args = parser.parse_args()

    listing = open(args.listing, "w") if args.listing else None
    failures = []
    errors = 0
    print(f"{'instance':10s} {'mode':8s} {'corner':6s} {'check':6s} {'compared':>8s} {'judged':>7s} "
          f"{'worst':>8s} {'mean':>7s} {'ports worst':>11s}  verdict")
    for mode in args.modes:
        for corner in args.corners:
            for check in CHECKS:
                try:
                    alone = read_summary(f"{args.alone}/alone_{mode}_{corner}.{check}_endpoints")
                    flat = read_summary(f"{args.flat}/{mode}_{corner}.rpt.{check}_endpoints")
                except (OSError, ValueError) as error:
                    print(f"ERROR {mode} {corner} {check}: {error}")
                    errors += 1
                    continue
                for instance in args.instances:
                    rows, missing = compare(alone, flat, instance, args.limit)
                    judged = [row[1] for row in rows if row[2]]
                    ports = [row[1] for row in rows if not row[2]]
                    for end, difference, is_judged, slack, flat_slack, start, flat_start in rows:
                        if not is_judged and listing:
                            listing.write(f"{instance} {mode} {corner} {check} {end} alone {slack:.1f} from {start} "
                                          f"in place {flat_slack:.1f} from {flat_start}\n")
                    if not judged:
                        print(f"ERROR {instance} {mode} {corner} {check}: no register-to-register endpoint compared")
                        errors += 1
                        continue
                    worse = [(row[1], row[0]) for row in rows if row[2] and row[1] < -args.limit]
                    verdict = "FAIL" if worse or missing else "pass"
                    port_worst = f"{min(ports):11.1f}" if ports else f"{'-':>11s}"
                    print(f"{instance:10s} {mode:8s} {corner:6s} {check:6s} {len(rows):8d} {len(judged):7d} "
                          f"{min(judged):8.1f} {statistics.fmean(judged):7.2f} {port_worst}  {verdict}")
                    for difference, end in sorted(worse)[:5]:
                        failures.append(f"FAIL {instance} {mode} {corner} {check} {end} "
                                        f"{difference:.1f} ps worse in place ({len(worse)} endpoints)")
                    for end in missing[:5]:
                        failures.append(f"FAIL {instance} {mode} {corner} {check} {end} "
                                        f"timed alone but not in place ({len(missing)} endpoints)")
    if listing:
        listing.close()
    for line in failures:
        print(line)
    verdict = "FAIL" if failures or errors else "pass"
    print(f"endpoint comparison: {verdict} (limit {args.limit:g} ps on register-to-register endpoints)")
    return 1 if failures or errors else 0


if __name__ == "__main__":
    sys.exit(main())
