#!/usr/bin/env python3
"""Tile IR feed points"""

import argparse
import re
import sys

STRIPE = re.compile(r"\b(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer, {net: [(x, y0, y1)]} in um, and each net's use."""
    straps = {}
    uses = {}
    units = 1000.0
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"\+\s+USE\s+(POWER|GROUND)\b", line)
            if found and net:
                uses[net] = found.group(1)
            found = STRIPE.search(line)
            if not found or found.group(1) != layer:
                continue
            x0, y0, x1, y1 = found.group(3, 4, 5, 6)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((float(y0), float(y1)))
            straps.setdefault(net, []).append((float(x0) / units, low / units, high / units))
    return straps, uses


def read_stripes(path, grid, layer):
    """Straps of one layer in one grid of a power grid script: width, spacing, pitch, offset, count, first net."""
    stripes = []
    with open(path) as text:
        for line in text:
            if not line.lstrip().startswith("add_pdn_stripe"):
                continue
            if not re.search(r"-grid\s+%s\b" % grid, line) or not re.search(r"-layer\s+%s\b" % layer, line):
                continue
            if re.search(r"-nets\b", line):
                sys.exit("power: %s straps of grid %s name their nets; give -starts_with instead" % (layer, grid))
            values = {name: float(value) for name, value in
                      re.findall(r"-(width|spacing|pitch|offset|number_of_straps)\s+([\d.]+)", line)}
            for name in ("width", "spacing", "pitch", "offset"):
                if name not in values:
                    sys.exit("power: no -%s on a %s strap of grid %s: %s" % (name, layer, grid, line.strip()))
            first = re.search(r"-starts_with\s+(POWER|GROUND)", line)
            values["first"] = first.group(1) if first else "POWER"
            stripes.append(values)
    if not stripes:
        sys.exit("power: no %s straps in grid %s of %s" % (layer, grid, path))
    return stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the tile's routed DEF")
    parser.add_argument("--grid", required=True, help="the top's power grid script")
    parser.add_argument("--grid-name", default="tile", help="the top's grid over the tiles")
    parser.add_argument("--tile-layer", default="M5")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The tile's straps and which net is the supply and which the ground
    straps, uses = read_straps(args.def_file, args.tile_layer)
    if sorted(straps) != sorted(uses) or sorted(uses.values()) != ["GROUND", "POWER"]:
        sys.exit("power: expected one supply and one ground net on %s, found %s with uses %s"
                 % (args.tile_layer, sorted(straps), uses))
    net_of = {use: net for net, use in uses.items()}
    for net in sorted(straps):
        print("power: %d %s straps of %s" % (len(straps[net]), args.tile_layer, net))

    # The top's grid over the tiles lays each set of straps from the tile's origin: the first net's centre
    # at the offset, the second's one width and space above it, both repeated at the pitch
    rows = {net: set() for net in straps}
    for stripe in read_stripes(args.grid, args.grid_name, args.top_layer):
        order = ["POWER", "GROUND"] if stripe["first"] == "POWER" else ["GROUND", "POWER"]
        count = stripe.get("number_of_straps")
        for index, use in enumerate(order):
            net = net_of[use]
            high = max(top for _, _, top in straps[net])
            first = stripe["offset"] + index * (stripe["width"] + stripe["spacing"])
            k = 0
            while first + k * stripe["pitch"] <= high and (count is None or k < count):
                rows[net].add(round(first + k * stripe["pitch"], 3))
                k += 1
        print("power: %s straps of grid %s every %.3f um from %.3f um, %s first"
              % (args.top_layer, args.grid_name, stripe["pitch"], stripe["offset"], stripe["first"].lower()))

    points = {}
    for net in sorted(straps):
        points[net] = [(x, y) for x, low, top in sorted(straps[net]) for y in sorted(rows[net]) if low <= y <= top]
        print("power: %d feed points for %s on %d rows" % (len(points[net]), net, len(rows[net])))

    with open(args.output, "w") as out:
        out.write("# Tile IR feed points, written by scripts/tile_power_sources.py\n\n")
        out.write("# Crossings of the top's %s straps with the tile's %s straps, where the top feeds the tile\n"
                  % (args.top_layer, args.tile_layer))
        out.write("[power]\n")
        for net in sorted(points):
            out.write("sources.%s = [\n" % net)
            for x, y in points[net]:
                out.write('  ["%s", %.3f, %.3f],\n' % (args.tile_layer, x, y))
            out.write("]\n")
    print("power: wrote %s" % args.output)


if __name__ == "__main__":
    main()
