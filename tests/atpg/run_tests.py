#!/usr/bin/env python3
"""Pattern generator checks on small circuits, against exhaustive fault simulation."""

import argparse
import fnmatch
import gzip
import hashlib
import os
import shutil
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import exhaustive  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE_DIR = os.path.join(ROOT, "tests", "cases", "atpg", "gen")
GENERATOR_DIR = os.path.join(ROOT, "scripts", "atpg")
BUILD = os.path.join(ROOT, "build", "atpg_tests")

CASES = (("gen_logic", "x"), ("gen_gate", "x"), ("gen_io", "x"), ("gen_io", "free"), ("gen_adder", "x"))
MODELS = ("stuck", "transition")
THREADS = (1, 3)
SEED = 7
TIMEOUT = 300

# Classes the circuits were built to show: the consensus term of gen_logic, SE stuck at 1 where D and
# SI share a net and where they differ, the tie cells and the gate whose output goes nowhere
KNOWN = {
    ("gen_logic", "stuck"): [("u_consensus", "Y", "sa0", "redundant"), ("u_consensus", "A", "sa0", "redundant"),
                             ("u_cover", "C", "sa0", "redundant"), ("u_consensus", "Y", "sa1", "detected")],
    ("gen_logic", "transition"): [("u_consensus", "Y", "str", "redundant"), ("u_cover", "C", "str", "redundant")],
    ("gen_gate", "stuck"): [("f1", "SE", "sa1", "redundant"), ("g1", "SE", "sa1", "detected"),
                            ("u_tie_lo", "L", "sa0", "tied"), ("u_or_lo", "B", "sa0", "tied"),
                            ("u_tie_hi", "H", "sa1", "tied"), ("u_tie_lo", "L", "sa1", "detected")],
    ("gen_gate", "transition"): [("u_tie_lo", "L", "str", "tied"), ("u_tie_lo", "L", "stf", "tied")],
    ("gen_adder", "stuck"): [("u_spare", "Y", "sa0", "unused"), ("u_spare", "A", "sa1", "unused")],
}

UNDETECTABLE_CLASSES = ("tied", "unused", "redundant", "untestable")
PROVER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "prove_undetectable.py")

# A detected fault of gen_logic handed to the prover as redundant, which it must refuse
FALSE_REDUNDANT = ("gen_logic", "x", "stuck", ("u_xor", "Y"))

