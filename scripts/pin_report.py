#!/usr/bin/env python3
"""East and west pin pairs of a block"""

import argparse
import re
import sys

PARTNERS = (("east_valid", "west_valid"), ("east_data", "west_data"), ("scan_out", "scan_in"))


def read_pins(path, macro):
    """Return the macro's width and, for each pin, its shapes as (layer, x1, y1, x2, y2)."""
    width = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                width = float(words[1])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer,) + tuple(float(word) for word in words[-4:]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    return width, pins


def edge_shape(shapes, x):
    """The shape that touches the vertical edge at x."""
    for shape in shapes:
        if shape[1] <= x <= shape[3]:
            return shape
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", help="layer that every pair must use")
    args = parser.parse_args()

    print(f"pin_pairs: {args.macro} in {args.lef}")
    try:
        width, pins = read_pins(args.lef, args.macro)
    except OSError as error:
        print(f"FAIL  cannot read {args.lef}: {error}")
        return 1
    if width is None or not pins:
        print(f"FAIL  no macro {args.macro} with pins in {args.lef}")
        return 1

    # Pair each east output with the west input of the same name and bit
    failures = 0
    pairs = 0
    for east_name, west_name in PARTNERS:
        east_pins = sorted((name for name in pins if re.fullmatch(rf"{east_name}(\[\d+\])?", name)),
                           key=lambda name: int(re.sub(r"\D", "", name) or 0))
        west_pins = {name for name in pins if re.fullmatch(rf"{west_name}(\[\d+\])?", name)}
        if not east_pins:
            print(f"FAIL  {args.macro}/pin_pairs/{east_name}  no such pins (limit one or more)")
            failures += 1
        for east in east_pins:
            west = west_name + east[len(east_name):]
            west_pins.discard(west)
            pairs += 1
            key = f"{args.macro}/pin_pairs/{east}"
            east_shape = edge_shape(pins[east], width)
            west_shape = edge_shape(pins.get(west, []), 0.0)
            if east_shape is None or west_shape is None:
                side = "east" if east_shape is None else "west"
                missing = east if east_shape is None else west
                print(f"FAIL  {key}  {missing} has no shape on the {side} edge (limit one)")
                failures += 1
                continue

            # Compare layer and offset from the south edge, taken at the middle of each shape
            east_offset = (east_shape[2] + east_shape[4]) / 2
            west_offset = (west_shape[2] + west_shape[4]) / 2
            gap = abs(east_offset - west_offset)
            layers = {east_shape[0], west_shape[0]}
            ok = len(layers) == 1 and gap < 0.0005 and (args.layer is None or layers == {args.layer})
            print(f"{'ok' if ok else 'FAIL':5} {key}  {east_shape[0]} at {east_offset:.3f} um, "
                  f"{west} {west_shape[0]} at {west_offset:.3f} um, offsets {gap:.3f} um apart "
                  f"(limit {args.layer or 'same layer'}, 0 um)")
            failures += not ok
        for west in sorted(west_pins):
            print(f"FAIL  {args.macro}/pin_pairs/{west}  has no east partner (limit one)")
            failures += 1

    print(f"pin_pairs: {pairs} pairs, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
