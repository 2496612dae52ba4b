#!/usr/bin/env python3
"""YQ of the fetch bench against the reference model, from the record that the bench writes."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from oce_model import (  # noqa: E402
    CONFIG_RESET, EPOCH_CYCLES, KIND_FRESH, KIND_NONE, KIND_PLAYBACK, KIND_PLAYBACK_OR_NONE, OUTPUT_OFFSET,
    STORE_FIELDS, TAPS, TRIBUTARIES, Estimator, ModelError, commit_run,
)
from oce_solver import term_index  # noqa: E402

YQ = 3
ESTIMATORS = ("busy", "quiet")
ESTIMATOR_TEXT = {"busy": "with XI, XQ and YI busy", "quiet": "with YQ alone"}
REGISTERS = ("history_low", "history_high", "diverged") + tuple(f"taps_{i}" for i in range(TAPS)) + ("status", "store")
STATUS_ACQUIRED = 1 << YQ
STATUS_VALID = 1 << (4 + YQ)
KIND_NAMES = {KIND_NONE: "no", KIND_FRESH: "fresh", KIND_PLAYBACK: "playback", KIND_PLAYBACK_OR_NONE: "open"}

HEX = "[0-9a-f]"
LINES = {
    "release": re.compile(r"^release (\d+)$"),
    "beat": re.compile(rf"^beat (\d+) ([01]) ({HEX}{{2}}) ({HEX}{{8}}) ([01]) ({HEX}{{2}}) ({HEX}{{2}}) ({HEX}{{3}})$"),
    "epoch": re.compile(rf"^epoch (\d+) ({HEX}{{8}}) ({HEX}{{3}}) ({HEX}{{8}}) ({HEX}{{3}})$"),
    "ref": re.compile(rf"^ref (\d+) (busy|quiet) ([01]) ({HEX}{{2}}) ({HEX}{{16}})$"),
    "read": re.compile(rf"^read (\d+) (busy|quiet) (\d+) (\w+) ({HEX}{{8}}) ({HEX}{{8}})$"),
    "end": re.compile(r"^end (\d+)$"),
}


class RecordError(Exception):
    pass


def signed8(value):
    return value - 256 if value & 0x80 else value


class Record:
    def __init__(self, path):
        self.release = None
        self.end = None
        self.samples = {}
        self.decisions = {}
        self.epochs = []
        self.refs = {name: {} for name in ESTIMATORS}
        self.reads = {name: {} for name in ESTIMATORS}
        self.read(path)

    def read(self, path):
        if not os.path.isfile(path):
            raise RecordError(f"no record at {path}")
        last_beat = -1
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                where = f"{path}:{number}"
                for kind, pattern in LINES.items():
                    match = pattern.match(line)
                    if match:
                        break
                else:
                    raise RecordError(f"{where}: unparsed line: {line!r}")
                if self.end is not None:
                    raise RecordError(f"{where}: a line after the end line")
                edge = int(match.group(1))
                if kind == "release":
                    if self.release is not None:
                        raise RecordError(f"{where}: a second release")
                    self.release = edge
                elif kind == "end":
                    self.end = edge
                elif self.release is None and kind != "beat":
                    raise RecordError(f"{where}: {kind} before the release of rst_n")
                elif kind == "beat":
                    if edge <= last_beat:
                        raise RecordError(f"{where}: beat of edge {edge} after that of edge {last_beat}")
                    last_beat = edge
                    smp_valid, smp_tag, smp_data, dec_valid, dec_tag, dec_symbols, dec_context = match.groups()[1:]
                    if smp_valid == "1":
                        data = int(smp_data, 16)
                        self.samples[edge] = (int(smp_tag, 16), [signed8((data >> (8 * i)) & 0xFF) for i in range(4)])
                    if dec_valid == "1":
                        word = (int(dec_symbols, 16) << 12) | int(dec_context, 16)
                        self.decisions[edge] = (int(dec_tag, 16), [(word >> (2 * i)) & 3 for i in range(10)])
                elif kind == "epoch":
                    busy_index, busy_cycle, quiet_index, quiet_cycle = (int(value, 16) for value in match.groups()[1:])
                    self.epochs.append((edge, busy_index, busy_cycle, quiet_index, quiet_cycle))
                elif kind == "ref":
                    name, valid, pair, data = match.groups()[1:]
                    if edge in self.refs[name]:
                        raise RecordError(f"{where}: a second {name} reference at edge {edge}")
                    self.refs[name][edge] = (int(valid), int(pair, 16), int(data, 16))
                else:
                    name, fit, register, mask, value = match.groups()[1:]
                    key = (int(fit), register)
                    if register not in REGISTERS:
                        raise RecordError(f"{where}: unknown register {register}")
                    if key in self.reads[name]:
                        raise RecordError(f"{where}: {register} of fit {fit} read twice by {name}")
                    self.reads[name][key] = (edge, int(mask, 16), int(value, 16))
        if self.release is None:
            raise RecordError(f"{path}: no release line")
        if self.end is None:
            raise RecordError(f"{path}: no end line, so the record is cut short")


class Recorded:
    """A tributary's beats as the bench presented them, by edge."""

    def __init__(self, samples, decisions):
        self.samples = samples
        self.decisions = decisions

    def beats(self, edges):
        return [self.samples.get(edge) for edge in range(edges)], [self.decisions.get(edge) for edge in range(edges)]


