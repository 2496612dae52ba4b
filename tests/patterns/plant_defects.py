#!/usr/bin/env python3
"""Planted defects: draw faults from a generator's fault list, plant them in netlist copies, write
the simulation rows, and judge the results."""
import argparse
import csv
import gzip
import random
import re
import sys
from pathlib import Path

FAULT_COLUMNS = ["id", "instance", "pin", "model", "polarity", "class", "cause", "unit", "pattern", "node"]
PARTITION_INSTANCES = ("u_part_xi", "u_part_xq", "u_part_yi", "u_part_yq")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KINDS = {"sa0": "sa0", "sa1": "sa1", "str": "str", "stf": "stf"}
TABLE_COLUMNS = ["row", "id", "instance", "pin", "polarity", "class", "pattern", "site", "bench", "first", "last",
                 "plusarg"]


def fail(message):
    raise SystemExit(f"plant_defects: {message}")


# Faults

def read_faults(path):
    faults = []
    with gzip.open(path, "rt") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FAULT_COLUMNS:
            fail(f"{path}: header {header}, not {FAULT_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FAULT_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(FAULT_COLUMNS)}")
            fault = dict(zip(FAULT_COLUMNS, fields))
            if fault["polarity"] not in KINDS:
                fail(f"{path}:{number}: polarity {fault['polarity']!r}")
            fault["pattern"] = int(fault["pattern"])
            faults.append(fault)
    if not faults:
        fail(f"{path}: no faults")
    return faults


# Cells: direction of every pin

def read_pin_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    directions.setdefault(module, {})
                    continue
                if module is None:
                    continue
                if re.match(r"^\s*endmodule", line):
                    module = None
                    continue
                match = re.match(r"^\s*(input|output|inout)\b(.*)", line)
                if match:
                    text = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", match.group(2))
                    for name in re.findall(r"[A-Za-z_]\w*", text.split("//")[0]):
                        directions[module][name] = match.group(1)
    return directions


# Netlist copies

class Netlist:
    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.module = None
        self.statements = {}
        self.first_instance = None
        start = None
        name = None
        cell = None
        for index, line in enumerate(self.lines):
            if self.module is None:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    self.module = match.group(1)
                continue
            if start is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    start = index
                    cell = match.group(1)
                    name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
                    if self.first_instance is None:
                        self.first_instance = index
            if start is not None and line.rstrip().endswith(");"):
                self.statements[name] = (cell, start, index)
                start = None
        self.end = max(index for index, line in enumerate(self.lines) if line.strip() == "endmodule")
        self.wires = []
        self.defects = []

    def connection(self, name, pin):
        """Line index and the span of the connected expression of one pin."""
        cell, start, end = self.statements[name]
        token = f".{pin}("
        for index in range(start, end + 1):
            line = self.lines[index]
            position = line.find(token)
            if position < 0:
                continue
            begin = position + len(token)
            cursor = begin
            depth = 0
            while cursor < len(line):
                character = line[cursor]
                if character == "\\":
                    while cursor < len(line) and not line[cursor].isspace():
                        cursor += 1
                    continue
                if character in "({":
                    depth += 1
                elif character in ")}":
                    if depth == 0:
                        return index, begin, cursor
                    depth -= 1
                cursor += 1
            return None
        return None

    def plant(self, name, pin, direction, site):
        found = self.connection(name, pin)
        if found is None:
            return "pin not connected in the netlist"
        index, begin, end = found
        net = self.lines[index][begin:end].strip()
        if not net:
            return "pin left open"
        if net.startswith("{"):
            return "pin of a bus connection"
        wire = f"oce_defect_net_{site}"
        line = self.lines[index]
        self.lines[index] = line[:begin] + wire + line[end:]
        self.wires.append(f" wire {wire};\n")
        source, sink = (net, wire) if direction == "input" else (wire, net)
        self.defects.append(f" oce_defect #(.SITE({site})) oce_defect_{site} (.clk(clk), .in({source}), .out({sink}));\n")
        return None

    def write(self, path):
        lines = list(self.lines)
        lines[self.end:self.end] = self.defects
        lines[self.first_instance:self.first_instance] = self.wires
        Path(path).write_text("".join(lines))


