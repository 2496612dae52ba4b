#!/usr/bin/env python3
"""Estimate of the top grid's static drop for a bump pattern and strap plan.

A resistive model of the top's M9, M8 and M7 straps on a 1 um mesh, fed at the
bump pads and loaded by the partitions and the top logic at the workload's
power. Its absolute figure is too high, because the grid below M7 and the
partitions' own straps spread the current further; the ratio between two plans
is what we use, scaled by a run that measured one of them.
"""

import argparse

import numpy as np

WIDTH, HEIGHT = 561.6, 112.32
STEP = 1.0
SHEET = 0.401            # ohm per square, M7 to M9
V7_CUT, V8_CUT = 8.2, 6.3
PARTITION_MW, TOTAL_MW, SUPPLY = 49.8, 214.8, 0.7
PARTITION_WIDTH, PARTITION_HEIGHT, PARTITION_GAP, PIN_STRIP = 92.88, 90.72, 2.16, 4.32
CHANNEL = 17.28

xs = (np.arange(int(WIDTH / STEP)) + 0.5) * STEP
ys = (np.arange(int(HEIGHT / STEP)) + 0.5) * STEP


def coverage(centres, width, coords):
    cover = np.zeros(len(coords))
    for centre in centres:
        low, high = centre - width / 2, centre + width / 2
        cover += np.clip(np.minimum(coords + STEP / 2, high) - np.maximum(coords - STEP / 2, low), 0, None)
    return np.minimum(cover, STEP)


def partition_spans():
    west = [PIN_STRIP, PIN_STRIP + PARTITION_WIDTH + PARTITION_GAP]
    spans = [(x, x + PARTITION_WIDTH) for x in west]
    return spans + [(WIDTH - b, WIDTH - a) for a, b in spans]


def conduct(u, g, axis):
    # Current between neighbours along one axis, through the weaker of the two cells
    if axis == 0:
        edge = np.minimum(g[:-1, :], g[1:, :])
        flow = (u[:-1, :] - u[1:, :]) * edge
        out = np.zeros_like(u)
        out[:-1, :] += flow
        out[1:, :] -= flow
    else:
        edge = np.minimum(g[:, :-1], g[:, 1:])
        flow = (u[:, :-1] - u[:, 1:]) * edge
        out = np.zeros_like(u)
        out[:, :-1] += flow
        out[:, 1:] -= flow
    return out


def drop(m9, m9_width, m8, m8_width, bumps, pad=16.0, v8_cuts=16):
    """Worst drop in percent of the supply, and where it is."""
    ny, nx = len(ys), len(xs)
    c9 = coverage(m9, m9_width, xs)
    c8 = coverage(m8, m8_width, ys)
    c7 = coverage(np.arange(8.64 / 4, WIDTH, 8.64), 0.544, xs)
    g9 = np.tile(c9 / (SHEET * STEP), (ny, 1))
    g8 = np.tile((c8 / (SHEET * STEP))[:, None], (1, nx))
    g7 = np.tile(c7 / (SHEET * STEP), (ny, 1))
    g98 = np.where(np.outer(c8, c9) > 0, v8_cuts / V8_CUT * np.outer(c8, c9) / (m8_width * m9_width), 0.0)
    g87 = np.where(np.outer(c8, c7) > 0, 6 / V7_CUT * np.outer(c8, c7) / (m8_width * 0.544), 0.0)

    load = np.zeros((ny, nx))
    on_m7 = np.tile(c7, (ny, 1)) > 0
    rows = (ys > CHANNEL) & (ys < CHANNEL + PARTITION_HEIGHT)
    for west, east in partition_spans():
        mask = np.outer(rows, (xs > west) & (xs < east)) & on_m7
        load[mask] += PARTITION_MW / 1e3 / SUPPLY / mask.sum()
    spans = partition_spans()
    mask = np.outer(ys > 0, (xs > spans[1][1] + PARTITION_GAP) & (xs < spans[2][0] - PARTITION_GAP)) & on_m7
    load[mask] += (TOTAL_MW - 4 * PARTITION_MW) / 1e3 / SUPPLY / mask.sum()

    fed = np.zeros((ny, nx), bool)
    for x, y in bumps:
        fed |= np.outer(np.abs(ys - y) <= pad / 2, (np.abs(xs - x) <= pad / 2) & (c9 > 0))

    def apply(state):
        u9, u8, u7 = state
        r9 = conduct(u9, g9, 0) + g98 * (u9 - u8) + 1e-9 * u9
        r8 = conduct(u8, g8, 1) + g98 * (u8 - u9) + g87 * (u8 - u7) + 1e-9 * u8
        r7 = conduct(u7, g7, 0) + g87 * (u7 - u8) + 1e-9 * u7
        return np.array([np.where(fed, u9 * 1e6, r9), r8, r7])

    # Conjugate gradients on the node equations, drops as unknowns
    rhs = np.array([np.zeros((ny, nx)), np.zeros((ny, nx)), load])
    state = np.zeros_like(rhs)
    residual = rhs - apply(state)
    direction = residual.copy()
    norm = (residual * residual).sum()
    for _ in range(50000):
        product = apply(direction)
        alpha = norm / (direction * product).sum()
        state += alpha * direction
        residual -= alpha * product
        new_norm = (residual * residual).sum()
        if np.sqrt(new_norm) < 1e-14:
            break
        direction = residual + new_norm / norm * direction
        norm = new_norm
    else:
        raise SystemExit("drop_estimate.py: the solve did not converge")
    worst = np.where(load > 0, state[2], -1.0)
    j, i = np.unravel_index(np.argmax(worst), worst.shape)
    return worst[j, i] / SUPPLY * 100, xs[i], ys[j]


