#!/usr/bin/env python3
"""Copy of a block's abstract with faults that its check must find"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef) as text:
            lines = text.read().split("\n")
    except OSError as error:
        print(f"FAIL  cannot read {args.lef}: {error}")
        return 1
    height = next(float(line.split()[3]) for line in lines if line.strip().startswith("SIZE"))

    # Swap the first sample bits of slots 0 and 1, put ahb_sel on the north edge,
    # and drop the M3 obstruction and the M8 shapes of VSS
    rects = {}
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["RECT"] and pin in ("smp_data[0]", "smp_data[24]", "ahb_sel"):
            rects[pin] = number
    first, second = rects["smp_data[0]"], rects["smp_data[24]"]
    lines[first], lines[second] = lines[second], lines[first]
    lines[rects["ahb_sel"]] = f"        RECT  100.000 {height - 0.192:.3f} 100.024 {height:.3f} ;"

    output = []
    pin = None
    drop = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            pin = "OBS"
        if words[:1] == ["LAYER"]:
            drop = (pin == "OBS" and words[1] == "M3") or (pin == "VSS" and words[1] == "M8")
        elif words[:1] != ["RECT"]:
            drop = False
        if not drop:
            output.append(line)

    with open(args.output, "w") as text:
        text.write("\n".join(output))
    print(f"break_lef: wrote {args.output} with smp_data[0] and smp_data[24] swapped, ahb_sel on the north edge, "
          "no M3 obstruction and no M8 shapes on VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