def command_plant(arguments):
    faults = read_faults(arguments.faults)
    directions = read_pin_directions(arguments.cells)
    partition = Netlist(arguments.partition_netlist)
    top = Netlist(arguments.top_netlist) if arguments.top_netlist else None
    generator = random.Random(arguments.seed)

    # Where each fault would go, and why some cannot
    skipped = {}

    def locate(fault):
        instance = fault["instance"]
        if top and "/" in instance:
            prefix, name = instance.split("/", 1)
            if prefix not in PARTITION_INSTANCES:
                return None, "unknown partition instance"
            netlist, scope = partition, prefix
        elif top:
            netlist, name, scope = top, instance, ""
        else:
            netlist, name, scope = partition, instance, ""
        if name not in netlist.statements:
            return None, "no such cell instance"
        cell = netlist.statements[name][0]
        direction = directions.get(cell, {}).get(fault["pin"])
        if direction not in ("input", "output"):
            return None, f"no pin {fault['pin']} on {cell}"
        if netlist.connection(name, fault["pin"]) is None:
            return None, "pin not connected in the netlist"
        return (netlist, name, scope, direction), None

    # Draw by class
    by_class = {}
    for fault in faults:
        by_class.setdefault(fault["class"], []).append(fault)
    quota = {}
    for name, members in by_class.items():
        if name == "detected":
            continue
        if name == "chain":
            quota[name] = min(len(members), round(arguments.count * arguments.chain_share))
        else:
            quota[name] = min(len(members), arguments.other_each)
    quota["detected"] = min(len(by_class.get("detected", [])), max(arguments.count - sum(quota.values()), 0))

    drawn = []
    for name in sorted(quota):
        members = list(by_class[name])
        generator.shuffle(members)
        taken = 0
        for fault in members:
            if taken >= quota[name]:
                break
            if name == "detected" and fault["pattern"] < 0:
                fail(f"fault {fault['id']} is detected with no detecting pattern")
            place, reason = locate(fault)
            if place is None:
                skipped.setdefault((name, reason), []).append(fault["id"])
                continue
            fault["place"] = place
            drawn.append(fault)
            taken += 1

    # One defect module a pin; the four partitions share the partition's
    sites = {}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for fault in drawn:
        netlist, name, scope, direction = fault["place"]
        key = (netlist.path, name, fault["pin"])
        if key not in sites:
            site = len(sites) + 1
            reason = netlist.plant(name, fault["pin"], direction, site)
            if reason:
                fail(f"fault {fault['id']}: {reason}")
            sites[key] = site
        site = sites[key]
        plusarg = f"+oce_defect={site}:{KINDS[fault['polarity']]}"
        if scope:
            plusarg += f":{scope}.oce_defect_{site}"
        fault["site"] = site
        fault["plusarg"] = plusarg

    partition.write(out / "oce_part.v")
    if top:
        top.write(out / "oce_top.v")

    # Rows: the parallel bench for all but chain faults, the chain test for those. The control rows
    # plant nothing and must pass on the copies. They and the defects of the classes other than
    # detected run the first --span patterns.
    span = min(arguments.span, arguments.patterns) if arguments.span else arguments.patterns
    chunks = [(start, min(start + arguments.chunk, span) - 1) for start in range(0, span, arguments.chunk)]
    parallel = []
    chain = []
    table = []
    control = {"id": "-", "instance": "-", "pin": "-", "polarity": "-", "class": "control", "pattern": -1,
               "site": 0, "plusarg": "+control=1"}
    for first, last in chunks:
        parallel.append(f"+first={first} +last={last} +seed={arguments.seed} +control=1")
        table.append([len(parallel) - 1, control, "parallel", first, last])
    chain.append("+control=1")
    table.append([0, control, "chain", "-", "-"])
    for fault in sorted(drawn, key=lambda fault: (fault["class"], fault["site"], fault["id"])):
        if fault["class"] == "chain":
            chain.append(fault["plusarg"])
            table.append([len(chain) - 1, fault, "chain", "-", "-"])
            continue
        if fault["class"] == "detected":
            last = fault["pattern"]
            if last >= arguments.patterns:
                fail(f"fault {fault['id']}: first detecting pattern {last}, the set has {arguments.patterns}")
            first = 0 if arguments.window == 0 else max(0, last - arguments.window + 1)
            ranges = [(start, min(start + arguments.chunk - 1, last)) for start in range(first, last + 1, arguments.chunk)]
        else:
            ranges = chunks
        for first, last in ranges:
            parallel.append(f"+first={first} +last={last} +seed={arguments.seed} {fault['plusarg']}")
            table.append([len(parallel) - 1, fault, "parallel", first, last])

    (out / "parallel_lanes.txt").write_text("".join(row + "\n" for row in parallel))
    (out / "chain_lanes.txt").write_text("".join(row + "\n" for row in chain))
    with open(out / "defects.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(TABLE_COLUMNS)
        for row, fault, bench, first, last in table:
            writer.writerow([row, fault["id"], fault["instance"], fault["pin"], fault["polarity"], fault["class"],
                             fault["pattern"], fault["site"], bench, first, last, fault["plusarg"]])

    counts = {}
    for fault in drawn:
        counts[fault["class"]] = counts.get(fault["class"], 0) + 1
    print(f"{len(drawn)} defects drawn at {len(sites)} pins (seed {arguments.seed}): "
          + ", ".join(f"{name} {counts.get(name, 0)} of {len(by_class[name])}" for name in sorted(by_class)))
    print(f"rows: {len(parallel)} of the parallel bench ({len(chunks)} without a defect), "
          f"{len(chain)} of the chain test (1 without a defect)")
    for (name, reason), ids in sorted(skipped.items()):
        print(f"not plantable, {name}: {len(ids)} ({reason}), for example {ids[0]}")


# Results

def read_results(folder):
    """Exit status and log text of every row of a run."""
    results = {}
    folder = Path(folder)
    status_file = folder / "status.txt"
    if not status_file.exists():
        fail(f"{status_file}: no status of the rows")
    for line in status_file.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            row = int(words[0])
            log = folder / "logs" / f"{row}.log"
            results[row] = (int(words[1]), log.read_text() if log.exists() else None)
    return results


def verdict(status, text, bench):
    """passed, failed or a reason why the row gave no verdict."""
    if text is None:
        return "no log"
    if bench == "serial":
        passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M)
        failed = status != 0 and "BENCH FAIL" in text and re.search(r"^(MISMATCH|CONSTRAINT) ", text, re.M)
    else:
        passed = status == 0 and re.search(r"^(PATTERNS|FLUSH) PASS \d+", text, re.M)
        failed = status != 0 and re.search(r"^MISMATCH ", text, re.M)
    if passed:
        return "passed"
    if failed:
        return "failed"
    return f"no verdict (exit {status})"


