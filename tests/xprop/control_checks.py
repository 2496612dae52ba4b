#!/usr/bin/env python3
"""Turn the list of control outputs into the monitors that the four-state reset bench includes."""

import argparse
import re
import sys

RESETS = {"rst_n": "RESET_CORE", "reg_rst_n": "RESET_REGISTER", "trst_n": "RESET_TAP", "tied": "RESET_TIED"}
LINE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)(?:\s+while\s+([A-Za-z_][A-Za-z0-9_]*))?$")


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            match = LINE.match(text)
            if not match or match.group(2) not in RESETS:
                sys.exit(f"{path}:{number}: expected '<port> <{'|'.join(RESETS)}> [while <port>]', "
                         f"found '{raw.rstrip()}'")
            if any(name == match.group(1) for name, _, _ in entries):
                sys.exit(f"{path}:{number}: {match.group(1)} listed twice")
            entries.append(match.groups())
    if not entries:
        sys.exit(f"{path}: no outputs listed")
    return entries


def write_checks(entries, source, path):
    lines = [
        f"// Monitors written from {source}",
        f"localparam int OUTPUTS = {len(entries)};",
        "string output_name [OUTPUTS];",
        "int output_reset [OUTPUTS];",
        "string output_qualifier [OUTPUTS];",
        "",
        "initial begin",
    ]
    for index, (name, reset, qualifier) in enumerate(entries):
        lines.append(f'  output_name[{index}] = "{name}";')
        lines.append(f"  output_reset[{index}] = {RESETS[reset]};")
        lines.append(f'  output_qualifier[{index}] = "{qualifier or ""}";')
    lines += ["end", ""]

    # A change is judged one picosecond later, once the time step has settled.
    # A qualified output is judged only while its qualifier is 1.
    for index, (name, reset, qualifier) in enumerate(entries):
        events = f"{name} or {qualifier}" if qualifier else name
        applies = f"{qualifier} === 1'b1" if qualifier else "1'b1"
        lines += [
            f"always @({events} or armed[{RESETS[reset]}]) begin",
            "  #0.001;",
            f"  observe({index}, {applies}, $isunknown({name}), $sformatf(\"%b\", {name}));",
            "end",
            "",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list")
    parser.add_argument("output")
    arguments = parser.parse_args()
    write_checks(read_list(arguments.list), arguments.list, arguments.output)


if __name__ == "__main__":
    main()
