#!/usr/bin/env python3
import argparse
import re
import sys

from chain_lengths import read_chains


def si_pin(text, path, listed):
    """The instance's SI pin as a pattern, and its net."""
    # The netlist escapes the name whole: a backslash before it and a space behind.
    name = listed.replace("\\", "")
    pattern = re.compile(r"^( \S+ \\" + re.escape(name) + r" +\((?:[^;])*?)\.SI\(([^)]*)\)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{path}: {len(found)} instances of {name} with an SI pin, not one")
    return pattern, found[0][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, required=True, help="scan flop of the chain's own segment, from 0")
    parser.add_argument("--mode", choices=("open", "skip"), default="open",
                        help="open: the SI pin left open; skip: SI taken from the flop before, which leaves the chain")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if arguments.chain not in chains:
        raise SystemExit(f"{arguments.chains}: no chain {arguments.chain}")
    flops = [member[0] for member in chains[arguments.chain]["members"] if member[1:] == ("SI", "QN", 1)]
    if not 1 <= arguments.flop < len(flops):
        raise SystemExit(f"chain {arguments.chain} has {len(flops)} scan flops of its own; flop 0 has none before it")
    with open(arguments.netlist) as handle:
        text = handle.read()
    target, net = si_pin(text, arguments.netlist, flops[arguments.flop])
    name = flops[arguments.flop].replace("\\", "")
    if arguments.mode == "open":
        replacement = ""
        change = f"cut from net {net}"
    else:
        before = si_pin(text, arguments.netlist, flops[arguments.flop - 1])[1]
        replacement = before
        change = f"moved from net {net} to {before}, the SI net of the flop before, which drops out"
    spoiled = target.sub(lambda match: match.group(1) + f".SI({replacement})", text)
    with open(arguments.out, "w") as handle:
        handle.write(spoiled)
    print(f"bad input: {arguments.out}, the SI pin of {name} (chain {arguments.chain}, its flop "
          f"{arguments.flop} after the partition) {change}")


if __name__ == "__main__":
    sys.exit(main())
