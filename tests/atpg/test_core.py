#!/usr/bin/env python3
"""Checks of the compiled ATPG core against a plain reference simulator on small random graphs."""

import argparse
import importlib.util
import os
import sys

# The core's own threads are the only ones wanted; numpy's BLAS pool would start one a core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORE_PY = os.path.join(ROOT, "scripts", "atpg", "core.py")
CORE_C = os.path.join(ROOT, "scripts", "atpg", "core.c")

INPUT, XSRC, CONST0, CONST1, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX = range(13)
GATES = (BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX)

# NAND evaluated as AND: the swap that inverts it is never taken
SPOIL_FROM = "if (op == OP_NAND) {"
SPOIL_TO = "if (0) {"


def load_core_module():
    spec = importlib.util.spec_from_file_location("atpg_core", CORE_PY)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Reference simulator: per node a pair of boolean arrays over the patterns (known 1, known 0)
def evaluate(op, values):
    if op == BUF:
        return values[0]
    if op == NOT:
        return values[0][1], values[0][0]
    if op in (AND, NAND, OR, NOR):
        ones = [v[0] for v in values]
        zeros = [v[1] for v in values]
        if op in (AND, NAND):
            k1, k0 = np.logical_and.reduce(ones), np.logical_or.reduce(zeros)
        else:
            k1, k0 = np.logical_or.reduce(ones), np.logical_and.reduce(zeros)
        return (k0, k1) if op in (NAND, NOR) else (k1, k0)
    if op in (XOR, XNOR):
        known = np.logical_and.reduce([v[0] | v[1] for v in values])
        parity = np.logical_xor.reduce([v[0] for v in values])
        if op == XNOR:
            parity = ~parity
        return known & parity, known & ~parity
    if op == MUX:
        (s1, s0), (a1, a0), (b1, b0) = values
        out1 = (s1 & b1) | (s0 & a1) | (a1 & b1)
        out0 = (s1 & b0) | (s0 & a0) | (a0 & b0)
        return out1, out0
    raise ValueError(op)


def simulate(graph, in1, in0, site=None, stuck=None, good=None):
    """Full 3-valued simulation; with a site, the faulty machine (nodes below the site taken from good)."""
    patterns = in1.shape[1]
    values = list(good) if good is not None else [None] * graph["n"]
    start = site if site is not None else 0
    for u in range(start, graph["n"]):
        op = graph["op"][u]
        if u == site:
            values[u] = (np.full(patterns, stuck == 1), np.full(patterns, stuck == 0))
            continue
        if op == INPUT:
            i = graph["input_index"][u]
            fixed = graph["input_fixed"][i]
            if fixed < 0:
                values[u] = (in1[i].copy(), in0[i].copy())
            else:
                values[u] = (np.full(patterns, fixed == 1), np.full(patterns, fixed == 0))
        elif op == XSRC:
            values[u] = (np.zeros(patterns, bool), np.zeros(patterns, bool))
        elif op == CONST0:
            values[u] = (np.zeros(patterns, bool), np.ones(patterns, bool))
        elif op == CONST1:
            values[u] = (np.ones(patterns, bool), np.zeros(patterns, bool))
        else:
            fanins = graph["fanin"][graph["fanin_ptr"][u]:graph["fanin_ptr"][u + 1]]
            values[u] = evaluate(op, [values[v] for v in fanins])
    return values


def detection(graph, good, faulty, cond, cond_value):
    """Per pattern: detected, and possibly detected (not detected)."""
    patterns = len(good[0][0])
    det = np.zeros(patterns, bool)
    pos = np.zeros(patterns, bool)
    for o in graph["observe"]:
        g1, g0 = good[o]
        f1, f0 = faulty[o]
        det |= (g1 & f0) | (g0 & f1)
        pos |= (g1 | g0) & ~(f1 | f0)
    if cond >= 0:
        care = good[cond][0] if cond_value == 1 else good[cond][1]
        det &= care
        pos &= care
    return det, pos & ~det


