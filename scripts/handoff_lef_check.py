#!/usr/bin/env python3
"""Pin sides, supply pins and obstructions of the block's abstract"""

import argparse
import re
import sys

SAMPLES = ("smp_valid", "smp_data")
SOFT = ("soft_valid", "soft_data")
SLOT_BITS = 24
SLOTS = 8


def read_macro(path, macro):
    """Return the macro's size, each pin's use and shapes as (layer, x1, y1, x2, y2), and the obstructions by layer."""
    size = None
    pins = {}
    uses = {}
    obstructions = {}
    inside = False
    pin = None
    in_obs = False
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
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "USE" and pin:
                uses[pin] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer,) + tuple(float(word) for word in words[-4:]))
            elif words[0] == "RECT" and in_obs:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[-4:]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    return size, pins, uses, obstructions


def side(shape, size):
    """The edge of the outline that a shape touches, or None."""
    _, x1, y1, x2, y2 = shape
    width, height = size
    edges = [name for name, touches in (("west", x1 <= 0.0005), ("east", x2 >= width - 0.0005),
                                        ("south", y1 <= 0.0005), ("north", y2 >= height - 0.0005)) if touches]
    return edges[0] if len(edges) == 1 else None


def covered(rects, width, height):
    """True where the rectangles cover the whole outline."""
    xs = sorted({0.0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width})
    ys = sorted({0.0, height} | {y for rect in rects for y in (rect[1], rect[3]) if 0 < y < height})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects):
                return False
    return True


def bit_order(name):
    """Sort key: the valid bit first, then the data bits by index."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (1, int(match.group(2))) if match else (0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--covered-layers", nargs="+", default=[f"M{level}" for level in range(1, 8)])
    args = parser.parse_args()

    print(f"lef_check: {args.macro} in {args.lef}")
    try:
        size, pins, uses, obstructions = read_macro(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {args.lef}: {error}")
        return 1
    if size is None or not pins:
        print(f"FAIL  no macro {args.macro} with pins in {args.lef}")
        return 1
    failures = 0

    def report(ok, key, figure, limit):
        nonlocal failures
        print(f"{'ok' if ok else 'FAIL':5} {args.macro}/lef/{key}  {figure} (limit {limit})")
        failures += not ok

    # Sides of the signal pins: samples north and soft values south, the rest west
    signals = {name: shapes for name, shapes in pins.items() if uses.get(name, "SIGNAL") == "SIGNAL"}
    wrong = 0
    for name, shapes in sorted(signals.items()):
        found = {side(shape, size) for shape in shapes} - {None}
        group = re.sub(r"\[\d+\]$", "", name)
        wanted = "north" if group in SAMPLES else "south" if group in SOFT else "west"
        if found != {wanted}:
            report(False, f"side/{name}", f"on {' and '.join(sorted(found)) or 'no edge'}", wanted)
            wrong += 1
    print(f"lef_check: {len(signals)} signal pins, {wrong} on the wrong edge")

    # Slot order: on each band the valid bit, then the data bits of slots 0 to 7, from west to east
    for band, (valid, data) in (("north", SAMPLES), ("south", SOFT)):
        names = sorted((name for name in signals if re.sub(r"\[\d+\]$", "", name) in (valid, data)), key=bit_order)
        expected = 1 + SLOT_BITS * SLOTS
        if len(names) != expected:
            report(False, f"order/{band}", f"{len(names)} pins", expected)
            continue
        centres = [min((shape[1] + shape[3]) / 2 for shape in pins[name]) for name in names]
        misplaced = [name for name, before, after in zip(names[1:], centres, centres[1:]) if after <= before]
        report(not misplaced, f"order/{band}",
               f"{len(names)} pins from {names[0]} at {centres[0]:.3f} um to {names[-1]} at {centres[-1]:.3f} um"
               + (f", out of order at {', '.join(misplaced[:5])}" if misplaced else ""), "west to east in slot order")

    # Supply pins on each supply layer
    supplies = {name: shapes for name, shapes in pins.items() if uses.get(name) in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(uses.get(name) == use for name in supplies):
            report(False, f"supply/{use.lower()}", "no pin", "one")
    for name, shapes in sorted(supplies.items()):
        for layer in args.supply_layers:
            count = sum(shape[0] == layer for shape in shapes)
            report(count > 0, f"supply/{name}/{layer}", f"{count} shapes", "one or more")

    # Obstructions over the whole outline on every layer that holds the block's own metal
    for layer in args.covered_layers:
        rects = obstructions.get(layer, [])
        report(bool(rects) and covered(rects, *size), f"obstruction/{layer}",
               f"{len(rects)} rectangles" + ("" if rects else " (missing)"), f"the whole {size[0]:g} x {size[1]:g} um outline")

    # Nothing but the supply pins on the supply layers, so that the integrator can reach them
    for layer in args.supply_layers:
        rects = obstructions.get(layer, [])
        report(not rects, f"obstruction/{layer}", f"{len(rects)} rectangles", "none over the supply pins")

    print(f"lef_check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