def value_at(timeline, key, edge, reset_value):
    """The register's last value whose change can have happened by the edge.

    A fit's results are placed anywhere in the epoch after it. The bench
    reads them once the fit sequences are idle, so the read must return the
    newest of them.
    """
    value = reset_value
    for low, _, changed in sorted(timeline.changes.get(key, []), key=lambda change: change[0]):
        if low <= edge:
            value = changed
    return value


def expected_read(segment, fit, register, edge):
    """The model's value of one register read, or None where the model leaves it open."""
    timeline = segment.timeline
    word = 4 * (fit % 64) + YQ
    if register == "history_low":
        return value_at(timeline, ("HISTORY", word, 0), edge, None)
    if register == "history_high":
        return value_at(timeline, ("HISTORY", word, 1), edge, None)
    if register == "diverged":
        return value_at(timeline, 0x018 + YQ, edge, 0)
    if register.startswith("taps_"):
        return value_at(timeline, 0x020 + 8 * YQ + int(register[5:]), edge, 0)
    if register == "status":
        acquired = value_at(timeline, ("ACQUIRED", YQ), edge, 0)
        valid = value_at(timeline, ("STORE", YQ, "valid"), edge, 0)
        if acquired is None or valid is None:
            return None
        return (STATUS_ACQUIRED if acquired else 0) | (STATUS_VALID if valid else 0)
    value = 0
    for name, shift, _ in STORE_FIELDS:
        reset_value = commit_run(CONFIG_RESET[0x001]) if name == "commit_run" else 0
        field = value_at(timeline, ("STORE", YQ, name), edge, reset_value)
        if field is None:
            return None
        value |= field << shift
    return value


def expected_refs(segment, end):
    """YQ's reference pairs by edge, up to the record's end: {edge: (pair, data)}."""
    expected = {}
    for epoch in range(segment.epochs):
        kind = segment.kinds.get((epoch, YQ), 0)
        first = segment.epoch_edge(epoch, OUTPUT_OFFSET)
        if first > end:
            continue
        if kind == KIND_PLAYBACK_OR_NONE:
            raise ModelError(f"whether epoch {epoch} plays back depends on the order of its events")
        if kind not in (KIND_FRESH, KIND_PLAYBACK):
            continue
        for k, data in enumerate(segment.sets[(epoch, YQ)]):
            edge = segment.epoch_edge(epoch, OUTPUT_OFFSET + 128 * k)
            if edge <= end:
                expected[edge] = (k, data)
    return expected