def sites(length, pitch=50.0, pad=16.0):
    count = int((length - pad) // pitch) + 1
    start = (length - pitch * (count - 1)) / 2
    return [start + pitch * k for k in range(count)]


PLANS = {
    # Signed off in run r06: each rail's bumps every 50 um in two rows, the rails 25 um apart,
    # three 2 um M9 straps under each bump, a 2 um M8 strap of each rail every 10.8 um
    "r06": lambda: drop([37.5 + 50 * k + d for k in range(11) for d in (-6, 0, 6)], 2.0,
                        [10.8 / 4 + 10.8 * k + 5.4 for k in range(11)], 2.0,
                        [(37.5 + 50 * k, y) for k in range(11) for y in (28.08, 84.24)]),
    # A true 50 um grid, one rail to a row, r06's straps
    "rows": lambda: drop([x + d for x in sites(WIDTH) for d in (-6, 0, 6)], 2.0,
                         [10.8 / 4 + 10.8 * k for k in range(11)], 2.0,
                         [(x, sites(HEIGHT)[1]) for x in sites(WIDTH)]),
    # A true 50 um grid, one rail to a row, straps of both rails across the whole block
    "rows_full": lambda: drop(list(np.arange(1.5, WIDTH, 6.0)), 2.0, list(np.arange(1.5, HEIGHT, 6.0)), 2.0,
                              [(x, sites(HEIGHT)[1]) for x in sites(WIDTH)]),
    # A true 50 um grid, rails alternating along and across the rows, full straps
    "checkerboard_full": lambda: drop(list(np.arange(1.5, WIDTH, 6.0)), 2.0, list(np.arange(1.5, HEIGHT, 6.0)), 2.0,
                                      [(x, sites(HEIGHT)[k % 2]) for k, x in enumerate(sites(WIDTH))]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measured", type=float, default=1.58, help="drop that sign-off measured for plan r06, percent")
    parser.add_argument("plans", nargs="*", default=list(PLANS))
    args = parser.parse_args()
    reference = PLANS["r06"]()[0]
    print(f"r06 model {reference:.2f}%, measured {args.measured:.2f}%: scale {args.measured / reference:.3f}")
    for name in args.plans:
        value, x, y = PLANS[name]()
        print(f"{name:18s} model {value:5.2f}%  expected {value * args.measured / reference:5.2f}%  worst near ({x:.0f}, {y:.0f}) um")


if __name__ == "__main__":
    main()
