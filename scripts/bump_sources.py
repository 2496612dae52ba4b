#!/usr/bin/env python3
"""Print the top's [power] source points, one set for each bump, as TOML."""

import argparse


def bump_points(x, y, straps, strap_pitch, pad):
    # Points on every M9 strap under the pad, 3 um apart along the strap
    offsets = [(k - (straps - 1) / 2.0) * strap_pitch for k in range(straps)]
    steps = int(pad / 2.0 // 3.0)
    return [(x + dx, y + 3.0 * dy) for dx in offsets for dy in range(-steps, steps + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail along the strip, um")
    parser.add_argument("--offset", type=float, default=12.5, help="x of the first VDD bump, um")
    parser.add_argument("--rows", type=int, default=2, help="bump rows across the strip")
    parser.add_argument("--straps", type=int, default=3, help="M9 straps under each bump")
    parser.add_argument("--strap-pitch", type=float, default=6.0, help="um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    args = parser.parse_args()

    # Rows split the height evenly; the rails alternate along each row half a pitch apart.
    rows = [args.height * (2 * k + 1) / (2 * args.rows) for k in range(args.rows)]
    print("[power]")
    for net, start in (("VDD", args.offset), ("VSS", args.offset + args.pitch / 2.0)):
        bumps = []
        x = start
        while x + args.pad / 2.0 <= args.width:
            bumps.extend((x, y) for y in rows)
            x += args.pitch
        print(f"sources.{net} = [")
        for x, y in bumps:
            points = bump_points(x, y, args.straps, args.strap_pitch, args.pad)
            print("    " + ", ".join(f'["M9", {px:.2f}, {py:.2f}]' for px, py in points) + ",")
        print("]")


if __name__ == "__main__":
    main()
