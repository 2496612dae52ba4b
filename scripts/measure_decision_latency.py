"""Simulates oce_part and fails when decision-in to statistics-written exceeds the limit."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=8, help="largest latency in clk cycles (the specification's 8)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif", "latency"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    sources = [os.path.join(ROOT, "rtl", "oce_pkg.sv")]
    sources += sorted(path for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")) if not path.endswith("oce_pkg.sv"))
    sources += sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
    sources += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.sv")))
    sources.append(os.path.join(ROOT, "scripts", "measure_decision_latency.sv"))

    os.makedirs(arguments.build, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--timescale", "1ns/1ps",
             "--top-module", "oce_latency_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Mdir", os.path.join(arguments.build, "obj"), "-o", "oce_latency_tb"] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        print("FAIL: the simulation did not build")
        return 1

    binary = os.path.join(arguments.build, "obj", "oce_latency_tb")
    try:
        result = subprocess.run([binary], capture_output=True, text=True, timeout=300, cwd=ROOT)
    except subprocess.TimeoutExpired:
        print("FAIL: the simulation timed out")
        return 1
    with open(os.path.join(arguments.build, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    latencies = [int(value) for value in re.findall(r"^LATENCY .* cycles (\d+)$", result.stdout, re.M)]
    missing = len(re.findall(r"^MISSING ", result.stdout, re.M))
    summary = re.search(r"^SUMMARY measured (\d+) missing (\d+) shortest (\d+) longest (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not summary or not latencies or int(summary.group(1)) != len(latencies):
        print(f"FAIL: no usable measurement (exit {result.returncode}, {len(latencies)} latencies)")
        return 1
    if missing:
        print(f"FAIL: {missing} decisions were never written to their bank")
        return 1

    longest = max(latencies)
    print(f"decision in to statistics written: {len(latencies)} lane updates, "
          f"shortest {min(latencies)}, longest {longest} cycles, limit {arguments.limit}")
    if longest > arguments.limit:
        print(f"FAIL: {longest} cycles is above the limit of {arguments.limit}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