def command_summarize(arguments):
    with open(Path(arguments.plant) / "defects.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
    parallel = read_results(arguments.parallel)
    chain = read_results(arguments.chain)
    problems = []
    # Rows whose log lacks the defect's confirmation, for a run of their own
    unjudged = []
    lanes = {bench: (Path(arguments.plant) / f"{bench}_lanes.txt").read_text().splitlines()
             for bench in ("parallel", "chain")}

    defects = {}
    for row in rows:
        results = chain if row["bench"] == "chain" else parallel
        bench = arguments.chain_bench if row["bench"] == "chain" else "parallel"
        number = int(row["row"])
        if number not in results:
            result, text = "did not run", None
        else:
            status, text = results[number]
            result = verdict(status, text, bench)
        planted = len(re.findall(r"^DEFECT PLANTED ", text or "", re.M))
        if row["class"] == "control":
            if result != "passed" or planted:
                problems.append(f"{row['bench']} row {number} without a defect: {result}, {planted} defects planted")
            continue
        mine = len(re.findall(rf"^DEFECT PLANTED site {row['site']} ", text or "", re.M))
        if text is not None and (planted != 1 or mine != 1):
            result = f"{planted} defects planted, {mine} at site {row['site']}"
            unjudged.append(f"{row['bench']} {number} {lanes[row['bench']][number]}")
        failed_at = re.search(r"^MISMATCH pattern (-?\d+)", text or "", re.M)
        entry = defects.setdefault((row["id"], row["plusarg"]), {"row": row, "results": [], "ranges": []})
        entry["results"].append((result, int(failed_at.group(1)) if failed_at else None))
        entry["ranges"].append((row["first"], row["last"]))

    spans = [int(row["last"]) for row in rows if row["class"] == "control" and row["bench"] == "parallel"]
    if spans:
        print(f"control rows and the classes other than detected ran patterns 0 to {max(spans)}")
    table = {}
    must_fail = []
    contradictions = []
    early = []
    for (fault_id, _), entry in sorted(defects.items()):
        row = entry["row"]
        results = [result for result, _ in entry["results"]]
        broken = [result for result in results if result not in ("passed", "failed")]
        counts = table.setdefault(row["class"], [0, 0, 0, 0])
        counts[0] += 1
        if broken:
            counts[3] += 1
            problems.append(f"defect {fault_id} ({row['class']}, {row['instance']} {row['pin']} {row['polarity']}): "
                            f"{broken[0]}")
            continue
        if "failed" in results:
            counts[1] += 1
            if row["class"] in ("untestable", "redundant"):
                contradictions.append(row)
            at = [pattern for result, pattern in entry["results"] if result == "failed" and pattern is not None]
            if row["class"] == "detected" and at and min(at) < int(row["pattern"]):
                early.append((row, min(at)))
        else:
            counts[2] += 1
            if row["class"] in ("detected", "chain"):
                must_fail.append((row, entry["ranges"]))

    print(f"{'class':<14} {'planted':>8} {'failed':>8} {'passed':>8} {'no verdict':>11}")
    for name in sorted(table):
        planted, failed, passed, broken = table[name]
        print(f"{name:<14} {planted:>8} {failed:>8} {passed:>8} {broken:>11}")
    total = [sum(column) for column in zip(*table.values())] if table else [0, 0, 0, 0]
    print(f"{'all':<14} {total[0]:>8} {total[1]:>8} {total[2]:>8} {total[3]:>11}")

    for row, ranges in must_fail:
        where = f"patterns {ranges[0][0]} to {ranges[-1][1]}" if row["bench"] == "parallel" else "the chain test"
        print(f"MISSED {row['class']} defect {row['id']}: {row['instance']} {row['pin']} {row['polarity']} "
              f"passed {where}")
    for row in contradictions:
        print(f"CONTRADICTS {row['class']}: defect {row['id']} {row['instance']} {row['pin']} {row['polarity']} "
              f"failed the set")
    for row, pattern in early:
        print(f"note: detected defect {row['id']} failed at pattern {pattern}, before its listed first "
              f"detecting pattern {row['pattern']}")
    for problem in problems:
        print(f"NO VERDICT {problem}")
    if arguments.unjudged:
        Path(arguments.unjudged).write_text("".join(line + "\n" for line in unjudged))
    if must_fail or problems:
        print(f"DEFECTS FAIL: {len(must_fail)} detected or chain defects passed, {len(problems)} rows without a verdict")
        return 1
    print(f"DEFECTS PASS: every detected and chain defect failed ({total[0]} planted)")
    return 0


# A bad fault list for the check's own test

def command_spoil(arguments):
    faults = read_faults(arguments.faults)
    candidates = [fault for fault in faults if fault["class"] in ("untestable", "redundant", "tied", "unused")]
    if len(candidates) < arguments.count:
        fail(f"{arguments.faults}: {len(candidates)} faults that no pattern detects, {arguments.count} wanted")
    chosen = set(id(fault) for fault in random.Random(arguments.seed).sample(candidates, arguments.count))
    with gzip.open(arguments.out, "wt") as handle:
        handle.write("\t".join(FAULT_COLUMNS) + "\n")
        for fault in faults:
            if id(fault) in chosen:
                print(f"bad input: {fault['id']} {fault['instance']} {fault['pin']} {fault['polarity']} "
                      f"({fault['class']}) called detected by pattern 0")
                fault = dict(fault, **{"class": "detected", "pattern": 0})
            elif fault["class"] == "detected":
                continue
            handle.write("\t".join(str(fault[column]) for column in FAULT_COLUMNS) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    plant = commands.add_parser("plant", help="draw faults and write the planted netlists and rows")
    plant.add_argument("--faults", required=True)
    plant.add_argument("--patterns", type=int, required=True, help="number of patterns in the set")
    plant.add_argument("--top-netlist")
    plant.add_argument("--partition-netlist", required=True)
    plant.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    plant.add_argument("--count", type=int, default=300)
    plant.add_argument("--chain-share", type=float, default=0.2)
    plant.add_argument("--other-each", type=int, default=4, help="defects of each class but detected and chain")
    plant.add_argument("--window", type=int, default=0,
                       help="patterns a detected defect runs, ending at its first detecting one (0: from pattern 0)")
    plant.add_argument("--chunk", type=int, default=40, help="patterns a row at most")
    plant.add_argument("--span", type=int, default=0,
                       help="patterns from the first that the control rows and the undetected classes' defects "
                            "run (0: the whole set)")
    plant.add_argument("--seed", type=int, default=1)
    plant.add_argument("--out", required=True)
    plant.set_defaults(run=command_plant)

    summarize = commands.add_parser("summarize", help="judge the rows")
    summarize.add_argument("--plant", required=True)
    summarize.add_argument("--parallel", required=True)
    summarize.add_argument("--chain", required=True)
    summarize.add_argument("--chain-bench", choices=("serial", "flush"), default="serial")
    summarize.add_argument("--unjudged", help="file for the rows whose log does not confirm their defect: "
                           "bench, row and plusargs")
    summarize.set_defaults(run=command_summarize)

    spoil = commands.add_parser("spoil", help="a fault list with undetectable faults called detected by pattern 0")
    spoil.add_argument("--faults", required=True)
    spoil.add_argument("--count", type=int, default=3)
    spoil.add_argument("--seed", type=int, default=1)
    spoil.add_argument("--out", required=True)
    spoil.set_defaults(run=command_spoil)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
