"""Reference model of the estimator as seen at its ports and registers.

The model runs the four partitions cycle by cycle from each core reset on:
history pairing by tag, the four lanes' statistics with merge slots and
forgetting, the least-squares sums and snapshots, and the reference build.
The top side is taken an epoch at a time: solver verdicts and states, tap
history, the two set slots of each tributary's reference store and the
output kind of every set. Events that the specification places only within
an interval (a fit completes somewhere in epoch E+1, a pair is stored a few
cycles after it goes out) are kept with that interval, so that a register
read can be given the values it may return. Where the order of two such
events changes the store's state, every order is followed, and a field that
the orders leave different reads as unknown.
"""

import itertools
import os
import re
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from oce_solver import SolverConfig, TributaryState, solve  # noqa: E402
from oce_stimulus import level, sat  # noqa: E402


def package_taps():
    """TAPS as set in the RTL package, so that the model follows a change of the sizing parameter."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "oce_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError(f"no TAPS in {path}")
    return int(match.group(1))


TAPS = package_taps()
EPOCH_CYCLES = 4096
SLOTS = 64
PAIRS = 32
TRIBUTARIES = 4
LANES = 4
R_TERMS = TAPS * (TAPS + 1) // 2
HISTORY_TAP_WIDTH = 63 // TAPS

COUNT_MAX = (1 << 14) - 1
SUM_MAX = (1 << 21) - 1
SUM_MIN = -(1 << 21)
SUMSQ_MAX = (1 << 28) - 1
COUNTER_MAX = 0xFFFF

# Edges from the second edge that samples rst_n high to epoch 0
EPOCH_START_DELAY = 8
# Edges from a decision's sampling edge to its d4 cycle
D4_DELAY = 4
# Output cycle of pair k in its epoch: 128k + OUTPUT_OFFSET
OUTPUT_OFFSET = 191
# Allowance for a pair to reach the reference store after it goes out
STORE_ALLOWANCE = 80
# Last pair of a set written by this cycle of the next epoch, before any
# verdict of that epoch
LAST_PAIR_STORED = 90
VERDICT_FIRST = LAST_PAIR_STORED + 1
# Accepted fits in a row before a set commits, by effective F
COMMIT_RUN = {1: 4, 2: 9}
RUN_MAX = 15
# Edges from a scheduled register access to its completion, at the latest
ACCESS_WINDOW = 400

ID_VALUE = 0x0CE00000 | TAPS

ADDRESS = {
    "ID": 0x000, "FORGET": 0x001, "MIN_COUNT": 0x002, "DEFAULT_VAR": 0x003,
    "PIVOT_MIN": 0x004, "DRIFT_MAX": 0x005, "DIVERGE_LIMIT": 0x006,
    "STATUS": 0x008, "EPOCH": 0x009, "STORE": 0x040, "STORE_EPOCH": 0x044,
}
CONFIG_RESET = {0x001: 2, 0x002: 16, 0x003: 0x0040, 0x004: 64, 0x005: 0x0800, 0x006: 3}
CONFIG_MASK = {0x001: 0x3, 0x002: 0xFFFF, 0x003: 0xFFFF, 0x004: 0xFFFFFFFF, 0x005: 0xFFFF, 0x006: 0xF}
PARTITION_CONFIG = (0x001, 0x002, 0x003)
SOLVER_CONFIG = (0x004, 0x005, 0x006)

KIND_NONE = 0
KIND_FRESH = 1
KIND_PLAYBACK = 2
# The event order leaves open whether the epoch plays back
KIND_PLAYBACK_OR_NONE = 3

STORE_FIELDS = (("valid", 0, 1), ("slot", 1, 1), ("filling", 2, 1), ("pending", 3, 1), ("run", 4, 4),
                ("commit_run", 8, 4))
STORE_NAMES = tuple(name for name, _, _ in STORE_FIELDS) + ("epoch",)


class ModelError(Exception):
    pass


def term_pairs():
    return [(i, j) for i in range(TAPS) for j in range(i, TAPS)]


TERM_PAIRS = term_pairs()


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def forget_value(entry, forget):
    count, total, squares = entry
    if count < 64:
        return entry
    return (count - round_shift(count, forget),
            total - round_shift(total, forget),
            squares - round_shift(squares, forget))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def build_reference(index, count, total, squares, taps, min_count, default_var):
    prediction = sat(taps[0] * level(index & 3) + taps[1] * level((index >> 2) & 3)
                     + taps[2] * level((index >> 4) & 3), 16)
    if count >= min_count and count > 0:
        mean = sat(divide_toward_zero(total * 256, count), 16)
        variance = divide_toward_zero(squares * 64, count) - ((mean * mean) >> 10)
        variance = max(0, min(0xFFFF, variance))
    else:
        mean = prediction
        variance = default_var & 0xFFFF
    return (variance << 16) | (mean & 0xFFFF)


def history_word(accepted, taps):
    width = HISTORY_TAP_WIDTH
    word = (1 << 63) if accepted else 0
    for i, tap in enumerate(taps):
        value = sat(round_shift(tap, 16 - width), width)
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def effective_forget(value):
    return value if value in (1, 2) else 2


def commit_run(forget):
    return COMMIT_RUN[effective_forget(forget)]


StoreState = namedtuple("StoreState", "valid slot epoch filling pending pending_epoch fill_slot run held_until")
STORE_RESET = StoreState(False, 0, 0, False, False, 0, 0, 0, 0)


def store_complete(state, epoch):
    """Pair 31 of the set of epoch - 1 is written."""
    if state.filling and state.pending_epoch == epoch - 1:
        return state._replace(filling=False, pending=True)
    return state


def store_start(state, epoch, run_needed):
    """Pair 0 of the fresh set of this epoch reaches the top."""
    if state.filling:
        raise ModelError(f"a set is still filling when the set of epoch {epoch} starts")
    if state.pending and state.run + 1 >= run_needed:
        return state
    return state._replace(filling=True, pending=False, pending_epoch=epoch, fill_slot=1 - state.slot)


def store_forget(state, epoch):
    """A write of FORGET: the run restarts, and verdicts up to the second epoch start leave it at 0."""
    return state._replace(run=0, held_until=epoch + 2)


def store_verdict(state, epoch, fit, run_needed):
    """The verdict of the fit of epoch - 1 reaches the top."""
    held = epoch < state.held_until
    run = min(state.run + 1, RUN_MAX) if fit.accepted and not held else 0
    state = state._replace(run=run)
    if state.pending and state.pending_epoch == epoch - 1:
        if fit.accepted and run >= run_needed:
            state = state._replace(valid=True, slot=state.fill_slot, epoch=epoch - 1, pending=False)
        else:
            state = state._replace(pending=False)
    if fit.cleared:
        state = state._replace(valid=False, filling=False, pending=False)
    return state


def store_field(state, name, run_needed):
    if name == "commit_run":
        return run_needed
    value = getattr(state, name)
    return int(value) if isinstance(value, bool) else value


class Timeline:
    """Register values over bench edges, each change known within [low, high]."""

    def __init__(self):
        self.changes = {}

    def set(self, address, low, high, value):
        self.changes.setdefault(address, []).append((low, high, value))

    def window(self, address, start, end, reset_value):
        """Values that a read performed between edges start and end may return."""
        before = reset_value
        pending = []
        for low, high, value in sorted(self.changes.get(address, []), key=lambda change: change[0]):
            if high < start:
                before = value
            elif low <= end:
                pending.append(value)
        if len(pending) > 1 and len(set(pending)) > 1:
            raise ModelError(f"address {address!r}: {len(pending)} changes in edges {start}..{end}")
        after = pending[-1] if pending else before
        return before, after


class Lane:
    def __init__(self):
        self.entries = [(0, 0, 0)] * SLOTS
        self.written = [False] * SLOTS

    def read(self, index):
        return self.entries[index] if self.written[index] else (0, 0, 0)

    def write(self, index, entry):
        self.entries[index] = entry
        self.written[index] = True


class Partition:
    def __init__(self):
        self.history_written = [False] * 64
        self.history = [None] * 64
        self.lanes = [Lane() for _ in range(LANES)]
        self.pending = {}
        self.restart_sums()
        self.dropped = {}
        self.skipped = {}
        self.saturated = []

    def restart_sums(self):
        self.r_sums = [0] * R_TERMS
        self.p_sums = [0] * TAPS

    def decision(self, cycle, beat):
        tag, symbols = beat
        d4 = cycle + D4_DELAY
        if not self.history_written[tag]:
            epoch = d4 // EPOCH_CYCLES
            self.dropped[epoch] = self.dropped.get(epoch, 0) + 1
            return
        self.pending[d4] = (symbols, self.history[tag])

    def sample(self, beat):
        tag, data = beat
        self.history_written[tag] = True
        self.history[tag] = data

    def accumulate(self, cycle, symbols, samples):
        for lane in range(LANES):
            vector = [level(symbols[6 + lane - k]) for k in range(TAPS)]
            y = samples[lane]
            for term, (i, j) in enumerate(TERM_PAIRS):
                self.r_sums[term] += vector[i] * vector[j]
            for i in range(TAPS):
                self.p_sums[i] += vector[i] * y
        for term, value in enumerate(self.r_sums):
            if sat(value, 20) != value:
                self.saturated.append((cycle, "R", term))
                self.r_sums[term] = sat(value, 20)
        for i, value in enumerate(self.p_sums):
            if sat(value, 24) != value:
                self.saturated.append((cycle, "p", i))
                self.p_sums[i] = sat(value, 24)

    def update(self, cycle, symbols, samples):
        for lane in range(LANES):
            index = symbols[6 + lane] | (symbols[5 + lane] << 2) | (symbols[4 + lane] << 4)
            count, total, squares = self.lanes[lane].read(index)
            y = samples[lane]
            new = (min(count + 1, COUNT_MAX), max(SUM_MIN, min(SUM_MAX, total + y)),
                   min(squares + y * y, SUMSQ_MAX))
            if new != (count + 1, total + y, squares + y * y):
                self.saturated.append((cycle, "bank", lane, index))
            self.lanes[lane].write(index, new)

    def merge(self, index, forget):
        count = total = squares = 0
        for lane in self.lanes:
            entry = lane.read(index)
            count += entry[0]
            total += entry[1]
            squares += entry[2]
            lane.write(index, forget_value(entry, forget))
        return count, total, squares

    def clock(self, cycle, forget):
        """The d4 stage of one cycle; returns the merge sums in a merge slot."""
        work = self.pending.pop(cycle, None)
        position = cycle % EPOCH_CYCLES
        epoch = cycle // EPOCH_CYCLES
        merged = None
        if position % SLOTS == SLOTS - 1:
            merged = self.merge(position // SLOTS, forget)
            if work:
                self.skipped[epoch] = self.skipped.get(epoch, 0) + 1
        elif work:
            self.update(cycle, *work)
        if work:
            self.accumulate(cycle, *work)
        return merged


class Fit:
    def __init__(self, epoch, r_terms, p_terms, dropped, skipped, accepted, cause, taps, state, cleared):
        self.epoch = epoch
        self.r_terms = r_terms
        self.p_terms = p_terms
        self.dropped = dropped
        self.skipped = skipped
        self.accepted = accepted
        self.cause = cause
        self.taps = taps
        self.state = state
        self.cleared = cleared


class ReferenceStore:
    """One tributary's store state, as a set of the states that the event orders allow.

    The events of epoch n are: pair 31 of set n-1 written (cycles 63 to 90),
    pair 0 of a fresh set n (191 to 271), the verdict of fit n-1 (after cycle
    90) and FORGET writes (the access window). An accepted fit is taken to
    finish after the stream start, since a whole solve takes most of an
    epoch; a diverged one can end at its first pivot, so both orders are
    followed.
    """

    def __init__(self, segment, tributary):
        self.segment = segment
        self.tributary = tributary
        self.paths = {STORE_RESET}
        self.canonical = STORE_RESET
        self.run_needed = COMMIT_RUN[2]
        self.recorded = {name: store_field(STORE_RESET, name, self.run_needed) for name in STORE_NAMES}
        self.unknown = set()
        self.outcomes = {}

    def record(self, name, value, low, high):
        if self.recorded[name] != value:
            self.segment.timeline.set(("STORE", self.tributary, name), low, high, value)
            self.recorded[name] = value

    def record_state(self, state, low, high):
        for name in STORE_NAMES:
            if name not in self.unknown:
                self.record(name, store_field(state, name, self.run_needed), low, high)

    def latch(self):
        """Committed valid, slot and epoch as the epoch start latches them; None if the orders differ."""
        latched = {(state.valid, state.slot if state.valid else 0, state.epoch if state.valid else 0)
                   for state in self.paths}
        return latched.pop() if len(latched) == 1 else None

    def run_epoch(self, epoch, forget, fresh, fit, writes):
        """Applies the events of one epoch; writes are edge offsets of FORGET writes in the epoch."""
        base = self.segment.epoch_edge(epoch)
        self.run_needed = commit_run(forget)
        self.record("commit_run", self.run_needed, base - 2, base + 64)

        last_pair = OUTPUT_OFFSET + 128 * (PAIRS - 1) - EPOCH_CYCLES
        events = [("complete", last_pair, LAST_PAIR_STORED)]
        if fresh:
            events.append(("start", OUTPUT_OFFSET, OUTPUT_OFFSET + STORE_ALLOWANCE))
        if fit is not None:
            events.append(("verdict", VERDICT_FIRST, EPOCH_CYCLES - 1))
        for position in writes:
            events.append(("forget", position, position + ACCESS_WINDOW))

        def allowed(order):
            for i, first in enumerate(order):
                for second in order[i + 1:]:
                    if second[2] < first[1]:
                        return False
                    if first[0] == "verdict" and second[0] == "start" and fit.accepted:
                        return False
            return True

        def apply(state, name):
            if name == "complete":
                return store_complete(state, epoch)
            if name == "start":
                return store_start(state, epoch, self.run_needed)
            if name == "forget":
                return store_forget(state, epoch)
            return store_verdict(state, epoch, fit, self.run_needed)

        orders = [order for order in itertools.permutations(events) if allowed(order)]
        canonical_order = min(orders, key=lambda order: [(event[1], event[0] != "start") for event in order])

        # Canonical path, recorded event by event
        state = self.canonical
        for name, low, high in canonical_order:
            state = apply(state, name)
            self.record_state(state, base + low, base + high + 1)
        self.canonical = state

        # Every path and order; set outcomes are the slot that takes the fresh set, or None
        finals = set()
        outcomes = set()
        for start_state in self.paths:
            for order in orders:
                state = start_state
                outcome = None
                stopped = False
                for name, _, _ in order:
                    state = apply(state, name)
                    if name == "start" and state.filling and state.pending_epoch == epoch:
                        outcome = state.fill_slot
                    if outcome is not None and name == "verdict" and not state.filling:
                        stopped = True
                finals.add(state)
                outcomes.add((outcome, stopped))
        self.paths = finals
        self.outcomes[epoch] = outcomes

        # Fields that the orders leave different are unknown until the paths agree again
        for name in STORE_NAMES:
            values = {store_field(state, name, self.run_needed) for state in finals}
            if len(values) > 1:
                self.record(name, None, base + VERDICT_FIRST, base + EPOCH_CYCLES)
                self.unknown.add(name)
            elif name in self.unknown:
                self.unknown.discard(name)
                self.record(name, values.pop(), base, base + EPOCH_CYCLES)

    def set_words(self, epoch, pairs):
        """Store words of the fresh set of this epoch, once its pairs are known."""
        outcomes = self.outcomes.get(epoch, set())
        slots = {slot for slot, _ in outcomes if slot is not None}
        certain = len(outcomes) == 1 and not any(stopped for _, stopped in outcomes)
        timeline = self.segment.timeline
        for slot in slots:
            for k, pair in enumerate(pairs):
                out = self.segment.epoch_edge(epoch, OUTPUT_OFFSET + 128 * k)
                address = 64 * self.tributary + 32 * slot + k
                low_word = pair & 0xFFFFFFFF if certain else None
                high_word = pair >> 32 if certain else None
                timeline.set(("REF", address, 0), out, out + STORE_ALLOWANCE, low_word)
                timeline.set(("REF", address, 1), out, out + STORE_ALLOWANCE, high_word)


class Segment:
    """From one core reset to the next (or to the end of the run)."""

    def __init__(self, release_edge, end_edge):
        self.release_edge = release_edge
        self.start = release_edge + 1 + EPOCH_START_DELAY
        self.end = end_edge
        self.epochs = max(0, (end_edge - self.start - OUTPUT_OFFSET) // EPOCH_CYCLES + 1)
        self.kinds = {}
        self.sets = {}
        self.fits = {}
        self.timeline = Timeline()
        self.notes = []

    def epoch_edge(self, epoch, position=0):
        return self.start + epoch * EPOCH_CYCLES + position


def resolve_config(segment, writes, addresses):
    """Configuration value per epoch for the given addresses, from the writes in this segment."""
    values = {address: CONFIG_RESET[address] for address in addresses}
    by_epoch = {}
    for edge, address, data in sorted(writes):
        if address not in addresses:
            continue
        if not segment.release_edge < edge < segment.end:
            continue
        first = (edge - segment.start) // EPOCH_CYCLES
        last = (edge + ACCESS_WINDOW - segment.start) // EPOCH_CYCLES
        if first != last:
            raise ModelError(f"write at edge {edge} straddles an epoch boundary")
        by_epoch.setdefault(first + 1, []).append((address, data & CONFIG_MASK[address]))
    return values, by_epoch


class Estimator:
    """One run: traffic of four tributaries, core resets and register writes."""

    def __init__(self, traffic, resets, end_edge, writes=(), solver_alternatives=()):
        self.traffic = traffic
        self.end_edge = end_edge
        self.writes = list(writes)
        self.solver_alternatives = list(solver_alternatives)
        self.segments = []
        for index, (assert_edge, release_edge) in enumerate(resets):
            end = resets[index + 1][0] if index + 1 < len(resets) else end_edge
            self.segments.append(Segment(release_edge, end))

    def run(self):
        beats = [source.beats(self.end_edge) for source in self.traffic]
        for segment in self.segments:
            self.run_segment(segment, beats)
        return self

    def solver_configs(self, segment):
        """Solver configuration of the fit of each epoch's snapshot.

        The top samples the registers at each epoch start, and every solve of
        an epoch ends before the next starts, so a write in epoch W applies
        to the fits of snapshots W on (solved in W + 1).
        """
        values, changes = resolve_config(segment, self.writes, SOLVER_CONFIG)
        configs = {}
        for epoch in range(max(0, segment.epochs)):
            for key in (0, 1) if epoch == 0 else (epoch + 1,):
                for address, value in changes.get(key, []):
                    values[address] = value
            configs[epoch] = SolverConfig(values[0x004], values[0x005], values[0x006])
        return configs

    def run_segment(self, segment, beats):
        timeline = segment.timeline
        config, changes = resolve_config(segment, self.writes, PARTITION_CONFIG)
        solver_configs = self.solver_configs(segment)
        partitions = [Partition() for _ in range(TRIBUTARIES)]
        states = [TributaryState.reset(TAPS) for _ in range(TRIBUTARIES)]
        diverged = [0] * TRIBUTARIES
        stores = [ReferenceStore(segment, t) for t in range(TRIBUTARIES)]
        references = [[0] * SLOTS for _ in range(TRIBUTARIES)]
        cycles = segment.epochs * EPOCH_CYCLES

        # Configuration writes. The host waits for each acknowledge, so an
        # access scheduled after a write sees the written value.
        forget_writes = {}
        for edge, address, data in self.writes:
            if address in CONFIG_RESET and segment.release_edge < edge < segment.end:
                timeline.set(address, edge, edge, data & CONFIG_MASK[address])
            if address == 0x001 and segment.start <= edge < segment.end:
                epoch, position = divmod(edge - segment.start, EPOCH_CYCLES)
                forget_writes.setdefault(epoch, []).append(position)

        for cycle in range(max(0, cycles)):
            edge = segment.start + cycle
            position = cycle % EPOCH_CYCLES
            epoch = cycle // EPOCH_CYCLES

            # Epoch start: configuration, latched playbacks, store events of the epoch
            if position == 0:
                for address, value in changes.get(epoch, []):
                    config[address] = value
                timeline.set("EPOCH", edge - 2, edge + 16, epoch)
                for t in range(TRIBUTARIES):
                    kind, source = self.set_kind(segment, epoch, t, stores[t].latch())
                    segment.kinds[(epoch, t)] = kind
                    if kind == KIND_PLAYBACK:
                        segment.sets[(epoch, t)] = list(segment.sets[(source, t)])
                    stores[t].run_epoch(epoch, config[0x001], kind == KIND_FRESH, segment.fits.get((epoch - 1, t)),
                                        forget_writes.get(epoch, []))

            # Detector beats sampled at this edge
            if edge < min(segment.end, self.end_edge):
                for t in range(TRIBUTARIES):
                    samples, decisions = beats[t]
                    if decisions[edge]:
                        partitions[t].decision(cycle, decisions[edge])
                    if samples[edge]:
                        partitions[t].sample(samples[edge])

            # d4 stage, merge and reference build
            forget = effective_forget(config[0x001])
            for t in range(TRIBUTARIES):
                merged = partitions[t].clock(cycle, forget)
                if merged is None:
                    continue
                fit = segment.fits.get((epoch - 2, t))
                taps = fit.taps if fit and fit.accepted else (0,) * TAPS
                references[t][position // SLOTS] = build_reference(
                    position // SLOTS, *merged, taps, config[0x002], config[0x003])

            # Epoch end: fresh sets, snapshots and fits
            if position == EPOCH_CYCLES - 1:
                for t in range(TRIBUTARIES):
                    if segment.kinds.get((epoch, t)) == KIND_FRESH:
                        pairs = [references[t][2 * k] | (references[t][2 * k + 1] << 32) for k in range(PAIRS)]
                        segment.sets[(epoch, t)] = pairs
                        stores[t].set_words(epoch, pairs)
                    self.finish_epoch(segment, epoch, t, partitions[t], states, diverged,
                                      solver_configs[epoch])
                    partitions[t].restart_sums()
                    states[t] = segment.fits[(epoch, t)].state

        for t, partition in enumerate(partitions):
            for item in partition.saturated:
                segment.notes.append(("saturated", t, item))

    def set_kind(self, segment, epoch, t, latched):
        """Kind of the set of an epoch, and the epoch whose set a playback sends."""
        fit = segment.fits.get((epoch - 2, t))
        if fit is None:
            return KIND_NONE, None
        if fit.accepted:
            return KIND_FRESH, None
        if latched is None:
            return KIND_PLAYBACK_OR_NONE, None
        valid, _, committed = latched
        if not valid:
            return KIND_NONE, None
        return KIND_PLAYBACK, committed

    def finish_epoch(self, segment, epoch, t, partition, states, diverged, solver_config):
        r_terms = list(partition.r_sums)
        p_terms = list(partition.p_sums)
        dropped = min(partition.dropped.get(epoch, 0), COUNTER_MAX)
        skipped = min(partition.skipped.get(epoch, 0), COUNTER_MAX)
        accepted, cause, taps, state = solve(r_terms, p_terms, states[t], solver_config)
        for pivot in self.solver_alternatives:
            other = SolverConfig(pivot, solver_config.drift_max, solver_config.diverge_limit)
            if solve(r_terms, p_terms, states[t], other)[:3] != (accepted, cause, taps):
                raise ModelError(f"fit {epoch} of tributary {t} depends on PIVOT_MIN {other.pivot_min}")
        fit = Fit(epoch, r_terms, p_terms, dropped, skipped, accepted, cause, taps, state,
                  states[t].acquired and not state.acquired)
        segment.fits[(epoch, t)] = fit
        if not accepted:
            diverged[t] = min(diverged[t] + 1, COUNTER_MAX)

        # The top takes the snapshot and finishes the fit somewhere in the next epoch
        low = segment.epoch_edge(epoch + 1)
        high = segment.epoch_edge(epoch + 2) - 1
        timeline = segment.timeline
        timeline.set(0x010 + t, low, high, dropped)
        timeline.set(0x014 + t, low, high, skipped)
        timeline.set(0x018 + t, low, high, diverged[t])
        timeline.set(("ACQUIRED", t), low, high, int(state.acquired))
        for i in range(TAPS):
            timeline.set(0x020 + 8 * t + i, low, high, state.taps[i] & 0xFFFFFFFF)
        word = history_word(accepted, taps)
        address = 4 * (epoch % 64) + t
        timeline.set(("HISTORY", address, 0), low, high, word & 0xFFFFFFFF)
        timeline.set(("HISTORY", address, 1), low, high, word >> 32)

    def segment_at(self, edge):
        for segment in self.segments:
            if segment.release_edge <= edge < segment.end:
                return segment
        raise ModelError(f"edge {edge} is in no segment")

    def expect_read(self, edge, address):
        """Checks for a read scheduled at an edge: a list of (mask, value, value)."""
        segment = self.segment_at(edge)
        timeline = segment.timeline
        end = edge + ACCESS_WINDOW

        def window(key, reset_value=0):
            return timeline.window(key, edge, end, reset_value)

        if address == 0x000:
            return [(0xFFFFFFFF, ID_VALUE, ID_VALUE)]
        if address in CONFIG_RESET:
            low, high = window(address, CONFIG_RESET[address])
            return [(0xFFFFFFFF, low, high)]
        if address == 0x008:
            checks = []
            fixed_mask = 0xFFFFFC00
            fixed_value = 0
            for t in range(TRIBUTARIES):
                for key, bit in ((("ACQUIRED", t), t), (("STORE", t, "valid"), 4 + t)):
                    low, high = window(key)
                    if low is None or high is None:
                        raise ModelError(f"STATUS read at edge {edge}: {key} is unknown")
                    if low == high:
                        fixed_mask |= 1 << bit
                        fixed_value |= low << bit
                    else:
                        checks.append((1 << bit, low << bit, high << bit))
            fixed_mask |= 0x300
            return [(fixed_mask, fixed_value, fixed_value)] + checks
        if address == 0x009:
            low, high = window("EPOCH")
            return [(0xFFFFFFFF, low, high)]
        if 0x010 <= address < 0x01C:
            low, high = window(address)
            return [(0xFFFFFFFF, low, high)]
        if 0x020 <= address < 0x040:
            if (address & 7) >= TAPS:
                return [(0xFFFFFFFF, 0, 0)]
            low, high = window(address)
            return [(0xFFFFFFFF, low, high)]
        if 0x400 <= address < 0x600:
            word, half = (address - 0x400) >> 1, address & 1
            low, high = window(("HISTORY", word, half), None)
            if low is None:
                raise ModelError(f"tap history word {word} read before it was written")
            return [(0xFFFFFFFF, low, high)]
        if 0x040 <= address < 0x044:
            t = address - 0x040
            checks = []
            fixed_mask = 0xFFFFF000
            for name, shift, width in STORE_FIELDS:
                reset_value = commit_run(CONFIG_RESET[0x001]) if name == "commit_run" else 0
                low, high = window(("STORE", t, name), reset_value)
                if low is None or high is None:
                    raise ModelError(f"STORE_{t} read at edge {edge}: {name} is unknown")
                checks.append((((1 << width) - 1) << shift, low << shift, high << shift))
            return [(fixed_mask, 0, 0)] + checks
        if 0x044 <= address < 0x048:
            low, high = window(("STORE", address - 0x044, "epoch"))
            if low is None or high is None:
                raise ModelError(f"STORE_EPOCH_{address - 0x044} read at edge {edge}: unknown")
            return [(0xFFFFFFFF, low, high)]
        if 0x800 <= address < 0xA00:
            word, half = (address - 0x800) >> 1, address & 1
            before, after = timeline.window(("REF", word, half), edge, end, "unwritten")
            if before == "unwritten" and after == "unwritten":
                raise ModelError(f"reference store word {word} read at edge {edge} before it was written")
            if None in (before, after) or "unwritten" in (before, after):
                raise ModelError(f"reference store word {word} read at edge {edge}: contents unknown")
            return [(0xFFFFFFFF, before, after)]
        return [(0xFFFFFFFF, 0, 0)]