# Random graphs
def random_graph(rng, n, free, fixed, xsrc, consts):
    sources = [("free", None)] * free + [("fixed", int(rng.integers(2))) for _ in range(fixed)]
    sources += [("xsrc", None)] * xsrc + [("const", int(rng.integers(2))) for _ in range(consts)]
    order = rng.permutation(len(sources))
    pending = [sources[i] for i in order]
    op, fanin_ptr, fanin = [], [0], []
    input_nodes, input_fixed = [], []
    u = 0
    while u < n or pending:
        place_source = pending and (u < 2 or rng.random() < len(pending) / max(1, n - u) or u >= n)
        if place_source:
            kind, value = pending.pop()
            if kind in ("free", "fixed"):
                op.append(INPUT)
                input_nodes.append(u)
                input_fixed.append(-1 if kind == "free" else value)
            elif kind == "xsrc":
                op.append(XSRC)
            else:
                op.append(CONST1 if value else CONST0)
        else:
            gate = int(rng.choice(GATES, p=[0.06, 0.10, 0.14, 0.14, 0.12, 0.12, 0.11, 0.09, 0.12]))
            if gate in (BUF, NOT):
                count = 1
            elif gate == MUX:
                count = 3
            else:
                count = int(rng.choice([1, 2, 2, 2, 3, 3, 4]))
            # mostly recent nodes, for depth; sometimes the same fanin twice
            chosen = []
            for _ in range(count):
                if chosen and rng.random() < 0.05:
                    chosen.append(chosen[-1])
                elif rng.random() < 0.7:
                    chosen.append(int(rng.integers(max(0, u - 12), u)))
                else:
                    chosen.append(int(rng.integers(0, u)))
            op.append(gate)
            fanin.extend(chosen)
        fanin_ptr.append(len(fanin))
        u += 1
    n = len(op)
    shuffle = rng.permutation(len(input_nodes))
    inputs = [input_nodes[i] for i in shuffle]
    fixed_values = [input_fixed[i] for i in shuffle]
    observed = set(int(x) for x in rng.choice(n, size=max(1, n // 7), replace=False))
    observed.update(range(max(0, n - 3), n))
    observe = list(rng.permutation(sorted(observed)))
    if len(observe) > 2:
        observe.append(observe[0])
    graph = {
        "n": n,
        "op": np.array(op, dtype=np.uint8),
        "fanin_ptr": np.array(fanin_ptr, dtype=np.int32),
        "fanin": np.array(fanin, dtype=np.int32),
        "inputs": np.array(inputs, dtype=np.int32),
        "input_fixed": np.array(fixed_values, dtype=np.int8),
        "observe": np.array(observe, dtype=np.int32),
    }
    graph["input_index"] = {int(node): i for i, node in enumerate(graph["inputs"])}
    return graph


def random_faults(rng, graph):
    n = graph["n"]
    node = list(range(n)) * 2
    value = [0] * n + [1] * n
    cond = [-1] * (2 * n)
    cond_value = [0] * (2 * n)
    for _ in range(n):
        node.append(int(rng.integers(n)))
        value.append(int(rng.integers(2)))
        cond.append(int(rng.integers(n)))
        cond_value.append(int(rng.integers(2)))
    return (np.array(node, dtype=np.int32), np.array(value, dtype=np.int8),
            np.array(cond, dtype=np.int32), np.array(cond_value, dtype=np.int8))


def random_word(rng, n_inputs, x_share):
    """Input-major bool arrays for 64 patterns, with a share of X."""
    value = rng.random((n_inputs, 64)) < 0.5
    unknown = rng.random((n_inputs, 64)) < x_share
    return value & ~unknown, ~value & ~unknown


def pack(bits):
    """(rows, 64) bool -> uint64 per row."""
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    return (bits.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)


class Results:
    def __init__(self):
        self.failures = {}
        self.notes = {}

    def fail(self, check, text):
        self.failures.setdefault(check, []).append(text)

    def note(self, check, text):
        self.notes[check] = text

    def report(self, checks):
        for check in checks:
            problems = self.failures.get(check, [])
            status = "FAIL" if problems else "PASS"
            note = self.notes.get(check, "")
            print(f"{status} {check}{': ' + note if note else ''}")
            for text in problems[:5]:
                print(f"    {text}")
            if len(problems) > 5:
                print(f"    ... {len(problems) - 5} more")
        return not self.failures


CHECKS = (
    "model rejected when a fanin is not below its node",
    "goodsim equals the reference",
    "faultsim det and pos equal the reference",
    "PODEM cubes detect with unassigned inputs X",
    "PODEM cubes detect under 20 random fills",
    "PODEM untestable faults undetectable by enumeration",
    "PODEM finds or aborts every detectable fault",
    "backtracks within the limit",
    "faultsim equal across thread counts",
    "PODEM equal across thread counts",
    "PODEM with an empty preset equals plain PODEM",
    "preset cubes detect and keep the preset",
    "preset untestable faults undetectable under the preset by enumeration",
    "preset PODEM equal across thread counts",
)


def check_graph(core_module, lib, graph, rng, results, counts, threads_list, limit, sample=None):
    """All checks on one graph; a larger graph takes a sample of its faults and no enumeration."""
    core = core_module.Core(graph, lib)
    n_inputs = len(graph["inputs"])
    free = [i for i in range(n_inputs) if graph["input_fixed"][i] < 0]
    faults = random_faults(rng, graph)
    if sample is not None:
        keep = np.sort(rng.choice(len(faults[0]), size=min(sample, len(faults[0])), replace=False))
        faults = tuple(a[keep] for a in faults)
    tag = f"graph {counts['graphs']} (n={graph['n']}, free={len(free)})"

    # Good simulation, three words; fixed inputs get contrary values that must be ignored
    words = [random_word(rng, n_inputs, 0.15) for _ in range(3)]
    in1 = np.stack([pack(w[0]) for w in words], axis=1)
    in0 = np.stack([pack(w[1]) for w in words], axis=1)
    obs1, obs0 = core.goodsim(in1, in0)
    for w, (b1, b0) in enumerate(words):
        good = simulate(graph, b1, b0)
        r1 = pack(np.array([good[o][0] for o in graph["observe"]]))
        r0 = pack(np.array([good[o][1] for o in graph["observe"]]))
        if not (np.array_equal(r1, obs1[:, w]) and np.array_equal(r0, obs0[:, w])):
            results.fail(CHECKS[1], f"{tag} word {w}")
    counts["words"] += 3

    # Fault simulation: a full word and a partial one
    reference_cache = {}
    for npat, x_share in ((64, 0.1), (int(rng.integers(1, 64)), 0.3)):
        b1, b0 = random_word(rng, n_inputs, x_share)
        good = simulate(graph, b1, b0)
        det, pos = core.faultsim(npat, pack(b1), pack(b0), faults, threads=1)
        valid = np.arange(64) < npat
        for f in range(len(faults[0])):
            site, stuck, cond, cond_value = (int(a[f]) for a in faults)
            key = (npat, site, stuck)
            if key not in reference_cache:
                reference_cache[key] = simulate(graph, b1, b0, site, stuck, good)
            d, p = detection(graph, good, reference_cache[key], cond, cond_value)
            if pack((d & valid)[None])[0] != det[f] or pack((p & valid)[None])[0] != pos[f]:
                results.fail(CHECKS[2], f"{tag} npat {npat} fault {f} (node {site} sa{stuck} cond {cond}={cond_value})")
        counts["faultsim"] += len(faults[0])
        for threads in threads_list[1:]:
            other = core.faultsim(npat, pack(b1), pack(b0), faults, threads=threads)
            if not (np.array_equal(other[0], det) and np.array_equal(other[1], pos)):
                results.fail(CHECKS[8], f"{tag} threads {threads}")

    # PODEM
    cubes, status, backtracks = core.podem(faults, limit, threads=threads_list[0])
    for threads in threads_list[1:]:
        other = core.podem(faults, limit, threads=threads)
        if not all(np.array_equal(a, b) for a, b in zip(other, (cubes, status, backtracks))):
            results.fail(CHECKS[9], f"{tag} threads {threads}")
    few = tuple(a[:2] for a in faults)
    part = core.podem(few, limit, threads=max(threads_list))
    if not all(np.array_equal(a, b[:2]) for a, b in zip(part, (cubes, status, backtracks))):
        results.fail(CHECKS[9], f"{tag} two faults at {max(threads_list)} threads")
    if (backtracks > limit).any() or (backtracks < 0).any():
        results.fail(CHECKS[7], f"{tag} backtracks above {limit}")
    if ((status != 2) & (status != 1) & (status != 0)).any():
        results.fail(CHECKS[3], f"{tag} status outside 0..2")

    # Every cube, X-filled and with random fills (first column is the cube itself)
    fixed = graph["input_fixed"]
    for f in np.flatnonzero(status == 1):
        cube = cubes[f]
        if any(fixed[i] >= 0 and cube[i] != fixed[i] for i in range(n_inputs)):
            results.fail(CHECKS[3], f"{tag} fault {f}: cube differs from a fixed input")
        fills = rng.random((n_inputs, 21)) < 0.5
        c1 = np.where(cube[:, None] == 1, True, np.where(cube[:, None] == 0, False, fills))
        c0 = np.where(cube[:, None] == 0, True, np.where(cube[:, None] == 1, False, ~fills))
        c1[:, 0] = cube == 1
        c0[:, 0] = cube == 0
        site, stuck, cond, cond_value = (int(a[f]) for a in faults)
        good = simulate(graph, c1, c0)
        d, _ = detection(graph, good, simulate(graph, c1, c0, site, stuck, good), cond, cond_value)
        if not d[0]:
            results.fail(CHECKS[3], f"{tag} fault {f} (node {site} sa{stuck} cond {cond}={cond_value})")
        if not d[1:].all():
            results.fail(CHECKS[4], f"{tag} fault {f}: {int((~d[1:]).sum())} fills miss")
    counts["found"] += int((status == 1).sum())
    counts["untestable"] += int((status == 0).sum())
    counts["aborted"] += int((status == 2).sum())
    counts["backtracks"] += int(backtracks.sum())

    # Presets: the same faults with a share of the free inputs held
    empty = np.full(n_inputs, -1, dtype=np.int8)
    plain = core.podem_preset(faults, empty, limit, threads=threads_list[0])
    if not all(np.array_equal(a, b) for a, b in zip(plain, (cubes, status, backtracks))):
        results.fail(CHECKS[10], tag)
    preset = empty.copy()
    held = [i for i in free if rng.random() < 0.3]
    preset[held] = rng.integers(0, 2, size=len(held))
    p_cubes, p_status, p_backtracks = core.podem_preset(faults, preset, limit, threads=threads_list[0])
    for threads in threads_list[1:]:
        other = core.podem_preset(faults, preset, limit, threads=threads)
        if not all(np.array_equal(a, b) for a, b in zip(other, (p_cubes, p_status, p_backtracks))):
            results.fail(CHECKS[13], f"{tag} threads {threads}")
    if held and (p_status == 0).any():
        results.fail(CHECKS[11], f"{tag}: status 0 under a preset that holds {len(held)} inputs")
    if (p_status < 0).any() or (p_status > 3).any() or (p_backtracks > limit).any():
        results.fail(CHECKS[11], f"{tag}: status or backtracks out of range")
    for f in np.flatnonzero(p_status == 1):
        cube = p_cubes[f]
        if (cube[held] != preset[held]).any():
            results.fail(CHECKS[11], f"{tag} fault {f}: cube drops the preset")
        site, stuck, cond, cond_value = (int(a[f]) for a in faults)
        c1 = (cube == 1)[:, None]
        c0 = (cube == 0)[:, None]
        good = simulate(graph, c1, c0)
        if not detection(graph, good, simulate(graph, c1, c0, site, stuck, good), cond, cond_value)[0][0]:
            results.fail(CHECKS[11], f"{tag} fault {f} (node {site} sa{stuck} cond {cond}={cond_value})")
    counts["preset found"] += int((p_status == 1).sum())
    counts["preset untestable"] += int((p_status == 3).sum())

    counts["graphs"] += 1
    if sample is not None:
        core.close()
        return

    # Exhaustive enumeration of the free inputs
    patterns = 1 << len(free)
    e1 = np.zeros((n_inputs, patterns), bool)
    e0 = np.zeros((n_inputs, patterns), bool)
    index = np.arange(patterns)
    for bit, i in enumerate(free):
        e1[i] = (index >> bit) & 1 == 1
        e0[i] = ~e1[i]
    good = simulate(graph, e1, e0)
    faulty_cache = {}
    for f in range(len(faults[0])):
        site, stuck, cond, cond_value = (int(a[f]) for a in faults)
        if (site, stuck) not in faulty_cache:
            faulty_cache[(site, stuck)] = simulate(graph, e1, e0, site, stuck, good)
        detected = detection(graph, good, faulty_cache[(site, stuck)], cond, cond_value)[0]
        detectable = detected.any()
        keeps = np.all([e1[i] == (preset[i] == 1) for i in held], axis=0) if held else np.ones(patterns, bool)
        if p_status[f] == 3 and (detected & keeps).any():
            results.fail(CHECKS[12], f"{tag} fault {f} (node {site} sa{stuck} cond {cond}={cond_value})")
        if status[f] == 0 and detectable:
            results.fail(CHECKS[5], f"{tag} fault {f} (node {site} sa{stuck} cond {cond}={cond_value})")
        if detectable:
            counts["detectable"] += 1
            if status[f] == 2:
                counts["detectable aborted"] += 1
            elif status[f] != 1:
                results.fail(CHECKS[6], f"{tag} fault {f}")
        else:
            counts["undetectable"] += 1
            if status[f] == 1:
                results.fail(CHECKS[6], f"{tag} fault {f}: cube for an undetectable fault")
    core.close()


def check_rejection(core_module, lib, results):
    bad = {
        "op": np.array([INPUT, AND], dtype=np.uint8),
        "fanin_ptr": np.array([0, 0, 2], dtype=np.int32),
        "fanin": np.array([0, 1], dtype=np.int32),
        "inputs": np.array([0], dtype=np.int32),
        "input_fixed": np.array([-1], dtype=np.int8),
        "observe": np.array([1], dtype=np.int32),
    }
    try:
        core_module.Core(bad, lib)
    except ValueError:
        return
    results.fail(CHECKS[0], "a self-loop was accepted")


def spoiled_library(core_module, folder):
    text = open(CORE_C).read()
    found = text.count(SPOIL_FROM)
    if found != 1:
        raise SystemExit(f"FAIL spoil: '{SPOIL_FROM}' found {found} times in the core, not once")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "core.c")
    with open(source, "w") as handle:
        handle.write(text.replace(SPOIL_FROM, SPOIL_TO))
    return core_module.build(os.path.join(folder, "libatpgcore.so"), source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="core library, built from the source if missing or older")
    parser.add_argument("--spoil", action="store_true", help="test a copy with NAND evaluated as AND (must fail)")
    parser.add_argument("--spoil-dir", help="folder of the spoiled copy (default: spoiled/ beside --lib)")
    parser.add_argument("--graphs", type=int, default=40, help="small graphs, enumerated")
    parser.add_argument("--large", type=int, default=3, help="graphs of 1,000 to 3,000 nodes, sampled")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", default="1,3,4", help="thread counts compared, first is the reference")
    parser.add_argument("--limit", type=int, default=1000, help="PODEM backtrack limit")
    args = parser.parse_args()

    core_module = load_core_module()
    if args.spoil:
        folder = args.spoil_dir or os.path.join(os.path.dirname(os.path.abspath(args.lib)), "spoiled")
        lib = spoiled_library(core_module, folder)
        print(f"library: {lib} (spoiled: {SPOIL_FROM} -> {SPOIL_TO})")
    else:
        lib = core_module.build(args.lib)
        print(f"library: {lib}")
    threads_list = [int(t) for t in args.threads.split(",")]

    results = Results()
    names = ("graphs", "words", "faultsim", "found", "untestable", "aborted", "backtracks",
             "detectable", "detectable aborted", "undetectable", "preset found", "preset untestable")
    counts = dict.fromkeys(names, 0)
    tight = dict.fromkeys(names, 0)
    check_rejection(core_module, lib, results)
    # each graph draws from its own stream, so a change in the core's answers leaves the graphs alone
    for g in range(args.graphs):
        rng = np.random.default_rng([args.seed, g])
        n = int(rng.integers(20, 201))
        free = int(rng.integers(2, 15))
        graph = random_graph(rng, n, free, int(rng.integers(0, 4)), int(rng.integers(0, 4)), int(rng.integers(0, 3)))
        check_graph(core_module, lib, graph, rng, results, counts, threads_list, args.limit)
        # every fourth graph again with one backtrack allowed, for aborts
        if g % 4 == 3:
            check_graph(core_module, lib, graph, rng, results, tight, threads_list, 1)

    # Larger graphs: deeper cones and more levels, checked on 300 faults each without enumeration
    large = dict.fromkeys(names, 0)
    for g in range(args.large):
        rng = np.random.default_rng([args.seed, args.graphs + g])
        n = int(rng.integers(1000, 3001))
        graph = random_graph(rng, n, int(rng.integers(30, 80)), int(rng.integers(0, 10)), int(rng.integers(0, 10)), 3)
        check_graph(core_module, lib, graph, rng, results, large, threads_list, args.limit, sample=300)

    both = {k: counts[k] + tight[k] + large[k] for k in names}
    results.note(CHECKS[1], f"{both['words']} words")
    results.note(CHECKS[2], f"{both['faultsim']} fault-words")
    results.note(CHECKS[3], f"{both['found']} cubes")
    results.note(CHECKS[5], f"{counts['untestable'] + tight['untestable']} called untestable")
    found = counts["detectable"] - counts["detectable aborted"]
    found_tight = tight["detectable"] - tight["detectable aborted"]
    results.note(CHECKS[6], f"limit {args.limit}: {counts['detectable']} detectable, {found} found, "
                 f"{counts['detectable aborted']} aborted, {counts['undetectable']} undetectable; "
                 f"limit 1: {found_tight} found, {tight['detectable aborted']} aborted")
    results.note(CHECKS[7], f"{counts['aborted']} aborts at limit {args.limit}, {tight['aborted']} at limit 1")
    results.note(CHECKS[8], "threads " + args.threads)
    results.note(CHECKS[9], "threads " + args.threads)
    results.note(CHECKS[11], f"{both['preset found']} cubes")
    results.note(CHECKS[12], f"{counts['preset untestable'] + tight['preset untestable']} called untestable under the preset")
    results.note(CHECKS[13], "threads " + args.threads)
    print(f"graphs: {counts['graphs']} at limit {args.limit}, {tight['graphs']} at limit 1, "
          f"{large['graphs']} larger ones sampled; {both['backtracks']} backtracks in all")
    print(f"larger graphs: {large['found']} found, {large['untestable']} untestable (not enumerated), "
          f"{large['aborted']} aborted")
    ok = results.report(CHECKS)
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
