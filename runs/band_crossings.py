#!/usr/bin/env python3
"""Routed wires that cross the north band at given x, by horizontal layer, from a top's final DEF.

Not part of the build: it gave the band's track use in the record of the global-route overflow
(runs/route_overflow.rst). It counts from y = 103.41 to 110.16 um: the band's 24 rows in the top's floorplan and the strip above them.
Usage: band_crossings.py FINAL.def X1,X2,...
       band_crossings.py FINAL.def X --profile    (wires across x in each 2 um of the whole height)
"""

import collections
import re
import sys

BAND = (103.41, 110.16)
SEGMENT = re.compile(r"(ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\)"
                     r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)")


def main():
    path, xs = sys.argv[1], [float(value) for value in sys.argv[2].split(",")]
    profile = "--profile" in sys.argv[3:]
    counts = collections.Counter()
    heights = collections.Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            for found in SEGMENT.finditer(line):
                _, layer, xa, ya, xb, yb = found.groups()
                xa, ya = int(xa) / 1000, int(ya) / 1000
                xb = xa if xb == "*" else int(xb) / 1000
                yb = ya if yb == "*" else int(yb) / 1000
                if ya != yb:
                    continue
                if profile and min(xa, xb) < xs[0] < max(xa, xb):
                    heights[(int(ya // 2) * 2, layer)] += 1
                if not BAND[0] <= ya <= BAND[1]:
                    continue
                for x in xs:
                    if min(xa, xb) < x < max(xa, xb):
                        counts[(x, layer)] += 1
    if profile:
        print(f"y (um)  M2  M4  M6 (of {2 / 0.064:.0f} tracks) across x = {xs[0]} um")
        for y in range(0, 112, 2):
            print(f"{y:6d}  " + "  ".join(f"{heights[(y, layer)]:2d}" for layer in ("M2", "M4", "M6")))
        return
    height = BAND[1] - BAND[0]
    tracks = {"M2": height / 0.039, "M4": height / 0.048, "M6": height / 0.064}
    print("x (um)  " + "  ".join(f"{layer} of {count:.0f}" for layer, count in tracks.items()))
    for x in xs:
        print(f"{x:7.1f}  " + "  ".join(f"{counts[(x, layer)]:9d}" for layer in tracks))


if __name__ == "__main__":
    main()
