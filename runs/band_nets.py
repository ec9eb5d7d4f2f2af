#!/usr/bin/env python3
"""Nets that cross the north band at one x on a horizontal layer, by where they come from.

Not part of the build: it gave the table of the band's nets in the record of the global-route
overflow (runs/route_overflow.rst). It reads a top's final DEF for the routed wires, from y = 103.41
to 110.16 um as runs/band_crossings.py does, and the final netlist, through whose buffers and
inverters it traces each net back to the register or port that drives it.
Usage: band_nets.py FINAL.def FINAL.v X
"""

import collections
import re
import sys

BAND = (103.41, 110.16)
SEGMENT = re.compile(r"(ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\)"
                     r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
GROUPS = (("chain", "transport pipeline"), ("u_transport/_", "transport pipeline"),
          ("delay/out_data", "delay buffer's output"), ("bc_data", "coefficient broadcast"),
          ("cup_data", "coefficient broadcast"), ("gat", "gather"), ("smp_data", "sample inputs"),
          ("ref_", "tone references"), ("east_sin", "tone references"), ("east_cos", "tone references"))


def crossing_nets(path, x):
    """Names of the nets with an M2, M4 or M6 wire that crosses x inside the band."""
    nets = set()
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
            for found in SEGMENT.finditer(stripped):
                _, layer, xa, ya, xb, yb = found.groups()
                xa, ya = int(xa) / 1000, int(ya) / 1000
                xb = xa if xb == "*" else int(xb) / 1000
                yb = ya if yb == "*" else int(yb) / 1000
                if (layer in ("M2", "M4", "M6") and ya == yb and BAND[0] <= ya <= BAND[1]
                        and min(xa, xb) < x < max(xa, xb)):
                    nets.add(name)
    return nets


def sources(path):
    """The input net of each buffer's or inverter's output net, and the driving instance of each net."""
    through = {}
    drivers = {}
    with open(path) as text:
        netlist = text.read()
    for found in INSTANCE.finditer(netlist):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().replace("\\", "") for pin, net in CONNECTION.findall(body)}
        if cell.startswith(("BUF", "INV", "HB")) and "A" in pins and "Y" in pins:
            through[pins["Y"]] = pins["A"]
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name.replace("\\", "")
    return through, drivers


def main():
    def_path, netlist_path, x = sys.argv[1], sys.argv[2], float(sys.argv[3])
    through, drivers = sources(netlist_path)
    counts = collections.Counter()
    for net in crossing_nets(def_path, x):
        origin = net
        for _ in range(50):
            if not re.fullmatch(r"net\d+|_\d+_", origin) or origin not in through:
                break
            origin = through[origin]
        if re.fullmatch(r"_\d+_", origin):
            origin = drivers.get(origin, origin)
        group = next((label for key, label in GROUPS if key in origin), "other: " + re.sub(r"\d+", "#", origin))
        counts[group] += 1
    print(f"nets crossing x = {x} um in the north band: {sum(counts.values())}")
    for group, count in counts.most_common():
        print(f"{count:5d}  {group}")


if __name__ == "__main__":
    main()
