#!/usr/bin/env python3
"""Scan test patterns for one die: random patterns, then PODEM with cube merging, then
reverse-order compaction, with every fault classed and counted."""

import argparse
import gzip
import hashlib
import json
import os
import resource
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from atpg import core as atpg_core  # noqa: E402
from atpg import model as atpg_model  # noqa: E402

MASK64 = np.uint64(0xFFFFFFFFFFFFFFFF)
WORD = 64

# Stuck-at faults take one capture frame, transition faults two
POLARITIES = {"stuck": ("sa0", "sa1"), "transition": ("str", "stf")}
FRAMES = {"stuck": 1, "transition": 2}

# The fully permissive model, for redundancy, and the relaxations tried one at a time for a cause
PERMISSIVE = dict(io="free", macros="bypass", constraints=False, setup="free")
RELAXATIONS = (
    ("macro", dict(macros="bypass")),
    ("constraint", dict(constraints=False)),
    ("setup", dict(setup="free")),
    ("io", dict(io="free")),
)


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


# Fill rule
# Every unspecified bit comes from splitmix64 of (seed, pattern, input), so that a pattern's fill
# depends on nothing but its own index and the seed.
def splitmix64(values):
    z = values + np.uint64(0x9E3779B97F4A7C15)
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def random_word(seed, stream, word, n_inputs):
    key = (np.uint64(seed) << np.uint64(40)) ^ (np.uint64(stream) << np.uint64(32)) ^ (np.uint64(word) << np.uint64(20))
    return splitmix64(key ^ np.arange(n_inputs, dtype=np.uint64))


def fill_bits(seed, pattern, n_inputs):
    word = random_word(seed, 2, pattern, n_inputs)
    return (word & np.uint64(1)).astype(np.int8)


class Sites:
    """Unique fault sites of one graph: (node, value, cond, cond_value)."""

    def __init__(self, keys):
        self.node = np.array([k[0] for k in keys], dtype=np.int32)
        self.value = np.array([k[1] for k in keys], dtype=np.int8)
        self.cond = np.array([k[2] for k in keys], dtype=np.int32)
        self.cond_value = np.array([k[3] for k in keys], dtype=np.int8)

    def __len__(self):
        return len(self.node)

    def subset(self, index):
        return (self.node[index], self.value[index], self.cond[index], self.cond_value[index])


def pack_patterns(bits):
    """bits: (P <= 64, n_inputs) int8 of 0/1/-1 -> input-major in1, in0 words."""
    count, n_inputs = bits.shape
    in1 = np.zeros(n_inputs, dtype=np.uint64)
    in0 = np.zeros(n_inputs, dtype=np.uint64)
    for k in range(count):
        bit = np.uint64(1) << np.uint64(k)
        in1[bits[k] == 1] |= bit
        in0[bits[k] == 0] |= bit
    return in1, in0


def lowest_bit(masks):
    """Index of the lowest set bit of each nonzero mask."""
    low = masks & (~masks + np.uint64(1))
    result = np.zeros(len(masks), dtype=np.int64)
    for shift in range(WORD):
        result[low == (np.uint64(1) << np.uint64(shift))] = shift
    return result


def highest_bit(masks):
    result = np.full(len(masks), -1, dtype=np.int64)
    for shift in range(WORD):
        result[(masks >> np.uint64(shift)) & np.uint64(1) == np.uint64(1)] = shift
    return result


