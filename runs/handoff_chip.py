#!/usr/bin/env python3
"""Chip of one block instance, and the integration notes' SDC lines for it"""

import argparse
import re
import sys

PORT = re.compile(r"\b(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the block's hand-off netlist")
    parser.add_argument("--notes", required=True, help="the integration notes")
    parser.add_argument("--chip", required=True, help="the chip's Verilog to write")
    parser.add_argument("--sdc", required=True, help="the notes' SDC lines to write")
    args = parser.parse_args()

    # Ports of the block, declared up to its first instance
    text = open(args.netlist).read()
    header = re.search(r"module rxeq\s*\(.*?\);(.*?)\n\s*\w+_ASAP7_75t_\w+\s", text, re.S)
    if header is None:
        print("FAIL  chip: no module rxeq in the netlist")
        return 1
    ports = [(kind, width or "", name.strip()) for kind, width, names in PORT.findall(header.group(1))
             for name in names.split(",")]
    lines = ["module chip ("] + [",\n".join(f"  {name}" for _, _, name in ports)] + [");"]
    lines += [f"  {kind} {width} {name};" for kind, width, name in ports]
    lines += ["  rxeq u_rxeq ("] + [",\n".join(f"    .{name}({name})" for _, _, name in ports)] + ["  );", "endmodule"]
    with open(args.chip, "w") as chip:
        chip.write("\n".join(lines) + "\n")

    # Tcl blocks of the notes' section on constraints, in order
    section = re.search(r"\nConstraints\n-+\n(.*?)\n\S[^\n]*\n-+\n", open(args.notes).read(), re.S)
    blocks = re.findall(r"\.\. code-block:: tcl\n\n((?:   .*\n|\n)+)", section.group(1)) if section else []
    if len(blocks) != 2:
        print(f"FAIL  chip: {len(blocks)} Tcl blocks in the notes' constraints, not 2")
        return 1
    with open(args.sdc, "w") as sdc:
        sdc.write("\n".join(re.sub(r"^   ", "", line) for block in blocks for line in block.splitlines()) + "\n")
    print(f"chip: {len(ports)} ports, {sum(len(block.splitlines()) for block in blocks)} lines of the notes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
