#!/usr/bin/env python3
"""Supply pins and obstructions of a block's abstract"""

import argparse
import re
import sys


def read_def(path, supply_layers):
    """Return DEF units, the supply nets' stripes and via points on the supply layers, and the layers of signal wires and pins."""
    units = None
    stripes = {}
    vias = {}
    signal_layers = set()
    pin_layers = {}
    section = None
    name = None
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s*(\d*)(.*)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                continue
            if words[0] in ("SPECIALNETS", "NETS", "PINS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section and words[0] == "-":
                name = words[1]
            if section == "PINS" and "LAYER" in words:
                pin_layers.setdefault(name, set()).add(words[words.index("LAYER") + 1])
            match = wire.search(line)
            if not match or section not in ("SPECIALNETS", "NETS"):
                continue
            layer = match.group(1)
            if section == "NETS":
                signal_layers.add(layer)
                continue

            # A stripe has a width and two points, a via a point and the via's name
            coordinates = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", match.group(3))
            width = int(match.group(2) or 0)
            if width > 0 and len(coordinates) == 2 and layer in supply_layers:
                (x1, y1), (x2, y2) = coordinates
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width // 2
                if x1 == x2:
                    rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                stripes.setdefault((name, layer), set()).add(rect)
            elif len(coordinates) == 1:
                via = re.search(r"\)\s*(\S+)\s*$", match.group(3))
                cut = re.match(r"(?i)via(\d)_?(\d)", via.group(1)) if via else None
                point = tuple(int(value) for value in coordinates[0])
                for touched in (layer, f"M{cut.group(2)}" if cut else layer):
                    if touched in supply_layers:
                        vias.setdefault((name, touched), []).append(point)
    supply_nets = {net for net, _ in stripes}
    for pin, layers in pin_layers.items():
        if pin not in supply_nets:
            signal_layers |= layers
    return units, stripes, vias, signal_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True, help="layers that hold only the supply grid")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the supply grid, and refuse a layout whose signals reach the supply layers
    print(f"handoff_lef: supply pins on {' '.join(args.supply_layers)} from {args.layout}")
    try:
        units, stripes, vias, signal_layers = read_def(args.layout, set(args.supply_layers))
        with open(args.abstract) as text:
            lines = text.read().splitlines()
    except OSError as error:
        print(f"FAIL  cannot read: {error}")
        return 1
    shared = signal_layers & set(args.supply_layers)
    if shared:
        print(f"FAIL  signal wires or pins on {' '.join(sorted(shared))}, which the abstract would leave open")
        return 1
    if not units or not stripes:
        print(f"FAIL  no supply stripes on {' '.join(args.supply_layers)} in {args.layout}")
        return 1

    # Every via on a supply layer must lie on a stripe of its own net
    for (net, layer), points in vias.items():
        rects = stripes.get((net, layer), set())
        loose = [point for point in points
                 if not any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in rects)]
        if loose:
            print(f"FAIL  {len(loose)} vias of {net} on {layer} off its stripes, first at {loose[0]}")
            return 1

    # Rewrite each supply pin's port with its stripes, and drop the supply layers' obstructions
    nets = sorted({net for net, _ in stripes})
    output = []
    pin = None
    in_obs = False
    skip_layer = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        if pin in nets and words[:1] == ["PORT"]:
            output.append(line)
            for layer in args.supply_layers:
                rects = sorted(stripes.get((pin, layer), set()))
                if rects:
                    output.append(f"      LAYER {layer} ;")
                    output.extend(f"        RECT  {x1 / units:g} {y1 / units:g} {x2 / units:g} {y2 / units:g} ;"
                                  for x1, y1, x2, y2 in rects)
            skip_layer = True
            continue
        if pin in nets and skip_layer:
            if words[:1] == ["END"]:
                skip_layer = False
                output.append(line)
            elif words[:1] == ["LAYER"] and words[1] not in args.supply_layers:
                print(f"FAIL  {pin} has shapes on {words[1]} besides the supply layers")
                return 1
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip_layer = words[1] in args.supply_layers
            if skip_layer:
                continue
        elif in_obs and skip_layer:
            continue
        output.append(line)

    with open(args.output, "w") as text:
        text.write("\n".join(output) + "\n")
    counts = ", ".join(f"{net} {len(stripes.get((net, layer), ()))} on {layer}"
                       for net in nets for layer in args.supply_layers)
    print(f"handoff_lef: {counts}; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
