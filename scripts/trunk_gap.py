#!/usr/bin/env python3
"""Gap between two timers on each leg of the clock trunk, against the leg's longest straight wire."""

import argparse
import re

from stage_table import parse

SEGMENT = re.compile(r"(M\d+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def straight_runs(def_path, nets):
    text = open(def_path).read()
    body = text[text.index("\nNETS "):]
    runs = {}
    for net in nets:
        found = re.search(r"\n\s*- " + re.escape(net) + r" .*?;", body, re.S)
        lengths = []
        for match in SEGMENT.finditer(found.group(0) if found else ""):
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            lengths.append((abs(x2 - x1) + abs(y2 - y1), layer))
        runs[net] = sorted(lengths, reverse=True)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--flow", required=True, help="report of the router's timer")
    parser.add_argument("--signoff", required=True, help="report of the sign-off style session")
    parser.add_argument("--probe", type=int, default=0, help="path of the report, 0 for tile 7 late")
    parser.add_argument("--side", choices=["launch", "capture"], default="launch")
    parser.add_argument("--microns", type=int, default=1000, help="DEF units per micron")
    arguments = parser.parse_args()

    flow = parse(arguments.flow)[0][arguments.probe][arguments.side]
    signoff = {point["pin"]: point["time"] for point in parse(arguments.signoff)[0][arguments.probe][arguments.side]}
    legs = []
    for index, point in enumerate(flow):
        if point["pin"].startswith("clock_trunk") and point["pin"].endswith("/A") and index + 2 < len(flow):
            driver, load = point, flow[index + 2]
            legs.append((point["pin"][:-2], driver["pin"], load["pin"],
                         signoff[load["pin"]] - load["time"] - (signoff[driver["pin"]] - driver["time"])))
    runs = straight_runs(arguments.def_path, [f"{name}_output" for name, *_ in legs])

    print("| Leg (driver) | Longest straight run, um | Gap, ps | Gap over run squared, ps/mm2 |")
    print("|---|---|---|---|")
    total = 0.0
    squares = 0.0
    for name, _, load, gap in legs:
        length, layer = runs[f"{name}_output"][0]
        microns = length / arguments.microns
        total += gap
        squares += microns ** 2
        print(f"| {name} to {load} | {microns:.1f} ({layer}) | {gap:.1f} | {gap / microns ** 2 * 1e6:.0f} |")
    print(f"total gap {total:.1f} ps, fitted {total / squares * 1e6:.0f} ps/mm2 over all legs")


if __name__ == "__main__":
    main()
