#!/usr/bin/env python3
"""Stage tables from the reports of compare_timers.tcl."""

import argparse
import re
import sys

PROBES = ["tile 7 clock, late", "tile 0 clock, late", "reset into tile 0, hold", "reset into tile 0, setup",
          "port register, hold", "port register, setup"]
POINT = re.compile(r"^(.{7})(.{8})(.{8})(.{8}) ([\^v]) (\S+)")


def number(text):
    text = text.strip()
    return float(text) if text else None


def parse(path):
    text = open(path).read()
    paths = []
    for block in text.split("Startpoint:")[1:]:
        block = block.split("dcalc ")[0].split("Net ")[0]
        halves = block.split("data arrival time")
        sides = []
        for half in halves[:2]:
            points = []
            for line in half.splitlines():
                match = POINT.match(line)
                if match:
                    points.append(dict(cap=number(match.group(1)), slew=number(match.group(2)),
                                       delay=number(match.group(3)), time=number(match.group(4)),
                                       pin=match.group(6)))
            sides.append(points)
        slack = re.search(r"([-\d.]+)\s+slack", block)
        paths.append(dict(launch=sides[0], capture=sides[1] if len(sides) > 1 else [],
                          slack=float(slack.group(1)) if slack else None))
    effective = {}
    for match in re.finditer(r"dcalc (\S+) (-max|-min)\n(.*?)(?=\ndcalc |\nNet |\Z)", text, re.S):
        found = re.search(r"Ceff=([\d.]+)", match.group(3))
        if found:
            effective[(match.group(1), match.group(2))] = float(found.group(1))
    return paths, effective


def stages(points, effective, side):
    rows = []
    for index, point in enumerate(points):
        if point["cap"] is None or "/" not in point["pin"]:
            continue
        instance = point["pin"].rsplit("/", 1)[0]
        before = points[index - 1] if index > 0 else None
        after = points[index + 1] if index + 1 < len(points) else None
        rows.append(dict(stage=instance, input_slew=before["slew"] if before else None,
                         output_slew=point["slew"], load=point["cap"], ceff=effective.get((instance, side)),
                         cell=point["delay"], wire=after["delay"] if after else None,
                         load_slew=after["slew"] if after else None,
                         arrival=after["time"] if after else point["time"],
                         load_pin=after["pin"] if after else ""))
    return rows


def cell(value):
    return "" if value is None else f"{value:.1f}"


def arrival_at(points, text):
    found = [point["time"] for point in points if text in point["pin"]]
    return found[0] if found else None


def summary(files):
    print("| Report | Tile 7 clk, late | Worst path from tile 7 | Tile 0 clk, early | Reset hold | "
          "Port register clk, early |")
    print("|---|---|---|---|---|---|")
    for path in files:
        paths, _ = parse(path)
        tile7 = arrival_at(paths[0]["launch"], "g_tile[7].u_tile/clk")
        tile0 = arrival_at(paths[2]["capture"], "g_tile[0].u_tile/clk")
        port = arrival_at(paths[4]["capture"], "/CLK")
        print(f"| {path} | {cell(tile7)} | {cell(paths[0]['slack'])} | {cell(tile0)} | {cell(paths[2]['slack'])} | "
              f"{cell(port)} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", nargs="+", help="headline figures of these reports")
    parser.add_argument("--flow", help="report of the router's timer")
    parser.add_argument("--signoff", help="report of the sign-off style session")
    parser.add_argument("--probe", type=int, default=0, help="index into " + ", ".join(PROBES))
    parser.add_argument("--side", choices=["launch", "capture"], default="launch")
    parser.add_argument("--match", default="", help="keep stages whose instance holds this text")
    arguments = parser.parse_args()
    if arguments.summary:
        summary(arguments.summary)
        return

    late = arguments.probe in (0, 1, 3, 5) and arguments.side == "launch" or \
        arguments.probe in (2, 4) and arguments.side == "capture"
    side = "-max" if late else "-min"
    tables = []
    for path in (arguments.flow, arguments.signoff):
        paths, effective = parse(path)
        if arguments.probe >= len(paths):
            sys.exit(f"stage_table: {path} holds {len(paths)} paths")
        chosen = paths[arguments.probe]
        tables.append((stages(chosen[arguments.side], effective, side), chosen["slack"]))

    print(f"{PROBES[arguments.probe]}, {arguments.side} side, flow / sign-off (ps, fF)")
    print("| Stage | In slew | Out slew | Load | Ceff | Cell | Wire | Load pin slew | Arrival |")
    print("|---|---|---|---|---|---|---|---|---|")
    signoff = {row["stage"]: row for row in tables[1][0]}
    for row in tables[0][0]:
        if arguments.match not in row["stage"]:
            continue
        other = signoff.get(row["stage"], {})
        fields = [f"{cell(row[key])} / {cell(other.get(key))}"
                  for key in ("input_slew", "output_slew", "load", "ceff", "cell", "wire", "load_slew", "arrival")]
        print(f"| {row['stage']} | " + " | ".join(fields) + " |")
    print(f"slack: {cell(tables[0][1])} / {cell(tables[1][1])}")


if __name__ == "__main__":
    main()
