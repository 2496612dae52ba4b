"""Writes the top bench's expected values for its run counts, RUN/{plan,refs,ops}.hex, from the reference model.

The run holds the counter registers DROPPED_t and SKIPPED_t up against the
snapshot fetches. During each epoch the top fetches the four snapshots in
turn, and each fetch updates DROPPED_t and SKIPPED_t of its own tributary
only. The run reads SKIPPED_1, SKIPPED_2, DROPPED_2, SKIPPED_3 and DROPPED_3
early in every epoch, after the fetch of the tributary before and ahead of
their own, where each must still read the count that the fetch of the epoch
before wrote; then all eight counters once the four fetches are done. In a
simulation of this run on the RTL of the 1.06 GHz die the four updates of an
epoch came at c = 165 to 166, 293 to 294, 933 to 934 and 1,573 to 1,574, and
a read returns its register about 31 edges after the edge at which it starts.

The traffic sends a beat on about half the clk edges, so that a tributary's
skipped count is odd in some epochs and even in others (a beat on every edge
loses one update in every merge slot, 64 in every epoch). A read returns
either the count before or the new one, as the model's timeline gives; the
generator lists how many early reads find an odd count before, which a
cleared bit 0 would turn into a value that is neither, and exits 1 if a
register has none.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from make_vectors import RELEASE, Run, epoch_edge, spread, summary, traffic, write_run  # noqa: E402

NAME = "counts"
SEED = 22
EPOCHS = 10
DROPPED = 0x010
SKIPPED = 0x014
NAMES = {DROPPED + t: f"DROPPED_{t}" for t in range(4)} | {SKIPPED + t: f"SKIPPED_{t}" for t in range(4)}

# Early reads: position in the epoch (c) and register
EARLY = ((200, SKIPPED + 1), (420, SKIPPED + 2), (560, DROPPED + 2), (760, SKIPPED + 2), (1000, SKIPPED + 3),
         (1150, DROPPED + 3), (1300, SKIPPED + 3))
LATE_POSITION = 1900
LATE_SPACING = 150
# Registers whose early reads must meet an odd count before at least once
MUST_REVEAL = (SKIPPED + 1, SKIPPED + 2, SKIPPED + 3)


def build_run():
    run = Run(NAME, traffic(SEED, sparse_bits=1), [(0, RELEASE)], epoch_edge(EPOCHS, 256))
    early = []
    for epoch in range(1, EPOCHS):
        for position, address in EARLY:
            run.read(epoch_edge(epoch, position), address)
            early.append((epoch_edge(epoch, position), address))
        run.reads(epoch_edge(epoch, LATE_POSITION), [DROPPED + t for t in range(4)] + [SKIPPED + t for t in range(4)],
                  spacing=LATE_SPACING)
    return run, early


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder that takes RUN/ (the bench reads tb/vectors/RUN)")
    arguments = parser.parse_args()
    run, early = build_run()
    run.ops = spread(sorted(run.ops, key=lambda op: op[0]))
    if sorted(op[0] for op in run.ops) != sorted([edge for edge, _ in early] + [
            epoch_edge(epoch, LATE_POSITION + LATE_SPACING * k) for epoch in range(1, EPOCHS) for k in range(8)]):
        print(f"{NAME}: the reads were moved apart, so they no longer fall where this generator places them")
        return 1
    estimator = write_run(run, os.path.join(arguments.out, NAME))
    for line in summary(run, estimator):
        print(line)
    segment = estimator.segments[0]
    for epoch in range(segment.epochs):
        fits = [segment.fits.get((epoch, t)) for t in range(4)]
        if all(fits):
            print(f"{NAME}: epoch {epoch}: dropped {' '.join(str(f.dropped) for f in fits)}, "
                  f"skipped {' '.join(str(f.skipped) for f in fits)}")

    reads = {}
    odd = {}
    for edge, address in early:
        checks = estimator.expect_read(edge, address)
        if len(checks) != 1 or checks[0][0] != 0xFFFFFFFF:
            print(f"{NAME}: the model gives {checks} for the read of {NAMES[address]} at edge {edge}")
            return 1
        _, before, after = checks[0]
        reads[address] = reads.get(address, 0) + 1
        if before & 1 and before & ~1 != after:
            odd[address] = odd.get(address, 0) + 1
    for address in sorted(reads):
        print(f"{NAME}: early reads of {NAMES[address]}: {reads[address]}, "
              f"{odd.get(address, 0)} with an odd count before")
    missing = [NAMES[address] for address in MUST_REVEAL if not odd.get(address)]
    if missing:
        print(f"{NAME}: no early read of {', '.join(missing)} finds an odd count before")
        return 1
    print(f"{NAME}: {len(run.ops)} register reads written to {os.path.join(arguments.out, NAME)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
