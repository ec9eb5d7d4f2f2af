#!/usr/bin/env python3
"""Copy of a Liberty view with one arc moved"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--by", type=float, required=True, help="ps added to every value of the arc")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.lib) as text:
            lines = text.read().split("\n")
    except OSError as error:
        print(f"FAIL  cannot read {args.lib}: {error}")
        return 1

    # Find the pin's group, then the arc's timing group inside it, and shift each values() row until that group closes
    pin = None
    depth = None
    moved = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("(.*)"\)', line)
        if match and depth is None:
            pin = match.group(1)
            continue
        if depth is None:
            if pin == args.pin and re.match(rf"\s*timing_type\s*:\s*{args.arc}\s*;", line):
                depth = 0
            continue
        depth += line.count("{") - line.count("}")
        if depth < 0:
            depth = None
            continue
        if '"' in line and re.search(r"\d", line):
            head, body, tail = line.split('"', 2)
            lines[number] = f'{head}"{",".join(f"{float(value) + args.by:g}" for value in body.split(","))}"{tail}'
            moved += 1
    if not moved:
        print(f"FAIL  no {args.arc} arc on pin {args.pin} in {args.lib}")
        return 1

    with open(args.output, "w") as text:
        text.write("\n".join(lines))
    print(f"shift_arc: {args.arc} of {args.pin} moved by {args.by:g} ps in {moved} rows of {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