def compare(record, segment, fits):
    """Mismatches of each estimator as messages, a line on each, and the number of pairs compared."""
    misses = {name: [] for name in ESTIMATORS}
    missed_fits = {name: set() for name in ESTIMATORS}
    missed_refs = {name: 0 for name in ESTIMATORS}

    def place(edge):
        n = edge - segment.start
        return f"epoch {n // EPOCH_CYCLES} c = {n % EPOCH_CYCLES}" if n >= 0 else f"edge {edge}, before epoch 0"

    # Epoch starts of both estimators against the model's
    starts = {segment.epoch_edge(epoch): epoch for epoch in range(segment.epochs + 1)
              if segment.epoch_edge(epoch) <= record.end}
    seen = {}
    for edge, busy_index, busy_cycle, quiet_index, quiet_cycle in record.epochs:
        for name, index, cycle in (("busy", busy_index, busy_cycle), ("quiet", quiet_index, quiet_cycle)):
            if cycle == 0:
                seen.setdefault(name, {})[edge] = index
    for name in ESTIMATORS:
        if seen.get(name, {}) != starts:
            misses[name].append(f"epoch starts at edges {sorted(seen.get(name, {}).items())}, "
                                f"the model's at {sorted(starts.items())}")

    # Register reads of each fit
    for name in ESTIMATORS:
        for fit in range(fits):
            for register in REGISTERS:
                if (fit, register) not in record.reads[name]:
                    misses[name].append(f"YQ fit of epoch {fit}: {register} not read")
                    missed_fits[name].add(fit)
                    continue
                edge, mask, value = record.reads[name][(fit, register)]
                want = expected_read(segment, fit, register, edge)
                if want is None:
                    misses[name].append(f"YQ fit of epoch {fit}, {register}: the model leaves the value open")
                elif register == "status" and mask & ~(STATUS_ACQUIRED | STATUS_VALID):
                    misses[name].append(f"YQ fit of epoch {fit}, status: mask {mask:08x} covers bits of no model field")
                elif (value & mask) != (want & mask):
                    misses[name].append(f"YQ fit of epoch {fit}, {register} at {place(edge)}: read {value & mask:08x}, "
                                        f"model {want & mask:08x} (mask {mask:08x})")
                else:
                    continue
                missed_fits[name].add(fit)
        extra = sorted(fit for fit, _ in record.reads[name] if fit >= fits)
        if extra:
            misses[name].append(f"reads of fits {sorted(set(extra))} beyond the {fits} expected")

    # References, cycle by cycle
    expected = expected_refs(segment, record.end)
    for name in ESTIMATORS:
        outputs = record.refs[name]
        for edge in sorted(set(expected) | set(outputs)):
            got = outputs.get(edge)
            want = expected.get(edge)
            if want is not None and got == (1, want[0], want[1]):
                continue
            missed_refs[name] += 1
            if want is None:
                misses[name].append(f"YQ reference at {place(edge)}: valid {got[0]} pair {got[1]} data {got[2]:016x}, "
                                    "none in the model")
            elif got is None:
                misses[name].append(f"YQ reference at {place(edge)}: none, model pair {want[0]} data {want[1]:016x}")
            else:
                misses[name].append(f"YQ reference at {place(edge)}: valid {got[0]} pair {got[1]} data {got[2]:016x}, "
                                    f"model pair {want[0]} data {want[1]:016x}")
    summaries = {}
    for name in ESTIMATORS:
        fits_text = " ".join(str(fit) for fit in sorted(missed_fits[name])) or "none"
        summaries[name] = f"fits {fits_text} differ from the model, and {missed_refs[name]} reference cycles"
    return misses, summaries, len(expected)


def describe_fit(segment, fit):
    """The model's YQ fit of an epoch: verdict, taps and the size of its R terms."""
    result = segment.fits[(fit, YQ)]
    diagonal = [result.r_terms[term_index(TAPS, i, i)] for i in range(TAPS)]
    off_diagonal = max(abs(result.r_terms[term_index(TAPS, i, j)]) for i in range(TAPS) for j in range(i + 1, TAPS))
    verdict = "accepted" if result.accepted else f"diverged (cause {result.cause})"
    if fit + 2 >= segment.epochs:
        output = f"epoch {fit + 2} not recorded"
    else:
        output = f"{KIND_NAMES[segment.kinds.get((fit + 2, YQ), 0)]} set in epoch {fit + 2}"
    return (f"model YQ fit of epoch {fit}: {verdict}, taps {' '.join(str(tap) for tap in result.taps)}, "
            f"R diagonal {min(diagonal)} to {max(diagonal)}, off-diagonal at most {off_diagonal}, {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="the file that the bench wrote with +model_file")
    parser.add_argument("--design", required=True, help="name in the summary line")
    parser.add_argument("--fits", type=int, required=True, help="fits of YQ that the bench reads, from epoch 0")
    parser.add_argument("--pairs", type=int, required=True, help="fewest reference pairs the model must send")
    arguments = parser.parse_args()

    try:
        record = Record(arguments.record)
        sources = [Recorded({}, {}) for _ in range(TRIBUTARIES - 1)] + [Recorded(record.samples, record.decisions)]
        estimator = Estimator(sources, [(0, record.release)], record.end + 1).run()
        segment = estimator.segments[0]
        if segment.notes:
            raise ModelError(f"fields at their limits: {segment.notes[:4]}")
        if segment.epochs < arguments.fits or any((fit, YQ) not in segment.fits for fit in range(arguments.fits)):
            raise ModelError(f"the record covers {segment.epochs} epochs, fewer than the {arguments.fits} fits read")
        misses, summaries, pairs = compare(record, segment, arguments.fits)
    except (RecordError, ModelError) as error:
        print(f"MODEL FAIL {arguments.design}: {error}")
        return 1

    for fit in range(arguments.fits):
        print(describe_fit(segment, fit))
    for name in ESTIMATORS:
        if misses[name]:
            print(f"MISS {name}: {summaries[name]}")
        for message in misses[name]:
            print(f"MISS {name}: {message}")
    failed = any(misses.values()) or pairs < arguments.pairs
    counts = ", ".join(f"{len(misses[name])} mismatches {ESTIMATOR_TEXT[name]}" for name in ESTIMATORS)
    shortfall = f" (fewer than {arguments.pairs})" if pairs < arguments.pairs else ""
    print(f"MODEL {'FAIL' if failed else 'PASS'} {arguments.design}: YQ fits of epochs 0 to {arguments.fits - 1} "
          f"and {pairs} reference pairs{shortfall} against the model, {counts}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
