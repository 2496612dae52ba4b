#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+)$")
MEMBER = re.compile(r"^  (\S+) (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+)$")


def read_chains(path):
    """Chains of a list: number, input, output, length and members."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise SystemExit(f"{path}:{number}: chain {index} listed twice")
                current = {
                    "in": header.group(2),
                    "out": header.group(3),
                    "length": int(header.group(4)),
                    "members": [],
                }
                chains[index] = current
            elif member and current is not None:
                current["members"].append(
                    (member.group(1), member.group(2), member.group(3), int(member.group(4))))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line!r}")
    return chains


def check_list(path, chains, count):
    if sorted(chains) != list(range(count)):
        raise SystemExit(f"{path}: chains {sorted(chains)}, not 0 to {count - 1}")
    for index, chain in chains.items():
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise SystemExit(f"{path}: chain {index} runs from {chain['in']} to {chain['out']}")
        total = sum(member[3] for member in chain["members"])
        if total != chain["length"]:
            raise SystemExit(f"{path}: chain {index} has length {chain['length']}, its members add up to {total}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's scan_chains.txt")
    parser.add_argument("--partition", required=True, help="the partition's scan_chains.txt")
    parser.add_argument("--instances", required=True, nargs="+", help="partition instances, chain order")
    parser.add_argument("--partition-chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    part = read_chains(arguments.partition)
    check_list(arguments.partition, part, arguments.partition_chains)
    top = read_chains(arguments.top)
    count = arguments.partition_chains * len(arguments.instances)
    check_list(arguments.top, top, count)

    # Each top chain starts with its partition chain, whose length must be the partition's own.
    for index, chain in top.items():
        instance = arguments.instances[index // arguments.partition_chains]
        part_chain = index % arguments.partition_chains
        first = chain["members"][0] if chain["members"] else None
        expected = (instance, f"scan_in[{part_chain}]", f"scan_out[{part_chain}]", part[part_chain]["length"])
        if first != expected:
            raise SystemExit(f"{arguments.top}: chain {index} starts with {first}, not {expected}")

    lengths = [top[index]["length"] for index in range(count)]
    with open(arguments.out, "w") as handle:
        handle.write(f"// From {arguments.top} and {arguments.partition}\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LISTED_LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
    print(f"{count} chains, lengths {min(lengths)} to {max(lengths)}, written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
