#!/usr/bin/env python3
"""Manifest of the hand-off views, or the list of SDC files that a level's sign-off modes read."""

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
SOURCE_BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.\-]+)\]$")
SOURCE_ABSOLUTE = re.compile(r"^/\S+$")

REQUIRED_LIB_CORNERS = ("ss", "ff")
OPTIONAL_LIB_CORNERS = ("tt",)
COLUMNS = ("level", "kind", "corner", "mode", "file", "bytes", "sha256", "source", "signoff_run", "commit",
           "rtl_as_signed_off")


class ViewError(Exception):
    pass


def mode_sdc_files(config):
    """SDC files of every sign-off mode, with the files they source: {path: (kind, modes)} and the outside files."""
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        raise ViewError(f"{config}: no [[mode]]")
    files = {}
    outside = set()
    for mode in modes:
        pending = [(Path(path), "sdc") for path in mode["sdc"]]
        while pending:
            path, kind = pending.pop(0)
            entry = files.setdefault(path, (kind, []))
            if mode["name"] in entry[1]:
                continue
            entry[1].append(mode["name"])
            if not path.is_file():
                raise ViewError(f"{config}: mode {mode['name']} reads {path}, which does not exist")
            for number, line in enumerate(path.read_text().splitlines(), 1):
                match = SOURCE.match(line)
                if not match or line.lstrip().startswith("#"):
                    continue
                argument = match.group(1)
                if SOURCE_BESIDE.match(argument):
                    pending.append((path.parent / SOURCE_BESIDE.match(argument).group(1), "sdc-source"))
                elif SOURCE_ABSOLUTE.match(argument):
                    outside.add(argument)
                else:
                    raise ViewError(f"{path}:{number}: cannot follow 'source {argument}'")
    return files, sorted(outside)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ViewError(f"git: {error}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def expected_views(level, views, flow, run, scan_level, levels):
    """Rows of every view of a level, keyed by the file's path under the views folder."""
    rows = {}

    # Sign-off's report names a flow file by its path under build/flow.
    def add(name, kind, source, corner="", mode="", flow_file=None):
        rows[f"{level}/{name}"] = {"level": level, "kind": kind, "corner": corner, "mode": mode,
                                   "source": str(flow / level / flow_file if flow_file else source),
                                   "signoff_run": str(run),
                                   "recorded_as": f"build/flow/{level}/{flow_file}" if flow_file else str(source)}

    add(f"{level}.gds", "gds", None, flow_file="final.gds")
    add(f"{level}.v", "netlist", run / "layout" / "final.v")
    add(f"{level}.lef", "lef", None, flow_file=f"{level}.lef")
    for corner in REQUIRED_LIB_CORNERS + OPTIONAL_LIB_CORNERS:
        name = f"{level}_{corner}.lib"
        if corner in REQUIRED_LIB_CORNERS or (views / level / name).exists():
            add(name, "liberty", None, corner=corner, flow_file=name)

    extracted = sorted((run / "parasitics").glob("*.spef"))
    if not extracted:
        raise ViewError(f"{run}/parasitics holds no SPEF")
    for spef in extracted:
        corner = spef.stem.lower()
        add(f"{level}_{corner}.spef", "spef", spef, corner=corner)

    files, outside = mode_sdc_files(Path("signoff") / f"{level}.toml")
    for path, (kind, modes) in files.items():
        add(f"sdc/{path.name}", kind, path, mode=" ".join(modes))
    for path in outside:
        print(f"note: the SDCs of {level} source {path}, which the views do not hold", file=sys.stderr)

    if level == scan_level:
        add(f"{level}_scan_chains.txt", "scan-chains", " ".join(str(flow / name / "final.def") for name in levels))
    return rows


def signoff_inputs(run):
    """Hashes of the files that a sign-off run read, as its report lists them."""
    report = run / "report.json"
    if not report.is_file():
        raise ViewError(f"{report} is missing")
    return json.loads(report.read_text())["inputs"]


def rtl_drift(config, inputs):
    """RTL files of a level's design that its sign-off run read in another version, or did not read."""
    with open(config, "rb") as handle:
        design = json.loads(Path(tomllib.load(handle)["design"]).read_text())
    return [path for path in design["files"] if inputs.get(path) != sha256(path)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc-files", metavar="CONFIG", help="print the SDC files of a sign-off configuration's modes")
    parser.add_argument("--views", type=Path, help="views folder, one subfolder a level")
    parser.add_argument("--flow", type=Path, default=Path("build/flow"), help="flow results, one subfolder a level")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off runs, one a level")
    parser.add_argument("--scan-chains", metavar="LEVEL", help="level whose folder holds the scan chain listing")
    parser.add_argument("levels", nargs="*")
    args = parser.parse_args()

    if args.sdc_files:
        try:
            files, _ = mode_sdc_files(args.sdc_files)
        except (ViewError, OSError, KeyError) as error:
            print(f"views_manifest.py: {error}", file=sys.stderr)
            return 1
        print(" ".join(str(path) for path in files))
        return 0
    if not args.views or not args.levels:
        parser.error("give --sdc-files, or --views and the levels")

    manifest = args.views / "MANIFEST.csv"
    manifest.unlink(missing_ok=True)
    faults = []
    rows = {}
    recorded = {}
    try:
        revision = commit()
        for level in args.levels:
            run = args.signoff / level
            level_rows = expected_views(level, args.views, args.flow, run, args.scan_chains, args.levels)
            inputs = signoff_inputs(run)
            for path, digest in inputs.items():
                if recorded.setdefault(path, digest) != digest and path.startswith("build/flow/"):
                    faults.append(f"the sign-off runs read different versions of {path}")

            # The commit names the views' RTL only where the run read the RTL that the tree holds.
            drift = rtl_drift(Path("signoff") / f"{level}.toml", inputs)
            if drift:
                print(f"note: {run} read other versions of {len(drift)} RTL files than the tree at {revision} "
                      f"holds: {' '.join(drift)}", file=sys.stderr)
            for row in level_rows.values():
                row["rtl_as_signed_off"] = "no" if drift else "yes"
            rows.update(level_rows)
    except (ViewError, OSError, KeyError) as error:
        print(f"views_manifest.py: {error}", file=sys.stderr)
        return 1

    # Every expected view is present and not empty, and nothing else lies in the folder.
    for name, row in rows.items():
        path = args.views / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        else:
            row.update(file=name, bytes=path.stat().st_size, sha256=sha256(path), commit=revision)
    for path in sorted(args.views.rglob("*")):
        name = path.relative_to(args.views).as_posix()
        if path.is_file() and name not in rows and path != manifest:
            faults.append(f"{name} is no view of this manifest")

    # The layouts in the flow folder, and the GDS and mode SDCs in the views, must be those
    # that the sign-off runs read. Sign-off names the flow's files under build/flow.
    for path, digest in recorded.items():
        if path.startswith("build/flow/"):
            local = args.flow / path.removeprefix("build/flow/")
            if not local.is_file():
                faults.append(f"{local} is missing, though sign-off read {path}")
            elif sha256(local) != digest:
                faults.append(f"{local} differs from the {path} that sign-off read")
    for row in rows.values():
        key = row["recorded_as"]
        if "sha256" in row and key in recorded and row["sha256"] != recorded[key]:
            faults.append(f"{row['file']} differs from the {key} that sign-off read")

    if faults:
        for fault in faults:
            print(f"views_manifest.py: {fault}", file=sys.stderr)
        print(f"views_manifest.py: {len(faults)} fault{'s' * (len(faults) > 1)}, no manifest written", file=sys.stderr)
        return 1

    with open(manifest, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for name in sorted(rows):
            writer.writerow(rows[name])
    print(f"{len(rows)} views of {' '.join(args.levels)} at {revision} listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
