#!/usr/bin/env python3
"""Drop the routing statements that a net's wiring holds twice in a DEF, in place.

The router can write one patch of a net twice (the top's layout of bfe8b80 held an M3 patch of one net
twice after the repair rounds' routes), and the GDS streamed from the DEF then holds that shape twice.
A repeated statement adds no metal, so dropping it leaves every net's wiring as it was.
"""

import argparse
import re
import sys


def single_shapes(lines):
    """Lines of the DEF with each net's repeated routing statements dropped, and the number dropped."""
    out = []
    dropped = 0
    in_nets = False
    seen = set()
    nets_found = False
    for line in lines:
        text = line.strip()
        if re.match(r"^NETS\s+\d+\s*;", text):
            in_nets = True
            nets_found = True
        elif text == "END NETS":
            in_nets = False
        elif in_nets and text.startswith("- "):
            seen = set()
        elif in_nets and (text.startswith("+ ROUTED ") or text.startswith("NEW ")):
            body = text.split(None, 2)[2] if text.startswith("+") else text.split(None, 1)[1]
            ends = body.rstrip().endswith(";")
            key = " ".join(body.rstrip().rstrip(";").split())
            if key in seen and text.startswith("NEW "):
                dropped += 1
                if ends:
                    # The statement closed the net: close it on the line before instead
                    out[-1] = out[-1].rstrip("\n").rstrip() + " ;\n"
                continue
            seen.add(key)
        out.append(line)
    if not nets_found:
        raise ValueError("no NETS section")
    return out, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            lines = handle.readlines()
        out, dropped = single_shapes(lines)
    except (OSError, ValueError) as error:
        print(f"single_shapes: cannot read {args.def_file}: {error}")
        return 1
    if dropped:
        with open(args.def_file, "w") as handle:
            handle.writelines(out)
    print(f"single_shapes: {dropped} routing statements held twice in a net dropped from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
