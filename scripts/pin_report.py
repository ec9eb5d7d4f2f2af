#!/usr/bin/env python3
"""Pin pairs of the tile and pin sides of the block"""

import argparse
import re
import sys

PARTNERS = (("east_valid", "west_valid"), ("east_data", "west_data"), ("scan_out", "scan_in"))


def read_pins(path, macro):
    """Return the macro's width and height and, for each pin, its shapes as (layer, x1, y1, x2, y2)."""
    width = None
    height = None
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
                height = float(words[3])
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
    return width, height, pins


def edge_shape(shapes, x):
    """The shape that touches the vertical edge at x."""
    for shape in shapes:
        if shape[1] <= x <= shape[3]:
            return shape
    return None


def pin_side(shapes, width, height):
    """The edge that a pin's first shape touches, and its offset along that edge from the west or the north."""
    for layer, x1, y1, x2, y2 in shapes:
        if y2 >= height - 0.0005:
            return "north", layer, (x1 + x2) / 2
        if y1 <= 0.0005:
            return "south", layer, (x1 + x2) / 2
        if x1 <= 0.0005:
            return "west", layer, height - (y1 + y2) / 2
        if x2 >= width - 0.0005:
            return "east", layer, height - (y1 + y2) / 2
    return None, None, None


def list_sides(pins, width, height, slot_bits, macro):
    """Print the signal pins of each edge in order, the north and south ones by slot. Return the count of failures."""
    failures = 0
    by_side = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        side, layer, offset = pin_side(shapes, width, height)
        if side is None:
            print(f"FAIL  {macro}/pin_sides/{name}  touches no edge (limit one edge)")
            failures += 1
            continue
        by_side.setdefault(side, []).append((offset, name, layer))
    for side in ("north", "south", "west", "east"):
        listed = sorted(by_side.get(side, []))
        print(f"pin_sides: {side}, {len(listed)} pins" + (", from the west" if side in ("north", "south") else
                                                          ", from the north" if listed else ""))
        if side not in ("north", "south"):
            for offset, name, layer in listed:
                print(f"  {name:16} {layer} at {offset:.3f} um")
            continue

        # Group the data bits by slot, with each bus's valid bit ahead of slot 0
        def slot_of(name):
            match = re.fullmatch(r"\w+\[(\d+)\]", name)
            return int(match.group(1)) // slot_bits if match else -1

        slots = {}
        for offset, name, layer in listed:
            slots.setdefault(slot_of(name), []).append((offset, name, layer))
        for slot in sorted(slots):
            members = slots[slot]
            layers = "/".join(sorted({layer for _, _, layer in members}))
            label = "valid" if slot < 0 else f"slot {slot}"
            count = f"{len(members)} pin{'s' if len(members) > 1 else ''}"
            span = (f"at {members[0][0]:.3f} um, {members[0][1]}" if len(members) == 1 else
                    f"from {members[0][0]:.3f} to {members[-1][0]:.3f} um, {members[0][1]} to {members[-1][1]}")
            print(f"  {label:7} {count:8} on {layers} {span}")
        order = [slot_of(name) for _, name, _ in listed]
        if order != sorted(order):
            print(f"FAIL  {macro}/pin_sides/{side}  slots out of order from the west (limit slot order)")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", help="layer that every pair must use")
    parser.add_argument("--sides", action="store_true", help="list the pins by edge and slot instead of pairing them")
    parser.add_argument("--slot-bits", type=int, default=24, help="data bits of each slot on the north and south edges")
    args = parser.parse_args()

    print(f"pin_{'sides' if args.sides else 'pairs'}: {args.macro} in {args.lef}")
    try:
        width, height, pins = read_pins(args.lef, args.macro)
    except OSError as error:
        print(f"FAIL  cannot read {args.lef}: {error}")
        return 1
    if width is None or not pins:
        print(f"FAIL  no macro {args.macro} with pins in {args.lef}")
        return 1
    if args.sides:
        failures = list_sides(pins, width, height, args.slot_bits, args.macro)
        print(f"pin_sides: {len(pins)} pins, {failures} failed")
        return 1 if failures else 0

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
