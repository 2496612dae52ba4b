#!/usr/bin/env python3
"""Manifest of the hand-off views, or the plain SDC files that a layout's views ship for its sign-off modes."""

import argparse
import csv
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

LIB_CORNERS = ("ss", "tt", "ff")
COLUMNS = ("level", "layout", "kind", "corner", "mode", "file", "bytes", "sha256", "source", "signoff_run", "commit",
           "views_run", "rtl_as_signed_off")
NO_RUN = "not given"


class ViewError(Exception):
    pass


def mode_sdcs(config, level):
    """{mode: the project's SDC of that mode} for every sign-off mode of a layout of a level."""
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        raise ViewError(f"{config}: no [[mode]]")
    found = {}
    for mode in modes:
        # The views ship one plain SDC for each mode, written from the mode's own file.
        expected = Path("flow/sdc") / f"{level}_{mode['name']}.sdc"
        if [Path(path) for path in mode["sdc"]] != [expected]:
            raise ViewError(f"{config}: mode {mode['name']} reads {mode['sdc']}, not {expected} alone")
        if not expected.is_file():
            raise ViewError(f"{config}: mode {mode['name']} reads {expected}, which does not exist")
        found[mode["name"]] = expected
    return found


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


def expected_views(level, layouts, flow, run, scan_level):
    """Rows of every view of a level, from its layout and that layout's sign-off run, keyed by the file's
    path under the views folder."""
    rows = {}
    layout = layouts[level]

    # Sign-off's report names a flow file by its path under build/flow.
    def add(name, kind, source, corner="", mode="", flow_file=None):
        rows[f"{level}/{name}"] = {"level": level, "layout": layout, "kind": kind, "corner": corner, "mode": mode,
                                   "source": str(flow / layout / flow_file if flow_file else source),
                                   "signoff_run": str(run),
                                   "recorded_as": f"build/flow/{layout}/{flow_file}" if flow_file else str(source)}

    add(f"{level}.gds", "gds", None, flow_file="final.gds")
    add(f"{level}.v", "netlist", run / "layout" / "final.v")
    add(f"{level}.lef", "lef", None, flow_file=f"{level}.lef")
    for corner in LIB_CORNERS:
        name = f"{level}_{corner}.lib"
        add(name, "liberty", None, corner=corner, flow_file=name)

    extracted = sorted((run / "parasitics").glob("*.spef"))
    if not extracted:
        raise ViewError(f"{run}/parasitics holds no SPEF")
    for spef in extracted:
        corner = spef.stem.lower()
        add(f"{level}_{corner}.spef", "spef", spef, corner=corner)

    # A plain SDC is written from the project's SDC of its mode, which is what sign-off read.
    for mode, path in mode_sdcs(Path("signoff") / f"{layout}.toml", level).items():
        add(f"sdc/{path.name}", "sdc", None, mode=mode, flow_file=f"sdc/{path.name}")
        rows[f"{level}/sdc/{path.name}"]["written_from"] = str(path)

    if level == scan_level:
        add(f"{level}_scan_chains.txt", "scan-chains", " ".join(str(flow / name / "final.def") for name in layouts.values()))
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
    parser.add_argument("--sdc-files", metavar="CONFIG",
                        help="print the plain SDC files of a sign-off configuration's modes, under the folder of "
                             "its layout (the configuration's name) in --flow")
    parser.add_argument("--level", help="with --sdc-files, the level whose SDCs they are; by default the layout")
    parser.add_argument("--views", type=Path, help="views folder, one subfolder a level")
    parser.add_argument("--flow", type=Path, default=Path("build/flow"), help="flow results, one subfolder a layout")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off runs, one a layout")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=LAYOUT",
                        help="layout of a level in --flow, and its sign-off run and configuration, if not the level's own")
    parser.add_argument("--scan-chains", metavar="LEVEL", help="level whose folder holds the scan chain listing")
    parser.add_argument("--run", default="", help="name of the run that made the views")
    parser.add_argument("--test-program", type=Path, metavar="DIR",
                        help="the die's test program (the generator's folder), whose STIL and coverage report "
                             "the views carry under test_program/")
    parser.add_argument("levels", nargs="*")
    args = parser.parse_args()

    if args.sdc_files:
        layout = Path(args.sdc_files).stem
        try:
            modes = mode_sdcs(args.sdc_files, args.level or layout)
        except (ViewError, OSError, KeyError) as error:
            print(f"views_manifest.py: {error}", file=sys.stderr)
            return 1
        print(" ".join(str(args.flow / layout / "sdc" / path.name) for path in modes.values()))
        return 0
    if not args.views or not args.levels:
        parser.error("give --sdc-files, or --views and the levels")
    layouts = {level: level for level in args.levels}
    for pair in args.layout:
        level, _, layout = pair.partition("=")
        if level not in layouts or not layout:
            parser.error(f"--layout {pair}: give LEVEL=LAYOUT for one of {' '.join(args.levels)}")
        layouts[level] = layout

    manifest = args.views / "MANIFEST.csv"
    manifest.unlink(missing_ok=True)
    run_name = args.run.strip()
    if not run_name:
        print(f"note: no run named (VIEWS_RUN), so the manifest gives '{NO_RUN}'", file=sys.stderr)
    faults = []
    rows = {}
    recorded = {}
    try:
        revision = commit()
        for level in args.levels:
            run = args.signoff / layouts[level]
            level_rows = expected_views(level, layouts, args.flow, run, args.scan_chains)
            inputs = signoff_inputs(run)
            for path, digest in inputs.items():
                if recorded.setdefault(path, digest) != digest and path.startswith("build/flow/"):
                    faults.append(f"the sign-off runs read different versions of {path}")

            # The commit names the views' RTL only where the run read the RTL that the tree holds.
            drift = rtl_drift(Path("signoff") / f"{layouts[level]}.toml", inputs)
            if drift:
                print(f"note: {run} read other versions of {len(drift)} RTL files than the tree at {revision} "
                      f"holds: {' '.join(drift)}", file=sys.stderr)
            for row in level_rows.values():
                row["rtl_as_signed_off"] = "no" if drift else "yes"
            rows.update(level_rows)
    except (ViewError, OSError, KeyError) as error:
        print(f"views_manifest.py: {error}", file=sys.stderr)
        return 1

    # The test program: its STIL of each fault model and its coverage report
    if args.test_program:
        top = args.levels[-1]
        for name, kind, source in ((f"{top}_stuck.stil.gz", "stil", "stuck/program.stil.gz"),
                                   (f"{top}_transition.stil.gz", "stil", "transition/program.stil.gz"),
                                   (f"{top}_test_coverage.rpt", "coverage", "coverage.rpt")):
            rows[f"test_program/{name}"] = {"level": top, "layout": layouts[top], "kind": kind, "corner": "",
                                            "mode": "", "source": str(args.test_program / source),
                                            "signoff_run": "", "recorded_as": str(args.test_program / source),
                                            "rtl_as_signed_off": "-"}

    # Every expected view is present and not empty, and nothing else lies in the folder.
    for name, row in rows.items():
        path = args.views / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        else:
            row.update(file=name, bytes=path.stat().st_size, sha256=sha256(path), commit=revision,
                       views_run=run_name or NO_RUN)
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
        source = row.get("written_from")
        if source and source not in recorded:
            faults.append(f"sign-off recorded no checksum of {source}, from which {row['source']} is written")
        elif source and sha256(source) != recorded[source]:
            faults.append(f"{source}, from which {row['source']} is written, differs from the one that sign-off read")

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
    taken = ", ".join(f"{level} from {layouts[level]}" for level in args.levels)
    print(f"{len(rows)} views ({taken}) at {revision}, run {run_name or NO_RUN}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
