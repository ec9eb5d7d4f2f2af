#!/usr/bin/env python3
"""Tile IR feed points"""

import argparse
import math
import re
import sys

STRIPE = re.compile(r"\b(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer: {net: [(x, y0, y1)]} in um."""
    straps = {}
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
    return straps


def read_stripe(path, layer):
    """Width, spacing, pitch and offset of a layer's straps in a power grid script."""
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("add_pdn_stripe") and re.search(r"-layer\s+%s\b" % layer, line):
                values = dict(re.findall(r"-(width|spacing|pitch|offset)\s+([\d.]+)", line))
                return {name: float(value) for name, value in values.items()}
    sys.exit("power: no %s straps in %s" % (layer, path))


def read_sizes(path):
    """Numeric variables of the top's floorplan sizes."""
    sizes = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*variable\s+(\w+)\s+([\d.]+)\s*$", line)
            if found:
                sizes[found.group(1)] = float(found.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the tile's routed DEF")
    parser.add_argument("--grid", required=True, help="the top's power grid script")
    parser.add_argument("--sizes", required=True, help="the top's floorplan sizes")
    parser.add_argument("--tile-layer", default="M5")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Find the tile's straps, in the order that its grid lays them from the west
    straps = read_straps(args.def_file, args.tile_layer)
    nets = sorted(straps, key=lambda net: min(x for x, _, _ in straps[net]))
    if len(nets) != 2:
        sys.exit("power: expected two supply nets on %s, found %s" % (args.tile_layer, nets))
    for net in nets:
        print("power: %d %s straps of %s" % (len(straps[net]), args.tile_layer, net))

    # Place the top's straps over the tile. The tiles sit on the first M4 track above the south band.
    stripe = read_stripe(args.grid, args.top_layer)
    sizes = read_sizes(args.sizes)
    bottom = sizes["core_margin"] + sizes["south_rows"] * sizes["row"]
    tile_y = math.ceil(bottom / sizes["snap_y"] - 1e-6) * sizes["snap_y"] - sizes["core_margin"]
    print("power: %s straps every %.3f um from %.3f um above the top's core, tile %.3f um above it"
          % (args.top_layer, stripe["pitch"], stripe["offset"], tile_y))

    # The top's grid takes the nets in the same order, the first at the offset and the second one width and space above it
    points = {}
    for index, net in enumerate(nets):
        first = stripe["offset"] + index * (stripe["width"] + stripe["spacing"]) - tile_y
        first -= math.floor(first / stripe["pitch"]) * stripe["pitch"]
        high = max(top for _, _, top in straps[net])
        rows = [first + k * stripe["pitch"] for k in range(int((high - first) / stripe["pitch"]) + 1)]
        points[net] = [(x, y) for x, low, top in sorted(straps[net]) for y in rows if low <= y <= top]
        print("power: %d feed points for %s, %d rows from y = %.3f um" % (len(points[net]), net, len(rows), first))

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