class Generator:
    def __init__(self, args):
        self.args = args
        self.model_name = args.model
        self.frames = FRAMES[args.model]
        self.started = time.time()
        self.timings = {}

    # Model and rule check
    def build_model(self):
        begin = time.time()
        a = self.args
        self.design = atpg_model.Design.read(
            top_netlist=a.top, partition_netlist=a.partition, constraints_file=a.constraints,
            setup_file=a.setup, liberty_files=atpg_model.kit_liberty_files(),
            macro_liberty_files=atpg_model.kit_macro_liberty_files())
        self.graph = self.design.graph(frames=self.frames, io=a.io, macros=a.macros, constraints=True, setup="held")
        self.core = atpg_core.Core(self.graph, a.lib)
        fixed = np.asarray(self.graph.input_fixed)
        self.fixed_index = np.flatnonzero(fixed >= 0)
        self.fixed_value = fixed[self.fixed_index].astype(np.int8)
        self.timings["model"] = time.time() - begin
        log(f"model: {len(self.graph.op)} nodes, {len(self.graph.inputs)} inputs, {len(self.graph.observe)} observed")

    def faults(self):
        """Every pin fault (two a pin, pin-major), its structural class, and its site in the main graph."""
        design = self.design
        self.pins = design.pins
        design.pin_class(self.pins[0], POLARITIES[self.model_name][0])
        count = len(self.pins)
        self.structural = np.empty(2 * count, dtype=object)
        for j, polarity in enumerate(POLARITIES[self.model_name]):
            codes = np.asarray(design.classes[polarity])
            self.structural[j::2] = np.array(atpg_model.CLASS_NAMES, dtype=object)[codes]
        # Pins of the raw tck tree's registers that the model leaves without a node (their clock and
        # asynchronous pins) are kept in the count as untestable under the set-up, not as unused.
        held = np.array([pin.cell.startswith("DFF") for pin in self.pins], dtype=bool).repeat(2)
        self.setup_held = held & (self.structural == "unused")
        self.unit_names = np.array([f"{pin.unit[0]}:{pin.unit[1]}" for pin in self.pins], dtype=object)

        node, value, cond = self.site_arrays(self.graph)
        targeted = np.array([c is None for c in self.structural])
        if (node[targeted] < 0).any():
            raise SystemExit("FAIL: a pin left to the generator has no node in the model")
        key = (node.astype(np.int64) * 2 + value) * (1 << 24) + (cond.astype(np.int64) + 1)
        key[~targeted] = -1
        unique, first, inverse = np.unique(key[targeted], return_index=True, return_inverse=True)
        self.site_of = np.full(2 * count, -1, dtype=np.int64)
        self.site_of[np.flatnonzero(targeted)] = inverse
        self.site_fault = np.flatnonzero(targeted)[first]
        self.sites = Sites([(int(node[f]), int(value[f]), int(cond[f]), int(value[f])) for f in self.site_fault])
        n = len(self.sites)
        self.first_pattern = np.full(n, -1, dtype=np.int64)
        self.possible = np.zeros(n, dtype=bool)
        self.podem_status = np.full(n, -1, dtype=np.int8)
        log(f"faults: {2 * count} pin faults, {n} sites to generate for")

    def site_arrays(self, graph, frames=None):
        """Node, stuck value and condition node of every pin fault in a graph; in a one-frame graph
        a transition fault becomes the stuck-at fault that it implies (slow-to-rise as stuck-at 0)."""
        frames = frames or self.frames
        count = len(self.pins)
        node = np.empty(2 * count, dtype=np.int64)
        cond = np.empty(2 * count, dtype=np.int64)
        value = np.empty(2 * count, dtype=np.int64)
        last = np.asarray(graph.pin_node[frames - 1], dtype=np.int64)
        first = np.asarray(graph.pin_node[0], dtype=np.int64)
        for j in range(2):
            node[j::2] = last
            value[j::2] = j
            cond[j::2] = first if frames == 2 else -1
        return node, value, cond

    # Simulation of a word of patterns against the sites still open
    def simulate_word(self, bits, open_index):
        in1, in0 = pack_patterns(bits)
        det, pos = self.core.faultsim(len(bits), in1, in0, self.sites.subset(open_index), threads=self.args.threads)
        return det, pos

    def random_phase(self):
        begin = time.time()
        n_inputs = len(self.graph.inputs)
        kept = []
        detected_total = 0
        quiet_words = 0
        for word in range(self.args.random_words):
            if self.pattern_cap_reached(len(kept)):
                break
            open_index = np.flatnonzero(self.first_pattern < 0)
            if len(open_index) == 0:
                break
            raw = random_word(self.args.seed, 1, word, n_inputs)
            bits = np.array([(raw >> np.uint64(k)) & np.uint64(1) for k in range(WORD)], dtype=np.int8)
            bits[:, self.fixed_index] = self.fixed_value
            det, pos = self.simulate_word(bits, open_index)
            hit = det != 0
            self.possible[open_index[pos != 0]] = True
            first_bits = lowest_bit(det[hit])
            useful = sorted(set(first_bits.tolist()))
            base = len(kept)
            remap = {bit: base + i for i, bit in enumerate(useful)}
            for bit in useful:
                kept.append(bits[bit].copy())
            self.first_pattern[open_index[hit]] = [remap[b] for b in first_bits.tolist()]
            detected_total += int(hit.sum())
            log(f"random word {word}: {int(hit.sum())} sites detected, {len(useful)} patterns kept, "
                f"{len(open_index) - int(hit.sum())} open")
            if hit.sum() < self.args.random_stop * len(self.sites):
                quiet_words += 1
                if quiet_words >= 2:
                    break
            else:
                quiet_words = 0
        self.patterns = kept
        self.timings["random"] = time.time() - begin
        log(f"random phase: {len(kept)} patterns, {detected_total} sites detected")

    def pattern_cap_reached(self, count):
        return self.args.max_patterns and count >= self.args.max_patterns

    # Deterministic phase
    def deterministic_phase(self):
        begin = time.time()
        self.backtracks = np.zeros(len(self.sites), dtype=np.int32)
        targets = np.flatnonzero(self.first_pattern < 0)
        # Neighbouring sites share a cone and ask for conflicting values, so the blocks take the
        # sites in a hashed order, which lets more cubes of a block share a pattern.
        if self.args.order == "hashed":
            targets = targets[np.argsort(splitmix64(targets.astype(np.uint64) ^ np.uint64(self.args.seed)), kind="stable")]
        log(f"deterministic phase: {len(targets)} sites open")
        self.run_blocks(targets, self.args.backtracks)

        # Aborted sites get a second pass with the higher limit
        retry = targets[(self.podem_status[targets] == 2) & (self.first_pattern[targets] < 0)]
        if len(retry) and self.args.retry_backtracks > self.args.backtracks:
            log(f"second pass: {len(retry)} aborted sites at {self.args.retry_backtracks} backtracks")
            self.run_blocks(retry, self.args.retry_backtracks, again=True)
        self.timings["deterministic"] = time.time() - begin

    def run_blocks(self, targets, limit, again=False):
        n_inputs = len(self.graph.inputs)
        position = 0
        while position < len(targets):
            if self.pattern_cap_reached(len(self.patterns)):
                break
            block = [t for t in targets[position:position + self.args.block] if self.first_pattern[t] < 0
                     and (again or self.podem_status[t] < 0)]
            position += self.args.block
            if not block:
                continue
            block = np.array(block, dtype=np.int64)
            cubes, status, backtracks = self.core.podem(self.sites.subset(block), limit, threads=self.args.threads)
            self.podem_status[block] = status
            self.backtracks[block] = backtracks

            # Merge cubes in site order, first fit among this block's patterns
            merged = []
            for row in np.flatnonzero(status == 1):
                cube = cubes[row]
                care = cube >= 0
                for pattern in merged:
                    if np.all((pattern[care] < 0) | (pattern[care] == cube[care])):
                        pattern[care] = cube[care]
                        break
                else:
                    merged.append(cube.copy())

            # Fill and simulate, 64 patterns at a time
            for start in range(0, len(merged), WORD):
                if self.pattern_cap_reached(len(self.patterns)):
                    break
                chunk = merged[start:start + WORD]
                room = (self.args.max_patterns - len(self.patterns)) if self.args.max_patterns else len(chunk)
                chunk = chunk[:room]
                bits = []
                for offset, cube in enumerate(chunk):
                    filled = fill_bits(self.args.seed, len(self.patterns) + offset, n_inputs)
                    bits.append(np.where(cube >= 0, cube, filled).astype(np.int8))
                self.add_patterns(np.array(bits, dtype=np.int8))
            log(f"block at {position}: {int((status == 1).sum())} cubes, {int((status == 0).sum())} untestable, "
                f"{int((status == 2).sum())} aborted, {len(merged)} patterns, {len(self.patterns)} in all, "
                f"{int((self.first_pattern < 0).sum())} open")

    def add_patterns(self, bits):
        bits[:, self.fixed_index] = self.fixed_value
        open_index = np.flatnonzero(self.first_pattern < 0)
        det, pos = self.simulate_word(bits, open_index)
        hit = det != 0
        base = len(self.patterns)
        self.first_pattern[open_index[hit]] = base + lowest_bit(det[hit])
        self.possible[open_index[pos != 0]] = True
        self.patterns.extend(list(bits))

    # Reverse-order compaction: a pattern stays when it is the last pattern of the set to detect some site
    def compact(self):
        begin = time.time()
        before = len(self.patterns)
        covered = np.flatnonzero(self.first_pattern >= 0)
        pending = np.ones(len(covered), dtype=bool)
        keep = np.zeros(before, dtype=bool)
        for end in range(before, 0, -WORD):
            start = max(0, end - WORD)
            bits = np.array(self.patterns[start:end], dtype=np.int8)
            index = covered[pending]
            if len(index) == 0:
                break
            det, _ = self.simulate_word(bits, index)
            hit = det != 0
            last = highest_bit(det[hit])
            for bit in set(last.tolist()):
                keep[start + bit] = True
            pending[np.flatnonzero(pending)[hit]] = False
        self.patterns = [p for p, k in zip(self.patterns, keep) if k]
        self.timings["compaction"] = time.time() - begin
        log(f"compaction: {before} -> {len(self.patterns)} patterns")

    # Final simulation of the set, in order, for each site's first detecting pattern and the responses
    def final_simulation(self):
        begin = time.time()
        lost = self.first_pattern >= 0
        self.first_pattern[:] = -1
        self.possible[:] = False
        n_obs = len(self.graph.observe)
        self.responses = []
        for start in range(0, len(self.patterns), WORD):
            bits = np.array(self.patterns[start:start + WORD], dtype=np.int8)
            open_index = np.flatnonzero(self.first_pattern < 0)
            det, pos = self.simulate_word(bits, open_index)
            hit = det != 0
            self.first_pattern[open_index[hit]] = start + lowest_bit(det[hit])
            self.possible[open_index[pos != 0]] = True
            in1, in0 = pack_patterns(bits)
            obs1, obs0 = self.core.goodsim(in1.reshape(-1, 1), in0.reshape(-1, 1))
            for k in range(len(bits)):
                bit = np.uint64(1) << np.uint64(k)
                values = np.full(n_obs, -1, dtype=np.int8)
                values[(obs1[:, 0] & bit) != 0] = 1
                values[(obs0[:, 0] & bit) != 0] = 0
                self.responses.append(values)
        # A site credited before compaction must still be detected by the kept set
        self.compaction_losses = int((lost & (self.first_pattern < 0)).sum())
        self.timings["final simulation"] = time.time() - begin
        log(f"final simulation: {int((self.first_pattern >= 0).sum())} sites detected, "
            f"{self.compaction_losses} lost by compaction")

    # Classes of the sites left: untestable sites checked again in relaxed models
    def classify(self):
        begin = time.time()
        self.site_class = np.array(["open"] * len(self.sites), dtype=object)
        self.site_cause = np.array(["-"] * len(self.sites), dtype=object)
        self.site_class[self.first_pattern >= 0] = "detected"
        left = self.first_pattern < 0
        self.site_class[left & self.possible] = "possible"
        self.site_class[left & ~self.possible & (self.podem_status == 2)] = "aborted"
        untestable = np.flatnonzero(left & ~self.possible & (self.podem_status == 0))
        # Sites that no block reached (pattern cap) stay open and count as undetected
        self.site_class[left & ~self.possible & (self.podem_status < 0)] = "not targeted"
        self.site_class[untestable] = "untestable"
        self.site_cause[untestable] = "other"
        if len(untestable) == 0:
            self.timings["classification"] = time.time() - begin
            return

        if self.frames == 2 and self.args.stuck_faults:
            self.classify_from_stuck(untestable)
            self.timings["classification"] = time.time() - begin
            return

        # Redundant: no test even with every port, macro, carrier and set-up register free. For a
        # transition fault the stuck-at fault of the same pin must be redundant as well, since a
        # fault that only launch on capture cannot test stays in the count.
        status = self.podem_in(PERMISSIVE, untestable)
        candidates = untestable[status == 0]
        self.site_cause[untestable[status == 2]] = "other"
        if self.frames == 2 and len(candidates):
            stuck = self.podem_in(PERMISSIVE, candidates, frames=1)
            self.site_cause[candidates[stuck == 1]] = "launch"
            self.site_cause[candidates[stuck == 2]] = "other"
            candidates = candidates[stuck == 0]
        self.site_class[candidates] = "redundant"
        self.site_cause[candidates] = "-"
        if self.args.figure:
            self.timings["classification"] = time.time() - begin
            return

        # Cause: the first relaxation that makes the site testable
        remaining = untestable[status == 1]
        for cause, relaxation in RELAXATIONS:
            if len(remaining) == 0:
                break
            variant = dict(io=self.args.io, macros=self.args.macros, constraints=True, setup="held")
            variant.update(relaxation)
            found = self.podem_in(variant, remaining)
            self.site_cause[remaining[found == 1]] = cause
            remaining = remaining[found != 1]
        self.site_cause[remaining] = "combined"
        self.timings["classification"] = time.time() - begin

    def classify_from_stuck(self, untestable):
        """Transition sites that PODEM found untestable, classed from the stuck-at run of the same die:
        redundant where the stuck-at fault of the pin (stuck-at 0 for slow-to-rise) is redundant there,
        since a launch on capture test would test that fault too. The cause of the others comes from
        random patterns alone in each relaxed model, so it is not proven."""
        stuck = {}
        with gzip.open(self.args.stuck_faults, "rt") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            column = {name: i for i, name in enumerate(header)}
            for line in handle:
                words = line.rstrip("\n").split("\t")
                stuck[int(words[column["id"]])] = (words[column["instance"]], words[column["pin"]], words[column["class"]])
        if len(stuck) != len(self.site_of):
            raise SystemExit(f"FAIL: {self.args.stuck_faults} holds {len(stuck)} faults, this model {len(self.site_of)}")
        fault = self.site_fault[untestable]
        for index in fault[:: max(1, len(fault) // 1000)]:
            pin = self.pins[index >> 1]
            if stuck[int(index)][:2] != (pin.instance, pin.name):
                raise SystemExit(f"FAIL: fault {index} is {pin.instance}/{pin.name} here, not as in {self.args.stuck_faults}")
        # Every pin fault of a site must have a redundant stuck-at counterpart
        counterpart = np.array([stuck[i][2] == "redundant" for i in range(len(self.site_of))], dtype=bool)
        targeted = self.site_of >= 0
        all_redundant = np.ones(len(self.sites), dtype=bool)
        np.logical_and.at(all_redundant, self.site_of[targeted], counterpart[targeted])
        redundant = untestable[all_redundant[untestable]]
        self.site_class[redundant] = "redundant"
        self.site_cause[redundant] = "-"
        remaining = untestable[~all_redundant[untestable]]
        found = self.random_in(PERMISSIVE, remaining)
        self.site_cause[remaining[~found]] = "launch"
        remaining = remaining[found]
        for cause, relaxation in RELAXATIONS:
            if len(remaining) == 0:
                break
            variant = dict(io=self.args.io, macros=self.args.macros, constraints=True, setup="held")
            variant.update(relaxation)
            found = self.random_in(variant, remaining)
            self.site_cause[remaining[found]] = cause
            remaining = remaining[~found]
        self.site_cause[remaining] = "combined"

    def random_in(self, variant, index):
        """Whether random patterns detect each site in another model of the same frames."""
        graph = self.design.graph(frames=self.frames, **variant)
        core = atpg_core.Core(graph, self.args.lib)
        node, value, cond = self.site_arrays(graph)
        faults = self.site_fault[index]
        sites = (node[faults].astype(np.int32), value[faults].astype(np.int8), cond[faults].astype(np.int32),
                 np.where(cond[faults] >= 0, value[faults], 0).astype(np.int8))
        found = np.zeros(len(index), dtype=bool)
        n_inputs = len(graph.inputs)
        fixed = np.asarray(graph.input_fixed)
        for word in range(self.args.proof_words):
            rows = np.flatnonzero(~found)
            if len(rows) == 0:
                break
            raw = random_word(self.args.seed, 3, word, n_inputs)
            in1 = np.where(fixed == 1, MASK64, np.where(fixed == 0, np.uint64(0), raw)).astype(np.uint64)
            in0 = np.where(fixed == 0, MASK64, np.where(fixed == 1, np.uint64(0), ~raw)).astype(np.uint64)
            det, _ = core.faultsim(WORD, in1, in0, tuple(a[rows] for a in sites), threads=self.args.threads)
            found[rows[det != 0]] = True
        core.close()
        return found

    def podem_in(self, variant, index, frames=None):
        """Status of each site in another model: random patterns first (1 = a test exists), then
        PODEM at the proof limit for the sites that they leave (0 = none exists, 2 = aborted)."""
        frames = frames or self.frames
        graph = self.design.graph(frames=frames, **variant)
        core = atpg_core.Core(graph, self.args.lib)
        node, value, cond = self.site_arrays(graph, frames)
        faults = self.site_fault[index]
        if (node[faults] < 0).any():
            raise SystemExit("FAIL: a fault site has no node in a relaxed model")
        relaxed = (node[faults].astype(np.int32), value[faults].astype(np.int8), cond[faults].astype(np.int32),
                   np.where(cond[faults] >= 0, value[faults], 0).astype(np.int8))
        status_all = np.full(len(index), -1, dtype=np.int8)
        n_inputs = len(graph.inputs)
        fixed = np.asarray(graph.input_fixed)
        for word in range(self.args.proof_words):
            open_rows = np.flatnonzero(status_all < 0)
            if len(open_rows) == 0:
                break
            raw = random_word(self.args.seed, 3, word, n_inputs)
            in1 = np.where(fixed == 1, MASK64, np.where(fixed == 0, np.uint64(0), raw)).astype(np.uint64)
            in0 = np.where(fixed == 0, MASK64, np.where(fixed == 1, np.uint64(0), ~raw)).astype(np.uint64)
            det, _ = core.faultsim(WORD, in1, in0, tuple(a[open_rows] for a in relaxed), threads=self.args.threads)
            status_all[open_rows[det != 0]] = 1
        open_rows = np.flatnonzero(status_all < 0)
        for start in range(0, len(open_rows), self.args.block):
            part = open_rows[start:start + self.args.block]
            _, status, _ = core.podem(tuple(a[part] for a in relaxed), self.args.proof_backtracks,
                                      threads=self.args.threads)
            status_all[part] = status
        core.close()
        return status_all

    # Files
    def write(self):
        out = self.args.out
        os.makedirs(out, exist_ok=True)
        design = self.design
        graph = self.graph
        flops = design.flops
        with gzip.GzipFile(os.path.join(out, "patterns.txt.gz"), "wb", compresslevel=1, mtime=0) as raw:
            def line(text):
                raw.write((text + "\n").encode())
            line("format oce-patterns 1")
            line(f"die {self.args.die}")
            line(f"idcode {self.args.idcode}")
            line(f"model {self.model_name}")
            line(f"period_ps {self.args.period_ps}")
            line(f"flops {len(flops)}")
            for i, flop in enumerate(flops):
                line(f"flop {i} {flop.name} {flop.cell}")
            for instance, pin, value in design.load_constraints():
                line(f"constraint {instance} {pin} {value}")
            line(f"patterns {len(self.patterns)}")
            load_index = np.asarray(graph.flop_input)
            observe_index = np.asarray(graph.flop_observe)
            symbols = np.array([ord("0"), ord("1"), ord("X")], dtype=np.uint8)
            for k, (bits, response) in enumerate(zip(self.patterns, self.responses)):
                load = bits[load_index]
                expect = np.where(observe_index >= 0, response[np.maximum(observe_index, 0)], -1)
                line(f"load {k} " + symbols[load].tobytes().decode())
                line(f"expect {k} " + symbols[np.where(expect < 0, 2, expect)].tobytes().decode())
        self.digest = hashlib.sha256(open(os.path.join(out, "patterns.txt.gz"), "rb").read()).hexdigest()

        fault_class, cause, pattern, node = self.fault_columns()
        polarities = POLARITIES[self.model_name]
        with gzip.GzipFile(os.path.join(out, "faults.tsv.gz"), "wb", compresslevel=1, mtime=0) as raw:
            raw.write(b"id\tinstance\tpin\tmodel\tpolarity\tclass\tcause\tunit\tpattern\tnode\n")
            rows = []
            for fault_id in range(len(fault_class)):
                pin = self.pins[fault_id >> 1]
                rows.append(f"{fault_id}\t{pin.instance}\t{pin.name}\t{self.model_name}\t{polarities[fault_id & 1]}\t"
                            f"{fault_class[fault_id]}\t{cause[fault_id]}\t{self.unit_names[fault_id >> 1]}\t"
                            f"{pattern[fault_id]}\t{node[fault_id]}\n")
                if len(rows) == 65536:
                    raw.write("".join(rows).encode())
                    rows = []
            raw.write("".join(rows).encode())

    def fault_columns(self):
        site = self.site_of
        targeted = site >= 0
        fault_class = self.structural.copy()
        fault_class[targeted] = self.site_class[site[targeted]]
        cause = np.full(len(site), "-", dtype=object)
        cause[targeted] = self.site_cause[site[targeted]]
        pattern = np.full(len(site), -1, dtype=np.int64)
        pattern[targeted] = self.first_pattern[site[targeted]]
        fault_class[self.setup_held] = "untestable"
        cause[self.setup_held] = "setup"
        slow_clock = self.structural == "clock"
        fault_class[slow_clock] = "untestable"
        cause[slow_clock] = "clock"
        node = np.full(len(site), -1, dtype=np.int64)
        node[targeted] = self.sites.node[site[targeted]]
        return fault_class, cause, pattern.tolist(), node.tolist()

    def summary(self):
        fault_class, cause, _, _ = self.fault_columns()
        classes, class_code = np.unique(fault_class.astype(str), return_inverse=True)
        counts = {str(name): int(n) for name, n in zip(classes, np.bincount(class_code, minlength=len(classes)))}
        units, unit_code = np.unique(self.unit_names.astype(str), return_inverse=True)
        unit_code = np.repeat(unit_code, 2)
        table = np.zeros((len(units), len(classes)), dtype=np.int64)
        np.add.at(table, (unit_code, class_code), 1)
        by_unit = {str(units[u]): {str(classes[c]): int(table[u, c]) for c in range(len(classes)) if table[u, c]}
                   for u in range(len(units))}
        untestable = fault_class == "untestable"
        causes, cause_count = np.unique(cause[untestable].astype(str), return_counts=True)
        by_cause = {str(name): int(n) for name, n in zip(causes, cause_count)}
        total = sum(counts.values())
        detected = counts.get("detected", 0) + counts.get("chain", 0)
        undetectable = counts.get("tied", 0) + counts.get("unused", 0) + counts.get("redundant", 0)
        usage = resource.getrusage(resource.RUSAGE_SELF)
        result = {
            "die": self.args.die, "idcode": self.args.idcode, "model": self.model_name,
            "io": self.args.io, "macros": self.args.macros,
            "period_ps": self.args.period_ps, "seed": self.args.seed, "threads": self.args.threads,
            "backtrack_limit": self.args.backtracks, "proof_backtrack_limit": self.args.proof_backtracks,
            "pattern_cap": self.args.max_patterns,
            "nodes": int(len(self.graph.op)), "inputs": int(len(self.graph.inputs)),
            "observed": int(len(self.graph.observe)), "sites": int(len(self.sites)),
            "faults": total, "classes": counts, "untestable_causes": by_cause, "units": by_unit,
            "test_coverage": detected / max(1, total - undetectable),
            "fault_coverage": detected / max(1, total),
            "patterns": len(self.patterns), "compaction_losses": self.compaction_losses,
            "patterns_sha256": self.digest,
            "seconds": {k: round(v, 1) for k, v in self.timings.items()},
            "total_seconds": round(time.time() - self.started, 1),
            "peak_memory_mb": round(usage.ru_maxrss / 1024.0, 1),
        }
        result.update(self.toggle_rates())
        with open(os.path.join(self.args.out, "summary.json"), "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
            handle.write("\n")
        log(f"test coverage {100 * result['test_coverage']:.2f}%, fault coverage {100 * result['fault_coverage']:.2f}%, "
            f"{len(self.patterns)} patterns, digest {self.digest[:16]}")
        return result

    def toggle_rates(self):
        """Share of flops that change at capture, and of adjacent chain bits that differ in a load."""
        load_index = np.asarray(self.graph.flop_input)
        observe_index = np.asarray(self.graph.flop_observe)
        capture_changes = 0
        capture_known = 0
        for bits, response in zip(self.patterns, self.responses):
            load = bits[load_index]
            seen = observe_index >= 0
            expect = response[np.maximum(observe_index, 0)]
            known = seen & (expect >= 0)
            capture_known += int(known.sum())
            capture_changes += int((known & (expect != load)).sum())
        shift = None
        order = self.design.chain_order()
        if order:
            changes = 0
            pairs = 0
            for bits in self.patterns:
                load = bits[load_index]
                for chain in order:
                    values = load[chain]
                    changes += int((values[1:] != values[:-1]).sum())
                    pairs += len(values) - 1
            shift = changes / max(1, pairs)
        return {"capture_toggle_rate": capture_changes / max(1, capture_known), "shift_toggle_rate": shift}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--setup")
    parser.add_argument("--model", choices=sorted(POLARITIES), required=True)
    parser.add_argument("--io", choices=("x", "free"), default="x")
    parser.add_argument("--macros", choices=("x", "bypass"), default="x")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", default=os.path.join("build", "atpg", "libatpgcore.so"))
    parser.add_argument("--die", default="oce_top")
    parser.add_argument("--idcode", default="-")
    parser.add_argument("--period-ps", type=int, default=943)
    parser.add_argument("--max-patterns", type=int, default=0)
    parser.add_argument("--random-words", type=int, default=64)
    parser.add_argument("--random-stop", type=float, default=0.0005)
    parser.add_argument("--block", type=int, default=1024)
    parser.add_argument("--order", choices=("hashed", "node"), default="hashed")
    parser.add_argument("--backtracks", type=int, default=100)
    parser.add_argument("--proof-backtracks", type=int, default=1000)
    parser.add_argument("--retry-backtracks", type=int, default=1000)
    parser.add_argument("--proof-words", type=int, default=8)
    parser.add_argument("--stuck-faults", help="the stuck-at run's fault list of the same die, which classes the "
                        "transition faults that PODEM finds untestable")
    parser.add_argument("--figure", action="store_true",
                        help="a planning figure: classes without the causes of untestable faults")
    args = parser.parse_args()

    generator = Generator(args)
    try:
        generator.build_model()
    except atpg_model.RuleError as error:
        print(f"FAIL: test rule check: {error}")
        return 1
    generator.faults()
    generator.random_phase()
    generator.deterministic_phase()
    generator.compact()
    generator.final_simulation()
    generator.classify()
    generator.write()
    generator.summary()
    if generator.compaction_losses:
        print(f"FAIL: {generator.compaction_losses} sites lost their detection in compaction")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