# Spoiled copies of the generator: file, the line as it stands (indentation aside), its replacement
SPOILS = {
    "xor": ("model.py", "return self.add(XNOR if flips else XOR, refs)",
            "return self.add(XNOR if flips else OR, refs)"),
    "capture": ("model.py", "captured = builder.place(shape, variables)",
                "captured = builder.add(NOT, [builder.place(shape, variables)])"),
    "hold": ("model.py", "captured = builder.add(MUX, [enable, states[k], captured])",
             "captured = builder.add(MUX, [enable, captured, states[k]])"),
    "launch": ("core.c", "care &= job->cond_value[f] ? good[cond].v1 : good[cond].v0;",
               "care &= job->cond_value[f] ? good[cond].v0 : good[cond].v1;"),
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def listing(faults, limit=6):
    items = sorted(faults)
    text = ", ".join(f"{name}/{pin} {polarity}" for name, pin, polarity in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# Generator under test

def prepare_generator(spoil):
    """Folder of generate.py and the core library built from its own core.c."""
    if spoil is None:
        folder = GENERATOR_DIR
        library = os.path.join(BUILD, "libatpgcore.so")
    else:
        file_name, original, replacement = SPOILS[spoil]
        copy = os.path.join(BUILD, "spoiled", spoil)
        shutil.rmtree(copy, ignore_errors=True)
        folder = os.path.join(copy, "atpg")
        shutil.copytree(GENERATOR_DIR, folder, ignore=shutil.ignore_patterns("__pycache__"))
        path = os.path.join(folder, file_name)
        lines = open(path).read().split("\n")
        hits = [index for index, line in enumerate(lines) if line.strip() == original]
        if len(hits) != 1:
            raise SystemExit(f"spoil {spoil}: {len(hits)} lines of {file_name} read {original!r}, expected one")
        line = lines[hits[0]]
        lines[hits[0]] = line[:len(line) - len(line.lstrip())] + replacement
        open(path, "w").write("\n".join(lines))
        print(f"spoil {spoil}: {file_name} line {hits[0] + 1} now reads {replacement!r}")
        library = os.path.join(copy, "libatpgcore.so")
    build = subprocess.run(
        [sys.executable, "-c", "import sys; sys.path.insert(0, sys.argv[1]); from atpg import core; core.build(sys.argv[2], "
         "sys.argv[3])", os.path.dirname(folder), library, os.path.join(folder, "core.c")],
        capture_output=True, text=True, timeout=TIMEOUT)
    if build.returncode != 0 or not os.path.exists(library):
        raise SystemExit(f"core library not built:\n{build.stdout}{build.stderr}")
    return folder, library


def run_generator(folder, library, case, io, model, out_root):
    """Runs at every thread count side by side: output folder and exit status of each."""
    netlist = os.path.join(CASE_DIR, case + ".v")
    constraints = os.path.join(CASE_DIR, case + ".constraints")
    jobs = []
    for threads in THREADS:
        out = os.path.join(out_root, f"{case}_{io}_{model}_t{threads}")
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        command = [sys.executable, os.path.join(folder, "generate.py"), "--top", netlist, "--constraints", constraints,
                   "--model", model, "--io", io, "--threads", str(threads), "--seed", str(SEED), "--out", out,
                   "--lib", library, "--die", case]
        log = open(os.path.join(out, "generate.log"), "w")
        jobs.append((threads, out, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log))
    outs = {}
    for threads, out, process, log in jobs:
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "time-out"
        log.close()
        outs[threads] = (out, code)
    return outs


# Files the generator writes

def read_patterns(path):
    with gzip.open(path, "rt") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = {}
    flops = []
    constraints = []
    loads = []
    expects = []
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            raise ValueError(f"{path}:{number}: empty line")
        key = fields[0]
        if key in ("format", "die", "idcode", "model", "period_ps", "flops") and count is None:
            header[key] = " ".join(fields[1:])
        elif key == "flop" and len(fields) == 4:
            if int(fields[1]) != len(flops):
                raise ValueError(f"{path}:{number}: flop {fields[1]} out of order")
            flops.append((fields[2], fields[3]))
        elif key == "constraint" and len(fields) == 4:
            constraints.append((fields[1], fields[2], int(fields[3])))
        elif key == "patterns" and len(fields) == 2:
            count = int(fields[1])
        elif key in ("load", "expect") and len(fields) == 3 and count is not None:
            target = loads if key == "load" else expects
            if int(fields[1]) != len(target):
                raise ValueError(f"{path}:{number}: {key} {fields[1]} out of order")
            allowed = "01" if key == "load" else "01X"
            if len(fields[2]) != len(flops) or set(fields[2]) - set(allowed):
                raise ValueError(f"{path}:{number}: {key} of {len(fields[2])} bits, not {len(flops)} of {allowed}")
            target.append(fields[2])
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if header.get("format") != "oce-patterns 1":
        raise ValueError(f"{path}: format {header.get('format')!r}")
    if count is None or len(loads) != count or len(expects) != count:
        raise ValueError(f"{path}: {count} patterns announced, {len(loads)} loads and {len(expects)} expects")
    if int(header.get("flops", -1)) != len(flops):
        raise ValueError(f"{path}: flops {header.get('flops')} announced, {len(flops)} listed")
    return header, flops, constraints, loads, expects


def read_faults(path):
    faults = {}
    with gzip.open(path, "rt") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["id", "instance", "pin", "model", "polarity", "class", "cause", "unit", "pattern", "node"]
        if header != expected:
            raise ValueError(f"{path}: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            key = (fields[1], fields[2], fields[4])
            if key in faults:
                raise ValueError(f"{path}:{number}: {key} listed twice")
            faults[key] = dict(model=fields[3], fault_class=fields[5], cause=fields[6], pattern=int(fields[8]))
    return faults


# Our own structural claims of the chain test

def chain_claims(model, fault_model):
    """Faults that the chain test detects: the scan path, the clock network, the lockup latch
    clock stuck at the value that shuts the latch, and SE stuck at 0 (stuck-at model only)."""
    design = model.design
    stuck, slow = exhaustive.POLARITIES[fault_model]
    claims = set()

    def both(name, pin):
        claims.update({(name, pin, stuck), (name, pin, slow)})

    for port, net in design.outputs.items():
        if not port.startswith("scan_out"):
            continue
        while True:
            driver = model.drivers.get(net)
            if driver is None:
                break
            instance, pin = driver
            both(instance.name, pin)
            kind = instance.cell.kind
            if kind == "scan":
                step = "SI"
            elif kind == "latch":
                step = "D"
            elif kind == "logic" and len(instance.cell.inputs) == 1:
                step = instance.cell.inputs[0]
            else:
                raise SystemExit(f"chain from {port} broken at {instance.name}")
            both(instance.name, step)
            net = instance.pins[step]
    for name, pin in model.clock_pins:
        instance = model.by_name[name]
        if instance.cell.kind == "latch" and pin == "CLK":
            # DLL latches are open while CLK is low, so only CLK held high stops the shift
            claims.add((name, pin, "sa1" if fault_model == "stuck" else "stf"))
        elif fault_model == "stuck":
            both(name, pin)
        else:
            # A slow edge stops the shift only in the direction that clocks the flops: rising
            # where the net is an even number of inversions from clk
            inverted = model.clock_parity.get(instance.pins[pin], 0)
            claims.add((name, pin, "stf" if inverted else "str"))
    enable = design.inputs.get("scan_en")
    for instance, pin in model.readers.get(enable, []):
        if instance.cell.kind == "scan" and pin == "SE" and fault_model == "stuck":
            claims.add((instance.name, pin, "sa0"))
    return claims


# Checks of one run

def check_run(results, case, io, model_name, outs, cells):
    label = f"{case} io={io} {model_name}"
    out = outs[THREADS[0]][0]
    for threads, (folder, status) in outs.items():
        if not results.check(f"{label} generator runs at {threads} threads", status == 0,
                             f"exit {status}, see {os.path.relpath(folder, ROOT)}/generate.log"):
            return
    digests = {threads: hashlib.sha256(open(os.path.join(folder, "patterns.txt.gz"), "rb").read()).hexdigest()
               for threads, (folder, _) in outs.items()}
    results.check(f"{label} same patterns at {' and '.join(map(str, THREADS))} threads", len(set(digests.values())) == 1,
                  ", ".join(f"{t}: {d[:16]}" for t, d in digests.items()))

    try:
        header, flops, file_constraints, loads, expects = read_patterns(os.path.join(out, "patterns.txt.gz"))
        faults = read_faults(os.path.join(out, "faults.tsv.gz"))
    except (OSError, ValueError) as error:
        results.check(f"{label} output files read", False, str(error))
        return

    modules = exhaustive.read_verilog([os.path.join(CASE_DIR, case + ".v")])
    design = exhaustive.flatten(modules, case, cells)
    constraints = exhaustive.read_constraints([os.path.join(CASE_DIR, case + ".constraints")])
    model = exhaustive.TestModel(design, constraints, io)
    simulator, observed, truth = exhaustive.run(model, model_name)

    # fault list and flop list
    mine = set(truth)
    theirs = set(faults)
    results.check(f"{label} fault list", mine == theirs,
                  f"{len(theirs)} faults" if mine == theirs else
                  f"missing {listing(mine - theirs)}; extra {listing(theirs - mine)}")
    wrong_model = [key for key, row in faults.items() if row["model"] != model_name]
    results.check(f"{label} model column", not wrong_model, listing(wrong_model))
    flop_names = sorted(flop.name for flop in model.scan)
    results.check(f"{label} flop list", sorted(name for name, _ in flops) == flop_names and
                  all(model.by_name[name].cell.name == cell for name, cell in flops if name in model.by_name),
                  f"{len(flops)} flops")

    # classes against the exhaustive truth and our chain claims
    claims = chain_claims(model, model_name)
    chain = {key for key, row in faults.items() if row["fault_class"] == "chain"}
    results.check(f"{label} chain class equals our chain claims", chain == claims,
                  f"{len(chain)} chain faults" if chain == claims else
                  f"classed chain only: {listing(chain - claims)}; claimed only: {listing(claims - chain)}")
    detectable = {key for key, (status, _) in truth.items() if status == "detectable"}
    covered = {key for key, row in faults.items() if row["fault_class"] in ("detected", "chain")}
    expected = detectable | claims
    results.check(f"{label} detected or chain equals detectable or claimed", covered == expected,
                  f"{len(covered)} faults" if covered == expected else
                  f"missed: {listing((expected - covered))}; false: {listing(covered - expected)}")
    contradicted = {key for key in detectable if faults.get(key, {}).get("fault_class") in UNDETECTABLE_CLASSES}
    results.check(f"{label} no detectable fault classed undetectable", not contradicted,
                  listing(contradicted) + "".join(f" ({faults[k]['fault_class']})" for k in sorted(contradicted)[:1]))
    aborted = {key for key, row in faults.items() if row["fault_class"] == "aborted"}
    results.check(f"{label} no aborted fault", not aborted, listing(aborted))
    for name, pin, polarity, wanted in KNOWN.get((case, model_name), []):
        key = (name, pin, polarity)
        found = faults.get(key, {}).get("fault_class")
        exact = truth[key][0] if key in truth else "not listed"
        agrees = exact == ("detectable" if wanted == "detected" else "undetectable")
        results.check(f"{label} {name}/{pin} {polarity} is {wanted}", found == wanted and agrees,
                      f"classed {found}, exhaustively {exact}")

    # load constraints
    wanted = sorted((flop.name, "QN", value) for flop in model.scan
                    for name, value in model.fixed_load.items() if name == flop.name)
    results.check(f"{label} constraint lines", sorted(file_constraints) == wanted,
                  f"{len(file_constraints)} lines" if sorted(file_constraints) == wanted else
                  f"file has {file_constraints}, constraints give {wanted}")
    position = {name: index for index, (name, _) in enumerate(flops)}
    broken = [k for k, load in enumerate(loads) for name, value in model.fixed_load.items()
              if load[position[name]] != str(value)]
    results.check(f"{label} every load keeps the load constraints", not broken,
                  f"{len(loads)} patterns" if not broken else f"patterns {broken[:8]}")

    # expected responses and first detecting patterns against our simulation. With free ports the
    # pattern file holds no port values, so any port values that give the expect bits are taken.
    port_names = [port for _, port, _ in model.port_sources]
    port_choices = [dict(zip(port_names, [(value >> bit) & 1 for bit in range(len(port_names))]))
                    for value in range(1 << len(port_names))]
    bad_expect = []
    pattern_bits = []
    for k, (load, expect) in enumerate(zip(loads, expects)):
        load_bits = {name: int(load[position[name]]) for name in position}
        matching = []
        for ports in port_choices:
            values = exhaustive.response(simulator, observed, load_bits, ports)
            if "".join(values[name] for name, _ in flops) == expect:
                matching.append(exhaustive.pattern_bit(simulator, load_bits, ports))
        if not matching:
            bad_expect.append(k)
        pattern_bits.append(matching)
    detail = f"{len(loads)} patterns" + (", each matched by some port values" if port_names else "")
    results.check(f"{label} expect bits equal our simulation", not bad_expect,
                  detail if not bad_expect else f"patterns {bad_expect[:8]}")
    unconfirmed = []
    for key, row in faults.items():
        if row["fault_class"] != "detected":
            continue
        k = row["pattern"]
        found = truth.get(key, ("", 0))[1]
        if not 0 <= k < len(loads) or not any((found >> bit) & 1 for bit in pattern_bits[k]):
            unconfirmed.append(key)
    results.check(f"{label} each detected fault's pattern detects it", not unconfirmed, listing(unconfirmed))


# The proof of undetectable faults on the same runs

def prove(arguments, log):
    with open(log, "w") as handle:
        try:
            return subprocess.run([sys.executable, PROVER] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def check_proofs(results, runs, out_root):
    """Every tied, unused and redundant fault of the runs proven, once through ABC alone; and a
    detected fault passed off as redundant refused both ways."""
    folder = os.path.join(out_root, "proofs")
    os.makedirs(folder, exist_ok=True)
    for (case, io, model_name), out in runs:
        faults = read_faults(os.path.join(out, "faults.tsv.gz"))
        count = sum(row["fault_class"] in ("tied", "unused", "redundant") for row in faults.values())
        if not count:
            continue
        label = f"{case} io={io} {model_name}"
        netlist = os.path.join(CASE_DIR, case + ".v")
        for limit in ((20, 0) if (case, model_name) == ("gen_gate", "transition") else (20,)):
            name = f"{case}_{io}_{model_name}_limit{limit}"
            code = prove(["--top", netlist, "--faults", os.path.join(out, "faults.tsv.gz"), "--sample", "100000",
                          "--exhaustive-limit", str(limit), "--out", os.path.join(folder, name)],
                         os.path.join(folder, name + ".log"))
            how = "by ABC alone" if limit == 0 else "by simulation or ABC"
            results.check(f"{label} all {count} tied, unused and redundant faults proven {how}", code == 0,
                          f"exit {code}, see {os.path.relpath(os.path.join(folder, name + '.log'), ROOT)}")

    case, io, model_name, (instance, pin) = FALSE_REDUNDANT
    source = dict(runs).get((case, io, model_name))
    if source is None:
        return
    bad = os.path.join(folder, "false_redundant.tsv")
    with gzip.open(os.path.join(source, "faults.tsv.gz"), "rt") as handle, open(bad, "w") as target:
        target.write(handle.readline())
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] == instance and fields[2] == pin and fields[5] == "detected":
                fields[5] = "redundant"
                target.write("\t".join(fields) + "\n")
    for limit in (20, 0):
        log = os.path.join(folder, f"false_redundant_limit{limit}.log")
        code = prove(["--top", os.path.join(CASE_DIR, case + ".v"), "--faults", bad, "--exhaustive-limit", str(limit),
                      "--out", os.path.join(folder, f"false_redundant_limit{limit}")], log)
        refused = open(log).read().count("NOT PROVEN")
        results.check(f"prover refuses detected {instance}/{pin} passed as redundant (limit {limit})",
                      code == 1 and refused == 2, f"exit {code}, {refused} of 2 refused")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spoil", choices=sorted(SPOILS), help="run on a copy of the generator with one line changed")
    parser.add_argument("--cases", nargs="+", help="case name globs (all by default)")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(BUILD, exist_ok=True)
    folder, library = prepare_generator(arguments.spoil)
    out_root = os.path.join(BUILD, "spoiled", arguments.spoil, "run") if arguments.spoil else os.path.join(BUILD, "run")
    cells = exhaustive.read_liberty(exhaustive.standard_libraries(("R",)))
    results = Results()
    runs = []
    for case, io in CASES:
        if arguments.cases and not any(fnmatch.fnmatchcase(case, pattern) for pattern in arguments.cases):
            continue
        for model_name in MODELS:
            outs = run_generator(folder, library, case, io, model_name, out_root)
            check_run(results, case, io, model_name, outs, cells)
            out, code = outs[THREADS[0]]
            if code == 0:
                runs.append(((case, io, model_name), out))
    check_proofs(results, runs, out_root)
    print(f"generator tests{' on spoil ' + arguments.spoil if arguments.spoil else ''}: "
          f"{time.time() - started:.0f} s")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    # Exit 1 means a check failed, which a spoiled run must show; a harness that cannot run exits 2
    try:
        code = main()
    except SystemExit as error:
        if error.code in (0, None, 2):
            raise
        print(f"ERROR: {error.code}")
        code = 2
    except Exception:
        traceback.print_exc()
        code = 2
    sys.exit(code)
